.. ----------------------------------------------------------------
.. 2026-12-25-clock-tree-trial.rst  Trial clock tree and global route
.. ----------------------------------------------------------------

=================================
Trial clock tree and global route
=================================

The draft scripts ``flow/cts.tcl`` and ``flow/route.tcl`` were tried on a
placement of an intermediate RTL, between commit a4b40bc and commit 9d53a8e,
with part of the candidate-store and tile changes of 9d53a8e in it. The
figures show where the first full pass has to start. They are not the
figures of any committed RTL.

After the tree the slow corner kept its setup slack, and hold repair at the
fast corner closed with a 30 ps margin.

=========================================  ==================================
Figure after the tree                      Value
=========================================  ==================================
slow setup WNS / TNS, clk (ns)             +0.006 / 0
fast hold WNS (ns)                         +0.009, with 425 hold buffers
recovery, slow WNS (ns)                    +0.396
clk latency at the slow corner (ns)        2.75 to 3.77, median 2.99
clock buffers and inverters                2,279 and 351
=========================================  ==================================

The first global route after the tree overflowed on 432 gcells (Metal3 199,
Metal5 127, Metal2 64, Metal4 42). By place, 169 lay in the channels or the
spine within 100 um of a channel mouth and 262 over the macros. With the
global route's parasitics the slow setup WNS fell to -1.60 ns and the fast
hold WNS to -3.06 ns, because the detours reached the clock as well: at the
fast corner one line-buffer macro got its clock at 4.48 ns while the ingress
flop that drives its A_MEN got it at 1.31 ns.

Decision. Routing is not worth tuning until the channel mouths have more room
after the tree: wider or emptier mouth blockages, the tree and the hold
buffers kept out of the mouths, or the clock nets routed first. The spread of
1 ns in clk latency has to be brought within the sign-off rule for port
registers (3% of the period or 500 ps of the mean), which was not measured.
Not run on this design: detailed routing, antenna repair, fill, GDS and any
deck.

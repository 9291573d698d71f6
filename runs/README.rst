.. ----------------------------------------------------------------
.. README.rst  Run records of Barite-PSR
.. ----------------------------------------------------------------

=========
Run table
=========

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner in mode ``func`` unless the row says
otherwise, WNS and TNS in ns, hold as the worst hold slack of both corners
in ns. Before the
clock tree the clocks are ideal and hold is not meaningful. Overflow is the
global router's total. Records of the runs that decided something are in the
files named in the last column. A commit of ``trial`` marks a run on an
uncommitted intermediate RTL or flow script. Area is that of cells and
macros, fill aside. From commit 089051e on, route and ECO rows are timed on
the flow's own extraction (``flow/extract.tcl``), which gave the sign-off
figures of 4189761 within 2 ps; earlier route rows are on global-route
estimates. A trial ECO row ran on a copy of a routed database (4189761's, or
089051e's where the commit is named), outside the stamped build; its hold is
sign-off's where ``signoff run --only`` checked it.
A second sign-off row on one commit (``sign-off 2``) is a run of the
command alone on the same database after the pending list changed. A
``release`` or ``Rev B rel`` row is ``signoff run --release``; the first Rev
B one failed only on its ``record`` check, and the second, once the figures
were committed, passed (section 5 of its record). The rows of 2872303 are the
release run, ``make signoff`` in a clone whose build folder began empty
(Rev A's stages built at 3cf0699, whose flow inputs are the same). The
``Rev B s-o`` row of 37b3d48 failed (its ``rtl`` check in the whole run
only, and two stale pending rows); its figures are those of its passing
checks. Rev B
rows are the ECO of ``eco/revb.tcl`` on Rev A's final database (the trial of
e3f98c5 on that of fd68ad4, outside the stamped build) and Rev B's sign-off
run (``Rev B s-o``).
The rows of 2026-12-27 from 70728cd on are the clock tree of section 4.5
of the specification: a full pass from the clock-tree stage on 1.0's
placement, the ``rel. run`` of a6ec5a2 (``make signoff`` in a clean clone,
stopped in its ECO stage), ECO trials on that pass's routed database
(``failed`` with global-route parasitics, +0.023 with a 0.20 ns margin,
``stopped`` with 0.06 ns), the final stage of the 0.20 ns trial
(``final``), a fourth ECO pass on its result (``ECO, trial`` of 7160728),
the command's run on it (``sign-off``, a configuration
naming that database; all passed but ``record``) and Rev B's ECO on its
final database (``Rev B ECO``).
The rows of 5a39145 are release 1.1's run, ``make signoff`` in a clean
clone with no stage built before; the ``trial`` rows just ahead of them
are the command's run on the fourth ECO pass of trial e4 (after a finish
stage of its own) and Rev B's ECO on that database, run while the release
run built its early stages.
The ``trial`` rows of 2026-12-27 and 2026-12-28 after the release 1.1 rows
are the first full pass of the flow of 464cfcc (clock tree balanced at the
trunk, wire estimates fitted to the extraction), built from synthesis with
``make finish`` in a trial build; the route row is on the extraction, and
the ``ECO, trial`` row is the ECO stage of 4fb941e (balance on the
extraction) on that pass's routed database, after its first pass.
The rows of b87123f are release 1.2's run, ``make signoff`` in a clean
clone with no stage built before; its route row is on the extraction, and
its Rev B ECO row takes hold from the command's run.
The three ``trial`` route rows after them are the estimate attempts of
``2026-12-28-estimate-attempts.rst``, each on the flow's extraction: a
spacing rule on the clock tree (route stage of b87123f's global route), the
head buffers on the trunk (clock tree to route on b87123f's placement, 6
threads) and both; setup only, from ``scripts/compare_parasitics.tcl``.
The rows of 641780a are release 1.3's second run, ``make signoff`` in a clean
clone; the command passed both revisions, and two own checks failed, so it
is not a release. The rows of 403b1c1 are release 1.2's second run, ``make signoff`` in a
clean clone with no stage built before, and its ``release`` rows are the
``--release`` runs in that clone at cd5cab5 (the same flow), after a first
pair that failed on a full disk (section 6 of its record).
``signoff.csv`` holds the figures of the last whole
sign-off run, written by ``signoff run --record`` (``make signoff
SIGNOFF_FLAGS=--record``).
The ``trial`` rows of 2026-12-28 before f1aa6b4 are the early build with the
spare islands (``build/dev13``), from placement to the route stage, whose
groute and route rows are on global-route estimates. The rows of f1aa6b4 are
release 1.3's first run, ``make signoff`` in a clean clone, which stopped in
its global-route stage (GRT-0232); its groute row is the first global route,
before the stop. The ``trial`` groute row after it is a build with the
channel islands held back from the mouths, which stopped the same way, and
the ``metal ECO`` row is ``eco/metal_eco.tcl`` with the trial patch on the
early build's routed database, timed on its extraction. The last ``trial``
groute rows are the first global route of f1aa6b4 without the channel
islands, and with channel islands of one row of gates. The row of 8d2959c is
the global-route stage of an unfinished ``make signoff`` of that commit, on
global-route estimates.
The rows of 2026-12-31 are release 1.3's run: the run of 8f63fc0 went on
from its ECO stage in the same clone brought to 67f2318 (the look-up of
b96c642), and the command ran at 4e3bd74, whose pending list lost the two
rows that no longer failed. Its ECO row is the second pass's extraction,
and its Rev B ECO row the flow's final report of Rev B. Its ``release``
and ``Rev B rel`` rows ran in the same clone once ``signoff.csv`` held
the figures of each revision. The ``route est.`` row is
``scripts/compare_parasitics.tcl``'s own global route on the route
stage's database of that run (its extraction read -0.381 ns).
The ``function`` row of cfdce9b is ``make test`` and a ``reset_core`` run on
a copy of the RTL with a fault in the core reset; no flow stage ran.

==========  ========  ==========  ========  ========  =======  ========  =====  ===========  =======================================
Date        Commit    Stage       WNS       TNS       Hold     Overflow  DRC    Area (um2)   Record
==========  ========  ==========  ========  ========  =======  ========  =====  ===========  =======================================
2026-12-25  8ffe7c7   synthesis   --        --        --       --        --     813,000      2026-12-25-synthesis-window.rst
2026-12-25  8ffe7c7   placement   -0.363    -7.004    --       13        --     2,466,006    2026-12-25-placement.rst
2026-12-25  e7007f8   placement   -0.013    -0.013    --       0         --     2,231,197    2026-12-25-placement.rst
2026-12-25  9d53a8e   placement   +0.010    0.000     --       0         --     2,289,800    2026-12-25-placement.rst
2026-12-25  trial     clock tree  +0.006    0.000     +0.009   --        --     --           2026-12-25-clock-tree-trial.rst
2026-12-25  trial     global rt   -1.60     --        -3.06    432       --     --           2026-12-25-clock-tree-trial.rst
2026-12-26  trial     clock tree  +0.042    0.000     +0.030   --        --     2,366,143    2026-12-26-first-full-pass.rst
2026-12-26  trial     global rt   -1.425    -56.932   -1.830   71        --     2,366,143    2026-12-26-first-full-pass.rst
2026-12-26  trial     global rt   -0.646    -42.218   -1.956   198       --     2,372,891    2026-12-26-first-full-pass.rst
2026-12-26  5f44a30   clock tree  +0.036    0.000     +0.030   --        --     2,377,779    2026-12-26-first-full-pass.rst
2026-12-26  5f44a30   global rt   -0.238    -1.160    -0.734   0         --     2,385,162    2026-12-26-first-full-pass.rst
2026-12-26  4189761   route       -0.346    -2.260    -0.786   0         0      2,387,758    2026-12-26-first-full-pass.rst
2026-12-26  4189761   sign-off    -0.502    -7.001    -1.161   --        --     2,387,758    2026-12-26-first-full-pass.rst
2026-12-26  trial     ECO         -1.120    -21.576   -0.082   --        0      2,396,284    2026-12-26-eco-pass.rst
2026-12-26  trial     ECO         -0.346    -1.388    -0.015   --        0      2,392,960    2026-12-26-eco-pass.rst
2026-12-26  089051e   placement   +0.013    0.000     --       --        --     2,302,193    2026-12-26-eco-pass.rst
2026-12-26  089051e   clock tree  -0.069    -0.096    +0.015   --        --     2,380,462    2026-12-26-eco-pass.rst
2026-12-26  089051e   global rt   -0.172    -1.341    -0.455   0         --     2,390,266    2026-12-26-eco-pass.rst
2026-12-26  089051e   route       -0.752    -11.339   -0.304   0         0      2,392,470    2026-12-26-eco-pass.rst
2026-12-26  07cb545   ECO         failed    --        --       --        --     --           2026-12-26-eco-pass.rst
2026-12-26  b57d0f3   ECO         -0.110    -0.377    +0.017   --        0      2,398,884    2026-12-26-eco-pass.rst
2026-12-26  b57d0f3   sign-off    -0.110    -0.376    +0.014   --        0      2,398,884    2026-12-26-eco-pass.rst
2026-12-26  4b71211   ECO, trial  -0.168    -0.761    +0.021   --        0      2,398,904    2026-12-26-eco-pass.rst
2026-12-26  c2a592a   ECO, trial  -0.063    -0.225    +0.022   --        0      --           2026-12-26-eco-pass.rst
2026-12-26  0cf0130   ECO         stopped   --        --       --        --     --           2026-12-26-eco-recovery.rst
2026-12-26  886931b   ECO         failed    --        --       --        --     --           2026-12-26-eco-recovery.rst
2026-12-26  d9b4518   ECO         +0.008    0.000     +0.020   --        0      2,398,978    2026-12-26-eco-recovery.rst
2026-12-26  d9b4518   sign-off    +0.008    0.000     +0.005   --        0      2,398,978    2026-12-26-eco-recovery.rst
2026-12-26  trial     ECO, trial  failed    --        --       --        --     --           2026-12-26-eco-recovery.rst
2026-12-26  trial     ECO, trial  -0.165    -1.043    -0.031   --        --     2,399,486    2026-12-26-eco-recovery.rst
2026-12-26  5cc476a   ECO         -0.041    -0.043    -0.004   --        0      2,398,893    2026-12-26-eco-recovery.rst
2026-12-26  fd68ad4   ECO         +0.008    0.000     +0.020   --        0      2,398,978    2026-12-26-eco-recovery.rst
2026-12-26  trial     clock tree  +0.023    0.000     +0.030   --        --     2,403,079    2026-12-26-clock-tree.rst
2026-12-26  fba581d   placement   +0.013    0.000     --       --        --     2,302,193    2026-12-26-clock-tree.rst
2026-12-26  fba581d   clock tree  +0.023    0.000     +0.030   --        --     2,403,079    2026-12-26-clock-tree.rst
2026-12-26  fba581d   global rt   -0.066    -0.189    -0.249   0         --     2,408,092    2026-12-26-clock-tree.rst
2026-12-26  fba581d   route       -0.711    -7.338    -0.155   0         0      2,411,037    2026-12-26-clock-tree.rst
2026-12-26  fba581d   ECO         failed    --        --       --        --     --           2026-12-26-clock-tree.rst
2026-12-26  6fba89b   global rt   stopped   --        --       --        --     --           2026-12-26-clock-tree.rst
2026-12-26  6da6d89   global rt   -0.034    -0.034    -0.299   0         --     2,412,945    2026-12-26-clock-tree.rst
2026-12-26  6da6d89   route       -0.565    -6.492    -0.082   0         0      2,415,444    2026-12-26-clock-tree.rst
2026-12-26  6da6d89   ECO         +0.019    0.000     +0.017   --        0      2,417,872    2026-12-26-clock-tree.rst
2026-12-26  6da6d89   sign-off    +0.019    0.000     +0.032   --        0      2,417,872    2026-12-26-clock-tree.rst
2026-12-26  6da6d89   sign-off 2  +0.019    0.000     +0.032   --        0      2,417,872    2026-12-26-clock-tree.rst
2026-12-26  6da6d89   Rev B ECO   failed    --        --       --        --     --           2026-12-26-clock-tree.rst
2026-12-26  e3f98c5   Rev B ECO   +0.008    0.000     +0.021   --        0      2,399,632    2026-12-26-revb.rst
2026-12-26  6da6d89   Rev B s-o   failed    --        --       --        --     --           2026-12-26-clock-tree.rst
2026-12-27  3cf0699   Rev B ECO   failed    --        --       --        --     --           2026-12-27-release.rst
2026-12-27  37b3d48   Rev B ECO   +0.006    0.000     +0.024   --        0      2,418,262    2026-12-27-release.rst
2026-12-27  37b3d48   Rev B s-o   +0.006    0.000     +0.024   --        0      2,418,262    2026-12-27-release.rst
2026-12-27  6da6d89   release     +0.019    0.000     +0.032   --        0      2,417,872    2026-12-27-release.rst
2026-12-27  2872303   sign-off    +0.019    0.000     +0.032   --        0      2,417,872    2026-12-27-release.rst
2026-12-27  2872303   Rev B s-o   +0.006    0.000     +0.024   --        0      2,418,262    2026-12-27-release.rst
2026-12-27  2872303   Rev B rel   +0.006    0.000     +0.024   --        0      2,418,262    2026-12-27-release.rst
2026-12-27  2cefaa2   Rev B rel   +0.006    0.000     +0.024   --        0      2,418,262    2026-12-27-release.rst
2026-12-27  70728cd   clock tree  +0.008    0.000     +0.033   --        --     2,430,342    2026-12-27-clock-tree-design.rst
2026-12-27  70728cd   global rt   -0.106    -0.199    -0.128   0         --     2,439,721    2026-12-27-clock-tree-design.rst
2026-12-27  70728cd   route       -1.025    -11.879   -0.072   0         0      2,442,388    2026-12-27-clock-tree-design.rst
2026-12-27  6521ecf   ECO         stopped   --        --       --        --     --           2026-12-27-clock-tree-design.rst
2026-12-27  a6ec5a2   rel. run    stopped   --        --       --        --     --           2026-12-27-clock-tree-design.rst
2026-12-27  trial     ECO, trial  failed    --        --       --        --     --           2026-12-27-clock-tree-design.rst
2026-12-27  trial     ECO, trial  +0.023    0.000     +0.031   --        --     --           2026-12-27-clock-tree-design.rst
2026-12-27  010c6a6   ECO, trial  stopped   --        --       --        --     --           2026-12-27-clock-tree-design.rst
2026-12-27  trial     final       +0.023    0.000     +0.043   --        --     2,444,160    2026-12-27-clock-tree-design.rst
2026-12-27  trial     sign-off    +0.023    0.000     +0.047   --        0      2,444,160    2026-12-27-clock-tree-design.rst
2026-12-27  trial     Rev B ECO   +0.177    0.000     +0.023   --        0      2,444,275    2026-12-27-clock-tree-design.rst
2026-12-27  7160728   ECO, trial  +0.204    0.000     +0.034   --        --     --           2026-12-27-clock-tree-design.rst
2026-12-27  trial     Rev B s-o   +0.177    0.000     +0.027   --        0      2,444,275    2026-12-27-clock-tree-design.rst
2026-12-27  trial     sign-off    +0.176    0.000     +0.047   --        0      2,444,200    2026-12-27-release-1.1.rst
2026-12-27  trial     Rev B ECO   +0.194    0.000     +0.023   --        0      --           2026-12-27-release-1.1.rst
2026-12-27  5a39145   route       -1.025    -11.879   -0.072   0         0      2,442,388    2026-12-27-release-1.1.rst
2026-12-27  5a39145   ECO         +0.204    0.000     +0.043   --        0      2,444,217    2026-12-27-release-1.1.rst
2026-12-27  5a39145   sign-off    +0.202    0.000     +0.047   --        0      2,444,217    2026-12-27-release-1.1.rst
2026-12-27  5a39145   Rev B ECO   +0.179    0.000     +0.023   --        0      2,444,298    2026-12-27-release-1.1.rst
2026-12-27  5a39145   Rev B s-o   +0.179    0.000     +0.027   --        0      2,444,298    2026-12-27-release-1.1.rst
2026-12-27  5a39145   release     +0.202    0.000     +0.047   --        0      2,444,217    2026-12-27-release-1.1.rst
2026-12-27  5a39145   Rev B rel   +0.179    0.000     +0.027   --        0      2,444,298    2026-12-27-release-1.1.rst
2026-12-27  trial     clock tree  -0.122    -0.122    +0.024   --        --     2,394,554    2026-12-27-clock-power.rst
2026-12-27  trial     global rt   -0.050    -0.094    -0.062   0         --     2,408,264    2026-12-27-clock-power.rst
2026-12-27  trial     route       -0.237    -0.237    -0.177   0         0      2,410,790    2026-12-27-clock-power.rst
2026-12-28  trial     final       +0.211    0.000     +0.045   --        --     2,412,363    2026-12-27-clock-power.rst
2026-12-28  trial     ECO, trial  +0.072    0.000     +0.023   --        --     --           2026-12-27-clock-power.rst
2026-12-28  b87123f   route       -0.237    -0.237    -0.177   0         0      2,410,790    2026-12-28-release-1.2.rst
2026-12-28  b87123f   ECO         +0.181    0.000     +0.055   --        0      2,412,089    2026-12-28-release-1.2.rst
2026-12-28  b87123f   sign-off    +0.181    0.000     +0.059   --        0      2,412,089    2026-12-28-release-1.2.rst
2026-12-28  b87123f   Rev B ECO   +0.185    0.000     +0.039   --        0      2,412,135    2026-12-28-release-1.2.rst
2026-12-28  b87123f   Rev B s-o   +0.185    0.000     +0.039   --        0      2,412,135    2026-12-28-release-1.2.rst
2026-12-28  b87123f   release     +0.181    0.000     +0.059   --        0      2,412,089    2026-12-28-release-1.2.rst
2026-12-28  b87123f   Rev B rel   +0.185    0.000     +0.039   --        0      2,412,135    2026-12-28-release-1.2.rst
2026-12-28  trial     route       -0.218    --        --       --        0      2,411,111    2026-12-28-estimate-attempts.rst
2026-12-28  trial     route       -0.072    --        --       --        0      2,413,223    2026-12-28-estimate-attempts.rst
2026-12-28  trial     route       -0.085    --        --       --        0      2,413,550    2026-12-28-estimate-attempts.rst
2026-12-28  403b1c1   route       -0.072    -0.072    -0.075   0         0      2,413,223    2026-12-28-release-1.2-second-run.rst
2026-12-28  403b1c1   ECO         +0.212    0.000     +0.051   --        0      2,414,201    2026-12-28-release-1.2-second-run.rst
2026-12-28  403b1c1   sign-off    +0.212    0.000     +0.056   --        0      2,414,201    2026-12-28-release-1.2-second-run.rst
2026-12-28  403b1c1   Rev B ECO   +0.210    0.000     +0.036   --        0      2,414,257    2026-12-28-release-1.2-second-run.rst
2026-12-28  403b1c1   Rev B s-o   +0.210    0.000     +0.036   --        0      2,414,257    2026-12-28-release-1.2-second-run.rst
2026-12-28  cd5cab5   release     +0.212    0.000     +0.056   --        0      2,414,201    2026-12-28-release-1.2-second-run.rst
2026-12-28  cd5cab5   Rev B rel   +0.210    0.000     +0.036   --        0      2,414,257    2026-12-28-release-1.2-second-run.rst
2026-12-28  trial     place       +0.209    0.000     --       --        --     2,328,712    2026-12-28-spares-early.rst
2026-12-28  trial     CTS         -0.014    -0.014    +0.030   --        --     2,425,721    2026-12-28-spares-early.rst
2026-12-28  trial     groute      -0.047    -0.083    -0.031   0         --     2,439,815    2026-12-28-spares-early.rst
2026-12-28  trial     route       -0.134    -0.554    -0.347   --        --     2,442,025    2026-12-28-spares-early.rst
2026-12-28  f1aa6b4   place       +0.009    0.000     --       --        --     2,327,544    2026-12-28-release-1.3-first-run.rst
2026-12-28  f1aa6b4   CTS         -0.051    -0.051    +0.030   --        --     2,428,103    2026-12-28-release-1.3-first-run.rst
2026-12-28  f1aa6b4   groute      -2.195    -199.680  --       22        --     2,434,274    2026-12-28-release-1.3-first-run.rst
2026-12-28  trial     groute      -1.931    -145.276  --       29        --     2,430,852    2026-12-28-release-1.3-first-run.rst
2026-12-28  trial     metal ECO   -0.342    -0.396    -0.043   --        --     2,442,025    2026-12-28-release-1.3-first-run.rst
2026-12-28  trial     groute      -1.850    -111.431  --       0         --     --           2026-12-28-release-1.3-first-run.rst
2026-12-28  trial     groute      -2.077    -157.096  --       0         --     --           2026-12-28-release-1.3-first-run.rst
2026-12-28  8d2959c   groute      -0.026    -0.061    -0.008   0         --     2,434,918    2026-12-28-release-1.3-first-run.rst
2026-12-28  641780a   ECO         +0.214    0.000     +0.055   --        0      2,437,861    2026-12-28-release-1.3-second-run.rst
2026-12-28  641780a   sign-off    +0.214    0.000     +0.069   --        0      2,437,861    2026-12-28-release-1.3-second-run.rst
2026-12-28  641780a   Rev B s-o   +0.209    0.000     +0.051   --        0      2,437,926    2026-12-28-release-1.3-second-run.rst
2026-12-29  641780a   trial s-o   -0.033    -0.033    +0.051   --        --     --           2026-12-29-metal-eco-trial.rst
2026-12-29  1fff739   CTS         -0.146    -0.146    +0.031   --        --     2,458,594    2026-12-29-rtl-mends-run.rst
2026-12-29  1fff739   groute      -0.081    -0.215    -0.029   --        --     2,475,740    2026-12-29-rtl-mends-run.rst
2026-12-29  1fff739   sign-off    -0.110    -0.209    +0.032   --        --     2,480,073    2026-12-29-rtl-mends-run.rst
2026-12-29  1fff739   Rev B s-o   +0.107    0.000     +0.035   --        --     --           2026-12-29-rtl-mends-run.rst
2026-12-30  85018d2   CTS         +0.001    0.000     +0.032   --        --     2,453,365    2026-12-30-frozen-outline.rst
2026-12-30  85018d2   GR first    -2.657    -408.414  --       8         --     2,459,314    2026-12-30-frozen-outline.rst
2026-12-30  04b3edf   groute      -0.267    -0.792    -0.084   0         --     2,470,558    2026-12-30-frozen-outline.rst
2026-12-30  trial     route       -0.040    -0.040    --       --        0      --           2026-12-30-frozen-outline.rst
2026-12-30  c04d756   route       -0.296    -1.706    -0.123   --        0      2,471,157    2026-12-30-frozen-outline.rst
2026-12-30  c04d756   ECO         -0.041    -0.041    +0.030   --        0      2,473,396    2026-12-30-frozen-outline.rst
2026-12-30  c04d756   sign-off    -0.041    -0.041    +0.053   --        --     --           2026-12-30-frozen-outline.rst
2026-12-30  c04d756   Rev B s-o   +0.062    0.000     +0.032   --        --     --           2026-12-30-frozen-outline.rst
2026-12-30  f6adab7   place       -0.012    -0.012    --       --        --     2,360,136    2026-12-30-closed-run-flags.rst
2026-12-30  f6adab7   CTS         -0.010    -0.010    +0.025   --        --     2,460,334    2026-12-30-closed-run-flags.rst
2026-12-30  8f63fc0   place       +0.044    0.000     --       --        --     2,362,413    2026-12-30-closed-run-flags.rst
2026-12-30  8f63fc0   CTS         -0.003    -0.003    +0.031   --        --     2,463,994    2026-12-30-closed-run-flags.rst
2026-12-30  8f63fc0   groute      -0.038    -0.234    -0.033   0         --     2,481,118    2026-12-30-closed-run-flags.rst
2026-12-30  8f63fc0   route       -0.381    -1.009    -0.086   --        --     --           2026-12-30-closed-run-flags.rst
2026-12-31  67f2318   ECO         +0.110    0.000     +0.029   --        0      2,484,257    2026-12-30-closed-run-flags.rst
2026-12-31  4e3bd74   sign-off    +0.110    0.000     +0.048   --        0      2,484,257    2026-12-30-closed-run-flags.rst
2026-12-31  4e3bd74   Rev B ECO   +0.115    0.000     +0.042   --        0      2,484,262    2026-12-30-closed-run-flags.rst
2026-12-31  4e3bd74   Rev B s-o   +0.115    0.000     +0.029   --        0      2,484,262    2026-12-30-closed-run-flags.rst
2026-12-31  a27b2b5   release     +0.110    0.000     +0.048   --        0      2,484,257    2026-12-30-closed-run-flags.rst
2026-12-31  950092e   Rev B rel   +0.115    0.000     +0.029   --        0      2,484,262    2026-12-30-closed-run-flags.rst
2026-12-31  21bfb40   route est.  -1.062    --        --       6         --     --           2026-12-30-closed-run-flags.rst
2026-12-31  cfdce9b   function    --        --        --       --        --     --           2026-12-31-reset-in-flight.rst
==========  ========  ==========  ========  ========  =======  ========  =====  ===========  =======================================

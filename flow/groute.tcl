# ------------------------------------------------------------------
# groute.tcl  Global route, repair on its parasitics, antennas, fill cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Wire estimates fitted to the extraction (flow/wire_rc.tcl)
set ::fitted_rc 1
read_checkpoint 6_cts
set ::clock_tree_built 1
read_constraints
set_route_layers
set_dont_use $dont_use
# The horizontal layers keep less in reserve at this stage. With the die held
# to release 1.1's outline and the mended RTL's larger netlist, the first
# global route of the build of 85018d2 ended with 8 overflows of one track
# on Metal3 and Metal5 at slot 0's western channel mouth (54.5% of the core in
# cells and macros), and the incremental route after the repairs stopped on
# them (GRT-0232) although it allows congestion. The detailed router takes
# this stage's guides (route.tcl), so the change holds for it too.
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal5 0.10

# ------------------------------------------------------------------
# Long wires
# ------------------------------------------------------------------

# The resizer's own wire limit of 1,471 um left the bypass_data broadcasts
# with 0.86 ns of slew at their far loads after routing, over the flow's
# 0.8 ns bound on the channel broadcasts (design review R8), and these set
# the worst setup paths. Wires are held to 800 um here, on placement
# estimates ahead of the global route: inside the incremental route the same
# repair had not finished after 14 minutes.
set max_wire_um 800
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um
detailed_placement

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/7_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_groute_initial

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Routed wires read longer than these estimates: after the first full pass,
# 167 pins were over their slew limit on the extracted layout, most of them
# macro inputs (0.595 ns at the slow corner). Repair here keeps 20% in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/7_groute.congestion_after_setup.rpt
estimate_parasitics -global_routing

# Hold is not repaired on these parasitics. Inside the incremental route the
# repair legalised after every few buffers (83 buffers in 20 minutes), and
# outside it had inserted none after 11 minutes. The tree's hold repair at
# placement parasitics stands, and the routed database gets its own hold ECO.
report_stage 7_groute_setup

# ------------------------------------------------------------------
# Antennas and fill cells
# ------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# The kit's fill cells without decap, placed ahead of detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_groute
write_checkpoint 7_groute
write_guides $build_dir/7_groute.guide

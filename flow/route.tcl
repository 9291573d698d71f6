# ------------------------------------------------------------------
# route.tcl  Global and detailed routing on Metal1 to Metal5
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_checkpoint 6_cts
set ::clock_tree_built 1
read_constraints
set_route_layers
set_dont_use $dont_use

# ------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------

# A few hundred gcells still overflow at the channel mouths and over the macros
# after the tree and hold buffers. The detailed router is left to clear them.
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $report_dir/7_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_route_global

global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/7_route.congestion_after_repair.rpt
estimate_parasitics -global_routing

repair_antennas -iterations 5
check_placement -verbose

# The kit's fill cells without decap, placed ahead of detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1

# Diodes added after routing need another detailed route each round
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas]} break
    detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/7_route.antenna.rpt

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

write_checkpoint 7_route
estimate_parasitics -global_routing
report_stage 7_route

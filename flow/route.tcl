# ------------------------------------------------------------------
# route.tcl  Detailed route and antenna rounds on Metal2 to Metal5
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Wire estimates fitted to the extraction (flow/wire_rc.tcl)
set ::fitted_rc 1
read_checkpoint 7_groute
set ::clock_tree_built 1
read_constraints
set_route_layers
set_dont_use $dont_use

# The global route is not kept in the database, so it runs again here from
# the same placement before the detailed router takes its guides.
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/7_route.congestion.rpt

detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1
write_checkpoint 7_route_first

# Diodes need free sites beside the gates, so the fill cells come out for
# each round and go back after the last detailed route.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas -ratio_margin 10
    global_connect
    detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/7_route.antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

write_checkpoint 7_route
estimate_parasitics -global_routing
report_stage 7_route

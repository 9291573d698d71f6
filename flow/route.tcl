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

# The global route is not kept in the database. The detailed router takes the
# guides that the global-route stage wrote with its database (7_groute.guide,
# written in the same session as 7_groute.odb, so it changes whenever the
# stage's database does), which are the routes its repairs were timed on. A
# global route run again here from the same placement took other detours: in
# the build of 1fff739 a repair buffer's net across the eastern macro column,
# which the stage had routed round the die's edge (780 um), went through the
# spine (1,800 um), and the extraction before the ECO read -0.426 ns at slow
# against -0.081 ns at the stage's end. Routed on the stage's guides, the same
# database read -0.040 ns extracted (runs/2026-12-30-frozen-outline.rst).
read_guides $build_dir/7_groute.guide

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
# Guides that were read carry no parasitics (GRT-0008), so this stage's report
# is on placement estimates; the extraction that follows is the ECO's first
# report (7_eco_extracted).
estimate_parasitics -placement
report_stage 7_route

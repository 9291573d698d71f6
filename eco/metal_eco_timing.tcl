# ------------------------------------------------------------------
# metal_eco_timing.tcl  Timing of a metal ECO, one mode a session
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(METAL_ECO_MODE)
set sdcs $::env(METAL_ECO_SDC)

read_views
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
foreach sdc $sdcs { read_sdc $sdc }
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_final.$corner.spef
}

set out [open $report_dir/metal_eco.timing_$mode.txt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $out [format "%-5s %-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Worst path through each changed net, setup at slow and hold at fast
puts $out ""
puts $out [format "%-48s %10s %10s" "changed net" "setup slow" "hold fast"]
set handle [open $report_dir/metal_eco.nets.txt]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    set name [lindex $line 0]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {![llength $pins]} continue
    set slacks {}
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -through [get_nets $name] -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $out [format "%-48s %10s %10s" $name {*}$slacks]
}
close $handle
close $out

report_checks -scenes slow -path_delay max -group_path_count 5 > $report_dir/metal_eco.setup_slow_$mode.txt
report_checks -scenes fast -path_delay min -group_path_count 5 > $report_dir/metal_eco.hold_fast_$mode.txt

# ------------------------------------------------------------------
# common.tcl  Views, constraints and reports for OpenROAD stages
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file   $::env(SDC_FILE)
file mkdir $report_dir

if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set_thread_count $threads

proc read_views {} {
    global tech_lef cell_lef macro_lef corners cell_lib macro_master macro_corner sram_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lef { read_lef $lef }

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach kind {sram_256x64 sram_64x64} {
            read_liberty -corner $corner \
                $sram_dir/lib/$macro_master($kind)_$macro_corner($corner).lib
        }
    }
}

proc read_checkpoint {name} {
    global build_dir
    read_views
    read_db $build_dir/$name.odb
    hold_spares
}

# Spare gates, ties and diodes and the revision field's ties stay out of
# repair, resizing and the hold fixes, with their tie nets. Spare flops stay free, because the tree builder rewires
# their clock pins and the hold repair may buffer their scan input.
# global_connect passes over dont_touch cells, so their supply pins are
# joined here once the supply nets exist.
proc hold_spares {} {
    set block [ord::get_db_block]
    spares_fixed
    set held 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] && ![string match *g_revision* $name]} continue
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} continue
        foreach iterm [$inst getITerms] {
            set supply [[$iterm getMTerm] getName]
            if {$supply ni {VDD VSS} || [$iterm getNet] ne "NULL"} continue
            set net [$block findNet $supply]
            if {$net ne "NULL"} {
                $inst setDoNotTouch 0
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr held
    }
    return $held
}

# The flow leaves scan_en free, so shift paths are timed at the core period and
# get hold repair. Sign-off holds it by case analysis in each mode.
proc read_constraints {} {
    global sdc_file platform_dir
    read_sdc $sdc_file
    unset_case_analysis [get_ports scan_en]
    flow_macro_margins
    source $platform_dir/setRC.tcl
    if {[info exists ::fitted_rc] && $::fitted_rc} { set_fitted_rc }
}

source [file join [file dirname [info script]] wire_rc.tcl]

# Design review R8: the flow gives the macro inputs 40 ps more hold uncertainty
# than sign-off (with the hold repair's own 30 ps, at least 70 ps in all), so
# that a later hold ECO at 60 ps finds the margin already there. The broadcast
# nets into the channels are held to 0.8 ns of slew; OpenSTA takes a transition
# limit on ports, clocks and the design but not on pins, so the flow holds every
# data net to 0.8 ns. Sign-off reads the SDC alone, without these.
set macro_hold_uncertainty 0.08
set macro_max_transition   0.8

proc flow_macro_margins {} {
    global macro_hold_uncertainty macro_max_transition
    set macros [get_cells -hierarchical *u_macro]
    if {[llength $macros] != 14} { error "found [llength $macros] macros, expected 14" }
    set clock_pins {}
    foreach macro $macros {
        lappend clock_pins [get_pins [get_full_name $macro]/A_CLK]
    }
    set_clock_uncertainty -hold $macro_hold_uncertainty $clock_pins
    set_max_transition $macro_max_transition [current_design]
}

# Metal2 keeps more in reserve for pin access. Heavier derating of Metal3 made
# the channel mouths overflow at global route.
proc set_route_layers {} {
    global min_route_layer max_route_layer
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
    set_global_routing_layer_adjustment Metal2 0.40
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# The DEF feeds the stage's picture
# Antenna repair in the route stage of the release run of 641780a left one
# spare flop (spare_05_flop_0) PLACED where it had been FIRM, at the same
# place. A spare keeps its fixed status at every stage: any spare found
# PLACED is set FIRM again where it stands, and check_spares, which compares
# every spare's place with the plan, still fails a spare that moved.
proc spares_fixed {} {
    set restored {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend restored [$inst getName]
        }
    }
    if {[llength $restored]} { puts "spares: fixed status set again on [llength $restored]: $restored" }
    return [llength $restored]
}

proc write_checkpoint {name} {
    global build_dir
    spares_fixed
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Slack at both corners, worst paths, limits and area for one stage
proc report_stage {name} {
    global report_dir corners
    set out [open $report_dir/$name.summary.txt w]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts $out [format "%-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    foreach {corner delay} {slow max fast min} {
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} continue
            set paths [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $delay \
                -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            puts $out [format "%-5s %-4s %-13s %8.3f  %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set area [sta::format_area [rsz::design_area] 0]
    puts $out [format "area %.0f um2 of cells and macros, %.1f %% of the core" $area [expr {100.0 * $area / $core_area}]]
    close $out

    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pin fanout} > $report_dir/$name.setup_slow.txt
    report_checks -scenes fast -path_delay max -group_path_count 5 > $report_dir/$name.setup_fast.txt
    report_checks -scenes fast -path_delay min -group_path_count 20 > $report_dir/$name.hold_fast.txt
    report_checks -scenes slow -path_delay min -group_path_count 5 > $report_dir/$name.hold_slow.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$name.limits.txt
    report_design_area > $report_dir/$name.area.txt
    sta::redirect_file_begin $report_dir/$name.cells.txt
    report_cell_usage
    sta::redirect_file_end
}

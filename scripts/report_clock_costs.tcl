# ------------------------------------------------------------------
# report_clock_costs.tcl  Skew on the worst setup paths, and the cells
#                         that the clock tree and hold repair cost
# ------------------------------------------------------------------

# One mode and one corner per session. From the project root:
#   CHECK_ODB=build/barite_psr/8_final.odb CHECK_SPEF=build/barite_psr/8_final.slow.spef \
#   openroad -exit -no_init -no_splash -threads 4 scripts/report_clock_costs.tcl
# CHECK_MODE (func), CHECK_CORNER (slow), CHECK_PATHS (100) and CHECK_REPORT
# (a file for the report as well as standard output) are optional.
#
# For each of the worst setup paths it gives the launch clock's latency at the
# startpoint, the capture clock's at the endpoint, and what the path loses to
# a capture clock earlier than its launch (zero where the capture is later).
# It then counts the hold and delay cells (cells the hold repair named hold*,
# and every sg13g2_dlygate*), the buffers and inverters on the clock networks,
# and the clock gates, with their areas. It reports and judges nothing; it
# fails only where it cannot read its inputs or finds no path.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set odb_file    [setting CHECK_ODB ""]
set spef_file   [setting CHECK_SPEF ""]
set mode        [setting CHECK_MODE func]
set corner      [setting CHECK_CORNER slow]
set path_count  [setting CHECK_PATHS 100]
set report_file [setting CHECK_REPORT ""]
set_thread_count [setting CHECK_THREADS 4]

set out {}
proc line {text} {
    global out
    puts $text
    lappend out $text
}

foreach file [list $odb_file $spef_file $root/constraints/$mode.sdc] {
    if {$file eq "" || ![file readable $file]} {
        puts "FAIL report_clock_costs: missing file '$file'"
        exit 1
    }
}
if {$corner ni $corners} {
    puts "FAIL report_clock_costs: corner $corner is none of $corners"
    exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach kind {sram_256x64 sram_64x64} {
    read_liberty -corner $corner $sram_dir/lib/$macro_master($kind)_$macro_corner($corner).lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef_file

line "clock costs, mode $mode, corner $corner"
line "database   $odb_file"
line "parasitics $spef_file"

# ------------------------------------------------------------------
# Worst setup paths
# ------------------------------------------------------------------

# Latest rising arrival of a clock at a register clock pin
proc clock_arrival {pin} {
    set late ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock prop\)} [$path tag]]} continue
        if {$late eq "" || [$path arrival] > $late} { set late [$path arrival] }
    }
    $paths finish
    return $late
}

set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -slack_max 1e30 -sort_by_slack]
set rows {}
foreach end $ends {
    if {![$end is_check] || [$end is_path_delay]} continue
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set start_cell [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $clock_pin_of $start_cell]} continue
    set launch_time [clock_arrival [dict get $clock_pin_of $start_cell]]
    if {$launch_time eq ""} continue
    set slack [sta::time_sta_ui [$end slack]]
    set launch [sta::time_sta_ui $launch_time]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    lappend rows [list $slack $launch $capture [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]
if {![llength $rows]} {
    puts "FAIL report_clock_costs: no setup path found"
    exit 1
}
set losing 0
set total 0.0
set worst 0.0
foreach row $rows {
    lassign $row slack launch capture
    set loss [expr {max(0.0, $launch - $capture)}]
    if {$loss > 0} { incr losing }
    set total [expr {$total + $loss}]
    set worst [expr {max($worst, $loss)}]
}
line ""
line [format "Worst %d setup paths (one per endpoint): %d lose to a capture clock earlier than the launch" \
    [llength $rows] $losing]
line [format "loss over the %d paths: mean %.3f ns, largest %.3f ns" [llength $rows] \
    [expr {$total / [llength $rows]}] $worst]
line [format "slack from %.3f to %.3f ns" [lindex $rows 0 0] [lindex $rows end 0]]
line [format "%8s %8s %8s %8s  %s" slack launch capture loss "startpoint -> endpoint"]
foreach row $rows {
    lassign $row slack launch capture start end
    line [format "%8.3f %8.3f %8.3f %8.3f  %s -> %s" $slack $launch $capture \
        [expr {max(0.0, $launch - $capture)}] $start $end]
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
if {![dict size $clock_nets]} {
    puts "FAIL report_clock_costs: no clock nets found"
    exit 1
}

foreach kind {hold delay hold_or_delay clock_buffer clock_gate} {
    set count($kind) 0
    set area($kind) 0.0
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set master_name [$master getName]
    set inst_area [master_area $master]
    set cell_area [expr {$cell_area + $inst_area}]
    set kinds {}
    if {[string match hold* $name]} { lappend kinds hold }
    if {[string match sg13g2_dlygate* $master_name]} { lappend kinds delay }
    if {[llength $kinds]} { lappend kinds hold_or_delay }
    if {[string match sg13g2_*lgcp* $master_name]} {
        lappend kinds clock_gate
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[dict exists $clock_nets [[$iterm getNet] getName]]} { lappend kinds clock_buffer }
        }
    }
    foreach kind $kinds {
        incr count($kind)
        set area($kind) [expr {$area($kind) + $inst_area}]
    }
}
line ""
line [format "Cells (standard cells: %.0f um2, fill and taps left out)" $cell_area]
line [format "%-34s %7s %12s %9s" kind count "area um2" "% of cells"]
foreach {kind label} {
    hold         "hold cells (named hold*)"
    delay        "delay cells (sg13g2_dlygate*)"
    hold_or_delay "hold or delay cells, either kind"
    clock_buffer "clock buffers and inverters"
    clock_gate   "clock gates"
} {
    line [format "%-34s %7d %12.0f %9.2f" $label $count($kind) $area($kind) [expr {100.0 * $area($kind) / $cell_area}]]
}

if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $out "\n"]
    close $handle
}

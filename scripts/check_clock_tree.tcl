# ------------------------------------------------------------------
# check_clock_tree.tcl  Clock slew, insertion delay and port skew
# ------------------------------------------------------------------

# One mode and one corner per session, because with several corners loaded
# some derived values mix. Run from the project root:
#   CHECK_ODB=build/barite_psr/8_final.odb CHECK_SPEF=build/barite_psr/8_final.slow.spef \
#   CHECK_MODE=func CHECK_CORNER=slow openroad -exit -no_init -no_splash -threads 4 scripts/check_clock_tree.tcl
# CHECK_SPEF=placement times the database with placement estimates instead.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set failures 0

proc result {name ok detail} {
    global failures report
    set line [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    if {[info exists report]} { puts $report $line }
    if {!$ok} { incr failures }
}

proc note {line} {
    global report
    puts $line
    if {[info exists report]} { puts $report $line }
}

proc finish {} {
    global failures report mode corner
    note ""
    note [expr {$failures ? "FAIL clock tree $mode $corner: $failures checks failed" : "PASS clock tree $mode $corner"}]
    if {[info exists report]} { close $report }
    exit [expr {$failures ? 1 : 0}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set odb_file    [setting CHECK_ODB ""]
set spef_file   [setting CHECK_SPEF ""]
set mode        [setting CHECK_MODE func]
set corner      [setting CHECK_CORNER slow]
set report_file [setting CHECK_REPORT ""]
set slew_limit  [setting CLOCK_SLEW_LIMIT 0.45]
set port_pct    [setting PORT_SKEW_PCT 2.0]
set port_floor  [setting PORT_SKEW_NS 0.300]
set macro_pct   [setting MACRO_SKEW_PCT 3.0]
set macro_floor [setting MACRO_SKEW_NS 0.500]
set spread_limit    [setting CLOCK_SPREAD_LIMIT 0.400]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 2.500]
set judged_corner   [setting CLOCK_JUDGED_CORNER slow]
set_thread_count [setting CHECK_THREADS 4]

if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
}
note "clock tree check, mode $mode, corner $corner"
note "database   $odb_file"
note "parasitics $spef_file"

set sdc_file $root/constraints/$mode.sdc
set problems {}
if {$corner ni $corners} { lappend problems "corner $corner is none of $corners" }
foreach file [list $odb_file $sdc_file] {
    if {$file eq "" || ![file readable $file]} { lappend problems "missing file '$file'" }
}
if {$spef_file ne "placement" && ($spef_file eq "" || ![file readable $spef_file])} {
    lappend problems "missing SPEF '$spef_file'"
}
if {[llength $problems]} {
    result inputs 0 [join $problems "; "]
    finish
}

# ------------------------------------------------------------------
# Views, constraints and parasitics
# ------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach kind {sram_256x64 sram_64x64} {
    read_liberty -corner $corner $sram_dir/lib/$macro_master($kind)_$macro_corner($corner).lib
}
read_db $odb_file
if {[ord::get_db_block] eq "NULL"} {
    result inputs 0 "$odb_file holds no block"
    finish
}

# The SDC is read before the parasitics, so that nothing in it is timed
# against stale loads.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_file eq "placement"} {
    source $platform_dir/setRC.tcl
    source $root/flow/wire_rc.tcl
    apply_fitted_rc "" $rc_cap_scale($corner)
    estimate_parasitics -placement
    note "note: the flow's placement estimates (flow/wire_rc.tcl), no extracted parasitics"
} else {
    read_spef -corner $corner $spef_file
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set macro_cells {}
foreach cell [get_cells -hierarchical *u_macro] { dict set macro_cells [get_full_name $cell] $cell }

proc outputs_of {cell} {
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
    }
    return $outputs
}

# Walks one clock from its port, through buffers, inverters, clock gates and
# muxes, to the register clock pins. Each pin is kept with its kind and
# whether a clock gate lies between it and the port.
proc trace_clock {clock} {
    global register_clock_pins macro_cells
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no port $clock with a net" }
    set port_net [$port getNet]
    set queue [list [list [get_nets [$port_net getName]] 0]]
    set found [list [list [sta::find_pin $clock] port 0]]
    set seen_nets {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gated
        if {[dict exists $seen_nets $net]} continue
        dict set seen_nets $net 1
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port] || [get_property $pin direction] eq "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set library_cell [get_lib_cells -of_objects $cell]
            set next {}
            set next_gated $gated
            if {[dict exists $register_clock_pins $name] && [dict get $register_clock_pins $name] eq $pin} {
                set kind [expr {[dict exists $macro_cells $name] ? "macro" : "flop"}]
            } elseif {[string match sg13g2_antenna* $master]} {
                set kind diode
            } elseif {[string match sg13g2_*lgcp* $master]} {
                set kind [expr {[get_property $pin lib_pin_name] eq "CLK" ? "gate" : "other"}]
                if {$kind eq "gate"} { set next [outputs_of $cell]; set next_gated 1 }
            } elseif {[string match sg13g2_mux* $master]} {
                set kind mux
                set next [outputs_of $cell]
            } elseif {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
                set kind [expr {[$library_cell is_buffer] ? "buffer" : "inverter"}]
                set next [outputs_of $cell]
            } else {
                set kind other
            }
            set driven 0
            foreach output $next {
                set output_net [$output net]
                if {$output_net eq "NULL"} continue
                lappend found [list $output $kind $next_gated]
                lappend queue [list $output_net $next_gated]
                incr driven
            }
            # Inverters hung on the tree with nothing at their output are the
            # builder's dummy loads
            if {$kind eq "inverter" && !$driven} { set kind load }
            lappend found [list $pin $kind $gated]
        }
    }
    return $found
}

set kinds {port buffer inverter load gate mux flop macro diode other}
note ""
note "Clock network pins"
note [format "%-6s %8s %8s %8s %6s %6s %4s %7s %6s %6s %6s %7s %14s" clock port buffer inverter load gate mux flop macro diode other total "sinks gated"]
set traced_pins {}
set sink_count 0
foreach clock {clk pclk} {
    set network($clock) [trace_clock $clock]
    set count [dict create]
    foreach kind $kinds { dict set count $kind 0 }
    set gated_sinks 0
    foreach item $network($clock) {
        lassign $item pin kind gated
        dict incr count $kind
        if {$kind in {flop macro}} {
            incr sink_count
            if {$gated} { incr gated_sinks }
        }
        if {![$pin is_top_level_port]} { dict set traced_pins [sta::sta_to_db_pin $pin] 1 }
    }
    set counts($clock) $count
    note [format "%-6s %8d %8d %8d %6d %6d %4d %7d %6d %6d %6d %7d %14d" $clock {*}[dict values $count] \
        [llength $network($clock)] $gated_sinks]
}

# Every pin that the timer puts on a clock net must have been walked, and
# every register must hang on one of the two trees.
set missed {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {![dict exists $traced_pins $iterm]} { lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
}
set register_count [dict size $register_clock_pins]
result clock_network [expr {![llength $missed] && $sink_count == $register_count && $sink_count > 0}] \
    [format "%d of %d registers and macros reached from clk and pclk, %d clock-net pins not walked%s" \
        $sink_count $register_count [llength $missed] [expr {[llength $missed] ? ": [lrange $missed 0 4]" : ""}]]

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

note ""
note [format "Slew at clock-network pins, limit %.3f ns" $slew_limit]
note [format "%-6s %-6s %-5s %7s %11s %9s  %s" clock mode corner pins "sinks worst" "worst ns" "worst pin"]
set over {}
foreach clock {clk pclk} {
    set worst -1.0
    set worst_sink -1.0
    set worst_pin ""
    set checked 0
    foreach item $network($clock) {
        lassign $item pin kind gated
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        incr checked
        if {$kind in {flop macro}} { set worst_sink [expr {max($worst_sink, $slew)}] }
        if {$slew > $worst} { set worst $slew; set worst_pin "[get_full_name $pin] ($kind)" }
        if {$slew > $slew_limit} { lappend over [format "%s %.3f" [get_full_name $pin] $slew] }
    }
    note [format "%-6s %-6s %-5s %7d %11.3f %9.3f  %s" $clock $mode $corner $checked $worst_sink $worst $worst_pin]
    if {!$checked} { lappend over "no slew read on $clock" }
}
result clock_slew [expr {![llength $over]}] \
    [expr {[llength $over] ? "[llength $over] pins over $slew_limit ns: [lrange $over 0 4]" : "every clock-network pin at or under $slew_limit ns"}]

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------

# The latency of the rising clock at a pin, midway between its early and late
# arrival. Paths that start on the falling source edge are left out.
sta::worst_slack_cmd max
proc latency {pin clock} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
            dict lappend times $side [$path arrival]
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} { return "" }
    set edge [[sta::find_clock $clock] time rise]
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late  [tcl::mathfunc::max {*}[dict get $times max]]
    return [sta::time_sta_ui [expr {($early + $late) / 2 - $edge}]]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

# Latency of every register clock pin on each tree
set unclocked {}
foreach clock {clk pclk} {
    set arrival($clock) [dict create]
    foreach item $network($clock) {
        lassign $item pin kind gated
        if {$kind ni {flop macro}} continue
        set time [latency $pin $clock]
        if {$time eq ""} { lappend unclocked [get_full_name $pin]; continue }
        dict set arrival($clock) [get_full_name [get_cells -of_objects $pin]] [list $time $kind]
    }
}
result latency [expr {![llength $unclocked]}] [expr {[llength $unclocked] ? \
    "no rising clock latency at [llength $unclocked] pins: [lrange $unclocked 0 4]" : "rising clock latency at every register"}]

# ------------------------------------------------------------------
# Spread and insertion of clk
# ------------------------------------------------------------------

# The latest rising arrival at every register and macro clock pin of clk,
# behind a clock gate or not. At the slow corner the spread over all of them
# and the mean over the free registers (those with no gate above them) and
# over all registers are judged; at other corners they are only reported.
proc late_arrival {pin clock} {
    set late ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
        if {$late eq "" || [$path arrival] > $late} { set late [$path arrival] }
    }
    $paths finish
    if {$late eq ""} { return "" }
    return [sta::time_sta_ui [expr {$late - [[sta::find_clock $clock] time rise]}]]
}

set late_all {}
set late_free {}
set late_gated {}
set late_macro {}
set earliest_pin ""
set latest_pin ""
set no_arrival 0
foreach item $network(clk) {
    lassign $item pin kind gated
    if {$kind ni {flop macro}} continue
    set time [late_arrival $pin clk]
    if {$time eq ""} { incr no_arrival; continue }
    lappend late_all $time
    if {$kind eq "macro"} {
        lappend late_macro $time
    } elseif {$gated} {
        lappend late_gated $time
    } else {
        lappend late_free $time
    }
    if {$earliest_pin eq "" || $time < $earliest_time} { set earliest_time $time; set earliest_pin [get_full_name $pin] }
    if {$latest_pin eq "" || $time > $latest_time} { set latest_time $time; set latest_pin [get_full_name $pin] }
}
note ""
note [format "Arrival of clk at its sinks, latest rising edge (ns), limits: spread %.3f, mean insertion %.3f" $spread_limit $insertion_limit]
note [format "%-16s %6s %7s %7s %7s %7s" sinks count min max mean spread]
foreach {label values} [list "free registers" $late_free "gated registers" $late_gated "macros" $late_macro "all" $late_all] {
    if {![llength $values]} { note [format "%-16s %6d" $label 0]; continue }
    note [format "%-16s %6d %7.3f %7.3f %7.3f %7.3f" $label [llength $values] {*}[statistics $values]]
}
if {$earliest_pin ne ""} {
    note [format "earliest %.3f at %s" $earliest_time $earliest_pin]
    note [format "latest   %.3f at %s" $latest_time $latest_pin]
}
if {$no_arrival || ![llength $late_free] || ![llength $late_gated] || [llength $late_macro] != 14} {
    result clk_arrival 0 [format "not measured: %d sinks without a rising arrival, %d free, %d gated, %d macros (14 expected)" \
        $no_arrival [llength $late_free] [llength $late_gated] [llength $late_macro]]
} elseif {$corner eq $judged_corner} {
    lassign [statistics $late_all] low high mean spread
    set free_mean [lindex [statistics $late_free] 2]
    result clk_spread [expr {$spread <= $spread_limit}] \
        [format "%.3f ns between the earliest and the latest of %d sinks, limit %.3f" $spread [llength $late_all] $spread_limit]
    result clk_insertion [expr {$free_mean <= $insertion_limit && $mean <= $insertion_limit}] \
        [format "mean %.3f ns over the free registers and %.3f over all sinks, limit %.3f" $free_mean $mean $insertion_limit]
} else {
    note "spread and insertion are judged at the $judged_corner corner only"
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Registers and macros at the far end of a timed path from an input port or
# to an output port. The reset paths are bounded with -ignore_clock_latency,
# so their registers do not count.
set clock_ports [list [get_full_name [get_ports clk]] [get_full_name [get_ports pclk]]]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_path_delay] || ![$path is_check]} continue
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] input
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    if {[$path is_path_delay]} continue
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set name [get_full_name [get_cells -of_objects $start]]
    dict set port_cells $name [expr {[dict exists $port_cells $name] ? "both" : "output"}]
}

note ""
note "Insertion delay at registers on port paths (ns)"
note [format "%-6s %-6s %-5s %-6s %6s %7s %7s %7s %7s %10s %9s %9s %7s" \
    clock mode corner kind count min max mean spread "tree mean" "off tree" "off own" limit]
set skew_problems {}
set skew_outside {}
foreach clock {clk pclk} {
    set clock_period [get_property [get_clocks $clock] period]
    set tree_flops {}
    dict for {name value} $arrival($clock) {
        if {[lindex $value 1] eq "flop"} { lappend tree_flops [lindex $value 0] }
    }
    if {![llength $tree_flops]} { lappend skew_problems "no flops with a latency on $clock"; continue }
    set tree_mean [lindex [statistics $tree_flops] 2]
    foreach kind {flop macro} {
        set percent [expr {$kind eq "flop" ? $port_pct : $macro_pct}]
        set floor   [expr {$kind eq "flop" ? $port_floor : $macro_floor}]
        set limit   [expr {max($percent / 100.0 * $clock_period, $floor)}]
        set times {}
        set names {}
        dict for {name side} $port_cells {
            if {![dict exists $arrival($clock) $name]} continue
            lassign [dict get $arrival($clock) $name] time found_kind
            if {$found_kind ne $kind} continue
            lappend times $time
            lappend names $name
        }
        if {![llength $times]} {
            if {$kind eq "flop"} { lappend skew_problems "no port registers found on $clock" }
            note [format "%-6s %-6s %-5s %-6s %6d" $clock $mode $corner $kind 0]
            continue
        }
        lassign [statistics $times] low high mean spread
        set off_tree 0.0
        set off_own 0.0
        foreach time $times name $names {
            set off_tree [expr {max($off_tree, abs($time - $tree_mean))}]
            set off_own  [expr {max($off_own, abs($time - $mean))}]
            if {abs($time - $tree_mean) > $limit} {
                lappend skew_outside [format "%s %.3f ns from the %s mean" $name [expr {$time - $tree_mean}] $clock]
            } elseif {abs($time - $mean) > $limit} {
                lappend skew_outside [format "%s %.3f ns from the port-register mean" $name [expr {$time - $mean}]]
            }
        }
        note [format "%-6s %-6s %-5s %-6s %6d %7.3f %7.3f %7.3f %7.3f %10.3f %9.3f %9.3f %7.3f" \
            $clock $mode $corner $kind [llength $times] $low $high $mean $spread $tree_mean $off_tree $off_own $limit]
    }
}
note "The tree mean is taken over every flop of the clock, the reference of the port budgets."

# Skew at the port registers is judged by the signoff command's clocks check.
# This check measures it and lists the registers beyond the limit column, and
# fails only where it cannot measure.
if {[llength $skew_outside]} {
    note "[llength $skew_outside] port registers beyond the limit column (not judged here): [lrange $skew_outside 0 4]"
}
result port_skew [expr {![llength $skew_problems]}] \
    [expr {[llength $skew_problems] ? "not measured: [lrange $skew_problems 0 4]" : \
         "measured at every port register of clk and pclk"}]

# ------------------------------------------------------------------
# Macros against their feeding flops
# ------------------------------------------------------------------

note ""
note "Macro clock against the flops that feed the macro inputs (ns)"
set macro_times {}
set worst_late  {-1e9 "" ""}
set worst_early {1e9 "" ""}
dict for {name cell} $macro_cells {
    if {![dict exists $arrival(clk) $name]} { note "$name has no clk latency"; continue }
    set macro_time [lindex [dict get $arrival(clk) $name] 0]
    lappend macro_times $macro_time
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "A_CLK"} { lappend inputs $pin }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[$start is_top_level_port]} continue
        set feeder [get_full_name [get_cells -of_objects $start]]
        if {![dict exists $arrival(clk) $feeder]} continue
        lassign [dict get $arrival(clk) $feeder] feeder_time feeder_kind
        if {$feeder_kind ne "flop"} continue
        set difference [expr {$macro_time - $feeder_time}]
        if {$difference > [lindex $worst_late 0]}  { set worst_late  [list $difference $name $feeder] }
        if {$difference < [lindex $worst_early 0]} { set worst_early [list $difference $name $feeder] }
    }
}
if {[llength $macro_times] != 14} {
    result macro_clock 0 "[llength $macro_times] macros with a clk latency, expected 14"
} else {
    lassign [statistics $macro_times] low high mean spread
    note [format "A_CLK of 14 macros   min %.3f  max %.3f  mean %.3f  spread %.3f" $low $high $mean $spread]
    note [format "latest against feeder   %+.3f  %s after %s" {*}$worst_late]
    note [format "earliest against feeder %+.3f  %s after %s" {*}$worst_early]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

finish

# ------------------------------------------------------------------
# clock_groups.tcl  Clock arrival by group of sinks
# ------------------------------------------------------------------

# Sourced by a stage or by scripts/report_clock_groups.tcl once timing is
# set up with propagated clocks. Each register and macro clock pin of clk is
# put in a group: the free register tree, the macros, or the kind of clock
# gate above it (tile window, capture and ambient gates, the sequencer's
# window gate, the APB counters and snapshot). report_clock_groups prints
# the earliest, latest and mean rising arrival of each group at the corner
# given, and the spread over all groups.

proc clock_group_of_gate {net_name} {
    regsub -all {\\} $net_name {} name
    foreach {pattern group} {
        *u_tile.u_window_gate* "tile window"
        *u_tile.capture_clk*   "tile capture"
        *u_tile.ambient_clk*   "tile ambient"
        *u_sequencer*          "sequencer window"
        *counter_clk*          "APB counters"
        *snap_source_clk*      "APB snapshot"
    } {
        if {[string match $pattern $name]} { return $group }
    }
    return "other gated"
}

proc clock_group_sinks {clock} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins] { dict set registers [sta::sta_to_db_pin $pin] $pin }
    set block [ord::get_db_block]
    set queue [list [list [[$block findBTerm $clock] getNet] "register tree"]]
    set seen [dict create]
    set sinks {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net group
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $registers $iterm]} {
                set pin [dict get $registers $iterm]
                lappend sinks [list $pin [expr {[$master isBlock] ? "macros" : $group}]]
            } elseif {[string match sg13g2_*lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [clock_group_of_gate [$out getName]]] }
            } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $group] }
                }
            }
        }
    }
    return $sinks
}

proc clock_rise_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set late ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
        set arrival [$path arrival]
        if {$late eq "" || $arrival > $late} { set late $arrival }
    }
    $paths finish
    if {$late eq ""} { return "" }
    return [sta::time_sta_ui [expr {$late - [[sta::find_clock $clock] time rise]}]]
}

proc report_clock_groups {{clock clk} {title ""} {out stdout}} {
    sta::worst_slack_cmd max
    set times [dict create]
    set missing 0
    foreach item [clock_group_sinks $clock] {
        lassign $item pin group
        set arrival [clock_rise_arrival $pin $clock]
        if {$arrival eq ""} { incr missing; continue }
        dict lappend times $group $arrival
    }
    puts $out ""
    puts $out "Clock arrival by group, $clock, late rising edge (ns) $title"
    puts $out [format "%-18s %6s %7s %7s %7s %7s" group sinks earliest latest mean spread]
    set all {}
    foreach group [lsort [dict keys $times]] {
        set values [dict get $times $group]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        lappend all {*}$values
        puts $out [format "%-18s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $values] $low $high \
            [expr {$sum / [llength $values]}] [expr {$high - $low}]]
    }
    if {[llength $all]} {
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $out [format "%-18s %6d %7.3f %7.3f %7s %7.3f" all [llength $all] $low $high -- [expr {$high - $low}]]
    }
    if {$missing} { puts $out "no rising arrival at $missing sinks" }
}

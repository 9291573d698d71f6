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

# ------------------------------------------------------------------
# Regions of the clk tree
# ------------------------------------------------------------------

# Each region's root is the builder's root buffer, clkbuf_0_clktap_REGION_net,
# with any twin that the fanout split gave it on the same input net. The
# trunk's delay chain in front of a region drives all of them.
proc clock_region_roots {} {
    set roots [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbuf_0_clktap_(\w+?)_net(_twin\d+)?$} [$inst getName] -> region]} {
            dict lappend roots $region $inst
        }
    }
    return $roots
}

# Register and macro clock pins below a clock net
proc clock_sinks_below {net sink_pins} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $sink_pins $iterm]} {
            lappend found [dict get $sink_pins $iterm]
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[clock_sinks_below [$out getNet] $sink_pins]
            }
        }
    }
    return $found
}

proc clock_sink_pin_map {} {
    set pins [dict create]
    foreach pin [all_registers -clock_pins] { dict set pins [sta::sta_to_db_pin $pin] $pin }
    return $pins
}

# Earliest and latest rising arrival of clk over the sinks below roots
proc clock_region_range {roots sink_pins} {
    set values {}
    foreach root $roots {
        foreach pin [clock_sinks_below [[$root findITerm X] getNet] $sink_pins] {
            set arrival [clock_rise_arrival $pin clk]
            if {$arrival ne ""} { lappend values $arrival }
        }
    }
    if {![llength $values]} { error "no sinks of clk below [[lindex $roots 0] getName]" }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A chain of count buffers in front of roots, which share one input net
proc clock_chain_in_front {roots count master prefix} {
    set block [ord::get_db_block]
    set net [[[lindex $roots 0] findITerm A] getNet]
    set box [[lindex $roots 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set names {}
    for {set i 0} {$i < $count} {incr i} {
        set index 0
        while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
        set cell [odb::dbInst_create $block $master ${prefix}_$index]
        set out [odb::dbNet_create $block ${prefix}_${index}_net]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend names ${prefix}_$index
        set net $out
    }
    foreach root $roots {
        set iterm [$root findITerm A]
        $iterm disconnect
        $iterm connect $net
    }
    return $names
}

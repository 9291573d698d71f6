# ------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching
# ------------------------------------------------------------------

if {![info exists build_dir]} {
    source [file join [file dirname [info script]] common.tcl]
}

set scan_chains_core 7
set scan_band_um     30.0

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        [$block findBTerm $name] connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Clock root of a net: a port name, followed back through clock gates and buffers
proc clock_root {net} {
    global clock_root_cache
    if {[info exists clock_root_cache($net)]} { return $clock_root_cache($net) }
    set root ""
    foreach term [$net getBTerms] { set root [$term getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input {CLK A} {
                set source [$inst findITerm $input]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    set root [clock_root [$source getNet]]
                    break
                }
            }
        }
    }
    set clock_root_cache($net) $root
    return $root
}

# A synchroniser's first stage is named so in the RTL wrappers, and otherwise
# shows as a flop whose D comes straight from a port, a tie or a flop of the
# other clock. No chain may end on one.
proc is_first_stage {inst clock} {
    if {[string match *first_stage* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 1 }
        if {[is_scan_flop $driver] && [clock_root [[$driver findITerm CLK] getNet]] ne $clock} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------
# Replacement, before the power grid
# ------------------------------------------------------------------

proc scan_replace_flops {} {
    scan_replace
    set scan_enable [scan_net scan_en]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            [$inst findITerm SCE] connect $scan_enable
            incr count
        }
    }
    puts "scan flops: $count"
}

# ------------------------------------------------------------------
# Stitching by location, after global placement
# ------------------------------------------------------------------

proc chain_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

proc scan_stitch_chains {} {
    global scan_chains_core scan_band_um report_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($scan_band_um * $dbu)}]

    set domains(clk)  {}
    set domains(pclk) {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {![info exists domains($clock)]} { error "scan flop [$inst getName] has clock root '$clock'" }
        lappend domains($clock) $inst
    }

    # Core flops go into equal slices from west to east, then snake through each
    # slice in bands, which keeps every chain local.
    set by_x {}
    foreach inst $domains(clk) { lappend by_x [list [lindex [$inst getLocation] 0] $inst] }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
        set first [expr {$chain * $total / $scan_chains_core}]
        set last  [expr {($chain + 1) * $total / $scan_chains_core - 1}]
        set slice {}
        foreach item [lrange $by_x $first $last] { lappend slice [lindex $item 1] }
        lappend chains [list clk [chain_order $slice $band]]
    }
    lappend chains [list pclk [chain_order $domains(pclk) $band]]

    set scan_enable [$block findNet scan_en]
    set and_master [[ord::get_db] findMaster sg13g2_and2_1]
    set report [open $report_dir/scan_chains.txt w]
    set index 0
    foreach entry $chains {
        lassign $entry clock flops
        if {![llength $flops]} { error "scan chain $index is empty" }

        # Move a first stage off the end of the chain
        set end [expr {[llength $flops] - 1}]
        set spot $end
        while {$spot >= 0 && [is_first_stage [lindex $flops $spot] $clock]} { incr spot -1 }
        if {$spot < 0} { error "scan chain $index has only synchroniser first stages" }
        if {$spot != $end} {
            set keep [lindex $flops $spot]
            set flops [linsert [lreplace $flops $spot $spot] end $keep]
        }

        set previous [scan_net "scan_in\[$index\]"]
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
        }

        # The output is gated by scan_en, so in functional mode it stays low.
        set out_net [scan_net "scan_out\[$index\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                odb::dbInst_destroy $tie
            }
        }
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm X] connect $out_net
        lassign [[lindex $flops end] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        puts $report [format "chain %d  %-4s  %5d flops  first %s  last %s" $index $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    close $report
}

# ------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------

if {![info exists scan_procs_only]} {
    read_checkpoint 2_floorplan
    read_constraints
    scan_replace_flops
    report_stage 3_scan
    write_checkpoint 3_scan
}

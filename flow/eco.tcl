# ------------------------------------------------------------------
# eco.tcl  Slew, setup and hold ECO on the extracted routed database
# ------------------------------------------------------------------
#
# The routed database of route.tcl is read with its own extraction
# (extract.tcl: the kit's cut resistances, capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one). Slew, capacitance, setup and hold
# are repaired on those parasitics; only new and resized cells move, and only
# the nets that touch them are routed again. The routed result is extracted
# again in a session of its own, and a second pass repairs what the new wires
# still miss.

source [file join [file dirname [info script]] common.tcl]

read_checkpoint 7_route
set ::clock_tree_built 1
read_constraints
set_route_layers
set_dont_use $dont_use

foreach corner $corners {
    read_spef -corner $corner $build_dir/7_route.$corner.spef
}
report_stage 7_eco_extracted

set block [ord::get_db_block]
set antenna_cell sg13g2_antennanp
set eco_passes 2

# ------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------

# The timer counts an antenna diode as a load, so nets with diodes read over
# the kit's fanout limit of 8 that sign-off, which leaves diodes aside, does
# not see. Repaired with them, such nets got fanout buffers with 400 to
# 670 um of wire. The diodes' pins leave their nets while the timer repairs
# and join them again after it; the diodes keep their places, and the wires
# keep their own record of the pins they reach. Diodes that were taken out
# for good cost 348 new diodes and congested guides (DRT-0352); diodes that
# were deleted and made again at their places left each new pin outside its
# net's wire record (sign-off's parasitics check: net31519, partial).
proc diodes_out {} {
    global block antenna_cell
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_cell} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend diodes [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "eco: [llength $diodes] antenna diode pins off their nets for the repair"
    return $diodes
}

proc diodes_back {diodes} {
    foreach diode $diodes {
        lassign $diode iterm net
        $iterm connect $net
    }
    puts "eco: [llength $diodes] antenna diode pins back on their nets"
    return {}
}

# New and resized cells since the start of the repair, and the unchanged
# cells, which are held in place while the new ones are legalised.
proc changed_cells {} {
    global block master_before
    set changed {}
    set unchanged {}
    set removed 0
    array set seen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set seen($name) 1
        if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } else {
            lappend unchanged $inst
        }
    }
    foreach name [array names master_before] {
        if {![info exists seen($name)] && $master_before($name) ne $::antenna_cell} { incr removed }
    }
    if {$removed} { error "the repair removed $removed cells; their nets cannot be traced for routing" }
    return [list $changed $unchanged]
}

proc legalise_changed {} {
    lassign [changed_cells] changed unchanged
    set locked {}
    foreach inst $unchanged {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $changed] new or resized cells, [llength $locked] cells held in place"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------
# Buffers beside the macro pins of long nets
# ------------------------------------------------------------------

# The macros' Liberty limits (0.595 ns of slew at the slow corner and
# 0.38 ns at the fast one on every input, 64 fF on A_DOUT) stood after a
# trial of the repair below: an A_DIN net of 424 um from a buf_2, shared by
# a facing pair, kept 0.89 ns at both pins. Each macro pin over its slew or
# load limit on the current parasitics, on a net that reaches more than
# macro_pin_reach, gets a buffer of its own beside it: an input is then
# driven over a short wire, and an output drives only the buffer, which
# drives the net. The macro inputs keep about 4 ns of setup slack. A first
# version buffered every macro pin on a long net (977 buffers); their
# upstream nets then ended on gates and needed 348 antenna diodes.
set macro_pin_buffer sg13g2_buf_4
set macro_pin_reach  [ord::microns_to_dbu 100]
set row_height       [ord::microns_to_dbu 3.78]

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Beside the pin, outside the macro, on the side of the macro's pin edge
proc beside_macro_pin {iterm} {
    global row_height
    lassign [iterm_centre $iterm] px py
    set box [[$iterm getInst] getBBox]
    if {$py < ([$box yMin] + [$box yMax]) / 2} {
        return [list $px [expr {[$box yMin] - 2 * $row_height}]]
    }
    return [list $px [expr {[$box yMax] + $row_height}]]
}

proc macro_pin_buffer_add {name iterm location} {
    global block macro_pin_buffer
    set old_net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] macro_pin_buffer_$name]
    set new_net [odb::dbNet_create $block macro_pin_net_$name]
    $iterm disconnect
    $iterm connect $new_net
    if {[$iterm isInputSignal]} {
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm X] connect $new_net
    } else {
        [$buffer findITerm A] connect $new_net
        [$buffer findITerm X] connect $old_net
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# Pins over their slew or load limit at some corner, by name
proc limit_violators {} {
    global report_dir
    set file $report_dir/7_eco.limit_violators.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
    }
    close $in
    return $pins
}

proc macro_pin_buffers {pass} {
    global block macro_pin_reach
    set violators [limit_violators]
    set macro_pin_index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
            set pin_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            if {![dict exists $violators $pin_name]} continue
            lassign [iterm_centre $iterm] px py
            if {[$iterm isInputSignal]} {
                set far 0
                foreach other [$net getITerms] {
                    if {![$other isOutputSignal]} continue
                    if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} continue
                    lassign [iterm_centre $other] x y
                    if {abs($x - $px) + abs($y - $py) > $macro_pin_reach} { set far 1 }
                }
                if {!$far} continue
                macro_pin_buffer_add ${pass}_$macro_pin_index $iterm [beside_macro_pin $iterm]
                incr macro_pin_index
            } elseif {[$iterm isOutputSignal]} {
                set far 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm || ![$other isInputSignal]} continue
                    lassign [iterm_centre $other] x y
                    if {abs($x - $px) + abs($y - $py) > $macro_pin_reach} { set far 1 }
                }
                if {!$far} continue
                macro_pin_buffer_add ${pass}_$macro_pin_index $iterm [beside_macro_pin $iterm]
                incr macro_pin_index
            }
        }
    }
    puts "eco: $macro_pin_index buffers beside macro pins, of [dict size $violators] pins over a limit"
}

# ------------------------------------------------------------------
# One pass: repair, legalisation, routing of the touched nets, antennas
# ------------------------------------------------------------------

proc eco_pass {pass} {
    global block master_before report_dir

    remove_fillers
    array unset master_before
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set diodes [diodes_out]

    # The incremental global route records every net that the repair
    # touches. It needs a global route to start from, which the database
    # does not keep; the second pass starts from the first pass's.
    if {$pass == 1} {
        global_route -congestion_iterations 50 -allow_congestion \
            -congestion_report_file $report_dir/7_eco.congestion.rpt
    }
    global_route -start_incremental

    # Nets that the repair changes get placement estimates; all others keep
    # the extracted parasitics. Estimates from the incremental global route
    # updated the route after every few buffers, which made hold repair at
    # global route too slow to finish (runs/2026-12-26-first-full-pass.rst).
    est::set_parasitics_src placement

    macro_pin_buffers $pass

    # Slew and capacitance first: the first full pass ended with 167 pins
    # over their slew limit and 10 macro outputs over their load limit on
    # the extracted layout. Then setup, and hold at both corners with the
    # extra 30 ps everywhere and the flow's 40 ps more at the macro inputs
    # (read_constraints): at least 70 ps there. The new wires are estimates,
    # so 10% of slew and load stays in hand.
    #
    # The repair places its buffers where the timing wants them, and
    # legalising them moved some by up to 130 um, so a second round repairs
    # again on the legal placement.
    for {set round 1} {$round <= 2} {incr round} {
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
        repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
        if {$round == 2} { set diode_nets [diodes_back $diodes] }
        legalise_changed
        report_stage 7_eco_pass${pass}_round$round
    }
    check_placement -verbose
    global_connect
    lassign [changed_cells] changed unchanged

    # The wires of every net on a new or resized cell go; the incremental
    # global route gives the touched nets new guides.
    set destroyed 0
    array set done {}
    set nets $diode_nets
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    foreach net $nets {
        set id [$net getId]
        if {[info exists done($id)]} continue
        set done($id) 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: pass $pass, wires of $destroyed nets destroyed"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/7_eco.congestion_pass$pass.rpt

    detailed_route -output_drc $report_dir/7_eco.drc.rpt -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas]} break
        repair_antennas -ratio_margin 10
        global_connect
        detailed_route -output_drc $report_dir/7_eco.drc.rpt -verbose 1
    }
    check_antennas -report_file $report_dir/7_eco.antenna.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# ------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------

# After each pass the routed database is extracted in a session of its own
# (extraction drops the router's patches from the database in memory), and
# its parasitics replace the estimates here. A pass that leaves setup and
# hold met at both corners is the last.
set flow_dir [file dirname [file normalize [info script]]]
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    eco_pass $pass
    set stage 7_eco_pass$pass
    write_db $build_dir/$stage.odb
    exec env EXTRACT_STAGE=$stage openroad -exit -no_init -no_splash -threads $threads \
        $flow_dir/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
    report_stage ${stage}_extracted
    set met 1
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} { set met 0 }
    }
    puts "eco: pass $pass ends with setup and hold [expr {$met ? {met} : {missed}}] on its extraction"
    if {$met} break
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

write_checkpoint 7_eco

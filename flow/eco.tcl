# ------------------------------------------------------------------
# eco.tcl  Slew, setup and hold ECO on the extracted routed database
# ------------------------------------------------------------------
#
# The routed database of route.tcl is read with its own extraction
# (extract.tcl: the kit's cut resistances, capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one). Slew, capacitance, setup and hold
# are repaired on those parasitics; only new and resized cells move, and only
# the nets that touch them are routed again.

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

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers

# The timer counts an antenna diode as a load, so nets with diodes read over
# the kit's fanout limit of 8 that sign-off, which leaves diodes aside, does
# not see. Repaired with them, such nets got fanout buffers with 400 to
# 670 um of wire. The diodes go for the repair, their nets are routed again,
# and the antenna rounds below put diodes back where they are needed.
set diodes 0
set diode_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_cell} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend diode_nets $net }
    }
    odb::dbInst_destroy $inst
    incr diodes
}
set diode_nets [lsort -unique $diode_nets]
puts "eco: $diodes antenna diodes taken out of [llength $diode_nets] nets"

# Master of every cell before the repair, fill cells aside
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# The incremental global route records every net that the repair touches.
# It needs a global route to start from, which the database does not keep.
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/7_eco.congestion.rpt
global_route -start_incremental

# Nets that the repair changes get placement estimates; all others keep the
# extracted parasitics. Estimates from the incremental global route updated
# the route after every few buffers, which made hold repair at global route
# too slow to finish (runs/2026-12-26-first-full-pass.rst).
est::set_parasitics_src placement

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
        if {![info exists seen($name)]} { incr removed }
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

# Slew and capacitance first: the first full pass ended with 167 pins over
# their slew limit and 10 macro outputs over their load limit on the
# extracted layout. Then setup, and hold at both corners with the extra 30 ps
# everywhere and the flow's 40 ps more at the macro inputs (read_constraints):
# at least 70 ps there. The new wires are estimates, so 10% of slew and load
# stays in hand.
#
# The repair places its buffers where the timing wants them, and legalising
# them moved some by up to 130 um, so a second round repairs again on the
# legal placement.
for {set round 1} {$round <= 2} {incr round} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
    repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
    legalise_changed
    report_stage 7_eco_round$round
}
check_placement -verbose
global_connect
lassign [changed_cells] changed unchanged

# The wires of every net on a new or resized cell go, and the incremental
# global route gives those nets new guides.
set destroyed 0
array set done {}
foreach net $diode_nets {
    set done([$net getId]) 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set id [$net getId]
        if {[info exists done($id)]} continue
        set done($id) 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/7_eco.congestion_after.rpt

# ------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

write_checkpoint 7_eco
estimate_parasitics -global_routing
report_stage 7_eco

# ------------------------------------------------------------------
# revb.tcl  Rev B hold and slew ECO on Rev A's final database
# ------------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/common.tcl

# Rev A's build holds the start; Rev B writes to its own folder
set start_dir  $build_dir
set build_dir  $::env(REVB_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/logs

# ------------------------------------------------------------------
# Views and constraints
# ------------------------------------------------------------------

# Sign-off times a typical corner with nominal RC as well. Rev A's hold was
# tightest there (+0.005 ns), so the ECO repairs all three corners.
set corners           {slow typ fast}
set cell_lib(typ)     $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(typ) typ_1p20V_25C
set spef_suffix(slow) .slow
set spef_suffix(typ)  ""
set spef_suffix(fast) .fast

# REVB_RESUME=N starts at pass N from the checkpoint, extraction and record
# of changes that pass N-1 left in the output folder.
set first_pass 1
if {[info exists ::env(REVB_RESUME)] && $::env(REVB_RESUME) ne ""} { set first_pass $::env(REVB_RESUME) }
if {$first_pass > 1} {
    set resume_stage revb_pass[expr {$first_pass - 1}]
    set resume_record $build_dir/$resume_stage.changes.tcl
}

read_views
if {$first_pass > 1} {
    read_db $build_dir/$resume_stage.odb
} else {
    read_db $start_dir/8_final.odb
}
set block [ord::get_db_block]

# scan_en is left free, as in Rev A's flow, so that shift paths get hold
# repair at the core period.
proc read_revb_constraints {} {
    global sdc_file eco_dir platform_dir
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_sdc $eco_dir/revb.sdc
    unset_case_analysis [get_ports scan_en]
    source $platform_dir/setRC.tcl
    # Wire estimates fitted to the extraction, as in Rev A's flow
    set_fitted_rc
}

proc read_parasitics {stage dir} {
    global corners spef_suffix
    foreach corner $corners {
        read_spef -corner $corner $dir/$stage$spef_suffix($corner).spef
    }
}

read_revb_constraints
set_route_layers
set_dont_use $dont_use
if {$first_pass > 1} {
    read_parasitics $resume_stage $build_dir
} else {
    read_parasitics 8_final $start_dir
    report_stage revb_start
}

# ------------------------------------------------------------------
# Frozen objects
# ------------------------------------------------------------------

# The clock tree (every clock net and its driver) stays as Rev A left it.
# The macros have no other size and stay placed; marked dont_touch, they
# stopped repair_design on a net into them (RSZ-3006).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setDoNotTouch 0 }
}
set frozen_nets  0
set frozen_insts 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr frozen_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr frozen_insts
        }
    }
}
puts "revb: $frozen_nets clock nets and $frozen_insts clock drivers held"

# ------------------------------------------------------------------
# Macro data and address inputs
# ------------------------------------------------------------------

proc macro_data_pins {} {
    set pins {}
    foreach macro [get_cells -hierarchical *u_macro] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[regexp {/A_(DIN|ADDR)\[} [get_full_name $pin]]} { lappend pins $pin }
        }
    }
    return $pins
}

# Worst of the three corners
proc worst_hold {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { error "no hold slack at [get_full_name $pin]" }
    return $slack
}

set macro_pins [macro_data_pins]
if {$first_pass == 1} {
    set start_macro_misses 0
    foreach pin $macro_pins {
        if {[worst_hold $pin] < 0} { incr start_macro_misses }
    }
    puts "revb: [llength $macro_pins] macro data and address inputs, $start_macro_misses under Rev B's hold on Rev A's database"
}

# ------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------

# Fill on the routing layers comes out for the router and goes back at the
# end. TopMetal1 keeps Rev A's fill, since it carries only the grid.
set kept_fill_layers {TopMetal1}
set removed_fill 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $kept_fill_layers} continue
    odb::dbFill_destroy $fill
    incr removed_fill
}
puts "revb: $removed_fill fill shapes off Metal1 to Metal5"

# ------------------------------------------------------------------
# Antenna diodes and changed cells
# ------------------------------------------------------------------

# The timer counts a diode as a load, so nets with diodes read over the
# fanout limit of 8 that sign-off leaves aside. The diodes' pins leave their
# nets during the repair and join them again before legalisation. Diodes on
# the held clock nets stay where they are.
set antenna_cell sg13g2_antennanp

proc diodes_out {} {
    global block antenna_cell
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_cell} continue
        if {[string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
            lappend diodes [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "revb: [llength $diodes] antenna diode pins off their nets"
    return $diodes
}

proc diodes_back {diodes} {
    foreach diode $diodes {
        lassign $diode iterm net
        $iterm connect $net
    }
    puts "revb: [llength $diodes] antenna diode pins back on their nets"
}

# Masters at the start of Rev B, and the step that first added or resized
# each cell since then
array set start_master {}
array set cause {}
if {$first_pass > 1} {
    source $resume_record
} else {
    foreach inst [$block getInsts] {
        set start_master([$inst getName]) [[$inst getMaster] getName]
    }
}

proc mark_changes {step} {
    global block start_master cause
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cause($name)]} continue
        if {![info exists start_master($name)] || $start_master($name) ne [[$inst getMaster] getName]} {
            set cause($name) $step
            incr count
        }
    }
    puts "revb: $step, $count cells added or resized"
}

# Cells added or resized in this pass, and the rest
proc changed_cells {} {
    global block master_before antenna_cell
    set changed {}
    set unchanged {}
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
    set removed 0
    foreach name [array names master_before] {
        if {![info exists seen($name)] && $master_before($name) ne $antenna_cell} { incr removed }
    }
    if {$removed} { error "the repair removed $removed cells; their nets cannot be traced for routing" }
    return [list $changed $unchanged]
}

# Only new and resized cells move: the rest are locked around the legaliser
proc legalise_changed {} {
    lassign [changed_cells] changed unchanged
    set locked {}
    foreach inst $unchanged {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "revb: [llength $changed] new or resized cells, [llength $locked] cells held in place"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------
# Buffers beside macro pins
# ------------------------------------------------------------------

# The kit's Liberty holds every macro input to 0.595 ns of slew at the slow
# corner and A_DOUT to 64 fF, tighter than the SDC. Rev A left one A_DIN pin
# at 0.67 ns, 84 um from its driver, and one A_DOUT at 65.7 fF. A macro pin
# still over its limit after repair_design, on a net that reaches more than
# macro_pin_reach, gets a buffer of its own beside it on the pin's side.
set macro_pin_buffer sg13g2_buf_4
set macro_pin_reach  [ord::microns_to_dbu 40]
set row_height       [ord::microns_to_dbu 3.78]

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc beside_macro_pin {iterm} {
    global row_height
    lassign [iterm_centre $iterm] px py
    set box [[$iterm getInst] getBBox]
    if {$py < ([$box yMin] + [$box yMax]) / 2} {
        return [list $px [expr {[$box yMin] - 2 * $row_height}]]
    }
    return [list $px [expr {[$box yMax] + $row_height}]]
}

proc limit_violators {} {
    global report_dir
    set file $report_dir/revb.limit_violators.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
    }
    close $in
    return $pins
}

proc macro_pin_buffers {pass violators} {
    global block macro_pin_buffer macro_pin_reach
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pin_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            if {![dict exists $violators $pin_name]} continue
            lassign [iterm_centre $iterm] px py
            set far 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                lassign [iterm_centre $other] x y
                if {abs($x - $px) + abs($y - $py) > $macro_pin_reach} { set far 1 }
            }
            if {!$far} continue
            set name revb_macro_pin_${pass}_$added
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] $name]
            set pin_net [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $pin_net
            if {[$iterm isInputSignal]} {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $pin_net
            } else {
                [$buffer findITerm A] connect $pin_net
                [$buffer findITerm X] connect $net
            }
            $buffer setLocation {*}[beside_macro_pin $iterm]
            $buffer setPlacementStatus PLACED
            puts "revb: buffer beside $pin_name"
            incr added
        }
    }
    puts "revb: $added buffers beside macro pins, of [dict size $violators] pins over a limit"
}

# ------------------------------------------------------------------
# Repeaters on long nets
# ------------------------------------------------------------------

# repair_design judges a net by its driver's slew and its own wire estimate.
# On Rev A's extraction thirteen inputs read 0.80 to 0.92 ns at the slow
# corner on nets of 400 to 1,100 um from a buf_8, buf_4 or inv_4 whose own
# slew was 0.31 to 0.69 ns: the wire's resistance makes the slew, and a
# buffer beside the load would see the same wire. Each such net gets a
# repeater halfway between its driver and its far loads, which it then
# drives: every load farther from the driver than half the farthest
# violating one, and the violating loads themselves. Macro pins stay on the
# driver's side, since the macros are held. The diodes beyond that half are
# off their nets at this point; they join the repeater's net when they come
# back, or the driver's wire would still run the whole way to them.
set repeater_cell  sg13g2_buf_8
set repeater_reach [ord::microns_to_dbu 200]

# Reports print names without escapes; brackets in a pattern must be escaped
proc exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc long_net_repeaters {pass violators diodes} {
    global repeater_cell repeater_reach
    foreach diode $diodes {
        lassign $diode iterm db_net
        set diode_net($iterm) $db_net
    }
    set moved_diodes {}
    set by_net {}
    dict for {pin_name unused} $violators {
        set pin [get_pins -quiet [exact $pin_name]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[info exists diode_net($iterm)]} {
            set db_net $diode_net($iterm)
            set net [get_nets -quiet [$db_net getName]]
            if {[llength $net] != 1} continue
        } else {
            set db_net [$iterm getNet]
            set net [get_nets -of_objects $pin]
        }
        if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
        set net_of([get_full_name $net]) $net
        dict lappend by_net [get_full_name $net] $pin
    }
    set added 0
    dict for {net_name violating} $by_net {
        set net $net_of($net_name)
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        lassign [iterm_centre [sta::sta_to_db_pin $driver]] dx dy
        set far 0
        foreach pin $violating {
            lassign [iterm_centre [sta::sta_to_db_pin $pin]] x y
            set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$far < $repeater_reach} continue
        set violating_names [lmap pin $violating { get_full_name $pin }]
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $::antenna_cell || [$master isBlock]} continue
            lassign [iterm_centre $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $far / 2 || [get_full_name $pin] in $violating_names} {
                lappend loads $pin
                incr sum_x $x
                incr sum_y $y
            }
        }
        set count [llength $loads]
        if {!$count} continue
        set x [expr {($dx + $sum_x / $count) / 2}]
        set y [expr {($dy + $sum_y / $count) / 2}]
        set name revb_repeater_${pass}_$added
        if {[catch {insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net} message]} {
            puts "revb: no repeater on $net_name: $message"
            continue
        }
        puts [format "revb: repeater on %s for %d of its loads, the farthest violating one %.0f um from the driver" \
            $net_name $count [ord::dbu_to_microns $far]]
        set db_net [sta::sta_to_db_net $net]
        set repeater_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        lappend moved_diodes [list $db_net $repeater_net $dx $dy [expr {$far / 2}]]
        incr added
    }
    puts "revb: $added repeaters on long nets"
    return $moved_diodes
}

# Diodes beyond half a repeated net's length go to the repeater's net
proc diodes_follow {diodes moved_diodes} {
    set followed 0
    set result {}
    foreach diode $diodes {
        lassign $diode iterm net
        foreach move $moved_diodes {
            lassign $move old_net new_net dx dy half
            if {$net ne $old_net} continue
            lassign [iterm_centre $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $half} {
                set net $new_net
                incr followed
            }
        }
        lappend result [list $iterm $net]
    }
    puts "revb: $followed antenna diodes follow their loads to a repeater's net"
    return $result
}

# ------------------------------------------------------------------
# One pass: repair, legalisation, routing of the touched nets, antennas
# ------------------------------------------------------------------

# Hold is repaired to Rev B's 0.06 ns with 20 ps in hand. The new wires are
# placement estimates until the pass is extracted, and in Rev A's first full
# pass the macro inputs lost 13 ps between the two; the flow's extraction
# read within 2 ps of sign-off's. A pass whose extraction still misses runs
# again.
set hold_margin 0.02

# Setup is repaired to setup_margin on the pass's own parasitics. A pass
# whose extraction leaves less than setup_target at any corner is not the
# last, and the stage fails if its final extraction does (below). In release
# 1.0 setup moved by up to 34 ps between a pass's repair and its extraction.
set setup_margin 0.06
set setup_target 0.05

proc eco_pass {pass spef} {
    global block master_before report_dir hold_margin

    # Pins over a limit on the pass's extraction. Once the diodes leave their
    # nets, those nets are timed on placement estimates.
    remove_fillers
    set violators [limit_violators]
    set split_nets [split_nets_out $spef]
    array unset master_before
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set diodes [diodes_out]

    # The incremental global route needs a global route to start from,
    # which the database does not keep. Each pass routes from scratch:
    # reusing the first pass's route stopped the second pass with RSZ-0074,
    # on a net whose old route no longer reached its pins.
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $report_dir/revb.congestion.rpt
    global_route -start_incremental
    est::set_parasitics_src placement

    # Pin swaps and clones would change the nets of cells that keep their
    # master, which the wire clean-up below would not see.
    for {set round 1} {$round <= 2} {incr round} {
        repair_design -slew_margin 10 -cap_margin 10
        mark_changes slew
        if {$round == 1} {
            macro_pin_buffers $pass $violators
            mark_changes macro_pin
            set diodes [diodes_follow $diodes [long_net_repeaters $pass $violators $diodes]]
            mark_changes repeater
        }
        repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp -skip_buffer_removal \
            -skip_pin_swap -skip_gate_cloning -repair_tns 100
        mark_changes setup
        repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap \
            -skip_gate_cloning
        mark_changes hold
        if {$round == 2} { diodes_back $diodes }
        legalise_changed
        report_stage revb_pass${pass}_round$round
        # The repairs read the global route, and the cells added, resized
        # or legalised in this round left the routes of their nets behind:
        # in pass 2 of the run on 6da6d89, round 2 stopped with RSZ-0074 on
        # a net whose route reached 1 of its 7 pins. Their nets are routed
        # again before the next round.
        if {$round == 1} {
            global_route -end_incremental -allow_congestion \
                -congestion_report_file $report_dir/revb.congestion_pass${pass}_round1.rpt
            global_route -start_incremental
            est::set_parasitics_src placement
        }
    }
    check_placement -verbose
    global_connect
    lassign [changed_cells] changed unchanged

    # The wires of every net on a new or resized cell go
    set destroyed 0
    array set done {}
    set nets $split_nets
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
    puts "revb: pass $pass, [llength $changed] cells changed, wires of $destroyed nets destroyed"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/revb.congestion_pass$pass.rpt

    detailed_route -output_drc $report_dir/revb.drc.rpt -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas]} break
        repair_antennas -ratio_margin 10
        global_connect
        detailed_route -output_drc $report_dir/revb.drc.rpt -verbose 1
    }
    check_antennas -report_file $report_dir/revb.antenna.rpt
    mark_changes antenna
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# ------------------------------------------------------------------
# Nets in pieces
# ------------------------------------------------------------------

# The SPEF reader prints each net whose resistors leave its connections in
# more than one piece; such nets are routed again.
proc split_net_names {spef} {
    global eco_dir
    set names {}
    foreach line [split [exec python3 $eco_dir/split_nets.py $spef 2>@1] "\n"] {
        if {$line eq "" || [string match split_nets:* $line]} continue
        lappend names $line
    }
    return $names
}

proc split_nets_out {spef} {
    global block
    set nets {}
    foreach name [split_net_names $spef] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the SPEF reader named $name, which is not a net" }
        puts "revb: net $name was extracted in pieces; its wires are to be routed again"
        lappend nets $net
    }
    return $nets
}

# ------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------

# Each pass is extracted in a session of its own, since extraction drops the
# router's patches from the database in memory. A pass whose extraction
# meets setup and hold at every corner, with no pin over a slew or load
# limit and no net in pieces, is the last.
proc pass_misses {spef} {
    global corners setup_target
    set misses {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_target} { lappend misses "setup under $setup_target ns at $corner" }
        if {[sta::worst_slack_scene $scene min] < 0} { lappend misses "hold at $corner" }
    }
    set violators [dict size [limit_violators]]
    if {$violators} { lappend misses "$violators pins over a slew or load limit" }
    set pieces [llength [split_net_names $spef]]
    if {$pieces} { lappend misses "$pieces nets in pieces" }
    return $misses
}

set eco_passes 3
set spef $start_dir/8_final.spef
if {$first_pass > 1} { set spef $build_dir/$resume_stage.spef }
for {set pass $first_pass} {$pass <= $eco_passes} {incr pass} {
    eco_pass $pass $spef
    set stage revb_pass$pass
    write_db $build_dir/$stage.odb
    set record [open $build_dir/$stage.changes.tcl w]
    puts $record [list array set start_master [array get start_master]]
    puts $record [list array set cause [array get cause]]
    puts $record [list set start_macro_misses $start_macro_misses]
    close $record
    exec env BUILD_DIR=$build_dir EXTRACT_STAGE=$stage openroad -exit -no_init -no_splash \
        -threads $threads $flow_dir/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
    read_parasitics $stage $build_dir
    set spef $build_dir/$stage.spef
    report_stage ${stage}_extracted
    set misses [pass_misses $spef]
    if {![llength $misses]} {
        puts "revb: pass $pass ends clean on its extraction"
        break
    }
    puts "revb: pass $pass ends with [join $misses {, }] on its extraction"
}

# ------------------------------------------------------------------
# Metal fill and final views
# ------------------------------------------------------------------

# The kit's fill rules, without TopMetal2, which belongs to the chip, and
# without TopMetal1, which keeps Rev A's fill
set fill_rules $build_dir/fill_revb.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for layer in sys.argv[3:]:
    if layer not in rules["layers"]:
        sys.exit("no " + layer + " entry in " + sys.argv[1])
    del rules["layers"][layer]
json.dump(rules, open(sys.argv[2], "w"), indent=4)
} $platform_dir/fill.json $fill_rules TopMetal2 {*}$kept_fill_layers
density_fill -rules $fill_rules

spares_fixed
write_verilog $build_dir/8_final.v
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

exec env BUILD_DIR=$build_dir EXTRACT_STAGE=8_final openroad -exit -no_init -no_splash \
    -threads $threads $flow_dir/extract.tcl > $build_dir/logs/8_final_extract.log 2>@1
read_parasitics 8_final $build_dir

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_stage 8_final
report_clock_skew > $report_dir/8_final.skew.txt

# Load pins behind a cell, followed through the cells that Rev B added
proc loads_behind {inst} {
    global cause start_master
    set loads {}
    set queue [list $inst]
    array set seen {}
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} continue
                set next [$other getInst]
                set name [$next getName]
                if {[info exists seen($name)]} continue
                if {![info exists start_master($name)] && [info exists cause($name)] && $cause($name) ne "antenna"} {
                    set seen($name) 1
                    lappend queue $next
                    continue
                }
                if {[[$next getMaster] getName] eq $::antenna_cell} continue
                lappend loads [list $next [[$other getMTerm] getName]]
            }
        }
    }
    return $loads
}

proc load_class {load} {
    lassign $load inst pin
    if {$inst eq "port"} { return "output port" }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^A_(DIN|ADDR)} $pin]} { return "macro data or address input" }
        return "macro control input"
    }
    if {[$master isSequential]} {
        if {$pin in {SCD SCE}} { return "register scan input" }
        if {$pin eq "D"} { return "register data input" }
        return "register other input"
    }
    return "logic"
}

# Hold cells are classed by the endpoint they feed; slew cells by the net
# they repair (from or to a macro, or by its fanout)
proc change_class {inst step} {
    set loads [loads_behind $inst]
    set classes {}
    foreach load $loads { dict set classes [load_class $load] 1 }
    set classes [lsort [dict keys $classes]]
    if {$step eq "hold" || $step eq "setup"} { return [join $classes ", "] }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} { return "macro output net" }
        }
    }
    if {"macro data or address input" in $classes || "macro control input" in $classes} { return "net into macros" }
    if {[llength $loads] >= 8} { return "net of fanout 8 or more" }
    return "net of fanout under 8"
}

set out [open $report_dir/revb.changes.txt w]
puts $out [format "%-48s %-22s %-22s %-10s %s" cell "master before" "master after" step class]
array set tally {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cause($name)]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} continue
    if {[info exists start_master($name)]} {
        if {$start_master($name) eq $master} continue
        set before $start_master($name)
        incr resized
    } else {
        set before --
        incr added
    }
    set class [change_class $inst $cause($name)]
    puts $out [format "%-48s %-22s %-22s %-10s %s" $name $before $master $cause($name) $class]
    set key "$cause($name): $class"
    if {![info exists tally($key)]} { set tally($key) 0 }
    incr tally($key)
}
puts $out ""
puts $out "$added cells added, $resized resized"
foreach key [lsort [array names tally]] {
    puts $out [format "%5d  %s" $tally($key) $key]
}
close $out

# Design review R8: the macro data and address inputs under Rev B's hold
# uncertainty, and those whose driver Rev B changed
set changed_macro_pins 0
set macro_hold {}
foreach pin $macro_pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        set driver_name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        if {[info exists cause($driver_name)]} { incr changed_macro_pins }
    }
    lappend macro_hold [list [get_full_name $pin] [worst_hold $pin]]
}
set out [open $report_dir/8_final.macro_hold.txt w]
puts $out "worst hold slack at the macro data and address inputs, Rev B constraints (0.06 ns), slow, typical and fast"
puts $out [format "%-70s %9s" pin "slack ns"]
foreach pair [lrange [lsort -real -index 1 $macro_hold] 0 19] {
    puts $out [format "%-70s %9.3f" {*}$pair]
}
puts $out "[llength $macro_pins] macro data and address inputs"
puts $out "$start_macro_misses under Rev B's hold on Rev A's database, $changed_macro_pins with a driver that Rev B added or resized"
close $out

# ------------------------------------------------------------------
# Setup on the final extraction
# ------------------------------------------------------------------

# The last pass's routing and fill can still move setup after its repair,
# so the stage ends with the setup slack at the slow corner in func on the
# final extraction, and fails below setup_target. The reports above are
# written first, so that a failed stage leaves its worst paths behind.
set final_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "revb: setup slack %.4f ns at slow in func on the final extraction, target %.3f ns" \
    $final_setup $setup_target]
if {$final_setup < $setup_target} {
    error [format "setup slack %.4f ns at slow in func on the final extraction, under %.3f ns" \
        $final_setup $setup_target]
}

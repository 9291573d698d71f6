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
source [file join [file dirname [info script]] clock_groups.tcl]

# Wire estimates fitted to the extraction (flow/wire_rc.tcl)
set ::fitted_rc 1
read_checkpoint 7_route
set ::clock_tree_built 1
read_constraints

# Design review R8 asks for at least 70 ps of hold slack over sign-off's
# 0.04 ns at the macro inputs. With the flow's 0.08 ns there
# (read_constraints) and the repair's 30 ps, the first full pass still ended
# at 57 ps (reports/8_final.macro_hold.txt), since the last repair counted
# estimates for its new wires. The ECO holds the macro clock pins to 0.10 ns.
set eco_macro_hold_uncertainty 0.10
foreach macro [get_cells -hierarchical *u_macro] {
    set_clock_uncertainty -hold $eco_macro_hold_uncertainty [get_pins [get_full_name $macro]/A_CLK]
}
set_route_layers
set_dont_use $dont_use

foreach corner $corners {
    read_spef -corner $corner $build_dir/7_route.$corner.spef
}
report_stage 7_eco_extracted

set block [ord::get_db_block]
set antenna_cell sg13g2_antennanp
# Two passes at most. In release 1.1, whose stages estimated wires with the
# platform's layer values, the routed extraction read 1.07 ns below the
# global-route estimate, and four passes were needed (-0.338, -0.097,
# +0.023 and +0.204 ns). With the fitted values of flow/wire_rc.tcl the
# global-route stage repairs what the extraction will see, and the ECO
# starts near its target.
set eco_passes 2

# Setup is repaired to eco_setup_margin on the pass's own parasitics, and a
# pass whose extraction leaves less than setup_target is not the last. The
# specification asks for 50 ps of setup slack at sign-off; release 1.0,
# repaired to zero, signed off at +0.019 ns. Each pass's rerouting still
# lost 0.2 to 0.4 ns against its estimates on the broadcast nets; with
# 0.20 ns in hand the third pass ended at +0.023 ns (trial e2 of
# runs/2026-12-27-clock-tree-design.rst), where 0.06 ns had reached -0.126 ns
# after two.
set eco_setup_margin 0.20
set setup_target     0.05
set flow_dir [file dirname [file normalize [info script]]]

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
        if {[string match spare_* [$inst getName]]} continue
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

# A long net that stays over its slew limit on the extraction: the run of
# c04d756 ended both passes with one sg13g2_buf_8 driving two buffers 700 um
# away at 1.25 ns (sign-off's limit 1.2), which repair_design found
# (RSZ-0034) and left as it was. Each such net of over long_net_min_um from
# its driver to its farthest load gets a long_net_buffer halfway between the
# driver and its far loads (those beyond half that distance), which drives
# the far loads.
set long_net_min_um 300.0
set long_net_buffer sg13g2_buf_8

proc long_net_split {pass} {
    global block long_net_min_um long_net_buffer
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    dict for {pin _} [limit_violators] {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} { error "eco: unparsed pin $pin" }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} { error "eco: no pin $term_name on [$inst getName]" }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
    }
    set added 0
    dict for {name net} $nets {
        set driver "NULL"
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"} continue
        lassign [iterm_centre $driver] dx dy
        set far_um 0.0
        foreach iterm $loads {
            lassign [iterm_centre $iterm] lx ly
            set d [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
            set far_um [expr {max($far_um, $d)}]
        }
        if {$far_um < $long_net_min_um} continue
        set far {}
        set sx 0
        set sy 0
        foreach iterm $loads {
            lassign [iterm_centre $iterm] lx ly
            if {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu > $far_um / 2.0} {
                lappend far $iterm
                incr sx $lx
                incr sy $ly
            }
        }
        set n [llength $far]
        set x [expr {($dx + $sx / $n) / 2}]
        set y [expr {($dy + $sy / $n) / 2}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $long_net_buffer] long_net_buffer_${pass}_$added]
        set new_net [odb::dbNet_create $block long_net_${pass}_$added]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "eco: net %s, %.0f um to its farthest load: %s at (%.1f, %.1f) um drives %d far loads" \
            $name $far_um [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $n]
        incr added
    }
    puts "eco: $added long nets split"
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
# Delay cells that the routed clock no longer needs
# ------------------------------------------------------------------

# Hold repair at the clock-tree stage sized its delay cells on placement
# estimates of the tree. On the extracted tree of the first full pass the
# five setup misses (-0.063 ns) each ran through a 0.68 to 0.72 ns
# sg13g2_dlygate4sd3_1 at a bypass_data register's output, with 0.36 to
# 0.79 ns of hold slack left through it. Each delay cell on a path with less
# than recover_setup of setup slack takes the smallest of recover_masters
# that still leaves hold_recover_margin of hold slack through it at both
# corners; the timer's margins of read_constraints stay in place.
set recover_setup       0.1
set hold_recover_margin 0.03
set recover_masters     {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc hold_cell_recovery {} {
    global recover_setup hold_recover_margin recover_masters
    set paths [find_timing_paths -path_delay max -slack_max $recover_setup \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set cells {}
    array set seen {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} continue
            set name [get_full_name $cell]
            if {[info exists seen($name)]} continue
            set seen($name) 1
            lappend cells $cell
        }
    }
    set resized 0
    foreach cell $cells {
        set name   [get_full_name $cell]
        set before [get_property $cell ref_name]
        set out    [get_pins $name/X]
        set chosen $before
        foreach master $recover_masters {
            if {$master eq $before} break
            replace_cell $cell $master
            # Timing after replace_cell read stale required times in a trial
            # (a setup slack of -3.9 ns that no path had) until all delays
            # were found again.
            sta::delays_invalid
            if {[get_property $out slack_min] >= $hold_recover_margin} {
                set chosen $master
                break
            }
        }
        if {$chosen eq $before} {
            replace_cell $cell $before
            sta::delays_invalid
            continue
        }
        puts [format "eco: %s %s -> %s, hold slack through it %.3f ns" \
            $name $before $chosen [get_property $out slack_min]]
        incr resized
    }
    puts "eco: $resized of [llength $cells] delay cells on paths under $recover_setup ns made smaller"
}

# ------------------------------------------------------------------
# Clock pins with slow edges
# ------------------------------------------------------------------

# Sign-off holds the clock pins of the registers to 150 ps of slew at the
# typical corner. In the first full pass one register read 199.69 ps there
# (0.297 ns at the slow corner): its clock buffer, a sg13g2_buf_8, also drove
# two of the macros' clock buffers 140 and 360 um away. The driver of each
# register clock pin over clock_pin_slew at the slow corner becomes the kit's
# sg13g2_buf_16.
set clock_pin_slew   0.22
set clock_pin_driver sg13g2_buf_16

proc clock_pin_slew_repair {} {
    global clock_pin_slew clock_pin_driver
    array set done {}
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_property $pin slew_max] <= $clock_pin_slew} continue
        incr over
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[info exists done($name)]} continue
        set done($name) 1
        set master [get_property $cell ref_name]
        if {![string match sg13g2_buf_* $master] || $master eq $clock_pin_driver} {
            puts "eco: clock pin [get_full_name $pin] at [get_property $pin slew_max] ns, driver $name ($master) left as it is"
            continue
        }
        replace_cell $cell $clock_pin_driver
        puts "eco: clock driver $name $master -> $clock_pin_driver for [get_full_name $pin] at [get_property $pin slew_max] ns"
    }
    sta::delays_invalid
    puts "eco: $over register clock pins over $clock_pin_slew ns, [array size done] drivers"
}

# ------------------------------------------------------------------
# Nets in pieces
# ------------------------------------------------------------------

# The first full pass routed net31519 (a sg13g2_buf_8 to three macros'
# A_DIN[50], with nine antenna diodes) in two pieces joined only through one
# diode's pin shape; the extraction tagged one piece with that pin, and
# sign-off read the net as partly unextracted. split_net_names lists such
# nets from the current extraction, and their wires are routed again. A
# trial that also deleted their diodes crashed the antenna repair after the
# first pass's detailed route (signal 11 in RepairAntennas::setDiodeLoc).
# The net list comes from a Python reader of the SPEF, kept here so that the
# stage's content stamp covers it. It prints each net with two or more
# connection points (*CONN) that its resistors (*RES) do not join into one
# piece, and fails on a file it cannot read or a line it cannot parse.
set split_nets_py {
import sys


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def union(parent, a, b):
    for node in (a, b):
        if node not in parent:
            parent[node] = node
    ra, rb = find(parent, a), find(parent, b)
    if ra != rb:
        parent[ra] = rb


def main(path):
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    conn = []
    parent = {}

    def close_net():
        if net is None or len(conn) < 2:
            return
        for node in conn:
            if node not in parent:
                parent[node] = node
        roots = {find(parent, node) for node in conn}
        if len(roots) > 1:
            split.append(names.get(net, net))

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and key.startswith('*') and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == '*D_NET':
                close_net()
                nets += 1
                net = fields[1]
                conn = []
                parent = {}
                section = 'net'
                continue
            if net is None:
                continue
            if key in ('*CONN', '*CAP', '*RES'):
                section = key
                continue
            if key == '*END':
                close_net()
                net = None
                section = None
                continue
            if section == '*CONN':
                if key in ('*I', '*P') and len(fields) >= 3:
                    conn.append(fields[1])
                    continue
                raise ValueError(f'{path}:{number}: unparsed *CONN line: {line.strip()}')
            if section == '*RES':
                if len(fields) == 4 and fields[0].isdigit():
                    union(parent, fields[1], fields[2])
                    continue
                raise ValueError(f'{path}:{number}: unparsed *RES line: {line.strip()}')
    if nets == 0:
        raise ValueError(f'{path}: no *D_NET section')
    for name in split:
        print(name)
    print(f'split_nets: {len(split)} of {nets} nets in pieces', file=sys.stderr)


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: python3 - FILE.spef')
    try:
        main(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f'split_nets: {error}')
}

proc split_net_names {spef} {
    global split_nets_py
    set names {}
    foreach line [split [exec python3 - $spef << $split_nets_py 2>@1] "\n"] {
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
        puts "eco: net $name was extracted in pieces; its wires are to be routed again"
        lappend nets $net
    }
    return $nets
}

# ------------------------------------------------------------------
# Balance at the trunk on the extraction
# ------------------------------------------------------------------

# The clock-tree stage balances the regions on placement estimates, which
# put the trunk's long lines late by amounts that differ from branch to
# branch, since their coupling does: on the routed extraction of the first
# full pass of this flow the regions' mean arrivals lay 0.224 ns apart,
# where the stage had them within 0.05 ns, and the sinks of clk spread
# 0.409 ns (runs/2026-12-27-clock-power.rst). Before the first pass repairs
# anything, each region's midpoint is read on the extraction, and each
# region below the latest gets trunk delay buffers in front of its root, as
# many as bring its midpoint nearest the latest. The repairs that follow see
# the new arrivals.
set trunk_delay_cell sg13g2_buf_2
set trunk_delay_step 0.11

# A region can also read later on the extraction than all others by more
# than a buffer: in the build of 8d2959c (rel16) the western channel W1,
# which the clock-tree stage had read early on its estimates and given two
# trunk delay buffers, read 2.370 ns against 2.270 ns for the next region,
# and balancing the others to it put a buffer in front of ten regions and
# the registers' mean 0.04 ns over its window. So before the balance, while
# the latest region's midpoint lies more than half a buffer over the next
# one's and a trunk delay buffer drives only that region's roots, the buffer
# is taken out and the roots are joined to its input net.
proc trunk_delay_remove {insts} {
    global master_before
    # Since 85018d2 each root and twin of a region has a chain of its own, so
    # the roots are grouped by input net and each group loses its last buffer;
    # a group whose driver is no trunk delay buffer, or drives other loads,
    # leaves every group as it is.
    set groups [dict create]
    foreach inst $insts { dict lappend groups [[[$inst findITerm A] getNet] getName] $inst }
    set block [ord::get_db_block]
    set plan {}
    dict for {net_name group} $groups {
        set net [$block findNet $net_name]
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$driver eq "" || ![regexp {^clkdly_(eco_|mean_)?\d+$} [$driver getName]]} { return "" }
        if {$loads != [llength $group]} { return "" }
        lappend plan [list $net $driver $group]
    }
    set names {}
    foreach item $plan {
        lassign $item net driver group
        set name [$driver getName]
        set input [[$driver findITerm A] getNet]
        foreach inst $group {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $input
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        # The pass's count of removed cells (changed_cells) stops on any cell
        # that left without its nets being traced; this one's nets are known
        unset -nocomplain master_before($name)
        set wire [$input getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend names $name
    }
    return [join $names ", "]
}

proc region_midpoints {roots} {
    set sink_map [clock_sink_pin_map]
    set mids [dict create]
    dict for {region insts} $roots {
        lassign [clock_region_range $insts $sink_map] low high
        dict set mids $region [expr {($low + $high) / 2.0}]
    }
    return $mids
}

proc trunk_rebalance {} {
    global trunk_delay_cell trunk_delay_step
    sta::worst_slack_cmd max
    set roots [clock_region_roots]
    if {[dict size $roots] != 11} { error "found [dict size $roots] region roots of clk, expected 11" }
    for {set removed 0} {$removed < 3} {incr removed} {
        set mids [region_midpoints $roots]
        set order [lsort -real -decreasing -stride 2 -index 1 $mids]
        lassign $order top top_mid next next_mid
        if {$top_mid - $next_mid <= $trunk_delay_step / 2.0} break
        set name [trunk_delay_remove [dict get $roots $top]]
        if {$name eq ""} break
        puts [format "eco: clock region %-8s midpoint %.3f ns, %.3f ns over %s: trunk delay buffer %s taken out" \
            $top $top_mid [expr {$top_mid - $next_mid}] $next $name]
        sta::worst_slack_cmd max
    }
    set mids [region_midpoints $roots]
    set target [tcl::mathfunc::max {*}[dict values $mids]]
    set master [[ord::get_db] findMaster $trunk_delay_cell]
    set added 0
    dict for {region insts} $roots {
        set count [expr {int(floor(($target - [dict get $mids $region]) / $trunk_delay_step + 0.5))}]
        puts [format "eco: clock region %-8s midpoint %.3f ns, %d trunk delay buffers" $region [dict get $mids $region] $count]
        if {$count <= 0} continue
        # A pad of the clock-tree stage may stand in front of one root and
        # not its twin, so each input net gets a chain of its own
        set groups [dict create]
        foreach inst $insts { dict lappend groups [[[$inst findITerm A] getNet] getName] $inst }
        dict for {net group} $groups {
            clock_chain_in_front $group $count $master clkdly_eco
            incr added $count
        }
    }
    puts [format "eco: %d trunk delay buffers towards a midpoint of %.3f ns" $added $target]
    clock_mean_hold
}

# ------------------------------------------------------------------
# The mean arrival of clk, held to release 1.2's
# ------------------------------------------------------------------

# The mean arrival of clk's registers at slow (the signoff command's
# mean_clock_arrival, which the port budgets count from) sets the clock arcs
# of the Liberty views, so a chip balanced to release 1.2's views takes a
# later release unchanged only if it stays within 0.05 ns of 1.2's 2.207 ns.
# The trunk's balance alone follows the latest region's midpoint, which moved
# by 0.045 ns between 1.2 and a build with the spares (E3 on the clock-tree
# estimates: 2.316 and 2.271 ns), and left that build's mean 0.053 ns early.
# So after the balance, while the mean on this pass's parasitics lies more
# than clk_mean_window below clk_mean_target, one more trunk delay buffer
# goes in front of the region with the earliest midpoint whose share of the
# sinks keeps the mean under clk_mean_target + clk_mean_window and whose
# latest sink, one buffer later, keeps the spread of all sinks within
# clk_mean_spread_max. A buffer moves the mean by its delay times the
# region's share, 0.003 to 0.032 ns here. The spread allowed is the 0.40 ns
# limit less 0.08 ns for what the repairs and the second pass add (release
# 1.2's final spread was 0.273 ns).
#
# The window that both limits leave is 2.157 to 2.216 ns: 0.05 ns around
# 2.207, and the specification's 2.066 ns with its 0.15 ns allowance. Its
# centre is 2.187 ns. On release 1.2's routed database this measure read
# 2.1387 ns before the balance, 2.2005 ns after it on this pass's parasitics
# (new nets estimated), 2.2067 ns on the pass's extraction and 2.2069 ns on
# the final database (runs/2026-12-28-clk-mean-hold.rst): the estimate reads
# 0.006 ns low. The target, 2.185 +/- 0.015 ns here, therefore ends near
# 2.176 to 2.206 ns extracted.
set clk_mean_target 2.185
set clk_mean_window 0.015
set clk_mean_spread_max 0.32
set clk_mean_buffers_max 12

# A weaker clock root moves every sink of clk by the same amount, so the
# spread stays and the paths between registers keep their skew; the ports'
# budgets count from the mean and move with it. The root (sg13g2_buf_16 from
# the clock-tree stage) drives the five head buffers over about 30 um. The
# step first tries each master below and keeps the one whose mean lies
# nearest clk_mean_target without passing clk_mean_target +
# clk_mean_window; the trunk delay buffers above then take what is left.
set clk_mean_root_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

proc clock_root_resize {} {
    global clk_mean_target clk_mean_window clk_mean_root_cells
    set root [[ord::get_db_block] findInst clkroot]
    if {$root eq "NULL"} { error "no clock root buffer clkroot" }
    set first [[$root getMaster] getName]
    set best ""
    foreach cell $clk_mean_root_cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || ![$root swapMaster $master]} { error "clkroot cannot take $cell" }
        sta::worst_slack_cmd max
        set mean [mean_clock_arrival clk slow]
        puts [format "eco: clk mean: clock root as %s, mean arrival %.4f ns" $cell $mean]
        if {$mean > $clk_mean_target + $clk_mean_window} continue
        set error [expr {abs($mean - $clk_mean_target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $cell] }
    }
    set cell [expr {$best eq "" ? $first : [lindex $best 1]}]
    $root swapMaster [[ord::get_db] findMaster $cell]
    sta::worst_slack_cmd max
    puts "eco: clk mean: clock root kept as $cell (was $first)"
}

proc clock_region_sinks {insts sink_map} {
    set values {}
    foreach inst $insts {
        foreach pin [clock_sinks_below [[$inst findITerm X] getNet] $sink_map] {
            set arrival [clock_rise_arrival $pin clk]
            if {$arrival ne ""} { lappend values $arrival }
        }
    }
    return $values
}

proc clock_mean_hold {} {
    global trunk_delay_cell trunk_delay_step clk_mean_target clk_mean_window clk_mean_buffers_max \
        clk_mean_spread_max
    set master [[ord::get_db] findMaster $trunk_delay_cell]
    sta::worst_slack_cmd max
    if {[mean_clock_arrival clk slow] < $clk_mean_target - $clk_mean_window} { clock_root_resize }
    set added 0
    while 1 {
        sta::worst_slack_cmd max
        set mean [mean_clock_arrival clk slow]
        puts [format "eco: clk mean arrival %.4f ns at slow, target %.3f +/- %.3f ns" $mean $clk_mean_target $clk_mean_window]
        if {$mean >= $clk_mean_target - $clk_mean_window} break
        if {$added >= $clk_mean_buffers_max} {
            puts "eco: clk mean arrival still early after $added buffers"
            break
        }
        set roots [clock_region_roots]
        set sink_map [clock_sink_pin_map]
        set regions {}
        set all 0
        set latest ""
        set earliest ""
        dict for {region insts} $roots {
            set values [clock_region_sinks $insts $sink_map]
            if {![llength $values]} { error "region $region: no sinks of clk" }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend regions [list $region [expr {($low + $high) / 2.0}] $high [llength $values] $insts]
            incr all [llength $values]
            if {$latest eq "" || $high > $latest} { set latest $high }
            if {$earliest eq "" || $low < $earliest} { set earliest $low }
        }
        puts [format "eco: clk mean: regions' sinks from %.3f to %.3f ns" $earliest $latest]
        set chosen ""
        foreach item [lsort -real -index 1 $regions] {
            lassign $item region mid high count insts
            set top [expr {max($latest, $high + $trunk_delay_step)}]
            if {$top - $earliest > $clk_mean_spread_max} continue
            set shift [expr {$trunk_delay_step * $count / double($all)}]
            if {$mean + $shift > $clk_mean_target + $clk_mean_window} continue
            set chosen $item
            break
        }
        if {$chosen eq ""} {
            puts "eco: no region takes another trunk delay buffer within the window"
            break
        }
        lassign $chosen region mid high count insts
        set groups [dict create]
        foreach inst $insts { dict lappend groups [[[$inst findITerm A] getNet] getName] $inst }
        dict for {net group} $groups {
            clock_chain_in_front $group 1 $master clkdly_mean
        }
        incr added
        puts [format "eco: clk mean: a trunk delay buffer in front of %s (midpoint %.3f ns, latest %.3f ns, %d sinks)" \
            $region $mid $high $count]
    }
    puts "eco: clk mean: $added trunk delay buffers"
    pclk_mean_hold
}

# pclk's tree is the builder's: the port drives two sg13g2_buf_8 roots
# (clkbuf_0_pclk and its twin) and they drive 16 sg13g2_buf_4 leaf buffers.
# Release 1.2's mean was 0.725 ns on its routed and its final extraction
# alike. The spare flops of the western north band added ten sinks to the
# tree, and a build with them read 0.855 ns on the clock-tree estimates
# against 1.2's 0.813 ns. Where the mean on the pass's parasitics lies more
# than pclk_mean_window above pclk_mean_target, the leaf buffers, the roots,
# and both are tried one drive up, and the choice whose mean lies nearest
# the target is kept.
set pclk_mean_target 0.725
set pclk_mean_window 0.02
set pclk_upsize {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

proc pclk_tree_buffers {level} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$level eq "root" && [regexp {^clkbuf_0_pclk(_twin\d+)?$} $name]} { lappend found $inst }
        if {$level eq "leaf" && [regexp {^clkbuf_[1-9]\d*_\d+_\d+_pclk(_twin\d+)?$} $name]} { lappend found $inst }
    }
    if {![llength $found]} { error "no $level buffers of pclk's tree" }
    return $found
}

proc pclk_mean_hold {} {
    global pclk_mean_target pclk_mean_window pclk_upsize
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival pclk slow]
    puts [format "eco: pclk mean arrival %.4f ns at slow, target %.3f +/- %.3f ns" $mean $pclk_mean_target $pclk_mean_window]
    if {$mean <= $pclk_mean_target + $pclk_mean_window} return
    set sets [dict create leaf [pclk_tree_buffers leaf] root [pclk_tree_buffers root]]
    dict set sets both [concat [dict get $sets leaf] [dict get $sets root]]
    set best [list [expr {abs($mean - $pclk_mean_target)}] none]
    dict for {choice insts} $sets {
        set before {}
        foreach inst $insts {
            set cell [[$inst getMaster] getName]
            lappend before $cell
            if {![dict exists $pclk_upsize $cell]} { error "pclk tree buffer [$inst getName] is $cell, with no larger drive listed" }
            $inst swapMaster [[ord::get_db] findMaster [dict get $pclk_upsize $cell]]
        }
        sta::worst_slack_cmd max
        set trial [mean_clock_arrival pclk slow]
        puts [format "eco: pclk mean: %s buffers one drive up, mean arrival %.4f ns" $choice $trial]
        if {abs($trial - $pclk_mean_target) < [lindex $best 0]} { set best [list [expr {abs($trial - $pclk_mean_target)}] $choice] }
        foreach inst $insts cell $before { $inst swapMaster [[ord::get_db] findMaster $cell] }
    }
    set choice [lindex $best 1]
    if {$choice ne "none"} {
        foreach inst [dict get $sets $choice] {
            $inst swapMaster [[ord::get_db] findMaster [dict get $pclk_upsize [[$inst getMaster] getName]]]
        }
    }
    sta::worst_slack_cmd max
    puts [format "eco: pclk mean: kept %s, mean arrival %.4f ns" $choice [mean_clock_arrival pclk slow]]
}

# ------------------------------------------------------------------
# One pass: repair, legalisation, routing of the touched nets, antennas
# ------------------------------------------------------------------

proc eco_pass {pass spef} {
    global block master_before report_dir

    remove_fillers
    set split_nets [split_nets_out $spef]
    array unset master_before
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set diodes [diodes_out]

    # The incremental global route records every net that the repair
    # touches. It needs a global route to start from, which the database
    # does not keep. Each pass routes from scratch: reusing the first pass's
    # route stopped a third pass with RSZ-0074, on a net whose old route no
    # longer reached its pins.
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $report_dir/7_eco.congestion.rpt
    global_route -start_incremental

    # Nets that the repair changes get placement estimates; all others keep
    # the extracted parasitics. Estimates from the incremental global route
    # updated the route after every few buffers, which made hold repair at
    # global route too slow to finish (runs/2026-12-26-first-full-pass.rst).
    est::set_parasitics_src placement

    if {$pass == 1} { trunk_rebalance }
    if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "rebalance"} {
        puts [format "eco: stopped after the trunk's balance, clk %.4f ns, pclk %.4f ns" \
            [mean_clock_arrival clk slow] [mean_clock_arrival pclk slow]]
        exit
    }
    clock_pin_slew_repair
    macro_pin_buffers $pass
    long_net_split $pass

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
        if {$round == 1} { hold_cell_recovery }
        repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp -skip_buffer_removal \
            -repair_tns 100
        repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
        if {$round == 2} { set diode_nets [diodes_back $diodes] }
        legalise_changed
        report_stage 7_eco_pass${pass}_round$round
        # The cells that round 1 added, resized or legalised left the global
        # routes of their nets behind; the third pass of 70728cd stopped in
        # round 2 with RSZ-0074 on a net whose route no longer reached its
        # pins. Their nets are routed again before the next round, as in
        # Rev B's ECO.
        if {$round == 1} {
            global_route -end_incremental -allow_congestion \
                -congestion_report_file $report_dir/7_eco.congestion_pass${pass}_round1.rpt
            global_route -start_incremental
            est::set_parasitics_src placement
        }
    }
    check_placement -verbose
    global_connect
    lassign [changed_cells] changed unchanged

    # The wires of every net on a new or resized cell go; the incremental
    # global route gives the touched nets new guides.
    set destroyed 0
    array set done {}
    set nets [concat $diode_nets $split_nets]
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
# its parasitics replace the estimates here. A pass that leaves setup at
# setup_target and hold met at both corners, no pin over its slew or load
# limit, no register clock pin over clock_pin_slew and no net in pieces is
# the last.
proc pass_misses {spef} {
    global corners clock_pin_slew setup_target
    set misses {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_target} { lappend misses "setup under $setup_target ns at $corner" }
        if {[sta::worst_slack_scene $scene min] < 0} { lappend misses "hold at $corner" }
    }
    set violators [dict size [limit_violators]]
    if {$violators} { lappend misses "$violators pins over a slew or load limit" }
    set slow_clock_pins 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] &&
            [get_property $pin slew_max] > $clock_pin_slew} { incr slow_clock_pins }
    }
    if {$slow_clock_pins} { lappend misses "$slow_clock_pins register clock pins over $clock_pin_slew ns" }
    set pieces [llength [split_net_names $spef]]
    if {$pieces} { lappend misses "$pieces nets in pieces" }
    return $misses
}

set spef $build_dir/7_route.spef
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    eco_pass $pass $spef
    set stage 7_eco_pass$pass
    write_db $build_dir/$stage.odb
    exec env EXTRACT_STAGE=$stage openroad -exit -no_init -no_splash -threads $threads \
        $flow_dir/extract.tcl > $build_dir/logs/${stage}_extract.log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
    set spef $build_dir/$stage.spef
    report_stage ${stage}_extracted
    puts [format "eco: pass %d extracted: clk mean arrival %.4f ns, pclk %.4f ns at slow" \
        $pass [mean_clock_arrival clk slow] [mean_clock_arrival pclk slow]]
    set misses [pass_misses $spef]
    if {![llength $misses]} {
        puts "eco: pass $pass ends clean on its extraction"
        break
    }
    puts "eco: pass $pass ends with [join $misses {, }] on its extraction"
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

write_checkpoint 7_eco

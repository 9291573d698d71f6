# ------------------------------------------------------------------
# cts.tcl  Clock tree, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

read_checkpoint 5_place
read_constraints
set_route_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Cells at the macro pins
# ------------------------------------------------------------------

# The placer left capture flops up to 350 um from their A_DOUT pins and the
# drivers of A_DIN, A_ADDR and the controls up to 1 mm away, which put pins
# over the macro's Liberty load and slew limits after routing. Each capture
# flop moves under its pin, and each switching macro input gets a buffer of
# its own under its pin, so the macro sees a short wire whatever the
# broadcast net above it does. Pins tied to a constant are left alone. Setup
# repair runs without buffer removal from here on, which would take these
# buffers out again.
set pin_buffer_master [$db findMaster $pin_buffer_cell]
set row [ord::microns_to_dbu $row_height]
set halo [ord::microns_to_dbu $halo_pin_um]
set moved_captures 0
set pin_buffers {}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match A_BIST* $pin] || $pin in {A_CLK A_DLY}} continue
        lassign [iterm_xy $iterm] px py
        # Rows out from the pin edge, into the channel
        if {$py < $centre_y} {
            set edge [expr {[$box yMin] - $halo}]
            set out -1
        } else {
            set edge [expr {[$box yMax] + $halo}]
            set out 1
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set cell [$load getInst]
                set y [expr {$out < 0 ? $edge - 3 * $row : $edge + 2 * $row}]
                $cell setLocation $px $y
                incr moved_captures
            }
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set name pinbuf_[llength $pin_buffers]
        set buffer [odb::dbInst_create $block $pin_buffer_master $name]
        set pin_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        set y [expr {$out < 0 ? $edge - 2 * $row : $edge + $row}]
        $buffer setLocation $px $y
        $buffer setPlacementStatus PLACED
        lappend pin_buffers $name
    }
}
puts "macro pins: moved $moved_captures capture cells, added [llength $pin_buffers] pin buffers"
global_connect
detailed_placement

# ------------------------------------------------------------------
# Macros off the tree builder
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own with few, far-apart
# buffers, balanced by delay chains at the root. Its long wires detoured at
# global route and clocked a macro up to 2.6 ns after the flops that feed it.
# The macros' clock pins leave the clock net here and hang on the register
# tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "macro [$inst getName]: A_CLK is not on the net clk"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
}
if {[llength $macro_clock_pins] != 14} {
    error "took [llength $macro_clock_pins] macro clock pins off the tree, expected 14"
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
# Wire segments of 300 um, against 100 um in the third pass, took the
# register tree from 15 buffers deep to 9. The clock gates are the
# builder's insertion-delay sinks, which it clusters in pairs within 200 um
# and balances against the register tree by delay buffers at its root.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buf_distance \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_um \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups clk "after the tree builder"

# ------------------------------------------------------------------
# Clock buffers beside their loads
# ------------------------------------------------------------------

# The tree builder places branch buffers at the tree's geometric branch
# points, some of them across a macro pair from their loads. Metal3 is blocked
# over the macros and Metal4 carries their supply pins, so such a net detours
# through the spine (1.5 ns on one branch after global route). A buffer with a
# load that no L-shaped route can reach without crossing a macro moves onto
# the load nearest the loads' centroid; detailed placement then legalises it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Pins on a macro's edge lie a fraction of a micron inside it, so each box
# shrinks by 1 um for this test.
proc upright_blocked {x y0 y1} {
    global macro_boxes
    set edge [ord::microns_to_dbu 1.0]
    if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 + $edge && $x < $bx1 - $edge && $y0 < $by1 - $edge && $y1 > $by0 + $edge} { return 1 }
    }
    return 0
}

proc route_blocked {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {[upright_blocked $x0 $y0 $y1] && [upright_blocked $x1 $y0 $y1]}]
}

proc blocked_loads {xy loads} {
    set count 0
    foreach iterm $loads {
        if {[route_blocked $xy [iterm_xy $iterm]]} { incr count }
    }
    return $count
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set moved_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
        set loads [clock_loads [[$inst findITerm X] getNet]]
        if {![llength $loads]} continue
        set here [inst_xy $inst]
        set blocked [blocked_loads $here $loads]
        if {!$blocked} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set cx [expr {$sum_x / [llength $loads]}]
        set cy [expr {$sum_y / [llength $loads]}]
        set best ""
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $d < $best_d} { set best [list $x $y]; set best_d $d }
        }
        if {[blocked_loads $best $loads] >= $blocked} continue
        $inst setLocation {*}$best
        incr moved_buffers
    }
}
puts "clock buffers: moved $moved_buffers beside their loads"
detailed_placement

# ------------------------------------------------------------------
# Macros onto the register tree
# ------------------------------------------------------------------

# Each macro gets a buffer of its own at its clock pin, driven by the net that
# drives a nearby leaf buffer of clk. The macro is then clocked one leaf
# level down, like the flops around it. The parent net is chosen by the
# distance from its driver, not from the leaf, takes one macro at most and
# must stay within the fanout limit. Nearest-leaf choices in the third pass
# hung two macro buffers on a branch whose driver was 240 to 390 um away,
# which gave the flops on it 152 ps of clock slew at the typical corner.

# Leaves of pclk and of gated clocks are left out: a leaf counts only if
# buffers alone lead back from it to the port clk.
proc on_free_clk {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq "clk"} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Leaves that drive clock gates arrive about 1.5 ns before those that drive
# flops, so only leaves with a flop among their loads are taken.
proc drives_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set in [$inst findITerm A]
    set parent_net [$in getNet]
    if {![on_free_clk $parent_net] || ![drives_flop [[$inst findITerm X] getNet]]} continue
    set driver ""
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lappend leaf_buffers [list $inst $parent_net [iterm_xy $driver]]
}
if {![llength $leaf_buffers]} { error "no leaf buffers of clk found" }

set buffer_master [$db findMaster $cts_buffer]
set used_parents {}
set index 0
foreach iterm $macro_clock_pins {
    lassign [iterm_xy $iterm] px py
    set best ""
    set best_d 0
    foreach leaf $leaf_buffers {
        lassign $leaf inst net xy
        if {[dict exists $used_parents [$net getName]]} continue
        if {[llength [clock_loads $net]] >= $cts_cluster_size} continue
        lassign $xy lx ly
        if {[route_blocked $xy [list $px $py]]} continue
        set d [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $d < $best_d} { set best $leaf; set best_d $d }
    }
    if {$best eq ""} { error "no parent net left for the clock of [[$iterm getInst] getName]" }
    dict set used_parents [[lindex $best 1] getName] 1
    lassign $best leaf_inst parent_net
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net    [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm X] connect $net
    $iterm connect $net
    # Beside the pin, inside the channel under the macro's pin edge
    set macro_box [[$iterm getInst] getBBox]
    if {$py < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set by [expr {$py - 3 * [ord::microns_to_dbu 3.78]}]
    } else {
        set by [expr {$py + 2 * [ord::microns_to_dbu 3.78]}]
    }
    $buffer setLocation $px $by
    $buffer setPlacementStatus PLACED
    puts [format "macro clock: %s on %s beside %s (%.0f um away)" \
        [[$iterm getInst] getName] [$buffer getName] [$leaf_inst getName] [ord::dbu_to_microns $best_d]]
    incr index
}
global_connect

# ------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------

# Root buffers of the gated trees can drive more than the kit's fanout limit
# of 8, since the builder places no buffer between the root and its first
# branch points at this buffer distance. The loads are taken from west to
# east in groups of up to 8. Where a buffer drives the root, each group
# after the first moves to a twin of the root on the same input net. Where a
# clock gate drives it, the gate (sg13g2_slgcp_1, the kit's only gate with a
# test enable) must keep a single load, so every group moves to a new buffer
# one level down, driven by the root.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out_net [[$inst findITerm X] getNet]
    set loads [clock_loads $out_net]
    if {[llength $loads] <= $cts_cluster_size} continue
    set in_net [[$inst findITerm A] getNet]
    set driver [net_driver $in_net]
    set gate_driven [expr {$driver ne "" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]}]
    set suffix [expr {$gate_driven ? "branch" : "twin"}]
    set by_x [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [iterm_xy $iterm] 0] }]]
    set index 0
    set first [expr {$gate_driven ? 0 : $cts_cluster_size}]
    for {} {$first < [llength $by_x]} {incr first $cts_cluster_size} {
        set moved [lrange $by_x $first [expr {$first + $cts_cluster_size - 1}]]
        set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$suffix$index]
        set twin_net [odb::dbNet_create $block [$out_net getName]_$suffix$index]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [expr {$gate_driven ? $out_net : $in_net}]
        [$twin findITerm X] connect $twin_net
        set sum_x 0
        set sum_y 0
        foreach pair $moved {
            set iterm [lindex $pair 0]
            $iterm disconnect
            $iterm connect $twin_net
            lassign [iterm_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $twin setPlacementStatus PLACED
        incr index
    }
    foreach net [list $in_net $out_net] {
        if {[llength [clock_loads $net]] > $cts_cluster_size} {
            error "clock net [$net getName] drives [llength [clock_loads $net]] loads after the split"
        }
    }
    incr split
}
puts "clock fanout: split $split clock buffers"
global_connect

# ------------------------------------------------------------------
# Long clock branches
# ------------------------------------------------------------------

# The builder stops dividing a region once it holds 8 sinks or fewer and
# joins them to the branch point directly. On the clock gates' tree that
# left stars up to 1 mm across, with 0.46 ns of slew at a leaf buffer's input
# at the slow corner on placement estimates (0.528 ns routed in the third
# pass). A tree buffer's load over the slew bound here, further than
# clock_branch_um from its driver, gets a repeater halfway. Repeaters on
# every branch of that length (111 in a trial) made the register tree 0.25 ns
# later on average, so only slow loads get one.
set buffer_master [$db findMaster $cts_buffer]
set branch_limit [ord::microns_to_dbu $clock_branch_um]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set repeated 0
foreach pin [concat [get_pins clkbuf_*/A] [get_pins delaybuf_*/A]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_branch_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set driver_name [[$driver getInst] getName]
    if {![string match clkbuf_* $driver_name] && ![string match delaybuf_* $driver_name]} continue
    lassign [iterm_xy $driver] drive_x drive_y
    lassign [iterm_xy $iterm] load_x load_y
    if {abs($load_x - $drive_x) + abs($load_y - $drive_y) <= $branch_limit} continue
    set repeater [odb::dbInst_create $block $buffer_master clkbuf_repeat_$repeated]
    set repeater_net [odb::dbNet_create $block clknet_repeat_$repeated]
    $repeater_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $repeater_net
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeater_net
    $repeater setLocation [expr {($load_x + $drive_x) / 2}] [expr {($load_y + $drive_y) / 2}]
    $repeater setPlacementStatus PLACED
    incr repeated
}
puts "clock branches: $repeated repeaters on slow branches over $clock_branch_um um"
global_connect

# ------------------------------------------------------------------
# Gated trees' roots beside their gates
# ------------------------------------------------------------------

# sg13g2_slgcp_1, the kit's only clock gate with a test enable, drives
# weakly. The tree builder put each gated tree's root buffer (and a split
# root's twin) at the centre of its registers, up to 260 um from the gate,
# which gave 1.12 to 1.59 ns of slew at the gate's output in the first full
# pass. Each buffer on a gate's output moves beside the gate, so the gate
# drives a short net and the buffer the long one.
set gate_roots 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [inst_xy $inst] gx gy
    foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
        set load [$iterm getInst]
        if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
        lassign [inst_xy $load] x y
        if {abs($x - $gx) + abs($y - $gy) < [ord::microns_to_dbu 20]} continue
        set box [$inst getBBox]
        $load setLocation [$box xMax] [$box yMin]
        incr gate_roots
    }
}
puts "gated trees: moved $gate_roots root buffers beside their gates"

# The clk port stands on the west edge, far from the tree's root buffer
estimate_parasitics -placement
repair_clock_nets
global_connect
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 6_cts_tree
report_clock_groups clk "after the tree's own edits"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100

# The extra 30 ps of hold margin everywhere, and the flow's own 40 ps more at
# the macro inputs (read_constraints), give those at least 70 ps.
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $report_dir/6_cts.skew.txt
report_stage 6_cts
write_checkpoint 6_cts

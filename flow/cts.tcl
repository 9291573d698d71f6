# ------------------------------------------------------------------
# cts.tcl  Clock tree, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

# ------------------------------------------------------------------
# Settings of the clock tree
# ------------------------------------------------------------------

# Leaf drivers: registers to a clock-gate clone, free registers to a leaf
# buffer, and the leaf buffer of each macro (section "Leaf drivers")
set gate_leaf_size    4
set free_leaf_size    8
# Largest half-perimeter of a leaf cluster's box: over it, a clone or leaf
# buffer drove up to 0.6 ns of slew into its registers at the slow corner
set leaf_span_um      50
# Free registers' leaf buffers drive up to free_leaf_size registers within a
# wider box: a buf_2 with 8 registers and 130 um of wire (45 fF) has about
# the delay of a gate clone with 5 registers within 50 um (25 fF) at the slow
# corner (0.26 against 0.28 ns in the Liberty tables), and 0.10 ns of slew
# at the typical one. At 50 um, release 1.1's leaf buffers drove 2.7
# registers each on average.
set free_leaf_span_um 100
set leaf_buffer_cell  sg13g2_buf_2
set macro_leaf_cell   sg13g2_buf_1
# A flop that stands in for a leaf driver while the tree is built
set cts_proxy_cell    sg13g2_dfrbpq_1
# The builder's leaf clusters, within each region
set cts_cluster_um    60
# Gaps between macros that count as channels
set channel_min_um    100
# The trunk's buffers and their spacing
set trunk_buffer      sg13g2_buf_16
set trunk_step_um     1000
# Trunk delay: cell of the chains in front of early regions' roots, its
# delay as first estimated, rounds
set trunk_delay_cell  sg13g2_buf_2
set trunk_delay_step  0.12
set trunk_delay_rounds 3
# Delay pads: cell, largest delay taken for one, rounds, and the spread of
# clk's sinks left to them on placement estimates (section "Delay pads")
set clock_pad_cell    sg13g2_buf_2
set clock_pad_step    0.15
set clock_pad_rounds  3
set clock_pad_budget  0.10
# Wires are estimated with the layer values fitted to the flow's extraction
# (flow/wire_rc.tcl), clock wires too: release 1.1 used 1.34 ohm/um and
# 0.152 fF/um here, the platform's values over the layer mix of its long
# clock nets, where the extraction gives about 0.44 ohm/um and 0.18 fF/um.
set ::fitted_rc 1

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
# The macros' clock pins leave the clock net here; each gets a leaf buffer of
# its own below (section "Leaf drivers").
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
# Clock gates at their leaf clusters
# ------------------------------------------------------------------

# Each clock gate of the RTL clocks 33 to 224 registers spread over a tile or
# a unit. Given a tree of its own below it, each gated tree was balanced
# against the free registers only coarsely, by delay buffers at the root, and
# the sinks of clk spread over 0.85 ns in release 1.0. Here each gate is
# cloned once for every leaf cluster of at most gate_leaf_size of its
# registers, which the clone drives directly and which lie within a few tens
# of microns. Every clone takes the gate's enable, test enable and clock, so
# each register sees the same enable as before. The clones are then sinks of
# the one tree, beside the free registers, and no gated tree is left to
# balance. The original gate keeps the first cluster and its net.

proc split_cluster {items size span} {
    # items: {iterm x y}. Bisect along the longer side until each part holds
    # at most size items within span (half the perimeter of their box, in
    # database units). While a part has too many items, the first half takes
    # a whole number of clusters; a part too wide is cut at its median.
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && $dx + $dy <= $span)} { return [list $items] }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    if {[llength $items] > $size} {
        set clusters [expr {([llength $items] + $size - 1) / $size}]
        set first [expr {$size * (($clusters + 1) / 2)}]
    } else {
        set first [expr {([llength $items] + 1) / 2}]
    }
    return [concat [split_cluster [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                   [split_cluster [lrange $sorted $first end] $size $span]]
}

set gate_master [$db findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
    set out_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_sdf* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            error "clock gate [$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register clock pin"
        }
        lappend loads [list $iterm {*}[iterm_xy $iterm]]
    }
    set parts [split_cluster $loads $gate_leaf_size [ord::microns_to_dbu $leaf_span_um]]
    set index 0
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach item $part {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set cx [expr {$sum_x / [llength $part]}]
        set cy [expr {$sum_y / [llength $part]}]
        if {$index == 0} {
            $gate setLocation $cx $cy
        } else {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_leaf$index]
            set clone_net [odb::dbNet_create $block [$out_net getName]_leaf$index]
            $clone_net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $clone_net
            foreach item $part {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setLocation $cx $cy
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $clones clones, at most $gate_leaf_size registers within $leaf_span_um um each"
global_connect

# ------------------------------------------------------------------
# Leaf drivers
# ------------------------------------------------------------------

# Every register and macro clock pin hangs on a leaf driver: a clock gate for
# gated registers, a leaf buffer for the free ones, a buffer of its own for
# each macro. The free registers of each clock are clustered like the gated
# ones, at most free_leaf_size to a leaf buffer. The leaf buffer is sized so
# that it drives its cluster about as fast as a clock gate drives its own,
# so every register sits at the same depth below the tree and behind a cell
# of about the same delay.
set leaf_master       [$db findMaster $leaf_buffer_cell]
set macro_leaf_master [$db findMaster $macro_leaf_cell]
set leaf_drivers 0
set leaf_inputs {}
foreach clock_name {clk pclk} {
    set clock_net [$block findNet $clock_name]
    set free {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$master eq $gate_master && $pin eq "CLK"} {
            lappend leaf_inputs $iterm
        } elseif {[string match sg13g2_sdf* [$master getName]] && $pin eq "CLK"} {
            lappend free [list $iterm {*}[iterm_xy $iterm]]
        } else {
            error "clock $clock_name drives [$inst getName]/$pin, neither a register nor a clock gate"
        }
    }
    set index 0
    foreach part [split_cluster $free $free_leaf_size [ord::microns_to_dbu $free_leaf_span_um]] {
        set sum_x 0
        set sum_y 0
        foreach item $part {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set name clkleaf_${clock_name}_$index
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $net
        foreach item $part {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $buffer setPlacementStatus PLACED
        lappend leaf_inputs [$buffer findITerm A]
        incr index
        incr leaf_drivers
    }
}
set clk_net [$block findNet clk]
set index 0
foreach iterm $macro_clock_pins {
    lassign [iterm_xy $iterm] px py
    set name clkleaf_macro_$index
    set buffer [odb::dbInst_create $block $macro_leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clk_net
    [$buffer findITerm X] connect $net
    $iterm connect $net
    # Beside the pin, inside the channel under the macro's pin edge
    set macro_box [[$iterm getInst] getBBox]
    if {$py < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set by [expr {$py - 3 * $row}]
    } else {
        set by [expr {$py + 2 * $row}]
    }
    $buffer setLocation $px $by
    $buffer setPlacementStatus PLACED
    lappend leaf_inputs [$buffer findITerm A]
    incr index
    incr leaf_drivers
}
puts "leaf drivers: $leaf_drivers buffers, [llength $gates] gates and $clones clones"
global_connect
detailed_placement

# ------------------------------------------------------------------
# Regions of the clk tree
# ------------------------------------------------------------------

# The floorplan has three kinds of free area: the north band above the
# macros, the spine between the two macro columns, and the six channels
# between the macro pairs, each reached only from the spine. The tree
# builder's H-tree over the whole die put branch points at the spine's edge
# and fed the channels with branches up to 1.3 mm long, which clocked the
# channels 0.3 ns after the spine. Here the leaf drivers of clk are split by
# region, each region gets a tree of its own from a tap at its centre, and a
# trunk of the project's own feeds the taps (below).
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set north_edge 0
set column_boxes(W) {}
set column_boxes(E) {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $mid_x ? "W" : "E"}]
    lappend column_boxes($side) [list [$box yMin] [$box yMax]]
    if {$side eq "W" && [$box xMax] > $west_edge} { set west_edge [$box xMax] }
    if {$side eq "E" && [$box xMin] < $east_edge} { set east_edge [$box xMin] }
    if {[$box yMax] > $north_edge} { set north_edge [$box yMax] }
}
# Channels: gaps of at least channel_min_um between the macros of a column
set channels {}
foreach side {W E} {
    set boxes [lsort -integer -index 0 $column_boxes($side)]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set low  [lindex $boxes [expr {$i - 1}] 1]
        set high [lindex $boxes $i 0]
        if {$high - $low >= [ord::microns_to_dbu $channel_min_um]} {
            lappend channels [list $side[llength $channels] $side $low $high]
        }
    }
}
set spine_mid_y [expr {([$core yMin] + $north_edge) / 2}]
puts "clock regions: north band above [ord::dbu_to_microns $north_edge] um, spine [ord::dbu_to_microns $west_edge] to [ord::dbu_to_microns $east_edge] um, [llength $channels] channels"
if {[llength $channels] != 6} { error "found [llength $channels] channels, expected 6" }

proc clock_region {x y} {
    global north_edge west_edge east_edge channels spine_mid_y
    if {$y >= $north_edge} {
        if {$x < $west_edge} { return north_W }
        if {$x > $east_edge} { return north_E }
        return north_C
    }
    if {$x >= $west_edge && $x <= $east_edge} { return [expr {$y >= $spine_mid_y ? "spine_N" : "spine_S"}] }
    set side [expr {$x < $west_edge ? "W" : "E"}]
    set best ""
    foreach channel $channels {
        lassign $channel name channel_side low high
        if {$channel_side ne $side} continue
        set d [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$best eq "" || $d < $best_d} { set best $name; set best_d $d }
    }
    return $best
}

set clk_net [$block findNet clk]
set region_inputs [dict create]
foreach iterm $leaf_inputs {
    if {[$iterm getNet] ne $clk_net} continue
    lassign [iterm_xy $iterm] x y
    dict lappend region_inputs [clock_region $x $y] $iterm
}
set tap_master [$db findMaster $cts_tap_buffer]
set taps [dict create]
set tap_nets {}
foreach region [lsort [dict keys $region_inputs]] {
    set inputs [dict get $region_inputs $region]
    set sum_x 0
    set sum_y 0
    foreach iterm $inputs {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap [odb::dbInst_create $block $tap_master clktap_$region]
    set net [odb::dbNet_create $block clktap_${region}_net]
    $net setSigType CLOCK
    [$tap findITerm A] connect $clk_net
    [$tap findITerm X] connect $net
    foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $net
    }
    $tap setLocation [expr {$sum_x / [llength $inputs]}] [expr {$sum_y / [llength $inputs]}]
    $tap setPlacementStatus PLACED
    dict set taps $region $tap
    lappend tap_nets [$net getName]
    puts [format "clock region %-6s %4d leaf drivers, tap at %.0f %.0f um" $region [llength $inputs] \
        [ord::dbu_to_microns [expr {$sum_x / [llength $inputs]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $inputs]}]]]
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree builder takes only register clock pins as sinks of one tree. A
# clock gate is to it a sink with a tree below it, which it clusters apart and
# balances by delay buffers at the root. Each leaf driver's input therefore
# leaves its clock net for the build, and a stand-in flop at the driver takes
# its place as the sink. Afterwards each driver takes the stand-in's net and
# the stand-in is removed, so every leaf driver is a sink of one tree.
set proxy_master [$db findMaster $cts_proxy_cell]
set proxies {}
foreach iterm $leaf_inputs {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set proxy [odb::dbInst_create $block $proxy_master ctsproxy_[llength $proxies]]
    $proxy setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $proxy setPlacementStatus PLACED
    $iterm disconnect
    [$proxy findITerm CLK] connect $net
    lappend proxies [list $proxy $iterm]
}

# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
# Wire segments of 300 um took the register tree from 15 buffers deep to 9 in
# release 1.0.
# The trees take small buffers (settings.tcl): with release 1.1's
# sg13g2_buf_8 tree and sg13g2_buf_16 branch buffers the trees of clk took
# 18.9 mW of its 39.6 mW; with sg13g2_buf_4 and an sg13g2_buf_8 root, 11.6 mW
# at this stage (trials b and c of runs/2026-12-27-clock-power.rst). pclk's
# registers then arrive 0.09 ns later than in release 1.1 on these
# estimates; a second builder run for pclk with 1.1's buffers stopped with
# CTS-0065 in its characterisation.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer \
    -clk_nets [concat $tap_nets pclk] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_um -distance_between_buffers $cts_buf_distance \
    -sink_clustering_buffer $cts_sink_buffer -dont_use_dummy_load -apply_ndr none

foreach pair $proxies {
    lassign $pair proxy iterm
    set net [[$proxy findITerm CLK] getNet]
    if {$net eq "NULL"} { error "stand-in [$proxy getName] left the clock tree" }
    odb::dbInst_destroy $proxy
    $iterm connect $net
}
puts "clock tree: [llength $proxies] leaf drivers back on the tree"

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The trunk runs from the clk pin on the west edge east along the north band
# and down the spine to a root buffer at the spine's centre. From the root a
# line of its own runs to each region's tap: down or up the spine, then
# along the channel or the band. Lines are buffered every trunk_step_um, so
# that each tap is reached through a known chain of equal stages; the
# regions are then balanced against each other by delay pads (below).
set trunk_count 0

# Buffers along an L-shaped path from (x0, y0) to (x1, y1), driven by net and
# driving the pin load at the end. order hv goes east or west first.
proc trunk_line {net x0 y0 x1 y1 order load} {
    global block trunk_master trunk_count trunk_step_um
    if {$order eq "hv"} { set corner [list $x1 $y0] } else { set corner [list $x0 $y1] }
    lassign $corner cx cy
    set length [expr {abs($cx - $x0) + abs($cy - $y0) + abs($x1 - $cx) + abs($y1 - $cy)}]
    set stages [expr {int(ceil(double($length) / [ord::microns_to_dbu $trunk_step_um]))}]
    # A line that leaves the root or a hub starts with a buffer of its own.
    # In release 1.2 the root's and the hubs' nets were stars of up to four
    # lines (clkhub_E_net 2,520 um, clkroot_net 2,200 um of wire), and on
    # the routed database the global-route estimate gave clkhub_E_net
    # 490 fF against 349 fF extracted: the estimate put the eastern regions'
    # clock 0.093 ns later than the extraction, the western 0.030 ns, the
    # largest share of the 0.184 ns between estimate and extraction
    # (scripts/compare_parasitics.tcl, runs/2026-12-28-estimate-attempts.rst).
    # With a head buffer each trunk net is one line of at most trunk_step_um,
    # whose wire delay, and its error, grow with the square of its length.
    if {[$net getName] eq "clkroot_net" || [string match clkhub_*_net [$net getName]]} {
        set buffer [odb::dbInst_create $block $trunk_master clktrunk_$trunk_count]
        set out [odb::dbNet_create $block clktrunk_${trunk_count}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x0 $y0
        $buffer setPlacementStatus PLACED
        set net $out
        incr trunk_count
    }
    for {set i 1} {$i < $stages} {incr i} {
        set d [expr {double($length) * $i / $stages}]
        set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
        if {$d <= $first} {
            set f [expr {$first > 0 ? $d / $first : 0}]
            set x [expr {round($x0 + ($cx - $x0) * $f)}]
            set y [expr {round($y0 + ($cy - $y0) * $f)}]
        } else {
            set rest [expr {$length - $first}]
            set f [expr {($d - $first) / $rest}]
            set x [expr {round($cx + ($x1 - $cx) * $f)}]
            set y [expr {round($cy + ($y1 - $cy) * $f)}]
        }
        set buffer [odb::dbInst_create $block $trunk_master clktrunk_$trunk_count]
        set out [odb::dbNet_create $block clktrunk_${trunk_count}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $out
        incr trunk_count
    }
    $load disconnect
    $load connect $net
}

set spine_x [expr {($west_edge + $east_edge) / 2}]
# The root stands at the top of the spine, on the way from the clk pin to
# every channel, so that no line to a channel turns back, and the north band
# is fed without a detour through the spine's centre.
set root_y [expr {$north_edge - 8 * $row}]
set trunk_master [$db findMaster $trunk_buffer]
proc trunk_buffer {name x y} {
    global block trunk_master
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set root [trunk_buffer clkroot $spine_x $root_y]
set clk_port [$block findBTerm clk]
set port_box [$clk_port getBBox]
trunk_line $clk_net [$port_box xMax] [$port_box yMin] $spine_x $root_y hv [$root findITerm A]
set root_net [[$root findITerm X] getNet]
# The root feeds the spine and the north band's centre directly, and a hub at
# each macro column's edge feeds that side's channels and north band.
foreach side {W E} edge [list $west_edge $east_edge] {
    set hub($side) [trunk_buffer clkhub_$side $edge $root_y]
    trunk_line $root_net $spine_x $root_y $edge $root_y hv [$hub($side) findITerm A]
}
dict for {region tap} $taps {
    lassign [inst_xy $tap] x y
    if {[string match W* $region] || $region eq "north_W"} {
        trunk_line [[$hub(W) findITerm X] getNet] $west_edge $root_y $x $y vh [$tap findITerm A]
    } elseif {[string match E* $region] || $region eq "north_E"} {
        trunk_line [[$hub(E) findITerm X] getNet] $east_edge $root_y $x $y vh [$tap findITerm A]
    } else {
        trunk_line $root_net $spine_x $root_y $x $y vh [$tap findITerm A]
    }
}
set port_loads 0
foreach iterm [$clk_net getITerms] { if {[$iterm isInputSignal]} { incr port_loads } }
if {$port_loads != 1} { error "the clk pin drives $port_loads loads, expected the trunk alone" }
# The builder puts a root buffer of its own at the centre of each region, so
# the tap buffer in front of it is taken out, and the trunk's line drives the
# region's root directly.
foreach region [dict keys $taps] {
    set tap [dict get $taps $region]
    set tap_out [[$tap findITerm X] getNet]
    set tap_in [[$tap findITerm A] getNet]
    set loads [lmap iterm [$tap_out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { error "tap of region $region drives [llength $loads] loads, expected the region's root" }
    set region_root [[lindex $loads 0] getInst]
    [lindex $loads 0] disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_out
    [$region_root findITerm A] connect $tap_in
    dict set taps $region $region_root
}
puts "clock trunk: root at [ord::dbu_to_microns $spine_x] [ord::dbu_to_microns $root_y] um, $trunk_count trunk buffers"
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups clk "after the tree builder"
# CTS_STOP=tree, prepad or edits ends a trial run of this stage early, with
# the database written at that point, so that a tree can be judged before
# repair.
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} {
    write_db $build_dir/6_tree.odb
    exit
}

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

# The clk port stands on the west edge, far from the tree's root buffer
estimate_parasitics -placement
repair_clock_nets
global_connect
set_propagated_clock [all_clocks]
detailed_placement

# ------------------------------------------------------------------
# Clock arrival by region and by subtree
# ------------------------------------------------------------------

# Used by the balance at the trunk and by the delay pads below. For the
# pads, each sink's slack to a target arrival is taken up the tree as the
# least over its subtree. From the root down, a node whose subtree can wait
# by a pad's delay or more gets pads (buffers) in front of its input, and its
# subtree counts the delay as spent. Pads go as high in the tree as they can.
# A pad's delay is taken as its largest on placement estimates, so that no
# round overshoots, and later rounds fill in what remains.
set pad_master [$db findMaster $clock_pad_cell]
set pad_count 0

# Register and macro clock pins by instance and pin name
proc clock_pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_sink_pins {} {
    set pins [dict create]
    foreach pin [all_registers -clock_pins] { dict set pins [clock_pin_key [sta::sta_to_db_pin $pin]] $pin }
    return $pins
}

proc clock_out_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc clock_in_iterm {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
    }
    error "no clock input on [$inst getName]"
}

# Least slack to the target over the sinks below a net; fills node_slack
proc clock_subtree_slack {net target} {
    global sink_pins node_slack
    set least ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set key [clock_pin_key $iterm]
        if {[dict exists $sink_pins $key]} {
            set arrival [clock_rise_arrival [dict get $sink_pins $key] clk]
            if {$arrival eq ""} continue
            set slack [expr {$target - $arrival}]
        } else {
            set inst [$iterm getInst]
            set out [clock_out_net $inst]
            if {$out eq ""} continue
            set slack [clock_subtree_slack $out $target]
            if {$slack eq ""} continue
            dict set node_slack $inst $slack
        }
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    return $least
}

proc clock_pad {inst count} {
    global block pad_master pad_count
    set iterm [clock_in_iterm $inst]
    set net [$iterm getNet]
    lassign [inst_xy $inst] x y
    for {set i 0} {$i < $count} {incr i} {
        set pad [odb::dbInst_create $block $pad_master clkpad_$pad_count]
        set out [odb::dbNet_create $block clkpad_${pad_count}_net]
        $out setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $out
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net $out
        incr pad_count
    }
    $iterm disconnect
    $iterm connect $net
}

proc clock_pad_down {net spent step} {
    global node_slack
    set padded 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![dict exists $node_slack $inst]} continue
        set free [expr {[dict get $node_slack $inst] - $spent}]
        set count [expr {int(floor($free / $step + 0.1))}]
        set here $spent
        if {$count > 0} {
            clock_pad $inst $count
            set here [expr {$spent + $count * $step}]
            incr padded $count
        }
        set out [clock_out_net $inst]
        if {$out ne ""} { incr padded [clock_pad_down $out $here $step] }
    }
    return $padded
}

# Arrival at each region's tap and at the sinks below it
proc clock_net_sinks {net} {
    global sink_pins
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set key [clock_pin_key $iterm]
        if {[dict exists $sink_pins $key]} {
            lappend found [dict get $sink_pins $key]
        } else {
            set out [clock_out_net [$iterm getInst]]
            if {$out ne ""} { lappend found {*}[clock_net_sinks $out] }
        }
    }
    return $found
}

proc report_clock_regions {title} {
    global taps block
    sta::worst_slack_cmd max
    puts "Clock arrival by region, clk, late rising edge (ns) $title"
    puts [format "%-8s %6s %7s %7s %7s %7s" region sinks tap earliest mean latest]
    set regions [dict keys $taps]
    foreach region [lsort $regions] {
        set tap [dict get $taps $region]
        set tap_pin [get_pins [string map {[ \\[ ] \\]} [$tap getName]]/A]
        set values {}
        foreach pin [clock_net_sinks [clock_out_net $tap]] {
            set arrival [clock_rise_arrival $pin clk]
            if {$arrival ne ""} { lappend values $arrival }
        }
        if {![llength $values]} { error "region $region: no sinks below [$tap getName]" }
        set sum 0.0
        foreach v $values { set sum [expr {$sum + $v}] }
        puts [format "%-8s %6d %7.3f %7.3f %7.3f %7.3f" $region [llength $values] [clock_rise_arrival $tap_pin clk] \
            [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set sink_pins [clock_sink_pins]
report_clock_regions "before the delay pads"
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "prepad"} {
    write_db $build_dir/6_prepad.odb
    exit
}

# ------------------------------------------------------------------
# Balance at the trunk
# ------------------------------------------------------------------

# The regions hang at different depths of the trunk: in release 1.1 the
# roots of the southern channels were reached at 1.50 to 1.56 ns and the
# north band's centre at 0.81 ns, and their sinks' midpoints lay up to
# 0.5 ns apart. Release 1.1 took that up with pads at the leaves. Here each
# region's sinks of clk are taken as a range, earliest to latest; the region
# with the latest midpoint sets the target, and each other region gets a
# chain of trunk delay buffers in front of its root, as many as bring its
# midpoint nearest the target. The first round takes a buffer's delay as
# trunk_delay_step; later rounds take the delay that the first round's
# chains gave per buffer.
# Each root of a region, and each twin from the fanout split
# (clock_region_roots, clock_groups.tcl), gets a chain of its own beside it.
# With one chain for all, its last sg13g2_buf_2 drove the wire from the root
# to a twin at its loads' centroid: in the build of 1fff739 the three western
# channels, the only regions with a twin, gained 0.15 to 0.37 ns a buffer
# where 0.12 was taken, overshot the target by up to 0.2 ns, and set the
# delay pads' target and the clock's mean arrival
# (runs/2026-12-30-frozen-outline.rst).
set trunk_delay_master [$db findMaster $trunk_delay_cell]
set region_roots [clock_region_roots]
if {[lsort [dict keys $region_roots]] ne [lsort [dict keys $taps]]} {
    error "region roots [dict keys $region_roots] do not match the regions [dict keys $taps]"
}
set sink_map [clock_sink_pin_map]
proc region_range {region} {
    global region_roots sink_map
    return [clock_region_range [dict get $region_roots $region] $sink_map]
}
set step $trunk_delay_step
set trunk_delays 0
set target ""
for {set round 1} {$round <= $trunk_delay_rounds} {incr round} {
    set mids [dict create]
    foreach region [dict keys $taps] {
        lassign [region_range $region] low high
        dict set mids $region [expr {($low + $high) / 2.0}]
    }
    # The target is set once, so that a chain that overshoots by less than
    # half a buffer does not raise it for the others
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $mids]] }
    set added [dict create]
    foreach region [dict keys $taps] {
        set count [expr {int(floor(($target - [dict get $mids $region]) / $step + 0.5))}]
        if {$count <= 0} continue
        foreach root [dict get $region_roots $region] {
            clock_chain_in_front [list $root] $count $trunk_delay_master clkdly
            incr trunk_delays $count
        }
        dict set added $region $count
    }
    set round_count 0
    dict for {region count} $added { incr round_count [expr {$count * [llength [dict get $region_roots $region]]}] }
    puts [format "clock trunk balance: round %d, %d delay buffers towards a midpoint of %.3f ns (%.3f ns a buffer)" \
        $round $round_count $target $step]
    dict for {region count} $added {
        puts [format "clock trunk balance: round %d, %-8s %d buffers before each of %d roots, midpoint %.3f ns" \
            $round $region $count [llength [dict get $region_roots $region]] [dict get $mids $region]]
    }
    if {![dict size $added]} break
    global_connect
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gained 0.0
    set buffers 0
    dict for {region count} $added {
        lassign [region_range $region] low high
        set gained [expr {$gained + ($low + $high) / 2.0 - [dict get $mids $region]}]
        incr buffers $count
    }
    if {$gained > 0} { set step [expr {$gained / $buffers}] }
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "clock trunk balance: $trunk_delays delay buffers in all"
report_clock_regions "after the trunk's delay"

# ------------------------------------------------------------------
# Delay pads
# ------------------------------------------------------------------

# Within a region the builder's tree leaves its leaf drivers over a few
# tenths of a nanosecond. Only sinks earlier than the latest by more than
# clock_pad_budget get pads: the spread at this stage that leaves room for
# what routing and extraction add (release 1.1: 0.151 ns here, 0.280 ns on
# the final database). Release 1.1 padded every sink towards the latest and
# took 1,857 pads, most of them in front of gate clones.
set target ""
foreach item [clock_group_sinks clk] {
    set arrival [clock_rise_arrival [lindex $item 0] clk]
    if {$arrival ne "" && ($target eq "" || $arrival > $target)} { set target $arrival }
}
set target [expr {$target - $clock_pad_budget}]
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set node_slack [dict create]
    clock_subtree_slack [$block findNet clk] $target
    set padded [clock_pad_down [$block findNet clk] 0.0 $clock_pad_step]
    puts [format "clock balance: round %d, %d pads towards %.3f ns" $round $padded $target]
    if {!$padded} break
    global_connect
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
detailed_placement
estimate_parasitics -placement
if {[info exists ::env(CTS_STOP)]} { write_db $build_dir/6_pads.odb }
report_clock_regions "after the delay pads"
report_clock_groups clk "after the delay pads"

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 6_cts_tree
report_clock_groups clk "after the tree's own edits"
# The registers' mean arrival, as the port budgets take it. On release 1.1's
# clock-tree database these estimates read 2.218 and 0.725 ns, where its
# final database read 2.066 and 0.672 ns extracted (section 4.5).
puts [format "clock mean arrival at slow on placement estimates: clk %.3f ns, pclk %.3f ns" \
    [mean_clock_arrival clk slow] [mean_clock_arrival pclk slow]]
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "edits"} {
    write_db $build_dir/6_edits.odb
    exit
}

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

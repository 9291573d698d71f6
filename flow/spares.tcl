# ------------------------------------------------------------------
# spares.tcl  Spare cell islands for metal-only changes
# ------------------------------------------------------------------

# Sourced by place.tcl before global placement. Each island is placed FIXED
# on a grid over the spine, the channels and the north band beside the
# candidate macros, so that global placement packs the logic around it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# ------------------------------------------------------------------
# Free regions
# ------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
set core_mid [expr {($core_x0 + $core_x1) / 2.0}]

set line_boxes(west) {}
set line_boxes(east) {}
set cand_top $core_y0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x0 [spare_um [$box xMin]]
    set y0 [spare_um [$box yMin]]
    set x1 [spare_um [$box xMax]]
    set y1 [spare_um [$box yMax]]
    if {[$master getName] eq $macro_master($cand_macro)} {
        set cand_top [expr {max($cand_top, $y1)}]
        continue
    }
    set side [expr {$x0 < $core_mid ? "west" : "east"}]
    lappend line_boxes($side) [list $x0 $y0 $x1 $y1]
}

# Regions as {name x0 y0 x1 y1 rows}: rows 0 lets the pitch decide
set west_edge [tcl::mathfunc::max {*}[lmap box $line_boxes(west) { lindex $box 2 }]]
set east_edge [tcl::mathfunc::min {*}[lmap box $line_boxes(east) { lindex $box 0 }]]
set regions [list [list spine $west_edge $core_y0 $east_edge $core_y1 0]]
foreach side {west east} {
    set boxes [lsort -real -index 1 $line_boxes($side)]
    set x0 [lindex $boxes 0 0]
    set x1 [lindex $boxes 0 2]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set below [lindex $boxes [expr {$index - 1}] 3]
        set above [lindex $boxes $index 1]
        if {$above - $below >= $spare_channel_min_um} {
            lappend regions [list channel_$side $x0 $below $x1 $above 1]
        }
    }
    lappend regions [list north_$side $x0 [expr {$cand_top + $halo_pin_um}] $x1 $core_y1 0]
}

# ------------------------------------------------------------------
# Island centres
# ------------------------------------------------------------------

set centres {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1 rows
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$rows} {
        set columns [expr {int(ceil($width / $spare_channel_pitch_um))}]
    } else {
        set columns [expr {int(ceil($width / $spare_pitch_um))}]
        set rows    [expr {int(ceil($height / $spare_pitch_um))}]
    }
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list $name $column \
                [expr {$x0 + $width * ($column + 0.5) / $columns}] \
                [expr {$y0 + $height * ($row + 0.5) / $rows}]]
        }
    }
}

# ------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------

set row_dbu  [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set rows_db  [$block getRows]
set scan_enable [$block findNet scan_en]
set clock_net(clk)  [$block findNet clk]
set clock_net(pclk) [$block findNet pclk]
if {$scan_enable eq "NULL" || $clock_net(clk) eq "NULL" || $clock_net(pclk) eq "NULL"} {
    error "spares: nets scan_en, clk and pclk must exist before the islands"
}

proc spare_row_at {x0 x1 y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} { return $row }
    }
    return "NULL"
}

# The plan gives places and orientations as the DEF writes them
array set def_orient {R0 N R90 W R180 S R270 E MY FN MXR90 FW MX FS MYR90 FE}
set plan [open $report_dir/spares.tsv w]
puts $plan "island\tinstance\tmaster\tx_um\ty_um\torient"
set island 0
set spare_insts {}
foreach centre $centres {
    lassign $centre region column cx cy
    set tag [format "spare_%02d" $island]
    set clock clk
    if {$region eq $spare_pclk_region && $column < $spare_pclk_columns} { set clock pclk }

    # Island rows, centred on the grid point and snapped to rows and sites
    set island_rows [expr {[string match channel_* $region] ? $spare_channel_rows : $spare_island_rows}]
    set widest 0
    foreach row_cells $island_rows {
        set width 0
        foreach {kind master} $row_cells {
            set width [expr {$width + [[$db findMaster $master] getWidth]}]
        }
        set widest [expr {max($widest, $width)}]
    }
    set origin_y [expr {[$core yMin] + $row_dbu * round(($cy * $dbu - [$core yMin]) / $row_dbu - [llength $island_rows] / 2.0)}]
    set origin_x [expr {$site_dbu * round(($cx * $dbu - $widest / 2.0) / $site_dbu)}]

    # Cells
    set count [dict create]
    set cells {}
    set row_index 0
    foreach row_cells $island_rows {
        set y [expr {$origin_y + $row_index * $row_dbu}]
        set x $origin_x
        foreach {kind master_name} $row_cells {
            set master [$db findMaster $master_name]
            set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            dict set count $kind [expr {$number + 1}]
            set row [spare_row_at $x [expr {$x + [$master getWidth]}] $y]
            if {$row eq "NULL"} { error "spares: no row under ${tag}_${kind}_$number at ([spare_um $x], [spare_um $y]) in $region" }
            set inst [odb::dbInst_create $block $master ${tag}_${kind}_$number]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend cells [list $kind $inst]
            lappend spare_insts $inst
            set box [$inst getBBox]
            puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $tag [$inst getName] $master_name \
                [spare_um [$box xMin]] [spare_um [$box yMin]] $def_orient([$inst getOrient])]
            set x [expr {$x + [$master getWidth]}]
        }
        incr row_index
    }

    # Ties: each drives at most spare_tie_fanout inputs of its own island
    set lows  {}
    set highs {}
    foreach item $cells {
        lassign $item kind inst
        if {$kind eq "tielo"} { lappend lows $inst }
        if {$kind eq "tiehi"} { lappend highs $inst }
    }
    set tie_nets {}
    foreach tie [concat $lows $highs] {
        set net [odb::dbNet_create $block [$tie getName]_net]
        foreach mterm [[$tie getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { [$tie findITerm [$mterm getName]] connect $net }
        }
        lappend tie_nets $net
    }
    set low_nets  [lrange $tie_nets 0 [expr {[llength $lows] - 1}]]
    set high_net  [lindex $tie_nets end]

    # Flops: reset held inactive, D low, clock ungated, scan enable shared
    set low_pins  {}
    set diode_pins {}
    foreach item $cells {
        lassign $item kind inst
        switch -- $kind {
            tiehi - tielo { }
            diode { lappend diode_pins [$inst findITerm A] }
            flop {
                [$inst findITerm RESET_B] connect $high_net
                [$inst findITerm CLK] connect $clock_net($clock)
                [$inst findITerm SCE] connect $scan_enable
                lappend low_pins [$inst findITerm D]
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend low_pins $iterm }
                }
            }
        }
    }

    # Gate inputs fill the tie-low cells in turn and the rest go to the tie-high,
    # whose value does not matter to an unused gate.
    set loads [dict create]
    foreach net $tie_nets { dict set loads [$net getName] 0 }
    set flops 0
    foreach item $cells { if {[lindex $item 0] eq "flop"} { incr flops } }
    dict set loads [$high_net getName] $flops
    set tie_order [concat $low_nets [list $high_net]]
    # The timer counts a diode as a load, so the diodes take the last free places
    foreach iterm [concat $low_pins $diode_pins] {
        set placed 0
        foreach net $tie_order {
            if {[dict get $loads [$net getName]] < $spare_tie_fanout} {
                $iterm connect $net
                dict incr loads [$net getName]
                set placed 1
                break
            }
        }
        if {!$placed} { error "spares: island $tag has more tied inputs than its ties may drive" }
    }

    incr island
}
close $plan
puts "spares: $island islands, [llength $spare_insts] cells"

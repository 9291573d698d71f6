# ------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, macros and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * 200.0) / 200.0}] }

# ------------------------------------------------------------------
# Size from the netlist
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_dfrbp* [$master getName]]} { incr flops }
    }
}

set grown_area [expr {($cell_area + $flops * $scan_growth_um2) * $repair_growth}]
set core_goal  [expr {($macro_area + $grown_area) / $target_util}]

# (a h - 2 mx)(h - 2 my) = core area, solved for the die height h
set a [expr {$die_aspect}]
set b [expr {2.0 * $margin_x + 2.0 * $a * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_goal}]
set die_h_goal [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set step [expr {$row_step * $row_height}]
set rows_sized [expr {$row_step * round($die_h_goal / $step)}]
set rows $frozen_rows

# ------------------------------------------------------------------
# Macro geometry
# ------------------------------------------------------------------

set line_master [[ord::get_db] findMaster $macro_master($line_macro)]
set cand_master [[ord::get_db] findMaster $macro_master($cand_macro)]
set line_w [expr {double([$line_master getWidth]) / $dbu}]
set line_h [expr {double([$line_master getHeight]) / $dbu}]
set cand_w [expr {double([$cand_master getWidth]) / $dbu}]
set cand_h [expr {double([$cand_master getHeight]) / $dbu}]

set pair_h   [expr {2.0 * $line_h + $channel_um}]
set column_h [expr {3.0 * $pair_h + 2.0 * $back_gap_um}]

# The north band must hold the candidate macros and a strip of logic, and the
# spine the halos and the tiles' compares. The frozen outline must allow both.
set band_min  [expr {$back_gap_um + $cand_h + 100.0}]
set spine_min [expr {2.0 * $halo_side_um + 300.0}]
if {$rows % $row_step != 0} { error "frozen outline of $rows rows is not a multiple of $row_step" }
if {$rows * $row_height - 2.0 * $margin_y < $column_h + $band_min ||
    $a * $rows * $row_height - 2.0 * $margin_x < 2.0 * $line_w + $spine_min} {
    error "frozen outline of $rows rows leaves no room for the north band or the spine"
}

set die_h  [um [expr {$rows * $row_height}]]
set die_w  [um [expr {$a * $die_h}]]
set core_w [expr {$die_w - 2.0 * $margin_x}]
set core_h [expr {$die_h - 2.0 * $margin_y}]

set sizing [open $report_dir/floorplan_sizing.txt w]
puts $sizing [format "standard cells       %10.0f um2 (%d flops)" $cell_area $flops]
puts $sizing [format "grown for scan, tree %10.0f um2 (%.1f um2 a flop, x %.2f)" $grown_area $scan_growth_um2 $repair_growth]
puts $sizing [format "macros               %10.0f um2" $macro_area]
puts $sizing [format "core goal at %.0f%%    %10.0f um2" [expr {100 * $target_util}] $core_goal]
puts $sizing [format "die height goal      %10.2f um (%d row heights, not used)" $die_h_goal $rows_sized]
puts $sizing [format "die, frozen          %10.2f x %.2f um (%d row heights, %.4f:1)" $die_w $die_h $rows [expr {$die_w / $die_h}]]
puts $sizing [format "core                 %10.2f x %.2f um" $core_w $core_h]
puts $sizing [format "column height        %10.2f um, north band %.2f um" $column_h [expr {$core_h - $column_h}]]
puts $sizing [format "spine                %10.2f um between columns" [expr {$core_w - 2.0 * $line_w}]]
puts $sizing [format "expected utilisation %10.1f %%" [expr {100.0 * ($macro_area + $grown_area) / ($core_w * $core_h)}]]
close $sizing

# ------------------------------------------------------------------
# Outline, rows and tracks
# ------------------------------------------------------------------

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------
# Line-buffer macros
# ------------------------------------------------------------------

# Each column holds three facing pairs, slot 0 at the north. In a pair the upper
# macro is R0 and the lower MX, so both pin edges face the channel. The west
# column takes banks 0 and 2, the east column banks 1 and 3.
set west_x $core_x0
set east_x [um [expr {$core_x1 - $line_w}]]
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $macro_master($line_macro)} {
        if {![regexp {g_slot\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> slot bank]} {
            error "line-buffer macro $name has no slot and bank in its name"
        }
        set x [expr {$bank % 2 == 0 ? $west_x : $east_x}]
        set pair_y [um [expr {$core_y0 + (2 - $slot) * ($pair_h + $back_gap_um)}]]
        if {$bank < 2} {
            place_macro -macro_name $name -location [list $x [um [expr {$pair_y + $line_h + $channel_um}]]] -orientation R0 -exact
        } else {
            place_macro -macro_name $name -location [list $x $pair_y] -orientation MX -exact
        }
        incr placed
    } elseif {$master eq $macro_master($cand_macro)} {
        if {![regexp {g_half\\?\[(\d+)\\?\]} $name -> half]} {
            error "candidate macro $name has no half in its name"
        }
        set x [expr {$half == 0 ? $west_x : [um [expr {$core_x1 - $cand_w}]]}]
        set y [um [expr {$core_y0 + $column_h + $back_gap_um}]]
        place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
        incr placed
    }
}
if {$placed != 14} { error "placed $placed macros, expected 14" }

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# The spine side keeps a full halo. Across the pin edge one row is enough, so
# the capture flops can stand right under the DOUT pins.
cut_rows -halo_width_x $halo_side_um -halo_width_y $halo_pin_um

# ------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------

# Partial blockages keep the placer from packing the channel mouths, where the
# write data, addresses and candidate bins enter and the sums leave.
for {set slot 0} {$slot < 3} {incr slot} {
    set y0 [expr {$core_y0 + (2 - $slot) * ($pair_h + $back_gap_um) + $line_h}]
    set y1 [expr {$y0 + $channel_um}]
    set west_mouth [expr {$west_x + $line_w}]
    set east_mouth $east_x
    create_blockage -region [list [expr {$west_mouth - $channel_mouth_um}] $y0 [expr {$west_mouth + $halo_side_um}] $y1] \
        -max_density $mouth_density
    create_blockage -region [list [expr {$east_mouth - $halo_side_um}] $y0 [expr {$east_mouth + $channel_mouth_um}] $y1] \
        -max_density $mouth_density
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set north [expand_pins $pins_north]
set west  [expand_pins $pins_west]
set ports {}
foreach term [$block getBTerms] { lappend ports [$term getName] }
set listed [concat $north $west]
foreach port $ports {
    if {$port ni $listed} { error "port $port is on no edge" }
}
foreach port $listed {
    if {$port ni $ports} { error "port $port is not in the netlist" }
}

set span [expr {([llength $north] - 1) * $pin_pitch_north}]
set x [expr {$site_width * round(($die_w - $span) / 2.0 / $site_width)}]
foreach port $north {
    place_pin -pin_name $port -layer $pin_layer_north -location [list $x $die_h] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set x [expr {$x + $pin_pitch_north}]
}

set y [expr {0.42 * floor(($die_h - $margin_y - 5.0) / 0.42)}]
foreach port $west {
    place_pin -pin_name $port -layer $pin_layer_west -location [list 0 $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set y [expr {$y - $pin_pitch_west}]
}
if {$y < $core_y0 + $column_h} { error "west pins reach below the north band" }

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

report_stage 2_floorplan
write_checkpoint 2_floorplan

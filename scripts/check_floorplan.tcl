# ------------------------------------------------------------------
# check_floorplan.tcl  Placed database against the floorplan targets
# ------------------------------------------------------------------

# Run in openroad with FLOORPLAN_ODB naming the placed database:
#   FLOORPLAN_ODB=build/barite_psr/5_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Utilisation of cells and macros over the core, in percentage points
set util_tolerance 3.0

set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not be checked: $message"
    }
}

proc um {dbu} { return [expr {double($dbu) / $::dbu}] }
proc near {a b} { return [expr {abs($a - $b) < 0.0051}] }

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

if {![info exists ::env(FLOORPLAN_ODB)] || ![file exists $::env(FLOORPLAN_ODB)]} {
    result database 0 "no database: set FLOORPLAN_ODB to a placed .odb"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    result database 0 "$::env(FLOORPLAN_ODB) holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ------------------------------------------------------------------
# Outline and utilisation
# ------------------------------------------------------------------

check outline {
    set ok [expr {[$die dx] * 5 == [$die dy] * 8}]
    result outline $ok [format "die %.3f x %.3f um, %.6f:1 with the long edge %s" \
        $die_w $die_h [expr {$die_w / $die_h}] [expr {$die_w > $die_h ? "north" : "west"}]]
}

check utilisation {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set util [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    result utilisation [expr {abs($util - 100.0 * $target_util) <= $util_tolerance}] \
        [format "%.1f %% of the core, target %.0f %% +/- %.0f" $util [expr {100.0 * $target_util}] $util_tolerance]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set line_insts {}
set cand_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $macro_master($line_macro)} { lappend line_insts $inst }
    if {$master eq $macro_master($cand_macro)} { lappend cand_insts $inst }
}

check macro_count {
    result macro_count [expr {[llength $line_insts] == 12 && [llength $cand_insts] == 2}] \
        "[llength $line_insts] line-buffer and [llength $cand_insts] candidate macros"
}

# Each column from the south: MX, R0 facing it over a channel, then a back gap
check macro_columns {
    set problems {}
    set column_top 0.0
    foreach side {west east} {
        set column {}
        foreach inst $line_insts {
            set box [$inst getBBox]
            set x0 [um [$box xMin]]
            set x1 [um [$box xMax]]
            if {($side eq "west" && [near $x0 $core_x0]) || ($side eq "east" && [near $x1 $core_x1])} {
                lappend column [list [um [$box yMin]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
            }
        }
        set column [lsort -real -index 0 $column]
        if {[llength $column] != 6} { lappend problems "$side column holds [llength $column] macros flush with the core edge" ; continue }
        if {![near [lindex $column 0 0] $core_y0]} { lappend problems "$side column does not start at the south core edge" }
        for {set i 0} {$i < 6} {incr i} {
            lassign [lindex $column $i] y0 y1 orient name
            set want [expr {$i % 2 == 0 ? "MX" : "R0"}]
            if {$orient ne $want} { lappend problems "$name is $orient, not $want" }
            if {$i > 0} {
                set gap [expr {$y0 - [lindex $column [expr {$i - 1}] 1]}]
                set want_gap [expr {$i % 2 == 1 ? $channel_um : $back_gap_um}]
                if {![near $gap $want_gap]} { lappend problems [format "%s is %.3f um above its neighbour, not %.1f" $name $gap $want_gap] }
            }
            regexp {g_slot\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> slot bank
            set want_side [expr {$bank % 2 == 0 ? "west" : "east"}]
            set want_slot [expr {2 - $i / 2}]
            if {$side ne $want_side || $slot != $want_slot} { lappend problems "$name stands in channel [expr {2 - $i / 2}] of the $side column" }
        }
        set column_top [expr {max($column_top, [lindex $column end 1])}]
    }
    set ::column_top $column_top
    result macro_columns [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "two columns of three facing pairs, channels $channel_um um, backs $back_gap_um um"}]
}

check candidate_macros {
    set problems {}
    foreach inst $cand_insts {
        set box [$inst getBBox]
        set name [$inst getName]
        regexp {g_half\\?\[(\d+)\\?\]} $name -> half
        if {[$inst getOrient] ne "MX"} { lappend problems "$name is [$inst getOrient]" }
        if {[um [$box yMin]] < $::column_top} { lappend problems "$name is not above the columns" }
        set edge [expr {$half == 0 ? [near [um [$box xMin]] $core_x0] : [near [um [$box xMax]] $core_x1]}]
        if {!$edge} { lappend problems "$name is not over its column" }
    }
    result candidate_macros [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "both MX in the north band, pins facing north"}]
}

check macro_fixed {
    set loose {}
    foreach inst [concat $line_insts $cand_insts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend loose [$inst getName] }
    }
    result macro_fixed [expr {![llength $loose]}] [expr {[llength $loose] ? "not fixed: $loose" : "every macro fixed"}]
}

# A macro must lie inside the core, on the 5 nm manufacturing grid, and clear
# of every other macro.
check macro_legal {
    set problems {}
    set boxes {}
    foreach inst [concat $line_insts $cand_insts] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[um $x0] < $core_x0 - 0.001 || [um $y0] < $core_y0 - 0.001 ||
            [um $x1] > $core_x1 + 0.001 || [um $y1] > $core_y1 + 0.001} {
            lappend problems "[$inst getName] leaves the core"
        }
        set grid [expr {round(0.005 * $dbu)}]
        if {$x0 % $grid || $y0 % $grid} { lappend problems "[$inst getName] is off the grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend problems "[$inst getName] overlaps $other"
            }
        }
        lappend boxes [$inst getName] $x0 $y0 $x1 $y1
    }
    result macro_legal [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "inside the core, on grid, no overlap"}]
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of every instance must be on a supply net of its own kind.
check supplies {
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
        if {[llength $problems] > 20} break
    }
    result supplies [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "every supply pin on its supply net"}]
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

check keepouts {
    set problems {}
    foreach inst [concat $line_insts $cand_insts] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - round($halo_side_um * $dbu)}]
        set x1 [expr {[$box xMax] + round($halo_side_um * $dbu)}]
        set y0 [expr {[$box yMin] - round($halo_pin_um * $dbu) + 1}]
        set y1 [expr {[$box yMax] + round($halo_pin_um * $dbu) - 1}]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
                lappend problems "row [$row getName] inside the halo of [$inst getName]"
            }
        }
    }
    set mouths 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr mouths }
    }
    if {$mouths != 6} { lappend problems "$mouths partial blockages at the channel mouths, not 6" }
    result keepouts [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "rows clear of every halo, 6 channel-mouth blockages"}]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_centre {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set box [$term getBBox]
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "$name is not placed" }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
}

check pins_north {
    set problems {}
    set previous -1
    foreach name [expand_pins $pins_north] {
        lassign [pin_centre $name] x y box
        if {[$box yMax] != [$die yMax]} { lappend problems "$name off the north edge" }
        if {$x <= $previous} { lappend problems "$name out of order" }
        set previous $x
    }
    result pins_north [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength [expand_pins $pins_north]] pins west to east in port order"}]
}

check pins_west {
    set problems {}
    set previous [expr {[$die yMax] + 1}]
    foreach name [expand_pins $pins_west] {
        lassign [pin_centre $name] x y box
        if {[$box xMin] != [$die xMin]} { lappend problems "$name off the west edge" }
        if {$y >= $previous} { lappend problems "$name out of order" }
        if {[um $y] < $::column_top} { lappend problems "$name below the north band" }
        set previous $y
    }
    result pins_west [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength [expand_pins $pins_west]] pins north to south in port order, all in the north band"}]
}

check pins_all {
    set listed [concat [expand_pins $pins_north] [expand_pins $pins_west]]
    set extra {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term getName] ni $listed} { lappend extra [$term getName] }
    }
    result pins_all [expr {![llength $extra]}] [expr {[llength $extra] ? "on no edge: $extra" : "every signal port on its edge"}]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc clock_root {net} {
    foreach term [$net getBTerms] { return [$term getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set source [$inst findITerm $input]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} { return [clock_root [$source getNet]] }
        }
    }
    return ""
}

# Ports that a net reaches through buffers and delay cells
proc reached_ports {net} {
    set ports [lmap term [$net getBTerms] {$term getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { set ports [concat $ports [reached_ports [$out getNet]]] }
        }
    }
    return $ports
}

# Loads of a net, looking through buffers and delay cells that repair inserted
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set out [$inst findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { set loads [concat $loads [scan_loads [$out getNet]]] }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

check scan_chains {
    set problems {}
    set seen 0
    set lengths {}
    set total 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr total }
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        set want [expr {$chain < 7 ? "clk" : "pclk"}]
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { lappend problems "scan_in\[$chain\] drives nothing"; continue }
        set net [$term getNet]
        set length 0
        set last ""
        while 1 {
            set next {}
            foreach iterm [scan_loads $net] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
                if {[[$iterm getInst] getName] eq "scan_out_gate_$chain" && [[$iterm getMTerm] getName] eq "A"} { lappend next $iterm }
            }
            if {[llength $next] != 1} { lappend problems "chain $chain splits or stops after $length flops"; break }
            set inst [[lindex $next 0] getInst]
            if {[$inst getName] eq "scan_out_gate_$chain"} {
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL" || "scan_out\[$chain\]" ni [reached_ports $out]} {
                    lappend problems "chain $chain does not reach scan_out\[$chain\]"
                }
                break
            }
            set clock [clock_root [[$inst findITerm CLK] getNet]]
            if {$clock ne $want} { lappend problems "chain $chain holds [$inst getName] on $clock"; break }
            incr length
            set last $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {$last ne "" && [string match *first_stage* [$last getName]]} {
            lappend problems "chain $chain ends on the synchroniser stage [$last getName]"
        }
        incr seen $length
        lappend lengths $length
    }
    if {$seen != $total} { lappend problems "chains hold $seen of $total scan flops" }
    result scan_chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains ($lengths flops), 0-6 on clk and 7 on pclk, $total flops in all"}]
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

check route_layers {
    set problems {}
    if {$max_route_layer ne "Metal5"} { lappend problems "the flow routes up to $max_route_layer" }
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                        lappend problems "[$net getName] has TopMetal2"
                        break
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend problems "[$net getName] on [$layer getName]"; break }
        }
    }
    result route_layers [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals up to Metal5, nothing on TopMetal2"}]
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]

# ------------------------------------------------------------------
# metal_eco.tcl  Metal-only ECO from spare cells and a patch
# ------------------------------------------------------------------

# A patch holds one change a line:
#
#   move   NET NET               every load of the first net moves to the second
#   undrive NET                  the net's driver lets go of it, its cell stays
#   gate   NAME KIND PIN=NET ...  a free spare of KIND makes the connections
#
# NET is pin:INSTANCE/PIN (the net on that pin), port:NAME (the port's net),
# an existing net's name, or a new net's name, which is created as eco_NAME;
# tie:low and tie:high name a tie net of the chosen spare's own island.
# KIND is the middle part of a spare's name (nand2, flop, buf8 and so on).
# Pins that a gate line leaves out keep their ties, so a spare flop keeps its
# clock, scan enable and chain. No cell is added, removed, resized or moved.

source [file join [file dirname [info script]] .. flow common.tcl]

set start_odb $::env(METAL_ECO_START)
set patch     $::env(METAL_ECO_PATCH)
set antenna_rounds 3

read_views
read_db $start_odb
set ::fitted_rc 1
set ::clock_tree_built 1
read_constraints
set_route_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# Names may be stored with their brackets escaped
proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return "NULL"
}

proc patch_net {text create} {
    global net_alias
    if {[info exists net_alias($text)]} { return $net_alias($text) }
    set block [ord::get_db_block]
    if {[regexp {^pin:(.+)/([^/]+)$} $text -> inst_name pin]} {
        set inst [find_named Inst $inst_name]
        if {$inst eq "NULL"} { error "metal_eco: no instance $inst_name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal_eco: no net on $text" }
        return [$iterm getNet]
    }
    if {[regexp {^port:(.+)$} $text -> port]} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "metal_eco: no net on port $port" }
        return [$bterm getNet]
    }
    set net [find_named Net $text]
    if {$net ne "NULL"} { return $net }
    set net [$block findNet eco_$text]
    if {$net ne "NULL"} { return $net }
    if {!$create} { error "metal_eco: no net $text" }
    return [odb::dbNet_create $block eco_$text]
}

set lines {}
set handle [open $patch]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    lappend lines [list $number {*}$line]
}
close $handle
if {![llength $lines]} { error "metal_eco: $patch holds no change" }

# ------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------

# A spare is free while every input is on a tie net of its own island
proc spare_is_free {inst} {
    set island [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set mterm [[$iterm getMTerm] getName]
        if {$mterm in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        if {![string match "spare_${island}_tie*_net" [$net getName]]} { return 0 }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind index] &&
        $kind ni {tiehi tielo} && [spare_is_free $inst]} {
        lappend free $inst
    }
}
puts "metal_eco: [llength $free] free spares"

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the pins already on the nets that a gate joins
proc net_anchor {nets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [inst_centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental

set touched [dict create]
set used {}
set used_islands {}
set island_bonus_um 250.0
foreach item $lines {
    set number [lindex $item 0]
    set verb   [lindex $item 1]
    set args   [lrange $item 2 end]
    switch -- $verb {
        move {
            lassign $args from_text to_text
            set from [patch_net $from_text 0]
            set to   [patch_net $to_text 0]
            $from setDoNotTouch 0
            $to setDoNotTouch 0
            set moved 0
            foreach iterm [$from getITerms] {
                if {![$iterm isInputSignal]} continue
                [$iterm getInst] setDoNotTouch 0
                $iterm disconnect
                $iterm connect $to
                incr moved
            }
            if {!$moved} { error "metal_eco: line $number: net [$from getName] has no load to move" }
            dict set touched [$from getName] $from
            dict set touched [$to getName] $to
            puts "metal_eco: line $number: $moved loads from [$from getName] to [$to getName]"
        }
        undrive {
            set net [patch_net [lindex $args 0] 0]
            set released 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                [$iterm getInst] setDoNotTouch 0
                $iterm disconnect
                incr released
            }
            if {$released != 1} { error "metal_eco: line $number: net [$net getName] has $released drivers" }
            dict set touched [$net getName] $net
            puts "metal_eco: line $number: [$net getName] released by its driver"
        }
        gate {
            set name [lindex $args 0]
            set kind [lindex $args 1]
            set connections {}
            set anchor_nets {}
            foreach pair [lrange $args 2 end] {
                if {![regexp {^([A-Z_0-9]+)=(.+)$} $pair -> pin text]} { error "metal_eco: line $number: bad connection $pair" }
                if {$text in {tie:low tie:high}} {
                    lappend connections $pin $text
                    continue
                }
                set net [patch_net $text 1]
                lappend connections $pin $net
                if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { lappend anchor_nets $net }
            }
            set anchor [net_anchor $anchor_nets]
            if {![llength $anchor]} { error "metal_eco: line $number: gate $name joins no placed net" }
            lassign $anchor ax ay

            # An island that the patch already uses wins over one up to
            # island_bonus_um nearer, which keeps the patch's own nets short
            set best ""
            set best_score 0
            set best_distance 0
            foreach inst $free {
                if {[lindex [split [$inst getName] _] 2] ne $kind} continue
                lassign [inst_centre $inst] x y
                set distance [expr {abs($x - $ax) + abs($y - $ay)}]
                set score $distance
                if {[lindex [split [$inst getName] _] 1] in $used_islands} {
                    set score [expr {$distance - [ord::microns_to_dbu $island_bonus_um]}]
                }
                if {$best eq "" || $score < $best_score} {
                    set best $inst
                    set best_score $score
                    set best_distance $distance
                }
            }
            if {$best eq ""} { error "metal_eco: line $number: no free spare of kind $kind" }
            set free [lsearch -all -inline -not -exact $free $best]
            lappend used_islands [lindex [split [$best getName] _] 1]
            $best setDoNotTouch 0

            # tie:low and tie:high name a tie of the spare's own island
            set island [lindex [split [$best getName] _] 1]
            set resolved {}
            foreach {pin net} $connections {
                if {$net in {tie:low tie:high}} {
                    set kind [expr {$net eq "tie:low" ? "tielo" : "tiehi"}]
                    set net "NULL"
                    foreach candidate [$block getNets] {
                        if {[string match "spare_${island}_${kind}_*_net" [$candidate getName]] &&
                            [llength [$candidate getITerms]] <= $spare_tie_fanout} {
                            set net $candidate
                            break
                        }
                    }
                    if {$net eq "NULL"} { error "metal_eco: line $number: island $island has no $kind net with room" }
                }
                lappend resolved $pin $net
            }
            set connections $resolved
            foreach {pin net} $connections {
                set iterm [$best findITerm $pin]
                if {$iterm eq "NULL"} { error "metal_eco: line $number: [$best getName] has no pin $pin" }
                set old [$iterm getNet]

                # A spare flop's Q stays on its chain, and the patch's new net
                # becomes a name for the chain net
                if {[$iterm isOutputSignal] && $old ne "NULL" && ![string match spare_*_tie*_net [$old getName]]} {
                    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                        error "metal_eco: line $number: [$best getName]/$pin is on [$old getName] and [$net getName] has pins"
                    }
                    set net_alias([string range [$net getName] 4 end]) $old
                    odb::dbNet_destroy $net
                    dict set touched [$old getName] $old
                    continue
                }
                if {$old ne "NULL"} {
                    $old setDoNotTouch 0
                    dict set touched [$old getName] $old
                    $iterm disconnect
                }
                $net setDoNotTouch 0
                $iterm connect $net
                dict set touched [$net getName] $net
            }
            lappend used [list $name [$best getName] [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
            puts [format "metal_eco: line %d: %s is %s, %.1f um from its nets" $number $name [$best getName] \
                [ord::dbu_to_microns $best_distance]]
        }
        default { error "metal_eco: line $number: unknown change '$verb'" }
    }
}

# Every driven net must have one driver
dict for {name net} $touched {
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
    if {$loads && $drivers != 1} { error "metal_eco: net $name has $drivers drivers after the patch" }
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

puts "metal_eco: wires of [destroy_wires [dict values $touched]] nets destroyed"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/metal_eco.drc.rpt -verbose 1

# Antennas: a free island diode nearest the violating net's gates joins it,
# and the net is routed again
proc antenna_nets {file} {
    set nets {}
    if {![file exists $file]} { return $nets }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} { lappend nets $name }
    }
    close $handle
    return [lsort -unique $nets]
}

set diodes_used {}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set report $report_dir/metal_eco.antenna_round$round.rpt
    file delete $report
    set count [check_antennas -report_file $report]
    if {!$count} break
    set found [antenna_nets $report]
    if {![llength $found]} { error "metal_eco: $count antenna violations, but none read from $report" }

    # Only the nets that the patch changed are the stage's to repair
    set names {}
    foreach name $found {
        if {[dict exists $touched $name]} {
            lappend names $name
        } else {
            puts "metal_eco: antenna round $round: $name was not changed by the patch and is left as found"
        }
    }
    if {![llength $names]} break
    global_route -congestion_iterations 50 -allow_congestion
    global_route -start_incremental
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        set anchor [net_anchor [list $net]]
        lassign $anchor ax ay
        set best ""
        set best_distance 0
        foreach inst $free {
            if {[lindex [split [$inst getName] _] 2] ne "diode"} continue
            lassign [inst_centre $inst] x y
            set distance [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "metal_eco: no free diode for net $name" }
        set free [lsearch -all -inline -not -exact $free $best]
        $best setDoNotTouch 0
        set iterm [$best findITerm A]
        set tie_net [$iterm getNet]
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        lappend nets $net $tie_net
        dict set touched $name $net
        dict set touched [$tie_net getName] $tie_net
        lappend used [list diode_$name [$best getName] [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
        puts [format "metal_eco: antenna round %d: %s joins %s" $round [$best getName] $name]
    }
    destroy_wires $nets
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $report_dir/metal_eco.drc.rpt -verbose 1
}
set final_count [check_antennas -report_file $report_dir/metal_eco.antenna.rpt]
if {$final_count} { puts "metal_eco: $final_count antenna violations left" }
global_connect
hold_spares

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

set handle [open $report_dir/metal_eco.spares_used.txt w]
puts $handle "# patch gate, spare, cell, distance from its nets (um)"
foreach item $used {
    lassign $item name spare master distance
    puts $handle [format "%-24s %-22s %-18s %8.1f" $name $spare $master $distance]
}
close $handle
set handle [open $report_dir/metal_eco.used.txt w]
foreach item $used { puts $handle [lindex $item 1] }
close $handle

set handle [open $report_dir/metal_eco.nets_changed.txt w]
dict for {name net} $touched { puts $handle $name }
close $handle

write_checkpoint 8_final
write_verilog $build_dir/8_final.v

# Routed lengths, read through the Python binding
exec openroad -python -exit [file join [file dirname [info script]] metal_eco_nets.py] \
    $build_dir/8_final.odb $report_dir/metal_eco.nets_changed.txt $report_dir/metal_eco.nets.txt 2>@1

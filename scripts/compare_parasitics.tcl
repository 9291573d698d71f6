# ------------------------------------------------------------------
# compare_parasitics.tcl  The flow's global-route estimate against its
#                         extraction, path by path and net by net
# ------------------------------------------------------------------

# One routed database, read twice at the slow corner in mode func: once with
# the extraction of extract.tcl (STAGE.slow.spef), once with the flow's own
# estimate after a global route of the same placement (as route.tcl reports
# it). The worst setup paths on the extraction (one per endpoint) are timed
# again through the same pins on the estimate, and the gap is split into
# launch clock, cells, wires and capture clock. Each net on those paths is
# listed with its routed length by layer, its global-route guide length, and
# its wire capacitance and wire delay both ways. The clock paths of those
# paths are walked from each register's clock pin back to the clock port,
# and each clock net on them is listed with the difference between estimate
# and extraction that it adds to the clock's arrival. With CHECK_ESTIMATE set to a
# Tcl file, the estimate is also made again after sourcing it (a changed set
# of layer values), and its slacks are given beside the others.
#
# From the project root:
#   CHECK_ODB=build/barite_psr/7_route.odb CHECK_SPEF=build/barite_psr/7_route.slow.spef \
#   openroad -exit -no_init -no_splash -threads 4 scripts/compare_parasitics.tcl
# CHECK_PATHS (20), CHECK_REPORT (a file for the report as well as standard
# output), CHECK_ESTIMATE and CHECK_PLATFORM_RC are optional. The constraints are the flow's
# (read_constraints of flow/common.tcl: scan_en free, the flow's macro
# margins). It judges nothing; it fails where it cannot read its inputs,
# finds no path, or cannot time a path again on the estimate.

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set odb_file    [setting CHECK_ODB ""]
set spef_file   [setting CHECK_SPEF ""]
set path_count  [setting CHECK_PATHS 20]
set report_file [setting CHECK_REPORT ""]
set estimate_file [setting CHECK_ESTIMATE ""]
set scratch [file join [file dirname [file normalize $odb_file]] compare_parasitics]
set ::env(BUILD_DIR) $scratch
set ::env(SDC_FILE)  $root/constraints/func.sdc
set ::env(FLOW_THREADS) [setting CHECK_THREADS 4]
source $root/flow/common.tcl

foreach file [list $odb_file $spef_file $estimate_file] {
    if {$file ne "" && ![file readable $file]} {
        puts "FAIL compare_parasitics: cannot read '$file'"
        exit 1
    }
}
if {$odb_file eq "" || $spef_file eq ""} {
    puts "FAIL compare_parasitics: CHECK_ODB and CHECK_SPEF are needed"
    exit 1
}

set out {}
proc line {text} {
    global out
    puts $text
    lappend out $text
}

read_views
read_db $odb_file
set ::clock_tree_built 1
# The flow's estimate: the fitted layer values of flow/wire_rc.tcl unless
# CHECK_PLATFORM_RC is 1, which takes the platform's values as release 1.1's
# stages did
set ::fitted_rc [expr {[setting CHECK_PLATFORM_RC 0] ? 0 : 1}]
read_constraints
set_route_layers
set_propagated_clock [all_clocks]
set scene [sta::find_scene slow]

line "estimate against extraction, mode func, corner slow, [expr {$::fitted_rc ? {fitted layer values} : {platform layer values}}]"
line "database   $odb_file"
line "extraction $spef_file"

# ------------------------------------------------------------------
# Path records
# ------------------------------------------------------------------

# Brackets in the flat netlist's instance and net names are escaped; a pin
# name after the last '/' is left as it is, since a macro's bus pin
# (A_DOUT[25]) is found only by its own index.
proc esc {name} {
    set slash [string last / $name]
    if {$slash < 0} { return [string map {[ \\[ ] \\]} $name] }
    set inst [string range $name 0 [expr {$slash - 1}]]
    return "[string map {[ \\[ ] \\]} $inst]/[string range $name [expr {$slash + 1}] end]"
}

# Points of a path: pin, arrival; the first is the launch register's clock
# pin or an input port
proc path_points {end} {
    set points {}
    foreach point [get_property $end points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    return $points
}

proc path_record {end} {
    set points [path_points $end]
    set slack [get_property $end slack]
    set arrival [lindex $points end 1]
    return [dict create slack $slack points $points required [expr {$slack + $arrival}] \
        start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]] \
        launch [lindex $points 0 1]]
}

proc net_caps {} {
    global scene
    set caps [dict create]
    foreach name $::path_nets {
        set net [get_nets [esc $name]]
        dict set caps $name [list [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
    }
    return $caps
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

read_spef -corner slow $spef_file
set worst_extracted [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -path_group clk]
if {![llength $ends]} {
    puts "FAIL compare_parasitics: no setup path in group clk"
    exit 1
}
set records {}
set path_nets {}
foreach end $ends {
    set record [path_record $end]
    lappend records $record
    foreach point [dict get $record points] {
        set pin [get_pins -quiet [esc [lindex $point 0]]]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$net ni $path_nets} { lappend path_nets $net }
    }
}
set caps_extracted [net_caps]

# Clock paths: from a register's clock pin back to the port, as a list of
# pins from the register upwards (load pin, driver pin, driver's clock input,
# ...). Buffers and inverters pass A, the clock gates CLK.
proc clock_pin_of {pin_name} {
    set inst [regsub {/[^/]+$} $pin_name {}]
    foreach name {CLK A_CLK} {
        if {[get_pins -quiet [esc $inst/$name]] ne ""} { return $inst/$name }
    }
    return ""
}
proc clock_chain {pin_name} {
    set chain [list $pin_name]
    set pin [get_pins [esc $pin_name]]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} { return $chain }
        lappend chain [get_full_name $driver]
        set inst [get_full_name [get_cells -of_objects $driver]]
        set next ""
        foreach name {A CLK} {
            if {[get_pins -quiet [esc $inst/$name]] ne ""} { set next $inst/$name; break }
        }
        if {$next eq ""} { return $chain }
        lappend chain $next
        set pin [get_pins [esc $next]]
    }
    puts "FAIL compare_parasitics: clock path of $pin_name deeper than 64 stages"
    exit 1
}
proc pin_arrival {pin_name} {
    return [get_property [get_pins [esc $pin_name]] arrival_max_rise]
}
set clock_chains [dict create]
set clock_ends {}
foreach record $records {
    set launch [dict get $record start]
    if {[get_pins -quiet [esc $launch]] ne ""} {
        set launch [clock_pin_of $launch]
    } else {
        set launch ""
    }
    set capture [clock_pin_of [dict get $record end]]
    if {$capture eq ""} {
        puts "FAIL compare_parasitics: no clock pin beside [dict get $record end]"
        exit 1
    }
    foreach pin [list $launch $capture] {
        if {$pin ne "" && ![dict exists $clock_chains $pin]} { dict set clock_chains $pin [clock_chain $pin] }
    }
    lappend clock_ends [list $launch $capture]
}
set clock_pins [dict create]
dict for {pin chain} $clock_chains { foreach p $chain { dict set clock_pins $p 1 } }
set arrival_extracted [dict create]
foreach p [dict keys $clock_pins] { dict set arrival_extracted $p [pin_arrival $p] }
set clock_nets {}
foreach p [dict keys $clock_pins] {
    set object [get_pins [esc $p]]
    if {[get_property $object direction] eq "output"} {
        set net [get_full_name [get_nets -of_objects $object]]
        if {$net ni $clock_nets} { lappend clock_nets $net }
    }
}
set clock_caps_extracted [dict create]
foreach name $clock_nets {
    dict set clock_caps_extracted $name [[get_nets [esc $name]] wire_capacitance $scene max]
}

# ------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------

# The global router routes no net that still has its detailed wire, and the
# estimate then reads no wire capacitance. The wires are dropped in this
# session only; the database file is not written.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_iterations 50 -allow_congestion

# Time each recorded path again through its own pins
proc retime {records} {
    set again {}
    foreach record $records {
        set through {}
        foreach point [lrange [dict get $record points] 1 end-1] {
            lappend through -through [get_pins [esc [lindex $point 0]]]
        }
        set first [lindex [dict get $record points] 0 0]
        set from [get_pins -quiet [esc $first]]
        if {$from eq ""} { set from [get_ports [esc $first]] }
        set ends [find_timing_paths -path_delay max -scenes slow -from $from {*}$through \
            -to [get_pins [esc [dict get $record end]]] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            puts "FAIL compare_parasitics: path to [dict get $record end] not found again"
            exit 1
        }
        set new [path_record [lindex $ends 0]]
        if {[llength [dict get $new points]] != [llength [dict get $record points]]} {
            puts "FAIL compare_parasitics: path to [dict get $record end] took other pins"
            exit 1
        }
        lappend again $new
    }
    return $again
}

estimate_parasitics -global_routing
set worst_estimated [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set estimated [retime $records]
set caps_estimated [net_caps]
set arrival_estimated [dict create]
foreach p [dict keys $clock_pins] { dict set arrival_estimated $p [pin_arrival $p] }
set clock_caps_estimated [dict create]
foreach name $clock_nets {
    dict set clock_caps_estimated $name [[get_nets [esc $name]] wire_capacitance $scene max]
}

set variants {}
if {$estimate_file ne ""} {
    source $estimate_file
    estimate_parasitics -global_routing
    set worst_variant [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set variant [retime $records]
    set caps_variant [net_caps]
    set variants [list $estimate_file]
}

# ------------------------------------------------------------------
# Nets: routed and guide lengths by layer
# ------------------------------------------------------------------

set block [ord::get_db_block]
proc routed_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set xy [$decoder getPoint]
            if {$last ne ""} {
                set d [expr {abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
                dict incr lengths $layer $d
            }
            set last $xy
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            dict incr lengths vias 1
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

proc guide_lengths {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set d [expr {max([$box dx], [$box dy])}]
        dict incr lengths [[$guide getLayer] getName] $d
    }
    return $lengths
}

proc length_text {lengths} {
    set parts {}
    set total 0
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {[dict exists $lengths $layer]} {
            set um [ord::dbu_to_microns [dict get $lengths $layer]]
            set total [expr {$total + $um}]
            lappend parts "[string map {Metal M} $layer]:[format %.0f $um]"
        }
    }
    return [list [format %.0f $total] [join $parts " "]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

line ""
line [format "worst setup slack at slow: extraction %.3f ns, estimate %.3f ns, gap %.3f ns" \
    $worst_extracted $worst_estimated [expr {$worst_estimated - $worst_extracted}]]
if {[llength $variants]} {
    line [format "with %s: estimate %.3f ns, gap %.3f ns" $estimate_file $worst_variant \
        [expr {$worst_variant - $worst_extracted}]]
}

# Split of each path's gap: launch clock, data (cells and wires), capture
proc stage_delays {record} {
    # delay into each point from the one before; output pins end a cell arc
    set delays {}
    set points [dict get $record points]
    for {set i 1} {$i < [llength $points]} {incr i} {
        set pin [lindex $points $i 0]
        set d [expr {[lindex $points $i 1] - [lindex $points [expr {$i - 1}] 1]}]
        set object [get_pins -quiet [esc $pin]]
        set kind [expr {$object ne "" && [get_property $object direction] eq "output" ? "cell" : "wire"}]
        lappend delays [list $pin $kind $d]
    }
    return $delays
}

line ""
line "Worst $path_count setup paths on the extraction (group clk, one per endpoint), ns"
line [format "%3s %8s %8s %7s %7s %7s %7s %7s  %s" # extract estimate gap launch cells wires capture endpoint]
set sums [dict create gap 0.0 launch 0.0 cells 0.0 wires 0.0 capture 0.0]
set n 0
foreach ext $records est $estimated {
    incr n
    set gap [expr {[dict get $est slack] - [dict get $ext slack]}]
    set launch [expr {[dict get $est launch] - [dict get $ext launch]}]
    set capture [expr {[dict get $ext required] - [dict get $est required]}]
    set cells 0.0
    set wires 0.0
    foreach a [stage_delays $ext] b [stage_delays $est] {
        set d [expr {[lindex $b 2] - [lindex $a 2]}]
        if {[lindex $a 1] eq "cell"} { set cells [expr {$cells + $d}] } else { set wires [expr {$wires + $d}] }
    }
    # gap = -(launch + cells + wires) - capture, each as estimate minus extraction
    line [format "%3d %8.3f %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $n [dict get $ext slack] [dict get $est slack] \
        $gap [expr {-$launch}] [expr {-$cells}] [expr {-$wires}] [expr {-$capture}] [dict get $ext end]]
    foreach key {gap launch cells wires capture} value [list $gap [expr {-$launch}] [expr {-$cells}] [expr {-$wires}] [expr {-$capture}]] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
}
line [format "%3s %8s %8s %7.3f %7.3f %7.3f %7.3f %7.3f  (means; each column is slack the estimate gains)" mean "" "" \
    {*}[lmap key {gap launch cells wires capture} { expr {[dict get $sums $key] / $n} }]]
if {[llength $variants]} {
    line ""
    line "The same paths with $estimate_file"
    set n 0
    foreach ext $records var $variant {
        incr n
        line [format "%3d %8.3f %8.3f %7.3f  %s" $n [dict get $ext slack] [dict get $var slack] \
            [expr {[dict get $var slack] - [dict get $ext slack]}] [dict get $ext end]]
    }
}

# Net by net: the stage delay of each driver (cell arc into the net's
# driver pin, plus the wire to the path's next pin), both ways
line ""
line "Nets on those paths: wire capacitance (fF) and driver-plus-wire delay (ns), extraction and estimate"
line [format "%-34s %4s %6s %6s %7s %7s %7s %7s %7s  %s" net fo routed guide "C ext" "C est" "d ext" "d est" "d gap" "routed by layer / vias"]
set net_rows [dict create]
foreach ext $records est $estimated {
    set a [stage_delays $ext]
    set b [stage_delays $est]
    for {set i 0} {$i < [llength $a] - 1} {incr i} {
        lassign [lindex $a $i] pin kind d_cell_ext
        if {$kind ne "cell"} continue
        set d_ext [expr {$d_cell_ext + [lindex $a [expr {$i + 1}] 2]}]
        set d_est [expr {[lindex $b $i 2] + [lindex $b [expr {$i + 1}] 2]}]
        set net [get_full_name [get_nets -of_objects [get_pins [esc $pin]]]]
        if {[dict exists $net_rows $net]} continue
        dict set net_rows $net [list $d_ext $d_est]
    }
}
set rows {}
dict for {net delays} $net_rows {
    lassign $delays d_ext d_est
    set db_net [sta::sta_to_db_net [get_nets [esc $net]]]
    lassign [length_text [routed_lengths $db_net]] routed layers
    lassign [length_text [guide_lengths $db_net]] guide guide_layers
    set vias [expr {[dict exists [routed_lengths $db_net] vias] ? [dict get [routed_lengths $db_net] vias] : 0}]
    set fanout [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
    lassign [dict get $caps_extracted $net] c_ext
    lassign [dict get $caps_estimated $net] c_est
    lappend rows [list $net $fanout $routed $guide [expr {$c_ext * 1e15}] [expr {$c_est * 1e15}] \
        $d_ext $d_est [expr {$d_ext - $d_est}] "$layers / $vias"]
}
set c_ext_sum 0.0
set c_est_sum 0.0
set d_gap_sum 0.0
foreach row [lsort -real -decreasing -index 8 $rows] {
    lassign $row net fanout routed guide c_ext c_est d_ext d_est d_gap layers
    line [format "%-34s %4d %6s %6s %7.1f %7.1f %7.3f %7.3f %7.3f  %s" [string range $net 0 33] $fanout $routed $guide \
        $c_ext $c_est $d_ext $d_est $d_gap $layers]
    set c_ext_sum [expr {$c_ext_sum + $c_ext}]
    set c_est_sum [expr {$c_est_sum + $c_est}]
    set d_gap_sum [expr {$d_gap_sum + $d_gap}]
}
line [format "%d nets: wire capacitance %.0f fF extracted, %.0f fF estimated (ratio %.2f); driver-plus-wire delay %.3f ns more extracted" \
    [llength $rows] $c_ext_sum $c_est_sum [expr {$c_est_sum > 0 ? $c_ext_sum / $c_est_sum : 0}] $d_gap_sum]

# Clock paths: estimate minus extraction of the arrival at each register's
# clock pin, and the share that each clock net adds (from its driver's input
# to its load on the path)
proc arrival_gap {pin} {
    return [expr {[dict get $::arrival_estimated $pin] - [dict get $::arrival_extracted $pin]}]
}
proc region_of {chain} {
    foreach pin $chain {
        if {[regexp {clkbuf_0_clktap_(\w+?)_net} $pin -> region]} { return $region }
    }
    return "-"
}
line ""
line "Clock arrival at the registers of those paths, estimate minus extraction (ns), and the tree region"
line [format "%3s %8s %-10s %8s %-10s %8s" # launch region capture region difference]
set n 0
foreach ends $clock_ends {
    incr n
    lassign $ends launch capture
    set capture_gap [arrival_gap $capture]
    if {$launch ne ""} {
        set launch_gap [arrival_gap $launch]
        set launch_region [region_of [dict get $clock_chains $launch]]
    } else {
        set launch_gap 0.0
        set launch_region port
    }
    line [format "%3d %8.3f %-10s %8.3f %-10s %8.3f" $n $launch_gap $launch_region $capture_gap \
        [region_of [dict get $clock_chains $capture]] [expr {$capture_gap - $launch_gap}]]
}
set net_added [dict create]
dict for {pin chain} $clock_chains {
    # chain: load, driver, driver input, load, driver, ...
    for {set i 0} {$i + 2 < [llength $chain]} {incr i 2} {
        set load [lindex $chain $i]
        set input [lindex $chain [expr {$i + 2}]]
        set driver [lindex $chain [expr {$i + 1}]]
        set net [get_full_name [get_nets -of_objects [get_pins [esc $driver]]]]
        if {[dict exists $net_added $net]} continue
        dict set net_added $net [expr {[arrival_gap $load] - [arrival_gap $input]}]
    }
}
line ""
line "Clock nets on those clock paths, by the difference they add (driver's input to the path's load), ns; C in fF"
line [format "%-44s %6s %7s %7s %7s  %s" net routed "C ext" "C est" added "routed by layer"]
set clock_rows {}
dict for {net added} $net_added {
    set db_net [sta::sta_to_db_net [get_nets [esc $net]]]
    lassign [length_text [routed_lengths $db_net]] routed layers
    lappend clock_rows [list $net $routed [expr {[dict get $clock_caps_extracted $net] * 1e15}] \
        [expr {[dict get $clock_caps_estimated $net] * 1e15}] $added $layers]
}
foreach row [lrange [lsort -real -decreasing -index 4 $clock_rows] 0 29] {
    lassign $row net routed c_ext c_est added layers
    line [format "%-44s %6s %7.1f %7.1f %7.3f  %s" [string range $net 0 43] $routed $c_ext $c_est $added $layers]
}
line "([llength $clock_rows] clock nets on the paths; the 30 that add the most are listed)"

if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $out "\n"]
    close $handle
}

# ------------------------------------------------------------------
# clock_wire_ratio.tcl  Wire capacitance of the clock nets: extraction
#                       against the flow's placement estimate
# ------------------------------------------------------------------

# On one routed database at the slow corner: the sum of the wire
# capacitance of every clock net (and, for comparison, of every other net)
# read from the flow's extraction (STAGE.slow.spef), and from the flow's
# placement estimate (flow/wire_rc.tcl) of the same placement, with their
# ratio.
#
#   CHECK_ODB=build/barite_psr/8_final.odb CHECK_SPEF=build/barite_psr/8_final.slow.spef \
#   openroad -exit -no_init -no_splash -threads 4 scripts/clock_wire_ratio.tcl
#
# It judges nothing, and fails on a missing input or where it finds no
# clock net or no extracted capacitance.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

foreach name {CHECK_ODB CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL clock_wire_ratio: cannot read $name"
        exit 1
    }
}
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
define_corners slow
read_liberty -corner slow $cell_lib(slow)
foreach kind {sram_256x64 sram_64x64} {
    read_liberty -corner slow $sram_dir/lib/$macro_master($kind)_$macro_corner(slow).lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set scene [sta::find_scene slow]

set clock_nets [sta::find_all_clk_nets]
if {![llength $clock_nets]} {
    puts "FAIL clock_wire_ratio: no clock nets"
    exit 1
}
set is_clock [dict create]
foreach net $clock_nets { dict set is_clock [$net getName] 1 }

proc wire_sums {} {
    global scene is_clock
    set clock 0.0
    set other 0.0
    foreach net [get_nets *] {
        set c [$net wire_capacitance $scene max]
        if {[dict exists $is_clock [[sta::sta_to_db_net $net] getName]]} { set clock [expr {$clock + $c}] } else { set other [expr {$other + $c}] }
    }
    return [list $clock $other]
}

read_spef -corner slow $::env(CHECK_SPEF)
lassign [wire_sums] clock_ext other_ext
if {$clock_ext <= 0} {
    puts "FAIL clock_wire_ratio: no extracted capacitance on the clock nets"
    exit 1
}
source $platform_dir/setRC.tcl
source $root/flow/wire_rc.tcl
apply_fitted_rc "" $rc_cap_scale(slow)
estimate_parasitics -placement
lassign [wire_sums] clock_est other_est

puts [format "clock nets (%d): wire capacitance %.1f pF extracted, %.1f pF estimated from placement, ratio %.3f" \
    [llength $clock_nets] [expr {$clock_ext * 1e12}] [expr {$clock_est * 1e12}] [expr {$clock_ext / $clock_est}]]
puts [format "other nets: wire capacitance %.1f pF extracted, %.1f pF estimated from placement, ratio %.3f" \
    [expr {$other_ext * 1e12}] [expr {$other_est * 1e12}] [expr {$other_ext / $other_est}]]

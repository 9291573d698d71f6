# ------------------------------------------------------------------
# report_clock_groups.tcl  Clock arrival by group on a database
# ------------------------------------------------------------------

# CHECK_ODB, CHECK_SPEF (a file, or "placement" for the flow's estimates),
# CHECK_CORNER, CHECK_MODE
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/clock_groups.tcl

set corner $::env(CHECK_CORNER)
set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach kind {sram_256x64 sram_64x64} {
    read_liberty -corner $corner $sram_dir/lib/$macro_master($kind)_$macro_corner($corner).lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) eq "placement"} {
    # The flow's placement estimates: the platform's values, then the layer
    # values fitted to the extraction at this corner (flow/wire_rc.tcl)
    source $platform_dir/setRC.tcl
    source $root/flow/wire_rc.tcl
    apply_fitted_rc "" $rc_cap_scale($corner)
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $::env(CHECK_SPEF)
}
report_clock_groups clk "$corner, [file tail $::env(CHECK_ODB)]"

# ------------------------------------------------------------------
# pdn.tcl  Power grid with macro straps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_checkpoint 3_scan
read_constraints

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $strap_m5_width -pitch $strap_m5_pitch \
    -spacing $strap_m5_spacing -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The macros' supply pins run upright on Metal4. Metal5 straps cross them, and
# TopMetal1 above joins those straps to the core grid.
foreach kind [list $line_macro $cand_macro] {
    foreach orient {R0 MX} {
        set name macro_${kind}_$orient
        define_pdn_grid -name $name -macro -cells $macro_master($kind) -orient $orient \
            -voltage_domains CORE -halo {0 0}
        add_pdn_stripe -grid $name -layer Metal5 -width $strap_m5_width -pitch $macro_strap_pitch \
            -spacing [expr {$macro_strap_pitch / 2.0 - $strap_m5_width}] -offset $macro_strap_offset
        add_pdn_connect -grid $name -layers {Metal4 Metal5}
        add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
    }
}

pdngen

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_stage 4_pdn
write_checkpoint 4_pdn

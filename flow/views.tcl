# ------------------------------------------------------------------
# views.tcl  Abstract, netlists and parasitics of a final database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

set views_dir $::env(VIEWS_OUT)
file mkdir $views_dir

read_views
read_db $::env(VIEWS_DB)

# Abstract and netlists
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
write_verilog $views_dir/$design_top.v
write_verilog -include_pwr_gnd $views_dir/$design_top.pg.v

# Parasitics
# Extraction comes last because it drops the router's patches from the
# database in memory. The nominal extraction serves the typical corner.
extract_corners 8_final
foreach {corner stage_file} {typ 8_final.spef slow 8_final.slow.spef fast 8_final.fast.spef} {
    file rename -force $build_dir/$stage_file $views_dir/${design_top}_$corner.spef
}

# ------------------------------------------------------------------
# finish.tcl  Metal fill, extraction and final views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_checkpoint 7_route
set ::clock_tree_built 1
read_constraints

# Metal fill by the kit's rules
density_fill -rules $platform_dir/fill.json

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_final.spef
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

report_stage 8_final
report_clock_skew > $report_dir/8_final.skew.txt
write_verilog $build_dir/8_final.v
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

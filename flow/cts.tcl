# ------------------------------------------------------------------
# cts.tcl  Clock tree, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_place
read_constraints
set_route_layers
set_dont_use $dont_use

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buf_distance \
    -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 6_cts_tree

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100

# The extra 30 ps of hold margin covers the later hold uncertainty of 60 ps at
# the macro data and address pins.
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $report_dir/6_cts.skew.txt
report_stage 6_cts
write_checkpoint 6_cts

# ------------------------------------------------------------------
# place.tcl  Placement, scan stitching and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set scan_procs_only 1
source [file join [file dirname [info script]] scan.tcl]

read_checkpoint 4_pdn
read_constraints
set_route_layers
set_dont_use $dont_use

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

scan_stitch_chains
global_connect

# ------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_stage 5_place_design

detailed_placement
estimate_parasitics -placement

# Both corners are loaded, so setup repair sees the slow corner and checks the
# fast one. Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come without supply connections
global_connect

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_place
write_checkpoint 5_place

# Congestion from a short global route that is not kept
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/5_place.congestion.rpt -verbose

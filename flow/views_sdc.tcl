# ------------------------------------------------------------------
# views_sdc.tcl  One mode's constraints as read on the final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_OUT)
set mode      $::env(VIEWS_MODE)

read_views
read_db $::env(VIEWS_DB)
foreach corner $corners {
    read_spef -corner $corner $views_dir/${design_top}_$corner.spef
}

# The port budgets name the register nearest the mean clock arrival, which
# needs the propagated tree and its parasitics ahead of the constraints.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $views_dir/$design_top.$mode.sdc

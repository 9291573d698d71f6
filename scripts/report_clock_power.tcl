# ------------------------------------------------------------------
# report_clock_power.tcl  Power of each instance at the workload's
#                         activity, at any stage, for the clock classes
# ------------------------------------------------------------------

# Writes CHECK_OUT/instances.tsv (instance, cell, internal, switching,
# leakage and total power in watts) and CHECK_OUT/clocks.log (a 'GROUP clock'
# line for each instance that drives a clock), in the form of the sign-off
# command's power run, so that scripts/clock_power_table.py gives the clock
# network by class for a stage's database as for a sign-off run:
#
#   CHECK_ODB=build/barite_psr/6_cts.odb CHECK_ACTIVITY=.../activity/activity.tcl \
#   CHECK_OUT=build/barite_psr/reports/6_cts.power \
#   openroad -exit -no_init -no_splash -threads 4 scripts/report_clock_power.tcl
#
# The corner is the typical one of the sign-off power check (1.2 V, 25 C),
# mode func. The activity is a sign-off run's activity.tcl (the workload's
# toggle rates and duties by pin, from its simulation of a final netlist):
# every pin of this database that has the same name takes its rate. A clock
# gate's clone (NAME_leafN, flow/cts.tcl) takes the rate of its gate's GCLK;
# clock buffers take the clock's rate, as the timer gives every pin of a
# clock network. CHECK_SPEF gives extracted parasitics; without it, wires are
# estimated from placement with the flow's fitted values at nominal
# capacitance (flow/common.tcl). It judges nothing, and fails on a missing
# input, a clone whose gate has no activity, or an activity file that names
# none of the database's pins.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set odb_file      [setting CHECK_ODB ""]
set activity_file [setting CHECK_ACTIVITY ""]
set out_dir       [setting CHECK_OUT ""]
set spef_file     [setting CHECK_SPEF ""]
set_thread_count  [setting CHECK_THREADS 4]

foreach file [list $odb_file $activity_file] {
    if {$file eq "" || ![file readable $file]} {
        puts "FAIL report_clock_power: cannot read '$file'"
        exit 1
    }
}
if {$out_dir eq ""} {
    puts "FAIL report_clock_power: CHECK_OUT is needed"
    exit 1
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    puts "FAIL report_clock_power: cannot read '$spef_file'"
    exit 1
}
file mkdir $out_dir

set typ_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
read_liberty $typ_lib
foreach kind {sram_256x64 sram_64x64} {
    read_liberty $sram_dir/lib/$macro_master($kind)_typ_1p20V_25C.lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    source [file join $root flow wire_rc.tcl]
    apply_fitted_rc "" $rc_cap_scale(typ)
    estimate_parasitics -placement
}

# The workload's activity by pin name
namespace eval ::so {}
set applied 0
set source [open $activity_file]
while {[gets $source line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $source
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr applied
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr applied
    }
}
if {!$applied} {
    puts "FAIL report_clock_power: $activity_file names no pin of $odb_file"
    exit 1
}

# Each clone passes the clock when its gate does
set clones 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![regexp {^(.*)_leaf\d+$} [string map {\\ {}} $name] -> gate]} continue
    if {![string match sg13g2_*lgcp* [get_property $inst ref_name]]} continue
    set key "[string map {/ .} $gate].GCLK"
    if {![info exists ::so::activity($key)]} {
        puts "FAIL report_clock_power: no activity for $key, the gate of clone $name"
        exit 1
    }
    sta::set_power_pin_activity [get_pins [string map {[ \\[ ] \\]} $name]/GCLK] {*}$::so::activity($key)
    incr clones
}
puts "report_clock_power: activity of $applied pins and ports, $clones clones from their gates"

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
set groups [open $out_dir/clocks.log w]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { puts $groups "GROUP clock [string map {\\ {}} [get_full_name [$pin instance]]]" }
}
close $groups
puts "report_clock_power: wrote $out_dir/instances.tsv and clocks.log"

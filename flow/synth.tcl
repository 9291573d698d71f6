# ------------------------------------------------------------------
# synth.tcl  Yosys synthesis to sg13g2 cells
# ------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set slow_lib $cell_lib(slow)
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

read_liberty -lib $slow_lib
foreach kind {sram_256x64 sram_64x64} {
    read_liberty -lib $sram_dir/lib/$macro_master($kind)_$macro_corner(slow).lib
}

set include_args {}
foreach dir $::env(RTL_INCLUDE) { lappend include_args -I $dir }
read_slang -D SYNTHESIS --keep-hierarchy --top $::env(RTL_TOP) {*}$include_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $::env(RTL_TOP)
synth -top $::env(RTL_TOP) -run :fine

# ------------------------------------------------------------------
# Cell count per unit
# ------------------------------------------------------------------

# Each unit is mapped on its own here, for the count only. The netlist below is
# mapped flat, so its totals differ.
if {[info exists ::env(UNIT_REPORT)]} {
    synth -top $::env(RTL_TOP) -noabc -run fine:check
    dfflibmap -liberty $slow_lib {*}$dont_use_args
    abc -script [file join [file dirname [info script]] abc_delay.script] \
        -liberty $slow_lib {*}$dont_use_args -D $synth_period_ps
    opt_clean -purge
    tee -q -o $report_dir/synth_units.json stat -json -liberty $slow_lib
    exit
}

# ------------------------------------------------------------------
# Flatten and map
# ------------------------------------------------------------------

# Flops stay in their own tile. Flat synthesis would otherwise merge equal
# registers of different tiles (index_last of all three slots, for one) and send
# one flop's output from its channel across the macro column to the others.
setattr -set keep 1 {psr_lb_tile*/t:$*dff*}

flatten
opt -purge
synth -top $::env(RTL_TOP) -noabc -run fine:check

# Flops keep the names of their RTL registers, which the equivalence proof and
# the scan stitching both read.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

abc -script [file join [file dirname [info script]] abc_delay.script] \
    -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $synth_period_ps

setundef -zero
splitnets
opt_clean -purge

# One tie cell for each constant bit, so that every tied port keeps a net of its own
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

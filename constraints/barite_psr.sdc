# ------------------------------------------------------------------
# barite_psr.sdc  Clocks, port budgets and exceptions for both modes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk  -period $period(clk)  [get_ports clk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]

set_clock_uncertainty -setup 0.21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.04 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan and test low. This also cuts every scan_in path and
    # parks scan_out, which the flow gates with scan_en.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Shift mode selects the scan data input of every flop and bypasses the reset
    # synchronisers, as the tester drives it.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------

# A buf_4 stands for the neighbouring block's output stage, the strongest drive
# the limits allow, on clocks as on data.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# 20 fF is one receiving input (about 3 fF) plus some 100 um of route at 0.17 fF/um.
set_load 0.020 [all_outputs]

set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [get_clocks {clk pclk}]
set_max_fanout     8   [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {hist_valid hist_data[*] hist_sof hist_eof
                            cand_valid cand_data[*] cand_sof res_ready}]
set core_outputs [get_ports {hist_ready cand_ready res_valid res_data[*] res_sof res_eof}]

set_input_delay  {*}$core_clock -max 2.8 $core_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ------------------------------------------------------------------
# pclk ports
# ------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*]
                           apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_clock -max 11.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 11.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on pclk. The tester gets a fifth of the
# period on either side, which only shift mode uses.
set scan_budget [expr {0.2 * $period(clk)}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay  {*}$core_clock -min 0.0          $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0          $core_scan_out
set_input_delay  {*}$apb_clock  -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock  -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock  -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock  -min 0.0          [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The resets carry a zero input delay only so that every input has a clock.
# The exceptions below replace both checks on their paths.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock  0.0 [get_ports presetn]

# rst_n is asynchronous and is released through its own two-flop synchroniser.
# One core period bounds its route to the synchroniser.
set_max_delay $period(clk) -ignore_clock_latency -from [get_ports rst_n]
# The assertion is asynchronous, so the release has no hold relation.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and is released through its own two-flop synchroniser.
# One APB period bounds its route to the synchroniser.
set_max_delay $period(pclk) -ignore_clock_latency -from [get_ports presetn]
# The assertion is asynchronous, so the release has no hold relation.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------

# Every crossing goes through a two-flop synchroniser with its data held by a
# handshake, so one core period bounds the skew between the bits.
set_max_delay $period(clk) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so the capture has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Same bound in the other direction.
set_max_delay $period(clk) -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so the capture has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

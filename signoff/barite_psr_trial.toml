# ------------------------------------------------------------------
# barite_psr_trial.toml  Metal-only ECO trial, not a release
# ------------------------------------------------------------------

# The trial change of eco/trial (revision 2, result bit 54) made from spare
# cells on a scratch copy of Rev B's final database by eco/metal_eco.tcl.
# make signoff leaves it out; eco/metal_eco.mk builds and runs it.
include  = ["signoff/barite_psr_revb.limits.toml", "signoff/barite_psr.power.toml"]
design   = "eco/trial/design.json"
patience = 4

[vars]
trial = "build/trial_eco"

[files]
synth = "$trial/1_synth.v"
odb   = "$trial/8_final.odb"
gds   = "$trial/8_final.gds"

# ------------------------------------------------------------------
# What the metal change keeps
# ------------------------------------------------------------------

[frozen]
start = "$trial/start.odb"
keep  = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------
# Kit macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "eco/revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "eco/revb.sdc"]

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

# The scan ports are timed only in shift mode, where the tester takes a fifth of
# the 50 ns period on either side. In func they keep the same fraction of the
# core period so that every input has a clock.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 1.4]
output_ns = [0.0, 1.4]

# A buf_4 stands for the neighbouring block's output stage and 20 fF for one
# receiving input with about 100 um of route, as constraints/barite_psr.sdc sets.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Scan added by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_core.first_stage", "u_reset_sync_core.second_stage"]
reason = "core reset, asserted asynchronously and released through two clk stages"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_sync_apb.first_stage", "u_reset_sync_apb.second_stage"]
reason = "APB reset, asserted asynchronously and released through two pclk stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.set_request", "u_apb_regs.set_request_seen",
          "u_apb_regs.snap_request", "u_apb_regs.snap_request_seen"]
reason = "four-phase request and acknowledge of the threshold-set and counter-snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync_core.second_stage"]
reason = "core reset state, read as a level by the APB status register"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.send_min", "u_apb_regs.send_diag", "u_apb_regs.send_adj"]
to     = ["set_min", "set_diag", "set_adj"]
reason = "threshold set held still from request to acknowledge, taken in clk on the synchronised request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.snap_source"]
to     = ["u_apb_regs.snap_copy"]
reason = "counter snapshot held still from request to acknowledge, taken in pclk on the synchronised request's rising edge"

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB byte offset, protection and upper strobes and write data above bit 10 are unused by the register map"

[[allow]]
what   = "constant_output"
names  = ["res_data[55]"]
reason = "reserved bit of the result word, always 0 by the interface specification"

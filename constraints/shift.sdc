# ------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------

set mode         shift
set period(clk)  50.0
set period(pclk) 50.0

source [file join [file dirname [info script]] barite_psr.sdc]

# ------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ------------------------------------------------------------------

set mode         func
set period(clk)  7.2338
set period(pclk) 20.0

source [file join [file dirname [info script]] barite_psr.sdc]

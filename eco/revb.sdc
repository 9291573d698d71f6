# ------------------------------------------------------------------
# revb.sdc  Rev B hold uncertainty and data slew limit
# ------------------------------------------------------------------

# Read after func.sdc or shift.sdc, whose clocks and limits it overrides.
# Everything else is Rev A's.

set_clock_uncertainty -hold 0.06 [get_clocks {clk pclk}]

# The clock-path limit of 0.5 ns stays as Rev A sets it
set_max_transition 0.8 [current_design]

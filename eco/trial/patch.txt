# ------------------------------------------------------------------
# patch.txt  Trial change as a metal-only patch on spare cells
# ------------------------------------------------------------------

# Revision field from 1 to 2: bit 0 moves to its tie-low, bit 1 to its tie-high
move  u_apb_regs.g_revision[0].u_bit.high  u_apb_regs.g_revision[0].u_bit.low
move  u_apb_regs.g_revision[1].u_bit.low   u_apb_regs.g_revision[1].u_bit.high

# Result bit 54: a spare flop beside the result register, reset with it
gate  bit54_reg   flop   D=bit54_next  RESET_B=pin:res_data[56]$_DFFE_PN0P_/RESET_B  Q=bit54_q

# AND of the eight ambient inputs of the result register. An island holds
# three NAND2 gates, so its two A21OI gates with B1 tied low serve as two
# more, and the tree stays within one island.
gate  ambient_01   nand2  A=pin:res_data[56]$_DFFE_PN0P_/D  B=pin:res_data[57]$_DFFE_PN0P_/D  Y=ambient_01_n
gate  ambient_23   nand2  A=pin:res_data[58]$_DFFE_PN0P_/D  B=pin:res_data[59]$_DFFE_PN0P_/D  Y=ambient_23_n
gate  ambient_45   a21oi  A1=pin:res_data[60]$_DFFE_PN0P_/D  A2=pin:res_data[61]$_DFFE_PN0P_/D  B1=tie:low  Y=ambient_45_n
gate  ambient_67   a21oi  A1=pin:res_data[62]$_DFFE_PN0P_/D  A2=pin:res_data[63]$_DFFE_PN0P_/D  B1=tie:low  Y=ambient_67_n
gate  ambient_0123 nor2   A=ambient_01_n  B=ambient_23_n  Y=ambient_0123
gate  ambient_4567 nor2   A=ambient_45_n  B=ambient_67_n  Y=ambient_4567
gate  ambient_all  nand2  A=ambient_0123  B=ambient_4567  Y=ambient_all_n
gate  ambient_and  inv    A=ambient_all_n  Y=ambient_all

# Hold path on the result register's load enable, the output of the
# synthesised inverter _103614_ (high when the register loads)
gate  bit54_hold  mux2  A0=bit54_q  A1=ambient_all  S=pin:_103614_/Y  X=bit54_next

# The port leaves its tied buffer for a spare buffer
undrive port:res_data[54]
gate  bit54_out   buf8  A=bit54_q  X=port:res_data[54]

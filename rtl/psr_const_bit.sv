// ----------------------------------------------------------------
// psr_const_bit.sv  Constant bit from kept tie cells
// ----------------------------------------------------------------
module psr_const_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the layout beside each other, so that a metal change
  // can move the bit to the other value
  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule

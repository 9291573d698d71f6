// ----------------------------------------------------------------
// sg13g2_tie_models.sv  Formal models of the kit tie cells
// ----------------------------------------------------------------
// The revision field of psr_apb_regs comes from kept tie cells
// (psr_const_bit); the proofs that read psr_apb_regs take these models.
module sg13g2_tiehi (
  output logic L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output logic L_LO
);
  assign L_LO = 1'b0;
endmodule

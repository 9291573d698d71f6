// ----------------------------------------------------------------
// psr_reset_sync.sv  Reset synchroniser with test-mode bypass
// ----------------------------------------------------------------
module psr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives the reset pin directly during scan
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule

// ----------------------------------------------------------------
// psr_set_ack_reset.sv  Formal harness for the set acknowledge reset
// ----------------------------------------------------------------
module psr_set_ack_reset (
  input logic        clk,
  input logic        pclk,
  input logic        core_reset_request,
  input logic        apb_reset_request,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0]  apb_pstrb,
  input logic [6:0]  count_inc
);

  // ----------------------------------------------------------------
  // Reset pins
  // ----------------------------------------------------------------

  // A request asserts its pin at once. The pin is released only after
  // both clocks have risen three times since the request ended, which is
  // what the minimum reset length gives at the rated clocks. Both pins
  // start asserted.
  logic       rst_n_pin;
  logic       presetn_pin;
  logic [1:0] core_clk_rises  = 2'd0;
  logic [1:0] core_pclk_rises = 2'd0;
  logic [1:0] apb_clk_rises   = 2'd0;
  logic [1:0] apb_pclk_rises  = 2'd0;

  always_ff @(posedge clk or posedge core_reset_request) begin
    if (core_reset_request) begin
      core_clk_rises <= 2'd0;
    end else if (core_clk_rises != 2'd3) begin
      core_clk_rises <= core_clk_rises + 2'd1;
    end
  end

  always_ff @(posedge pclk or posedge core_reset_request) begin
    if (core_reset_request) begin
      core_pclk_rises <= 2'd0;
    end else if (core_pclk_rises != 2'd3) begin
      core_pclk_rises <= core_pclk_rises + 2'd1;
    end
  end

  always_ff @(posedge clk or posedge apb_reset_request) begin
    if (apb_reset_request) begin
      apb_clk_rises <= 2'd0;
    end else if (apb_clk_rises != 2'd3) begin
      apb_clk_rises <= apb_clk_rises + 2'd1;
    end
  end

  always_ff @(posedge pclk or posedge apb_reset_request) begin
    if (apb_reset_request) begin
      apb_pclk_rises <= 2'd0;
    end else if (apb_pclk_rises != 2'd3) begin
      apb_pclk_rises <= apb_pclk_rises + 2'd1;
    end
  end

  assign rst_n_pin   = ~core_reset_request & (core_clk_rises == 2'd3) & (core_pclk_rises == 2'd3);
  assign presetn_pin = ~apb_reset_request & (apb_clk_rises == 2'd3) & (apb_pclk_rises == 2'd3);

  logic        core_rst_n;
  logic        presetn;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [10:0] thresh_adj;
  logic [10:0] thresh_diag;
  logic [3:0]  min_support;

  psr_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n_pin),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  psr_reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_in_n  (presetn_pin),
    .test_mode (1'b0),
    .rst_out_n (presetn)
  );

  psr_apb_regs u_apb_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (3'b000),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .thresh_adj     (thresh_adj),
    .thresh_diag    (thresh_diag),
    .min_support    (min_support),
    .reject_inc     (count_inc[3:0]),
    .missing_inc    (count_inc[4]),
    .hist_error_inc (count_inc[5]),
    .cand_error_inc (count_inc[6])
  );

  // ----------------------------------------------------------------
  // Acknowledge first stage without reset
  // ----------------------------------------------------------------

  // The first stage of u_sync_set_ack with its reset removed, from any
  // start value. The second stage reads it only outside the APB reset,
  // and there it must match the real first stage.
  logic ack_first_unreset;

  always_ff @(posedge pclk) begin
    ack_first_unreset <= u_apb_regs.set_request_seen;
  end

  always_comb begin
    if (presetn) begin
      assert (ack_first_unreset == u_apb_regs.u_sync_set_ack.first_stage);
    end
  end

endmodule

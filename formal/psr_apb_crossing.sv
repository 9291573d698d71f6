// ----------------------------------------------------------------
// psr_apb_crossing.sv  Formal harness for the register crossings
// ----------------------------------------------------------------
module psr_apb_crossing (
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
  // Properties
  // ----------------------------------------------------------------

  // The threshold send registers and the snapshot source only change when
  // no request of their crossing is on its way or seen at the far side
  logic        set_flight;
  logic        snap_flight;
  logic        set_flight_before = 1'b0;
  logic [25:0] send;
  logic [25:0] send_before;

  assign set_flight  = u_apb_regs.set_request
                     | u_apb_regs.u_sync_set_request.first_stage
                     | u_apb_regs.set_request_seen;
  assign snap_flight = u_apb_regs.snap_request
                     | u_apb_regs.u_sync_snap_request.first_stage
                     | u_apb_regs.snap_request_seen;
  assign send        = {u_apb_regs.send_adj, u_apb_regs.send_diag, u_apb_regs.send_min};

  // Values just before the last pclk edge, and a flag for a gated edge
  // of the snapshot source with a request on its way
  always_ff @(posedge pclk) begin
    set_flight_before <= set_flight;
    send_before       <= send;
  end

  logic snap_hazard = 1'b0;

  always_ff @(posedge u_apb_regs.snap_source_clk) begin
    if (snap_flight) begin
      snap_hazard <= 1'b1;
    end
  end

  // Every counter matches a plain 32-bit counter, wrap included
  for (genvar index = 0; index < 7; index++) begin : g_reference
    logic [31:0] reference;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        reference <= '0;
      end else if (count_inc[index]) begin
        reference <= reference + 1'b1;
      end
    end

    always_comb begin
      assert (u_apb_regs.counter[index] == reference);
    end
  end

  always_comb begin
    if (send != send_before) begin
      assert (!set_flight_before);
    end
    assert (!snap_hazard);
  end

endmodule

// ----------------------------------------------------------------
// psr_apb_regs.sv  APB registers, counters and clock crossings
// ----------------------------------------------------------------
module psr_apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  // The core reset is also synchronised into pclk as a level for STATUS
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  output logic [10:0] thresh_adj,
  output logic [10:0] thresh_diag,
  output logic [3:0]  min_support,
  input  logic [3:0]  reject_inc,
  input  logic        missing_inc,
  input  logic        hist_error_inc,
  input  logic        cand_error_inc
);

  localparam logic [7:0]  REVISION         = 8'h01;
  localparam logic [23:0] ID_CODE          = 24'h50_5352;
  localparam logic [10:0] ADJ_RESET        = 11'h020;
  localparam logic [10:0] DIAG_RESET       = 11'h030;
  localparam logic [3:0]  MIN_RESET        = 4'd2;
  localparam int unsigned COUNTERS         = 7;
  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_ADJ         = 10'h001;
  localparam logic [9:0]  WORD_DIAG        = 10'h002;
  localparam logic [9:0]  WORD_MIN         = 10'h003;
  localparam logic [9:0]  WORD_STATUS      = 10'h004;
  localparam logic [9:0]  WORD_FIRST_COUNT = 10'h008;

  // ----------------------------------------------------------------
  // APB access
  // ----------------------------------------------------------------

  // Protection, byte offset, upper strobes and upper write data are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  unused_pprot;
  logic [1:0]  unused_offset;
  logic [1:0]  unused_strobe;
  logic [20:0] unused_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_pprot  = apb_pprot;
  assign unused_offset = apb_paddr[1:0];
  assign unused_strobe = apb_pstrb[3:2];
  assign unused_wdata  = apb_pwdata[31:11];

  logic access_ready;

  // Ready follows the synchronised reset one cycle late
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      access_ready <= 1'b0;
    end else begin
      access_ready <= 1'b1;
    end
  end

  assign apb_pready = access_ready;

  logic [9:0] word;
  logic       hit_id;
  logic       hit_adj;
  logic       hit_diag;
  logic       hit_min;
  logic       hit_status;
  logic       hit_counter;
  logic [2:0] counter_index;
  logic       writable;
  logic       access_error;
  logic       write_done;

  assign word          = apb_paddr[11:2];
  assign hit_id        = (word == WORD_ID);
  assign hit_adj       = (word == WORD_ADJ);
  assign hit_diag      = (word == WORD_DIAG);
  assign hit_min       = (word == WORD_MIN);
  assign hit_status    = (word == WORD_STATUS);
  assign hit_counter   = (word[9:3] == WORD_FIRST_COUNT[9:3]) & (word[2:0] != 3'd7);
  assign counter_index = word[2:0];
  assign writable      = hit_adj | hit_diag | hit_min;
  assign access_error  = ~(hit_id | writable | hit_status | hit_counter) | (apb_pwrite & ~writable);
  assign write_done    = apb_psel & apb_penable & access_ready & apb_pwrite & writable;

  // ----------------------------------------------------------------
  // Threshold registers
  // ----------------------------------------------------------------

  logic [10:0] reg_adj;
  logic [10:0] reg_diag;
  logic [3:0]  reg_min;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      reg_adj  <= ADJ_RESET;
      reg_diag <= DIAG_RESET;
      reg_min  <= MIN_RESET;
    end else if (write_done) begin
      if (hit_adj & apb_pstrb[0]) begin
        reg_adj[7:0] <= apb_pwdata[7:0];
      end
      if (hit_adj & apb_pstrb[1]) begin
        reg_adj[10:8] <= apb_pwdata[10:8];
      end
      if (hit_diag & apb_pstrb[0]) begin
        reg_diag[7:0] <= apb_pwdata[7:0];
      end
      if (hit_diag & apb_pstrb[1]) begin
        reg_diag[10:8] <= apb_pwdata[10:8];
      end
      if (hit_min & apb_pstrb[0]) begin
        reg_min <= apb_pwdata[3:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Core reset view
  // ----------------------------------------------------------------

  logic core_active;
  logic core_active_before;
  logic core_reset_end;

  psr_sync u_sync_core_active (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_rst_n),
    .q     (core_active)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_active_before <= 1'b0;
    end else begin
      core_active_before <= core_active;
    end
  end

  assign core_reset_end = core_active & ~core_active_before;

  // ----------------------------------------------------------------
  // Threshold set, pclk to clk
  // ----------------------------------------------------------------

  logic        set_pending;
  logic        set_request;
  logic        set_ack_seen;
  logic        set_request_seen;
  logic        set_request_before;
  logic        set_load;
  logic        set_busy;
  logic        set_capture;
  logic [10:0] send_adj;
  logic [10:0] send_diag;
  logic [3:0]  send_min;

  // A new set leaves only when request and acknowledge are both low, and
  // never during presetn, so the send registers cannot change while the
  // core may be capturing them
  assign set_load = set_pending & ~set_request & ~set_ack_seen & access_ready;

  // The set is sent again after a core reset, but set_pending rises only
  // once the synchronised view has risen, so busy covers the reset itself
  assign set_busy = set_pending | set_request | set_ack_seen | ~core_active_before;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      set_pending <= 1'b1;
      set_request <= 1'b0;
    end else begin
      set_pending <= (set_pending & ~set_load) | write_done | core_reset_end;
      if (set_load) begin
        set_request <= 1'b1;
      end else if (set_ack_seen) begin
        set_request <= 1'b0;
      end
    end
  end

  // No reset, to avoid disturbing a capture in the core. They are written
  // before the first request rises.
  always_ff @(posedge pclk) begin
    if (set_load) begin
      send_adj  <= reg_adj;
      send_diag <= reg_diag;
      send_min  <= reg_min;
    end
  end

  // The synchronised request is the acknowledge
  psr_sync u_sync_set_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (set_request_seen),
    .q     (set_ack_seen)
  );

  psr_sync u_sync_set_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (set_request),
    .q     (set_request_seen)
  );

  assign set_capture = set_request_seen & ~set_request_before;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_request_before <= 1'b0;
      thresh_adj         <= ADJ_RESET;
      thresh_diag        <= DIAG_RESET;
      min_support        <= MIN_RESET;
    end else begin
      set_request_before <= set_request_seen;
      if (set_capture) begin
        thresh_adj  <= send_adj;
        thresh_diag <= send_diag;
        min_support <= send_min;
      end
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  logic [COUNTERS-1:0]       count_inc;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_inc = {cand_error_inc, hist_error_inc, missing_inc, reject_inc};

  // Each counter is split in two halves. The upper half steps on a flag
  // that marks the lower half as all ones, which keeps the 32-bit carry
  // out of one cycle while both halves still change on the same edge.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] lower;
    logic [15:0] upper;
    logic        lower_full;

    psr_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_inc[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lower      <= '0;
        upper      <= '0;
        lower_full <= 1'b0;
      end else begin
        lower      <= lower + 1'b1;
        lower_full <= (lower == 16'hfffe);
        if (lower_full) begin
          upper <= upper + 1'b1;
        end
      end
    end

    assign counter[index] = {upper, lower};
  end

  // ----------------------------------------------------------------
  // Counter snapshot, clk to pclk
  // ----------------------------------------------------------------

  logic                       core_running;
  logic                       snap_request;
  logic                       snap_ack_seen;
  logic                       snap_request_seen;
  logic                       snap_request_before;
  logic                       snap_load;
  logic                       snap_capture;
  logic                       snap_source_clk;
  logic                       snap_copy_clk;
  logic [COUNTERS-1:0][31:0]  snap_source;
  logic [COUNTERS-1:0][31:0]  snap_copy;

  // Same rule as the threshold set, and no load during rst_n
  assign snap_load = ~snap_request & ~snap_ack_seen & core_running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
      snap_request <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (snap_load) begin
        snap_request <= 1'b1;
      end else if (snap_ack_seen) begin
        snap_request <= 1'b0;
      end
    end
  end

  psr_clock_gate u_gate_snap_source (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snap_source_clk)
  );

  // No reset, for the same reason as the send registers
  always_ff @(posedge snap_source_clk) begin
    snap_source <= counter;
  end

  psr_sync u_sync_snap_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (snap_request_seen),
    .q     (snap_ack_seen)
  );

  psr_sync u_sync_snap_request (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (snap_request),
    .q     (snap_request_seen)
  );

  assign snap_capture = snap_request_seen & ~snap_request_before;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snap_request_before <= 1'b0;
    end else begin
      snap_request_before <= snap_request_seen;
    end
  end

  psr_clock_gate u_gate_snap_copy (
    .clk         (pclk),
    .enable      (snap_capture),
    .test_enable (scan_en),
    .gated_clk   (snap_copy_clk)
  );

  always_ff @(posedge snap_copy_clk or negedge presetn) begin
    if (!presetn) begin
      snap_copy <= '0;
    end else begin
      snap_copy <= snap_source;
    end
  end

  // ----------------------------------------------------------------
  // Read data and error
  // ----------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_load;
  logic [7:0]  revision;

  // The revision comes from tie cells, so that a metal change can move it
  for (genvar index = 0; index < 8; index++) begin : g_revision
    psr_const_bit #(
      .VALUE (REVISION[index])
    ) u_bit (
      .value (revision[index])
    );
  end

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = {revision, ID_CODE};
    end
    if (hit_adj) begin
      read_value[10:0] = reg_adj;
    end
    if (hit_diag) begin
      read_value[10:0] = reg_diag;
    end
    if (hit_min) begin
      read_value[3:0] = reg_min;
    end
    if (hit_status) begin
      read_value[1:0] = {set_busy, ~core_active};
    end
    if (hit_counter) begin
      read_value = snap_copy[counter_index];
    end
  end

  // Read data and error are registered in the setup phase, and also in an
  // access phase that is still waiting for ready after a reset
  assign read_load = apb_psel & ~(apb_penable & access_ready);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (read_load) begin
      apb_prdata  <= (apb_pwrite | access_error) ? 32'd0 : read_value;
      apb_pslverr <= access_error;
    end
  end

endmodule

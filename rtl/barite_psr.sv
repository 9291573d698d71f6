// ----------------------------------------------------------------
// barite_psr.sv  Barite-PSR spatial peak-support rejector
// ----------------------------------------------------------------
module barite_psr #(
  parameter int unsigned WINDOW_HALF_WIDTH = 1
) (
  // Histogram ingress
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [63:0] hist_data,
  input  logic        hist_sof,
  input  logic        hist_eof,

  // Candidate side port
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,
  input  logic        cand_sof,

  // Result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_sof,
  output logic        res_eof,

  // APB4 slave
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

  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the netlist, so the scan inputs stay unread here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  psr_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  psr_reset_sync u_reset_sync_apb (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // ----------------------------------------------------------------
  // Histogram ingress
  // ----------------------------------------------------------------

  logic        take_ready;
  logic        take_sof;
  logic        take_complete;
  logic        frame_open;
  logic        boundary_now;
  logic        boundary_next;
  logic        take_any;
  logic        word_valid;
  logic [3:0]  word_index;
  logic        word_complete;
  logic        word_eof;
  logic        word_break;
  logic        frame_start;
  logic        frame_empty;
  logic        frame_cut;
  logic        slot_abort;
  logic [63:0] write_data;
  logic [63:0] bypass_data;
  logic [7:0]  ambient_value;
  logic        hist_error_inc;

  psr_hist_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hist_valid    (hist_valid),
    .take_ready    (take_ready),
    .hist_data     (hist_data),
    .hist_sof      (hist_sof),
    .hist_eof      (hist_eof),
    .take_sof      (take_sof),
    .take_complete (take_complete),
    .frame_open    (frame_open),
    .boundary_now  (boundary_now),
    .boundary_next (boundary_next),
    .take_any      (take_any),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_complete (word_complete),
    .word_eof      (word_eof),
    .word_break    (word_break),
    .frame_start   (frame_start),
    .frame_empty   (frame_empty),
    .frame_cut     (frame_cut),
    .slot_abort    (slot_abort),
    .write_data    (write_data),
    .bypass_data   (bypass_data),
    .ambient       (ambient_value),
    .hist_error_inc(hist_error_inc)
  );

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  logic                 can_reserve;
  logic                 reserve;
  logic                 slot_advance;
  logic [11:0]          slot_count;
  logic [63:0]          list_data;
  logic                 list_present;
  logic [10:0]          set_adj;
  logic [10:0]          set_diag;
  logic [3:0]           set_min;
  logic [11:0]          tile_enable;
  logic [11:0]          tile_write;
  logic [11:0][7:0]     tile_addr;
  logic [11:0]          tile_window;
  logic [11:0]          tile_diagonal;
  logic                 word_last;
  logic                 word_first;
  logic [3:0]           capture_enable;
  logic [3:0][3:0]      capture_select;
  logic                 product_load;
  logic [3:0][2:0]      bins_in_window;
  logic                 difference_load;
  logic                 decision_load;
  logic [10:0]          thresh_adj;
  logic [10:0]          thresh_diag;
  logic [11:0]          ambient_write;
  logic [3:0]           ambient_index;
  logic [11:0][7:0]     ambient_selected;
  logic                 judge_valid;
  logic [11:0]          present;
  logic [3:0]           judge_cand_valid;
  logic [3:0]           min_support;
  logic [3:0][15:0]     entry;
  logic                 missing;
  logic [5:0]           column;
  logic [7:0]           ambient_centre;
  logic                 result_sof;
  logic                 result_eof;
  logic                 missing_inc;

  psr_sequencer #(
    .WINDOW_HALF_WIDTH(WINDOW_HALF_WIDTH)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .take_sof        (take_sof),
    .take_complete   (take_complete),
    .frame_open      (frame_open),
    .boundary_now    (boundary_now),
    .boundary_next   (boundary_next),
    .take_any        (take_any),
    .hist_ready      (hist_ready),
    .take_ready      (take_ready),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_complete   (word_complete),
    .word_eof        (word_eof),
    .word_break      (word_break),
    .frame_cut       (frame_cut),
    .frame_start     (frame_start),
    .slot_abort      (slot_abort),
    .can_reserve     (can_reserve),
    .reserve         (reserve),
    .slot_advance    (slot_advance),
    .slot_count      (slot_count),
    .list_data       (list_data),
    .list_present    (list_present),
    .set_adj         (set_adj),
    .set_diag        (set_diag),
    .set_min         (set_min),
    .tile_enable     (tile_enable),
    .tile_write      (tile_write),
    .tile_addr       (tile_addr),
    .tile_window     (tile_window),
    .tile_diagonal   (tile_diagonal),
    .word_last       (word_last),
    .word_first      (word_first),
    .capture_enable  (capture_enable),
    .capture_select  (capture_select),
    .product_load    (product_load),
    .bins_in_window  (bins_in_window),
    .difference_load (difference_load),
    .decision_load   (decision_load),
    .thresh_adj      (thresh_adj),
    .thresh_diag     (thresh_diag),
    .ambient_write   (ambient_write),
    .ambient_index   (ambient_index),
    .ambient_selected(ambient_selected),
    .judge_valid     (judge_valid),
    .present         (present),
    .cand_valid      (judge_cand_valid),
    .min_support     (min_support),
    .entry           (entry),
    .missing         (missing),
    .column          (column),
    .ambient_centre  (ambient_centre),
    .result_sof      (result_sof),
    .result_eof      (result_eof),
    .missing_inc     (missing_inc)
  );

  // ----------------------------------------------------------------
  // Line-buffer tiles
  // ----------------------------------------------------------------

  logic [11:0][3:0] support;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_bank
      psr_lb_tile #(
        .WINDOW_HALF_WIDTH(WINDOW_HALF_WIDTH)
      ) u_tile (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .mem_enable      (tile_enable[4*s+b]),
        .mem_write       (tile_write[4*s+b]),
        .mem_addr        (tile_addr[4*s+b]),
        .mem_wdata       (write_data),
        .window_enable   (tile_window[4*s+b]),
        .word_last       (word_last),
        .diagonal        (tile_diagonal[4*s+b]),
        .bypass_data     (bypass_data),
        .word_first      (word_first),
        .capture_enable  (capture_enable),
        .capture_select  (capture_select),
        .product_load    (product_load),
        .bins_in_window  (bins_in_window),
        .difference_load (difference_load),
        .decision_load   (decision_load),
        .thresh_adj      (thresh_adj),
        .thresh_diag     (thresh_diag),
        .ambient_write   (ambient_write[4*s+b]),
        .ambient_index   (ambient_index),
        .ambient_value   (ambient_value),
        .ambient_selected(ambient_selected[4*s+b]),
        .support         (support[4*s+b])
      );
    end
  end

  // ----------------------------------------------------------------
  // Candidate store
  // ----------------------------------------------------------------

  logic cand_error_inc;

  psr_cand_store u_cand_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .cand_sof      (cand_sof),
    .frame_start   (frame_start),
    .frame_empty   (frame_empty),
    .frame_cut     (frame_cut),
    .frame_done    (word_valid & word_complete & (word_eof | word_break)),
    .pixel_done    (word_valid & word_complete),
    .slot_count    (slot_count),
    .slot_advance  (slot_advance),
    .list_data     (list_data),
    .list_present  (list_present),
    .cand_error_inc(cand_error_inc)
  );

  // ----------------------------------------------------------------
  // Support, ranking and result
  // ----------------------------------------------------------------

  logic            count_valid;
  logic [3:0][3:0] count;
  logic [3:0]      keep;
  logic [3:0]      reject;
  logic            beat_valid;
  logic [63:0]     beat_data;
  logic            beat_sof;
  logic            beat_eof;
  logic [3:0]      reject_inc;

  psr_support u_support (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (judge_valid),
    .support    (support),
    .present    (present),
    .cand_valid (judge_cand_valid),
    .min_support(min_support),
    .out_valid  (count_valid),
    .count      (count),
    .keep       (keep),
    .reject     (reject)
  );

  psr_rank u_rank (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (count_valid),
    .entry       (entry),
    .keep        (keep),
    .count       (count),
    .reject      (reject),
    .missing     (missing),
    .column      (column),
    .ambient     (ambient_centre),
    .sof         (result_sof),
    .eof         (result_eof),
    .out_valid   (beat_valid),
    .out_data    (beat_data),
    .out_sof     (beat_sof),
    .out_eof     (beat_eof),
    .reject_pulse(reject_inc)
  );

  psr_result_out u_result_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reserve    (reserve),
    .can_reserve(can_reserve),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_sof),
    .beat_eof   (beat_eof),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_sof    (res_sof),
    .res_eof    (res_eof)
  );

  // ----------------------------------------------------------------
  // Registers and clock crossings
  // ----------------------------------------------------------------

  psr_apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .thresh_adj    (set_adj),
    .thresh_diag   (set_diag),
    .min_support   (set_min),
    .reject_inc    (reject_inc),
    .missing_inc   (missing_inc),
    .hist_error_inc(hist_error_inc),
    .cand_error_inc(cand_error_inc)
  );

endmodule

// ----------------------------------------------------------------
// psr_stale_state.sv  Formal harness for stale core registers
// ----------------------------------------------------------------
module psr_stale_state (
  input logic             clk,
  input logic             reset_request,
  input logic             hist_valid,
  input logic [63:0]      hist_data,
  input logic             hist_sof,
  input logic             hist_eof,
  input logic             can_reserve,
  input logic [63:0]      list_data,
  input logic             list_present,
  input logic [10:0]      set_adj,
  input logic [10:0]      set_diag,
  input logic [3:0]       set_min,
  input logic [11:0][7:0] ambient_selected,
  input logic [11:0][3:0] support
);

  // Reset in the first step, then whenever requested
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started & ~reset_request;

  // ----------------------------------------------------------------
  // Core control path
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
    .rst_n         (rst_n),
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

  logic                 hist_ready;
  logic                 reserve;
  logic                 slot_advance;
  logic [11:0]          slot_count;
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
    .WINDOW_HALF_WIDTH(1)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  logic            count_valid;
  logic [3:0][3:0] count;
  logic [3:0]      keep;
  logic [3:0]      reject;

  psr_support u_support (
    .clk        (clk),
    .rst_n      (rst_n),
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

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_sof;
  logic        beat_eof;
  logic [3:0]  reject_inc;

  psr_rank u_rank (
    .clk         (clk),
    .rst_n       (rst_n),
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

  // ----------------------------------------------------------------
  // Slot judgement flag without reset
  // ----------------------------------------------------------------

  // The same register as slot_judge with its reset removed, from any
  // start value. It must match slot_judge wherever slot_judge is read.
  logic judge_unreset;
  logic judge_read;

  always_ff @(posedge clk) begin
    if (u_sequencer.slot_start) begin
      judge_unreset <= u_sequencer.judge_now;
    end
  end

  assign judge_read = (u_sequencer.slot_abort & u_sequencer.pixel_slot)
                    | (u_sequencer.issue & ~u_sequencer.slot_start);

  // ----------------------------------------------------------------
  // Ambient minimum folded in every cycle
  // ----------------------------------------------------------------

  // The minimum as it would be if every cycle folded in the held group
  // sum, from the same start value. It must match wherever a tile takes
  // the ambient. minimum_loaded marks a reload by group_first since the
  // last reset, after which both minimums agree and the held sum is
  // never below them.
  logic [10:0] minimum_always;
  logic        minimum_loaded;

  always_ff @(posedge clk) begin
    if (u_ingress.group_first || (u_ingress.group_sum < minimum_always)) begin
      minimum_always <= u_ingress.group_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_loaded <= 1'b0;
    end else if (u_ingress.group_first) begin
      minimum_loaded <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (minimum_always == u_ingress.minimum);
    end
  end

  // ----------------------------------------------------------------
  // Missing flag loaded outside the rank pulse
  // ----------------------------------------------------------------

  // The missing flag as the rank stage would hold it if it were loaded
  // in every cycle without in_valid, from any start value. It must match
  // when the result beat takes it.
  logic missing_between;

  always_ff @(posedge clk) begin
    if (!count_valid) begin
      missing_between <= missing;
    end
  end

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------

  // No slot starts during the reset, so no register without a reset
  // takes the judgement flag then
  always_comb begin
    assert (rst_n || !u_sequencer.slot_start);
    if (rst_n && judge_read) begin
      assert (judge_unreset == u_sequencer.slot_judge);
    end
    if (rst_n && ambient_write != 12'd0) begin
      assert (minimum_loaded);
      assert (minimum_always[10:3] == u_ingress.minimum[10:3]);
    end
    if (minimum_loaded) begin
      assert (minimum_always == u_ingress.minimum
              && (u_ingress.group_valid || u_ingress.minimum <= u_ingress.group_sum)
              && (!u_ingress.group_first || u_ingress.group_valid));
    end
    if (rst_n && u_rank.stage_valid) begin
      assert (missing_between == u_rank.stage_missing);
    end
  end

endmodule

// ----------------------------------------------------------------
// psr_hist_ingress.sv  Histogram port, framing and ambient estimate
// ----------------------------------------------------------------
module psr_hist_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // Port
  input  logic        hist_valid,
  input  logic        take_ready,
  input  logic [63:0] hist_data,
  input  logic        hist_sof,
  input  logic        hist_eof,

  // Port view of the current cycle
  output logic        take_sof,
  output logic        take_complete,
  output logic        frame_open,
  output logic        boundary_now,
  output logic        boundary_next,
  output logic        take_any,

  // Classified beat, one cycle after it is taken
  output logic        word_valid,
  output logic [3:0]  word_index,
  output logic        word_complete,
  output logic        word_eof,
  output logic        word_break,
  output logic        frame_start,
  output logic        frame_empty,
  output logic        frame_cut,
  output logic        slot_abort,

  // Spine data
  output logic [63:0] write_data,
  output logic [63:0] bypass_data,
  output logic [7:0]  ambient,

  output logic        hist_error_inc
);

  // ----------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------

  logic       take;
  logic       open_next;
  logic [3:0] beat;
  logic [3:0] beat_next;
  logic [5:0] column;
  logic [5:0] column_next;
  logic       stray_counts;
  logic       stray_counts_next;
  logic       error_now;
  logic       error_twice;

  logic       word_next;
  logic       complete_next;
  logic       eof_next;
  logic       break_next;
  logic       start_next;
  logic       empty_next;
  logic       cut_next;
  logic       abort_next;

  assign take = hist_valid & take_ready;

  always_comb begin
    open_next         = frame_open;
    beat_next         = beat;
    column_next       = column;
    stray_counts_next = stray_counts;
    word_next         = 1'b0;
    complete_next     = 1'b0;
    eof_next          = 1'b0;
    break_next        = 1'b0;
    start_next        = 1'b0;
    empty_next        = 1'b0;
    cut_next          = 1'b0;
    abort_next        = 1'b0;
    error_now         = 1'b0;
    error_twice       = 1'b0;

    if (take & hist_sof) begin
      // A new frame always starts here and cuts an open one
      start_next        = 1'b1;
      cut_next          = frame_open;
      abort_next        = frame_open & (beat != 4'd0);
      error_now         = frame_open;
      stray_counts_next = 1'b0;
      column_next       = 6'd0;
      if (hist_eof) begin
        empty_next  = 1'b1;
        open_next   = 1'b0;
        error_twice = frame_open;
        error_now   = 1'b1;
      end else begin
        open_next = 1'b1;
        word_next = 1'b1;
        beat_next = 4'd1;
      end
    end else if (take & frame_open) begin
      if (hist_eof) begin
        open_next = 1'b0;
        if (beat == 4'd15) begin
          word_next         = 1'b1;
          complete_next     = 1'b1;
          eof_next          = (column == 6'd63);
          break_next        = (column != 6'd63);
          error_now         = (column != 6'd63);
          stray_counts_next = (column == 6'd63);
        end else begin
          cut_next   = 1'b1;
          abort_next = (beat != 4'd0);
          error_now  = 1'b1;
        end
      end else begin
        word_next     = 1'b1;
        complete_next = (beat == 4'd15);
        beat_next     = beat + 4'd1;
        if (beat == 4'd15) begin
          column_next = column + 6'd1;
        end
      end
    end else if (take) begin
      // Stray beat between frames
      error_now         = stray_counts;
      stray_counts_next = 1'b0;
    end
  end

  assign take_sof      = take & hist_sof;
  assign take_any      = take;
  assign take_complete = complete_next;
  assign boundary_now  = ~frame_open | (beat == 4'd0);
  assign boundary_next = ~open_next | (beat_next == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      beat         <= '0;
      column       <= '0;
      stray_counts <= 1'b0;
    end else begin
      frame_open   <= open_next;
      beat         <= beat_next;
      column       <= column_next;
      stray_counts <= stray_counts_next;
    end
  end

  // ----------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------

  logic [63:0] port_data;
  logic        error_again;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      word_index     <= '0;
      word_complete  <= 1'b0;
      word_eof       <= 1'b0;
      word_break     <= 1'b0;
      frame_start    <= 1'b0;
      frame_empty    <= 1'b0;
      frame_cut      <= 1'b0;
      slot_abort     <= 1'b0;
      hist_error_inc <= 1'b0;
      error_again    <= 1'b0;
    end else begin
      word_valid     <= word_next;
      word_index     <= hist_sof ? 4'd0 : beat;
      word_complete  <= complete_next;
      word_eof       <= eof_next;
      word_break     <= break_next;
      frame_start    <= start_next;
      frame_empty    <= empty_next;
      frame_cut      <= cut_next;
      slot_abort     <= abort_next;
      hist_error_inc <= error_now | error_again;
      error_again    <= error_twice;
    end
  end

  // Data registers without reset, read only behind the word flags
  always_ff @(posedge clk) begin
    if (take) begin
      port_data <= hist_data;
    end
  end

  // ----------------------------------------------------------------
  // Spine and bypass data
  // ----------------------------------------------------------------

  logic [63:0] bypass_stage;

  always_ff @(posedge clk) begin
    write_data   <= port_data;
    bypass_stage <= write_data;
    bypass_data  <= bypass_stage;
  end

  // ----------------------------------------------------------------
  // Ambient estimate
  // ----------------------------------------------------------------

  logic [10:0] group_sum;
  logic [10:0] group_sum_next;
  logic        group_valid;
  logic        group_first;
  logic [10:0] minimum;

  always_comb begin
    group_sum_next = '0;
    for (int i = 0; i < 8; i++) begin
      group_sum_next = group_sum_next + {3'd0, port_data[8*i +: 8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
    end else begin
      group_valid <= word_valid;
      group_first <= word_valid & (word_index == 4'd0);
    end
  end

  // Sums and minimum without reset, read only after a pixel completes
  always_ff @(posedge clk) begin
    if (word_valid) begin
      group_sum <= group_sum_next;
    end
    if (group_valid) begin
      if (group_first || (group_sum < minimum)) begin
        minimum <= group_sum;
      end
    end
  end

  assign ambient = minimum[10:3];

endmodule

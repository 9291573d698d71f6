// ----------------------------------------------------------------
// psr_sequencer.sv  Slot schedule, gather control and judgement context
// ----------------------------------------------------------------
module psr_sequencer #(
  parameter int unsigned WINDOW_HALF_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ingress, port view of the current cycle
  input  logic                 take_sof,
  input  logic                 take_complete,
  input  logic                 frame_open,
  input  logic                 boundary_now,
  input  logic                 boundary_next,
  input  logic                 take_any,
  output logic                 hist_ready,
  output logic                 take_ready,

  // Ingress, classified beat
  input  logic                 word_valid,
  input  logic [3:0]           word_index,
  input  logic                 word_complete,
  input  logic                 word_eof,
  input  logic                 word_break,
  input  logic                 frame_cut,
  input  logic                 frame_start,
  input  logic                 slot_abort,

  // Result reservation
  input  logic                 can_reserve,
  output logic                 reserve,

  // Candidate store
  output logic                 slot_advance,
  output logic [11:0]          slot_count,
  input  logic [63:0]          list_data,
  input  logic                 list_present,

  // Threshold set from the register block
  input  logic [10:0]          set_adj,
  input  logic [10:0]          set_diag,
  input  logic [3:0]           set_min,

  // Tiles, spine stage
  output logic [11:0]          tile_enable,
  output logic [11:0]          tile_write,
  output logic [11:0][7:0]     tile_addr,
  output logic [11:0]          tile_window,
  output logic [11:0]          tile_diagonal,
  output logic                 word_last,

  // Tiles, later stages
  output logic                 word_first,
  output logic [3:0]           capture_enable,
  output logic [3:0][3:0]      capture_select,
  output logic                 product_load,
  output logic [3:0][2:0]      bins_in_window,
  output logic                 difference_load,
  output logic                 decision_load,
  output logic [10:0]          thresh_adj,
  output logic [10:0]          thresh_diag,
  output logic [11:0]          ambient_write,
  output logic [3:0]           ambient_index,
  input  logic [11:0][7:0]     ambient_selected,

  // Judgement
  output logic                 judge_valid,
  output logic [11:0]          present,
  output logic [3:0]           cand_valid,
  output logic [3:0]           min_support,
  output logic [3:0][15:0]     entry,
  output logic                 missing,
  output logic [5:0]           column,
  output logic [7:0]           ambient_centre,
  output logic                 result_sof,
  output logic                 result_eof,
  output logic                 missing_inc
);

  localparam int unsigned LAG = 65;

  localparam logic [1:0] CODE_EMPTY = 2'b00;
  localparam logic [1:0] CODE_CONT  = 2'b01;
  localparam logic [1:0] CODE_BREAK = 2'b10;
  localparam logic [1:0] CODE_EOF   = 2'b11;

  // ----------------------------------------------------------------
  // Slot position
  // ----------------------------------------------------------------

  // Every complete pixel and every timer slot with no frame open takes one
  // line-buffer place, so a pixel is written 65 places after the one judged
  // in its slot and the gather never reads the macro being written. A timer
  // slot while a frame is open takes no place. It judges a pixel of an ended
  // frame ahead of its place, and the pixel slots that follow judge nothing
  // until the written place is 65 ahead of the judged one again.
  logic [11:0] slot_now;
  logic [1:0]  block_now;
  logic        slot_step;
  logic [6:0]  ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_now  <= '0;
      block_now <= '0;
    end else if (slot_step) begin
      slot_now <= slot_now + 12'd1;
      if (slot_now[5:0] == 6'd63) begin
        block_now <= (block_now == 2'd2) ? 2'd0 : block_now + 2'd1;
      end
    end
  end

  assign slot_count = slot_now;

  // ----------------------------------------------------------------
  // Slot record window
  // ----------------------------------------------------------------

  // code[i] describes slot slot_now - i. The slot 65 back is the pixel
  // judged next.
  logic [1:0]  code [1:LAG];
  logic [1:0]  code_judged;
  logic [1:0]  code_newest;
  logic [1:0]  code_older [2:LAG];
  logic [1:0]  code_in;
  logic        record_pixel;
  logic        record_timer;
  logic        window_clk;
  logic [5:0]  judge_x;
  logic        judge_first_line;

  assign code_in   = word_eof   ? CODE_EOF
                   : word_break ? CODE_BREAK
                   : record_pixel ? CODE_CONT
                   : CODE_EMPTY;
  assign slot_step = record_pixel | record_timer;

  psr_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (slot_step),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 2; i <= LAG; i++) begin
        code_older[i] <= CODE_EMPTY;
      end
    end else begin
      code_older[2] <= code_newest;
      for (int i = 3; i <= LAG; i++) begin
        code_older[i] <= code_older[i-1];
      end
    end
  end

  // The newest record also takes the break of a frame cut short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_newest <= CODE_EMPTY;
    end else if (slot_step) begin
      code_newest <= code_in;
    end else if (frame_cut && code_newest == CODE_CONT) begin
      code_newest <= CODE_BREAK;
    end
  end

  always_comb begin
    code[1] = code_newest;
    for (int i = 2; i <= LAG; i++) begin
      code[i] = code_older[i];
    end
  end

  // Place of the judged pixel in its frame
  logic judge_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_x          <= '0;
      judge_first_line <= 1'b1;
    end else if (judge_step) begin
      if (code_judged == CODE_CONT) begin
        judge_x          <= judge_x + 6'd1;
        judge_first_line <= judge_first_line & (judge_x != 6'd63);
      end else begin
        judge_x          <= '0;
        judge_first_line <= 1'b1;
      end
    end
  end

  logic [LAG:1] is_pixel;
  logic [LAG:1] is_cont;
  logic         run_to_3;
  logic         run_to_2;
  logic         run_to_1;
  logic         pending;

  for (genvar i = 1; i <= LAG; i++) begin : g_code
    assign is_pixel[i] = (code[i] != CODE_EMPTY);
    assign is_cont[i]  = (code[i] == CODE_CONT);
  end

  assign pending  = |is_pixel;

  // Record of the next pixel to judge, ahead places after the usual one
  logic [LAG:1] is_end;

  always_comb begin
    code_judged = CODE_EMPTY;
    for (int i = 1; i <= LAG; i++) begin
      if (ahead == 7'(LAG - i)) begin
        code_judged = code[i];
      end
    end
  end

  for (genvar i = 1; i <= LAG; i++) begin : g_end
    assign is_end[i] = code[i][1];
  end

  // Below a pixel judged ahead, only the left neighbour one place ahead
  // can already be written
  always_comb begin
    run_to_3 = 1'b0;
    run_to_2 = 1'b0;
    run_to_1 = 1'b0;
    if (ahead == 7'd0) begin
      run_to_3 = &is_cont[LAG:3];
      run_to_2 = run_to_3 & is_cont[2];
      run_to_1 = run_to_2 & is_cont[1];
    end else if (ahead == 7'd1) begin
      run_to_3 = &is_cont[LAG-1:2];
    end
  end

  // ----------------------------------------------------------------
  // Slot control
  // ----------------------------------------------------------------

  logic       pixel_slot;
  logic       slot_judge;
  logic       restart;
  logic       held;
  logic       timer_go;
  logic       timer_slot;
  logic [3:0] timer_word;
  logic [3:0] timer_left;
  logic       ready_q;
  logic       context_last;
  logic       timer_open;
  logic       slot_moved;

  logic       start_pixel;
  logic       slot_start;
  logic       redo;
  logic       judge_now;
  logic       aborted_judge;
  logic       issue;
  logic [3:0] issue_word;
  logic       issue_write;
  logic       issue_last;
  logic       judge_sof;
  logic       context_now;

  assign start_pixel   = word_valid & (word_index == 4'd0);
  assign slot_start    = start_pixel | timer_go;
  assign aborted_judge = slot_abort & pixel_slot & slot_judge;
  assign redo          = slot_start & (restart | (slot_abort & slot_moved));
  assign judge_now     = redo     ? (held | aborted_judge)
                       : timer_go ? (code_judged != CODE_EMPTY)
                       : (ahead == 7'd0) & is_pixel[LAG];
  assign judge_sof     = judge_now & (judge_x == 6'd0) & judge_first_line;
  assign context_now   = (slot_start & judge_now & ~redo) ? ~context_last : context_last;

  assign issue       = word_valid | timer_go | timer_slot;
  assign issue_word  = word_valid ? word_index : timer_word;
  assign issue_write = word_valid;
  assign issue_last  = issue & (issue_word == 4'd15) & (slot_start ? judge_now : slot_judge);

  assign record_pixel = word_valid & word_complete;
  assign record_timer = timer_go & ~timer_open;
  assign judge_step   = (record_pixel & slot_moved) | timer_go;

  assign reserve      = slot_start & judge_now & ~redo;
  assign slot_advance = slot_start & ~redo & (timer_go | (ahead == 7'd0));
  assign missing_inc  = reserve & ~list_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (timer_go & timer_open & ~redo) begin
      ahead <= ahead + 7'd1;
    end else if (record_pixel & ~slot_moved) begin
      ahead <= ahead - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_slot   <= 1'b0;
      slot_judge   <= 1'b0;
      slot_moved   <= 1'b0;
      restart      <= 1'b0;
      held         <= 1'b0;
      timer_slot   <= 1'b0;
      timer_word   <= '0;
      context_last <= 1'b0;
    end else begin
      if (slot_start) begin
        pixel_slot   <= start_pixel;
        slot_judge   <= judge_now;
        slot_moved   <= slot_advance | redo;
        restart      <= 1'b0;
        held         <= 1'b0;
        context_last <= context_now;
      end else if (slot_abort) begin
        pixel_slot <= 1'b0;
        restart    <= slot_moved;
        held       <= aborted_judge;
      end else if (record_pixel) begin
        pixel_slot <= 1'b0;
      end
      if (timer_go) begin
        timer_slot <= 1'b1;
        timer_word <= 4'd1;
      end else if (timer_slot) begin
        timer_slot <= (timer_word != 4'd15);
        timer_word <= timer_word + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Histogram ready and timer slots
  // ----------------------------------------------------------------

  logic       timer_start;
  logic [3:0] timer_left_next;
  logic       shift_ahead;
  logic       next_judged;
  logic       held_next;
  logic       ready_next;

  // Judged place of a slot that starts in the next cycle, counted back from
  // the newest record before this cycle's shift
  logic [6:0] timer_place;
  logic       timer_judged;
  logic       ended_pending;

  assign timer_place = (record_pixel & slot_moved) ? 7'(LAG - 1) : 7'(LAG) - ahead;

  always_comb begin
    timer_judged  = 1'b0;
    ended_pending = 1'b0;
    for (int i = 1; i <= LAG; i++) begin
      if (timer_place == 7'(i)) begin
        timer_judged = is_pixel[i];
      end
      if (7'(i) <= timer_place) begin
        ended_pending = ended_pending | is_end[i];
      end
    end
  end

  // A slot boundary with no pixel begun starts a timer slot. With no frame
  // open it runs while a judgement is pending. With a frame open it runs
  // only for pixels of an ended frame, and a beat taken in that cycle
  // starts a pixel slot instead.
  assign timer_start     = (timer_left == 4'd0) & take_ready & (~timer_judged | can_reserve)
                         & (frame_open ? boundary_now & ~take_any & ended_pending
                                       : ~take_sof & (pending | record_pixel));
  assign timer_left_next = timer_start ? 4'd15
                         : (timer_left != 4'd0) ? timer_left - 4'd1
                         : 4'd0;

  // Record that moves into the judged place before the next slot can start
  assign shift_ahead = record_pixel | take_complete;
  assign next_judged = (ahead == {6'd0, shift_ahead & ~slot_moved})
                     & (shift_ahead ? is_pixel[LAG-1] : is_pixel[LAG]);
  assign held_next   = (held & ~slot_start) | (aborted_judge & ~slot_start);

  // The reservation count only falls until this block reserves again, so
  // the value seen now holds for the next slot start.
  assign ready_next = (timer_left_next == 4'd0)
                    & (~boundary_next | ~next_judged | held_next | can_reserve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b1;
      timer_go   <= 1'b0;
      timer_open <= 1'b0;
      timer_left <= '0;
    end else begin
      ready_q    <= ready_next;
      timer_go   <= timer_start;
      timer_left <= timer_left_next;
      if (timer_start) begin
        timer_open <= frame_open;
      end
    end
  end

  // Ready rises in the first cycle after the synchronised reset ends. The
  // accept logic uses the register alone, which keeps the reset net out of
  // the port path. Every flop is held in reset while the two differ.
  assign hist_ready = ready_q & rst_n;
  assign take_ready = ready_q;

  // ----------------------------------------------------------------
  // Neighbour places
  // ----------------------------------------------------------------

  // Neighbours by row (0 below, 1 same line, 2 above) and bank offset
  // (0 right, 2 left, 3 same column) from the slot being written
  logic [2:0][3:0] neighbour;
  logic            bypass_present;

  assign bypass_present = run_to_1 & start_pixel & ~frame_start & (judge_x != 6'd63);

  always_comb begin
    neighbour       = '0;
    neighbour[2][2] = ~judge_first_line & (judge_x != 6'd0);
    neighbour[2][3] = ~judge_first_line;
    neighbour[2][0] = ~judge_first_line & (judge_x != 6'd63);
    neighbour[1][2] = (judge_x != 6'd0);
    neighbour[1][0] = (judge_x != 6'd63) & (code_judged == CODE_CONT);
    neighbour[0][2] = (judge_x != 6'd0) & run_to_3;
    neighbour[0][3] = run_to_2;
    neighbour[0][0] = bypass_present;
  end

  logic [11:0]      decode_read;
  logic [11:0]      decode_write;
  logic [11:0]      decode_window;
  logic [11:0]      decode_diagonal;
  logic [11:0][3:0] decode_index;
  logic [3:0]       decode_centre;
  logic [3:0]       column_left;
  logic [3:0]       column_same;

  // Word group of the places one and two slots back
  function automatic logic [3:0] group_back(input logic [5:0] place, input logic [5:0] back);
    logic [5:0] earlier;
    earlier = place - back;
    return 4'(earlier >> 2);
  endfunction

  // Place 65 after the judged one, written by a pixel slot
  logic [6:0] place_written;
  logic [1:0] block_written;

  assign place_written = {1'b0, slot_now[5:0]} + (timer_go ? ahead : 7'd0);
  assign block_written = ~place_written[6] ? block_now
                       : (block_now == 2'd2) ? 2'd0 : block_now + 2'd1;

  assign column_left = group_back(place_written[5:0], 6'd2);
  assign column_same = group_back(place_written[5:0], 6'd1);

  always_comb begin
    decode_centre = '0;
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] offset;
        logic [1:0] wrap;
        logic [1:0] row;
        logic       own;
        logic       seen;
        offset = 2'(b) - place_written[1:0];
        wrap   = 2'd0;
        if (offset == 2'd2) begin
          wrap = {1'b0, (place_written[5:1] == 5'd0)};
        end
        if (offset == 2'd3) begin
          wrap = {1'b0, (place_written[5:0] == 6'd0)};
        end
        row = 2'((6 + int'(block_written) - s - int'(wrap)) % 3);
        own  = (row == 2'd1) & (offset == 2'd3);
        seen = (offset != 2'd1) & ~own & neighbour[row][offset];
        decode_write[4*s+b]    = (row == 2'd0) & (offset == 2'd0);
        decode_window[4*s+b]   = judge_now & seen;
        decode_read[4*s+b]     = judge_now & seen & ~decode_write[4*s+b];
        decode_diagonal[4*s+b] = (row != 2'd1) & (offset != 2'd3);
        if (offset == 2'd2) begin
          decode_index[4*s+b] = column_left;
        end else if (offset == 2'd3) begin
          decode_index[4*s+b] = column_same;
        end else begin
          decode_index[4*s+b] = place_written[5:2];
        end
        if (own) begin
          decode_centre = 4'(4*s+b);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Spine stage
  // ----------------------------------------------------------------

  logic [11:0]      slot_read;
  logic [11:0]      slot_write;
  logic [11:0]      slot_window;
  logic [11:0][3:0] slot_index;
  logic             spine_strobe;
  logic             spine_write;
  logic             spine_judge;
  logic             spine_context;
  logic [3:0]       spine_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read     <= '0;
      slot_write    <= '0;
      slot_window   <= '0;
      slot_index    <= '0;
      tile_diagonal <= '0;
      spine_strobe  <= 1'b0;
      spine_write   <= 1'b0;
      spine_judge   <= 1'b0;
      spine_context <= 1'b0;
      spine_word    <= '0;
      word_last     <= 1'b0;
    end else begin
      if (slot_start) begin
        slot_read     <= decode_read;
        slot_write    <= decode_write;
        slot_window   <= decode_window;
        slot_index    <= decode_index;
        tile_diagonal <= decode_diagonal;
      end
      spine_strobe  <= issue;
      spine_write   <= issue_write;
      spine_judge   <= issue & (slot_start ? judge_now : slot_judge);
      spine_context <= context_now;
      spine_word    <= issue_word;
      word_last     <= issue_last;
    end
  end

  for (genvar t = 0; t < 12; t++) begin : g_tile_access
    assign tile_enable[t] = spine_strobe & (slot_read[t] | (slot_write[t] & spine_write));
    assign tile_write[t]  = spine_strobe & slot_write[t] & spine_write;
    assign tile_window[t] = spine_strobe & slot_window[t];
    assign tile_addr[t]   = {slot_index[t], spine_word};
  end

  // ----------------------------------------------------------------
  // Judgement contexts
  // ----------------------------------------------------------------

  // Two contexts alternate between gathers, so one gather can start
  // while the previous one is still in its decision stages.
  logic [1:0][63:0] context_list;
  logic [1:0]       context_missing;
  logic [1:0][5:0]  context_column;
  logic [1:0]       context_sof;
  logic [1:0]       context_eof;
  logic [1:0][11:0] context_present;
  logic [1:0][3:0]  context_centre;
  logic [1:0][7:0]  context_ambient;
  logic [1:0][10:0] context_adj;
  logic [1:0][10:0] context_diag;
  logic [1:0][3:0]  context_min;
  logic [10:0]      frame_adj;
  logic [10:0]      frame_diag;
  logic [3:0]       frame_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_adj  <= '0;
      frame_diag <= '0;
      frame_min  <= '0;
    end else if (slot_start & judge_sof & ~redo) begin
      frame_adj  <= set_adj;
      frame_diag <= set_diag;
      frame_min  <= set_min;
    end
  end

  // Context fields without reset, read only for a gather that loaded them
  always_ff @(posedge clk) begin
    if (slot_start & judge_now) begin
      context_present[context_now] <= decode_window;
      context_centre[context_now]  <= decode_centre;
    end
    if (slot_start & judge_now & ~redo) begin
      context_list[context_now]    <= list_present ? list_data : 64'd0;
      context_missing[context_now] <= ~list_present;
      context_column[context_now]  <= judge_x;
      context_sof[context_now]     <= judge_sof;
      context_eof[context_now]     <= (code_judged == CODE_EOF);
      context_adj[context_now]     <= judge_sof ? set_adj  : frame_adj;
      context_diag[context_now]    <= judge_sof ? set_diag : frame_diag;
      context_min[context_now]     <= judge_sof ? set_min  : frame_min;
    end
  end

  // ----------------------------------------------------------------
  // Word pipeline behind the spine
  // ----------------------------------------------------------------

  logic       read_valid;
  logic [3:0] read_word;
  logic       read_last;
  logic       read_context;
  logic       capture_valid;
  logic [3:0] capture_word;
  logic       capture_last;
  logic       capture_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      read_word       <= '0;
      read_last       <= 1'b0;
      read_context    <= 1'b0;
      capture_valid   <= 1'b0;
      capture_word    <= '0;
      capture_last    <= 1'b0;
      capture_context <= 1'b0;
      word_first      <= 1'b0;
    end else begin
      read_valid      <= spine_judge;
      read_word       <= spine_word;
      read_last       <= word_last;
      read_context    <= spine_context;
      capture_valid   <= read_valid;
      capture_word    <= read_word;
      capture_last    <= read_last;
      capture_context <= read_context;
      word_first      <= read_valid & (read_word == 4'd0);
    end
  end

  // Candidate places from the list of the word's context
  logic [3:0][3:0]      candidate_word;
  logic [3:0][3:0]      candidate_place;
  logic [3:0][2:0]      candidate_bins;

  // Bins past 127 - W complete at word 15 in the extra sums 8 and up
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [6:0] bin;
      logic [7:0] shifted;
      logic [3:0] word;
      logic [3:0] place;
      logic [2:0] below;
      logic [2:0] above;
      bin     = context_list[capture_context][16*k+8 +: 7];
      shifted = {1'b0, bin} + 8'(WINDOW_HALF_WIDTH);
      word    = shifted[7] ? 4'd15 : shifted[6:3];
      place   = {shifted[7], shifted[2:0]};
      below   = (bin < 7'(WINDOW_HALF_WIDTH)) ? bin[2:0] : 3'(WINDOW_HALF_WIDTH);
      above   = (bin > 7'(127 - WINDOW_HALF_WIDTH)) ? 3'(7'd127 - bin) : 3'(WINDOW_HALF_WIDTH);
      candidate_word[k]  = word;
      candidate_place[k] = place;
      candidate_bins[k]  = 3'd1 + below + above;
    end
  end

  // ----------------------------------------------------------------
  // Decision pipeline
  // ----------------------------------------------------------------

  // Last words of two gathers are at least 16 cycles apart, so one context
  // pointer serves every stage after the window sums
  logic       end_context;
  logic [2:0] late_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable  <= '0;
      capture_select  <= '0;
      product_load    <= 1'b0;
      bins_in_window  <= '0;
      end_context     <= 1'b0;
      difference_load <= 1'b0;
      decision_load   <= 1'b0;
      thresh_adj      <= '0;
      thresh_diag     <= '0;
      late_valid      <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        capture_enable[k] <= capture_valid & (capture_word == candidate_word[k]);
      end
      capture_select  <= candidate_place;
      product_load    <= capture_valid & capture_last;
      if (capture_valid & capture_last) begin
        bins_in_window <= candidate_bins;
        end_context    <= capture_context;
      end
      difference_load <= product_load;
      decision_load   <= difference_load;
      if (difference_load) begin
        thresh_adj  <= context_adj[end_context];
        thresh_diag <= context_diag[end_context];
      end
      late_valid <= {late_valid[1:0], decision_load};
    end
  end

  // Ambient of the judged pixel, from its own tile
  always_ff @(posedge clk) begin
    if (product_load) begin
      context_ambient[end_context] <= ambient_selected[context_centre[end_context]];
    end
  end

  // Support count samples one cycle after the tiles decide, which pads the
  // judgement to its fixed latency
  assign judge_valid = late_valid[2];
  assign present     = context_present[end_context];
  assign min_support = context_min[end_context];
  for (genvar k = 0; k < 4; k++) begin : g_valid
    assign cand_valid[k] = context_list[end_context][16*k+15];
  end

  // Ranking samples the list and sideband one cycle later
  assign entry          = context_list[end_context];
  assign missing        = context_missing[end_context];
  assign column         = context_column[end_context];
  assign ambient_centre = context_ambient[end_context];
  assign result_sof     = context_sof[end_context];
  assign result_eof     = context_eof[end_context];

  // ----------------------------------------------------------------
  // Ambient write of the completed pixel
  // ----------------------------------------------------------------

  logic        complete_stage;
  logic [3:0]  complete_tile;
  logic [3:0]  complete_index;
  logic [11:0] write_tile;

  always_comb begin
    write_tile = '0;
    for (int t = 0; t < 12; t++) begin
      write_tile[t] = complete_stage & (complete_tile == 4'(t));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_stage <= 1'b0;
      complete_tile  <= '0;
      complete_index <= '0;
      ambient_write  <= '0;
      ambient_index  <= '0;
    end else begin
      complete_stage <= record_pixel;
      if (record_pixel) begin
        complete_tile  <= {block_now, slot_now[1:0]};
        complete_index <= slot_now[5:2];
      end
      ambient_write <= write_tile;
      ambient_index <= complete_index;
    end
  end

endmodule

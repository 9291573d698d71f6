// ----------------------------------------------------------------
// psr_cand_store.sv  Candidate port, list store and prefetch
// ----------------------------------------------------------------
module psr_cand_store (
  input  logic        clk,
  input  logic        rst_n,

  // Port
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,
  input  logic        cand_sof,

  // Histogram frames, seen with the classified beat
  input  logic        frame_start,
  input  logic        frame_empty,
  input  logic        frame_cut,
  input  logic        frame_done,
  input  logic        pixel_done,
  input  logic [11:0] slot_count,

  // Judgement
  input  logic        slot_advance,
  output logic [63:0] list_data,
  output logic        list_present,

  output logic        cand_error_inc
);

  // Lists are kept by slot number, entry slot mod 128. A slot holds a list
  // when it lies in the range of the open run or its entry is flagged for a
  // closed run.

  // Slot a comes before slot b, both within a store length of the judged
  // slot. Only the sign of the distance is read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic earlier_than(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] distance;
    distance = a - b;
    return distance[11];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ----------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------

  logic        ready_q;
  logic        take;
  logic        hold;
  logic        port_valid;
  logic        port_sof;
  logic [63:0] port_data;
  logic        list_valid;
  logic        list_sof;
  logic [63:0] list_word;

  // The reset only gates the port output, as for hist_ready. Ready is never
  // high while a list is held, so it alone loads the port register.
  assign take       = cand_valid & ready_q;
  assign cand_ready = ready_q & rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
    end else begin
      port_valid <= take | hold;
      if (ready_q) begin
        port_sof <= cand_sof;
      end
    end
  end

  // No reset, read only behind port_valid
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= cand_data;
    end
  end

  // A held list is paired in a later cycle
  assign list_valid = port_valid & ~hold;
  assign list_sof   = port_sof;
  assign list_word  = port_data;

  // ----------------------------------------------------------------
  // Distances from the judged slot
  // ----------------------------------------------------------------

  // Slot numbers wrap, so they are compared directly only where both lie
  // within a store length of the judged slot. Places that can fall any
  // distance behind it keep a saturating distance instead, and limits keep
  // a flag once the judgement has passed them.
  localparam int unsigned DISTANCE_BITS = 20;

  logic [11:0] judge;

  typedef logic signed [DISTANCE_BITS-1:0] distance_t;

  localparam distance_t DISTANCE_MIN = {1'b1, {(DISTANCE_BITS-1){1'b0}}};
  localparam distance_t DISTANCE_MAX = {1'b0, {(DISTANCE_BITS-1){1'b1}}};

  // A distance that reached the lower end stays there, so a list source
  // that far behind is taken as late up to its next cand_sof
  function automatic distance_t distance_step(input distance_t value, input logic up,
                                              input logic down);
    distance_t result;
    result = value;
    if (value != DISTANCE_MIN) begin
      if (up & ~down & (value != DISTANCE_MAX)) begin
        result = value + distance_t'(1);
      end else if (down & ~up) begin
        result = value - distance_t'(1);
      end
    end
    return result;
  endfunction

  function automatic distance_t near_distance(input logic [11:0] slot);
    logic signed [11:0] difference;
    difference = $signed(slot - judge);
    return distance_t'(difference);
  endfunction

  // Judged slot reaches a limit in this cycle
  function automatic logic limit_reached(input logic [11:0] limit_slot);
    return slot_advance & (judge + 12'd1 == limit_slot);
  endfunction

  // ----------------------------------------------------------------
  // Histogram frame of the open candidate frame
  // ----------------------------------------------------------------

  logic        any_frame;
  logic [11:0] frame_first;
  distance_t   first_distance;
  logic        frame_paired;
  logic        frame_pixels;
  logic        frame_ended;
  logic [11:0] frame_limit;
  logic        frame_passed;
  logic        end_now;
  logic [11:0] limit_now;
  logic        ended_seen;
  logic [11:0] limit_seen;
  logic        passed_seen;
  logic        pixels_seen;

  // A frame ends after its last complete pixel
  assign end_now     = frame_cut | frame_done;
  assign limit_now   = frame_done ? slot_count + 12'd1 : slot_count;
  assign ended_seen  = frame_ended | end_now;
  assign limit_seen  = end_now ? limit_now : frame_limit;
  assign passed_seen = ~end_now & frame_passed;
  assign pixels_seen = frame_pixels | pixel_done;

  // ----------------------------------------------------------------
  // Open run of lists
  // ----------------------------------------------------------------

  logic        run_open;
  logic        run_current;
  logic [11:0] run_next;
  distance_t   run_distance;
  logic        run_extra;
  logic        run_limited;
  logic [11:0] run_limit;
  logic        run_passed;
  logic [11:0] run_low;
  logic [11:0] run_high;

  logic        open_new;
  logic        close_run;
  logic        second_sof;
  logic        in_run;
  logic [11:0] list_slot;
  distance_t   list_distance;
  logic        limited;
  logic [11:0] limit;
  logic        limit_passed;
  logic        extra;
  logic        late;
  logic        store;

  assign second_sof = list_valid & list_sof & any_frame & frame_paired;
  assign open_new   = list_valid & list_sof & any_frame & ~frame_paired;
  assign close_run  = list_valid & list_sof;
  assign in_run     = open_new | (list_valid & ~list_sof & run_open);

  assign list_slot     = open_new ? frame_first : run_next;
  assign list_distance = open_new ? first_distance : run_distance;
  assign limited       = open_new ? ended_seen : (run_limited | (run_current & end_now));
  assign limit         = open_new ? limit_seen : ((run_current & end_now) ? limit_now : run_limit);
  assign limit_passed  = open_new ? passed_seen : (~(run_current & end_now) & run_passed);

  // Late when the gather of its place has started. Past the end of its
  // frame once the limit is passed, or by a near compare while the list
  // lies within a store length of the judged slot. A run that has gone past
  // its limit stays there.
  logic first_extra;
  logic next_extra;
  logic beyond_limit;

  assign late         = list_distance[DISTANCE_BITS-1];
  assign beyond_limit = ~late & (list_distance >= near_distance(limit));
  assign first_extra  = ended_seen & ~pixels_seen;
  assign next_extra   = run_extra | (limited & (limit_passed | beyond_limit));

  assign extra = open_new ? first_extra : next_extra;
  assign store = in_run & ~extra & ~late;

  // The range of stored lists is cut to the judged slot as the judgement
  // passes it, so it always lies within a store length of the judged slot
  logic range_passed;
  logic run_empty;

  assign range_passed = ~earlier_than(judge, run_high);
  assign run_empty    = range_passed | (run_low == run_high) | open_new;

  logic [11:0] range_low;
  logic [11:0] range_high;

  always_comb begin
    range_low  = earlier_than(run_low, judge) ? judge : run_low;
    range_high = range_passed ? judge : run_high;
    if (open_new | (in_run & late)) begin
      range_low  = judge;
      range_high = judge;
    end
    if (store) begin
      range_low  = run_empty ? list_slot : range_low;
      range_high = list_slot + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_frame      <= 1'b0;
      frame_first    <= '0;
      first_distance <= '0;
      frame_paired   <= 1'b0;
      frame_pixels   <= 1'b0;
      frame_ended    <= 1'b0;
      frame_limit    <= '0;
      frame_passed   <= 1'b0;
      run_open       <= 1'b0;
      run_current    <= 1'b0;
      run_next       <= '0;
      run_distance   <= '0;
      run_extra      <= 1'b0;
      run_limited    <= 1'b0;
      run_limit      <= '0;
      run_passed     <= 1'b0;
      run_low        <= '0;
      run_high       <= '0;
      cand_error_inc <= 1'b0;
    end else begin
      cand_error_inc <= second_sof;

      // Candidate side. A run closed by a second cand_sof keeps its range
      // until the next run opens.
      if (close_run) begin
        run_open <= open_new;
      end
      if (open_new) begin
        frame_paired <= 1'b1;
        run_current  <= 1'b1;
        run_extra    <= first_extra;
      end else if (in_run & extra) begin
        run_extra <= 1'b1;
      end
      if (in_run) begin
        run_next     <= list_slot + 12'd1;
        run_distance <= distance_step(list_distance, 1'b1, slot_advance);
        run_limited  <= limited;
        run_limit    <= limit;
        run_passed   <= limited & (limit_passed | limit_reached(limit));
      end else begin
        run_distance <= distance_step(run_distance, 1'b0, slot_advance);
        if (run_current & end_now) begin
          run_limited <= 1'b1;
          run_limit   <= limit_now;
          run_passed  <= limit_reached(limit_now);
        end else begin
          run_passed <= run_passed | (run_limited & limit_reached(run_limit));
        end
      end
      run_low  <= range_low;
      run_high <= range_high;

      // Histogram side, after the list of this cycle has been paired
      first_distance <= distance_step(first_distance, 1'b0, slot_advance);
      if (pixel_done) begin
        frame_pixels <= 1'b1;
      end
      if (end_now) begin
        frame_ended  <= 1'b1;
        frame_limit  <= limit_now;
        frame_passed <= limit_reached(limit_now);
      end else begin
        frame_passed <= frame_passed | (frame_ended & limit_reached(frame_limit));
      end
      if (frame_start) begin
        any_frame      <= 1'b1;
        frame_first    <= slot_count;
        first_distance <= distance_step(distance_t'({1'b0, slot_count - judge}), 1'b0, slot_advance);
        frame_paired   <= 1'b0;
        frame_pixels   <= 1'b0;
        frame_ended    <= frame_empty;
        frame_limit    <= slot_count;
        frame_passed   <= limit_reached(slot_count);
        run_current    <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Lists of closed runs
  // ----------------------------------------------------------------

  // A run that still holds lists for pending gathers hands them to one flag
  // per store entry when the next run opens. Its frame has ended by then,
  // so its limit is known. The flag of the judged entry clears as the
  // judgement moves on. run_low reaches the judged slot one cycle after the
  // judgement moves, so the flags start at the later of the two: an entry
  // already judged gets no flag.
  logic [127:0] closed_valid;
  logic         push;
  logic         run_filled;
  logic [11:0]  run_end;
  logic [11:0]  flag_low;
  logic [7:0]   run_size;

  assign run_end    = (run_limited && earlier_than(run_limit, run_high)) ? run_limit : run_high;
  assign run_filled = (run_high != run_low) & earlier_than(judge, run_high) & ~(run_limited & run_passed);
  assign push       = open_new & run_filled;
  assign flag_low   = earlier_than(run_low, judge) ? judge : run_low;
  assign run_size   = 8'(run_end - flag_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= '0;
    end else begin
      for (int e = 0; e < 128; e++) begin
        logic [6:0] offset;
        offset = 7'(e) - flag_low[6:0];
        if (slot_advance & (judge[6:0] == 7'(e))) begin
          closed_valid[e] <= 1'b0;
        end else if (push & ({1'b0, offset} < run_size)) begin
          closed_valid[e] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  logic             read_due;
  logic             read_now;
  logic [1:0][63:0] half_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here = store & (list_slot[6] == 1'(h));
    assign read_here  = read_now & (judge[6] == 1'(h));

    psr_sram_64x64 u_sram (
      .clk   (clk),
      .enable(write_here | read_here),
      .write (write_here),
      .addr  (write_here ? list_slot[5:0] : judge[5:0]),
      .wdata (list_word),
      .rdata (half_data[h])
    );
  end

  // ----------------------------------------------------------------
  // DOUT capture
  // ----------------------------------------------------------------

  // DOUT settles late in the cycle, so nothing stands in front of these
  // registers. DOUT changes only after a read, so they load every cycle.
  // No reset: they are read only behind read_held.
  logic [1:0][63:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= half_data;
  end

  // ----------------------------------------------------------------
  // Prefetch of the next judged list
  // ----------------------------------------------------------------

  logic read_done;
  logic read_held;
  logic read_half;
  logic list_fresh;
  logic list_bypass;

  // The port is closed for one cycle, so the read finds the macro free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge     <= 12'hFBF;
      read_due  <= 1'b0;
      read_now  <= 1'b0;
      read_done <= 1'b0;
      read_held <= 1'b0;
      read_half <= 1'b0;
    end else begin
      if (slot_advance) begin
        judge <= judge + 12'd1;
      end
      read_due  <= slot_advance;
      read_now  <= read_due;
      read_done <= read_now;
      read_held <= read_done;
      read_half <= judge[6];
    end
  end

  // A list stored for the judged slot goes straight to list_data. It must
  // not be overwritten by the older word still on its way from the macro.
  assign list_bypass = store & (list_slot == judge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_fresh <= 1'b0;
    end else if (slot_advance) begin
      list_fresh <= 1'b0;
    end else if (list_bypass) begin
      list_fresh <= 1'b1;
    end
  end

  // No reset, read only behind list_present
  always_ff @(posedge clk) begin
    if (list_bypass) begin
      list_data <= list_word;
    end else if (read_held && !list_fresh) begin
      list_data <= read_word[read_half];
    end
  end

  function automatic logic within_range(input logic [11:0] slot, input logic [11:0] low_end,
                                  input logic [11:0] high_end);
    logic [11:0] offset;
    logic [11:0] size;
    offset = slot - low_end;
    size   = high_end - low_end;
    return offset < size;
  endfunction

  // Lists stored ahead of a frame that then ended early are masked by its
  // limit
  assign list_present = (within_range(judge, run_low, run_high) & ~(run_limited & run_passed))
                      | closed_valid[judge[6:0]];

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------

  logic       full_held;
  logic       port_beyond;

  // The store is full when the next list would reach 128 slots past the
  // judged one. Ready is set from the registers alone, so a list taken in
  // the cycle the store fills lies beyond it and is held in the port
  // register until the judgement frees its entry. That list is never a
  // cand_sof list.
  function automatic logic beyond_store(input distance_t distance);
    logic past_limit;
    past_limit = run_extra
               | (run_limited & (run_passed | (distance >= near_distance(run_limit))));
    return run_open & ~past_limit & (distance >= distance_t'(128));
  endfunction

  assign full_held = beyond_store(run_distance + distance_t'(port_valid));

  // Whether the list in the port register lies beyond the store is found a
  // cycle ahead, which keeps the distance compares out of the write path.
  // The judgement only moves on meanwhile, so a list is at worst held one
  // cycle longer than needed.
  assign hold = port_valid & ~port_sof & (port_beyond | read_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= 1'b1;
      port_beyond <= 1'b0;
    end else begin
      ready_q     <= ~slot_advance & ~full_held & ~hold;
      port_beyond <= hold ? beyond_store(run_distance) : full_held;
    end
  end

endmodule

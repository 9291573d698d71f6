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
  input  logic [11:0] slot_count,

  // Judgement
  input  logic        slot_advance,
  output logic [63:0] list_data,
  output logic        list_present,

  output logic        cand_error_inc
);

  // Lists are kept by slot number, entry slot mod 128, and a slot holds a
  // list when it lies in one of the recorded ranges of written lists.
  localparam int unsigned QUEUE = 3;

  // Slot a comes before slot b, both within half the counter range. Only
  // the sign of the distance is read.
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
  // Histogram frame of the open candidate frame
  // ----------------------------------------------------------------

  logic        any_frame;
  logic [11:0] frame_first;
  logic        frame_paired;
  logic        frame_ended;
  logic [11:0] frame_limit;
  logic        end_now;
  logic [11:0] limit_now;
  logic        ended_seen;
  logic [11:0] limit_seen;

  // A frame ends after its last complete pixel
  assign end_now    = frame_cut | frame_done;
  assign limit_now  = frame_done ? slot_count + 12'd1 : slot_count;
  assign ended_seen = frame_ended | end_now;
  assign limit_seen = end_now ? limit_now : frame_limit;

  // ----------------------------------------------------------------
  // Open run of lists
  // ----------------------------------------------------------------

  logic        run_open;
  logic        run_current;
  logic [11:0] run_next;
  logic        run_limited;
  logic [11:0] run_limit;
  logic [11:0] run_low;
  logic [11:0] run_high;
  logic [11:0] judge;

  logic        open_new;
  logic        close_run;
  logic        second_sof;
  logic        in_run;
  logic [11:0] list_slot;
  logic        limited;
  logic [11:0] limit;
  logic        extra;
  logic        late;
  logic        store;

  assign second_sof = list_valid & list_sof & any_frame & frame_paired;
  assign open_new   = list_valid & list_sof & any_frame & ~frame_paired;
  assign close_run  = list_valid & list_sof;
  assign in_run     = open_new | (list_valid & ~list_sof & run_open);

  assign list_slot  = open_new ? frame_first : run_next;
  assign limited    = open_new ? ended_seen : (run_limited | (run_current & end_now));
  assign limit      = open_new ? limit_seen : ((run_current & end_now) ? limit_now : run_limit);

  // Past the end of its frame, or its gather has started. Both candidate
  // slots are compared in parallel to keep the write path short.
  logic first_late;
  logic next_late;
  logic first_extra;
  logic next_extra;
  logic run_passed;
  logic run_empty;

  assign first_late  = earlier_than(frame_first, judge);
  assign next_late   = earlier_than(run_next, judge);
  assign first_extra = frame_ended ? ~earlier_than(frame_first, frame_limit)
                     : end_now & (frame_done ? earlier_than(slot_count, frame_first)
                                             : ~earlier_than(frame_first, slot_count));
  assign next_extra  = run_limited ? ~earlier_than(run_next, run_limit)
                     : run_current & end_now & (frame_done ? earlier_than(slot_count, run_next)
                                                           : ~earlier_than(run_next, slot_count));

  assign late  = open_new ? first_late : next_late;
  assign extra = open_new ? first_extra : next_extra;
  assign store = in_run & ~extra & ~late;

  // Slots the judgement has passed are cut from the range, so it stays
  // short and never comes back round when the slot count wraps
  assign run_passed = ~earlier_than(judge, run_high);
  assign run_empty  = run_passed | (run_low == run_high) | open_new;

  logic [11:0] range_low;
  logic [11:0] range_high;

  always_comb begin
    range_low  = earlier_than(run_low, judge) ? judge : run_low;
    range_high = run_passed ? judge : run_high;
    if (open_new) begin
      range_low  = frame_first;
      range_high = frame_first;
    end
    if (in_run & late) begin
      range_low  = list_slot + 12'd1;
      range_high = list_slot + 12'd1;
    end else if (store) begin
      range_low  = run_empty ? list_slot : range_low;
      range_high = list_slot + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_frame      <= 1'b0;
      frame_first    <= '0;
      frame_paired   <= 1'b0;
      frame_ended    <= 1'b0;
      frame_limit    <= '0;
      run_open       <= 1'b0;
      run_current    <= 1'b0;
      run_next       <= '0;
      run_limited    <= 1'b0;
      run_limit      <= '0;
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
      end
      if (in_run) begin
        run_next    <= list_slot + 12'd1;
        run_limited <= limited;
        run_limit   <= limit;
      end else if (run_current & end_now) begin
        run_limited <= 1'b1;
        run_limit   <= limit_now;
      end
      run_low  <= range_low;
      run_high <= range_high;

      // Histogram side, after the list of this cycle has been paired
      if (end_now) begin
        frame_ended <= 1'b1;
        frame_limit <= limit_now;
      end
      if (frame_start) begin
        any_frame    <= 1'b1;
        frame_first  <= slot_count;
        frame_paired <= 1'b0;
        frame_ended  <= frame_empty;
        frame_limit  <= slot_count;
        run_current  <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ranges of closed runs
  // ----------------------------------------------------------------

  logic [QUEUE-1:0]       queue_valid;
  logic [QUEUE-1:0][11:0] queue_low;
  logic [QUEUE-1:0][11:0] queue_high;
  logic                   push;
  logic                   pop;
  logic                   run_filled;

  // A run that still holds lists for pending gathers is queued when the
  // next one opens. Its frame has ended by then, so its limit is known.
  logic [11:0] run_end;

  assign run_end         = (run_limited && earlier_than(run_limit, run_high)) ? run_limit : run_high;
  assign run_filled      = (run_high != run_low) & earlier_than(judge, run_high);
  assign push            = open_new & run_filled;
  assign pop             = queue_valid[0] & ~earlier_than(judge, queue_high[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_low   <= '0;
      queue_high  <= '0;
    end else begin
      logic [QUEUE-1:0]       valid_next;
      logic [QUEUE-1:0][11:0] low_next;
      logic [QUEUE-1:0][11:0] high_next;
      valid_next = queue_valid;
      low_next   = queue_low;
      high_next  = queue_high;
      if (pop) begin
        for (int q = 0; q < QUEUE - 1; q++) begin
          valid_next[q] = queue_valid[q+1];
          low_next[q]   = queue_low[q+1];
          high_next[q]  = queue_high[q+1];
        end
        valid_next[QUEUE-1] = 1'b0;
      end
      if (push) begin
        for (int q = QUEUE - 1; q >= 0; q--) begin
          if (!valid_next[q] && (q == 0 || valid_next[q-1])) begin
            valid_next[q] = 1'b1;
            low_next[q]   = run_low;
            high_next[q]  = run_end;
          end
        end
      end
      queue_valid <= valid_next;
      queue_low   <= low_next;
      queue_high  <= high_next;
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

  // Only the queue head and the run can hold the judged slot, because
  // passed ranges leave the queue long before the next gather starts. Lists
  // stored ahead of a frame that then ended early are masked by its limit.
  assign list_present = (within_range(judge, run_low, run_high)
                         & ~(run_limited & ~earlier_than(judge, run_limit)))
                      | (queue_valid[0] & within_range(judge, queue_low[0], queue_high[0]));

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------

  logic [11:0] queued_slot;
  logic        full_held;
  logic        queue_full;
  logic        port_beyond;

  // The store is full when the next list would reach 128 slots past the
  // judged one. Ready is set from the registers alone, so a list taken in
  // the cycle the store fills lies beyond it and is held in the port
  // register until the judgement frees its entry. That list is never a
  // cand_sof list.
  function automatic logic beyond_store(input logic [11:0] slot);
    logic [11:0] ahead;
    ahead = slot - judge;
    return run_open & ~(run_limited & ~earlier_than(slot, run_limit))
         & ~earlier_than(slot, judge) & (ahead >= 12'd128);
  endfunction

  assign queued_slot = run_next + {11'd0, port_valid};
  assign full_held   = beyond_store(queued_slot);
  assign queue_full  = queue_valid[QUEUE-1] & (run_high != run_low);

  // Whether the list in the port register lies beyond the store is found a
  // cycle ahead, which keeps the slot compares out of the write path. The
  // judgement only moves on meanwhile, so a list is at worst held one cycle
  // longer than needed.
  assign hold = port_valid & ~port_sof & (port_beyond | read_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= 1'b1;
      port_beyond <= 1'b0;
    end else begin
      ready_q     <= ~slot_advance & ~full_held & ~queue_full & ~hold;
      port_beyond <= hold ? beyond_store(run_next) : full_held;
    end
  end

endmodule

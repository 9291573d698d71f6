// ----------------------------------------------------------------
// psr_result_out.sv  Result FIFO with reservation, result port
// ----------------------------------------------------------------
module psr_result_out #(
  parameter int unsigned DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reserve,
  output logic        can_reserve,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_sof,
  input  logic        beat_eof,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_sof,
  output logic        res_eof
);

  // Bits for a count of 0 to value
  function automatic int unsigned bits_to_hold(input int unsigned value);
    int unsigned bits;
    bits = 1;
    while ((2 ** bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // The output register holds the head beat and a queue of DEPTH - 1
  // entries stands behind it
  localparam int unsigned QUEUE_DEPTH  = DEPTH - 1;
  localparam int unsigned POINTER_BITS = bits_to_hold(QUEUE_DEPTH - 1);
  localparam int unsigned TOTAL_BITS   = bits_to_hold(DEPTH);

  logic                    take;
  logic                    head_free;
  logic                    queue_empty;
  logic                    push;
  logic                    pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [TOTAL_BITS-1:0]   queue_count;
  logic [TOTAL_BITS-1:0]   total;
  logic [TOTAL_BITS-1:0]   total_next;

  assign take        = res_valid & res_ready;
  assign head_free   = ~res_valid | res_ready;
  assign queue_empty = (queue_count == '0);
  assign pop         = head_free & ~queue_empty;
  assign push        = beat_valid & ~(head_free & queue_empty);

  // ----------------------------------------------------------------
  // Reservations
  // ----------------------------------------------------------------

  // total counts held beats plus reserved ones, so a beat arriving
  // leaves it unchanged
  always_comb begin
    total_next = total;
    if (reserve & ~take) begin
      total_next = total + 1'b1;
    end else if (take & ~reserve) begin
      total_next = total - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total       <= '0;
      can_reserve <= 1'b1;
    end else begin
      total       <= total_next;
      can_reserve <= (total_next < TOTAL_BITS'(DEPTH));
    end
  end

  // ----------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------

  logic [65:0] queue [QUEUE_DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push & ~pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop & ~push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Storage without reset, never read before it is written
  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {beat_sof, beat_eof, beat_data};
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  // Bit 54 of a loaded beat is set when its ambient field, bits 63:56, is
  // 255. The flag is made as the beat is loaded, from the queue or straight
  // from beat_data, so it is registered with the rest of the beat.
  function automatic logic [65:0] with_ambient_flag(input logic [65:0] beat);
    logic [65:0] flagged;
    flagged     = beat;
    flagged[54] = &beat[63:56];
    return flagged;
  endfunction

  // An empty queue lets a beat straight into the output register, so the
  // beat is offered in the cycle after it arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
      res_sof   <= 1'b0;
      res_eof   <= 1'b0;
    end else if (head_free) begin
      if (!queue_empty) begin
        res_valid <= 1'b1;
        {res_sof, res_eof, res_data} <= with_ambient_flag(queue[read_pointer]);
      end else if (beat_valid) begin
        res_valid <= 1'b1;
        {res_sof, res_eof, res_data} <= with_ambient_flag({beat_sof, beat_eof, beat_data});
      end else begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule

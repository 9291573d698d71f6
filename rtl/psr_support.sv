// ----------------------------------------------------------------
// psr_support.sv  Support count and keep decision
// ----------------------------------------------------------------
module psr_support (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [11:0][3:0] support,
  input  logic [11:0]      present,
  input  logic [3:0]       cand_valid,
  input  logic [3:0]       min_support,
  output logic             out_valid,
  output logic [3:0][3:0]  count,
  output logic [3:0]       keep,
  output logic [3:0]       reject
);

  // Balanced count of twelve bits
  function automatic logic [3:0] ones_in_twelve(input logic [11:0] bits);
    logic [1:0] group_sum [4];
    logic [2:0] pair_sum  [2];
    for (int group = 0; group < 4; group++) begin
      group_sum[group] = {1'b0, bits[3*group]} + {1'b0, bits[3*group+1]} + {1'b0, bits[3*group+2]};
    end
    pair_sum[0] = {1'b0, group_sum[0]} + {1'b0, group_sum[1]};
    pair_sum[1] = {1'b0, group_sum[2]} + {1'b0, group_sum[3]};
    return {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  endfunction

  logic [3:0]      present_count;
  logic [3:0][3:0] count_next;
  logic [3:0]      keep_next;

  assign present_count = ones_in_twelve(present);

  // Votes of present neighbours only. The count never exceeds
  // present_count, so count >= min(min_support, present_count) is
  // replaced by two parallel tests.
  for (genvar cand = 0; cand < 4; cand++) begin : g_cand
    logic [11:0] votes;

    for (genvar tile = 0; tile < 12; tile++) begin : g_tile
      assign votes[tile] = support[tile][cand] & present[tile];
    end

    assign count_next[cand] = ones_in_twelve(votes);
    assign keep_next[cand]  = cand_valid[cand]
                            & ((count_next[cand] >= min_support) | (count_next[cand] == present_count));
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count     <= '0;
      keep      <= '0;
      reject    <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        count  <= count_next;
        keep   <= keep_next;
        reject <= cand_valid & ~keep_next;
      end
    end
  end

endmodule

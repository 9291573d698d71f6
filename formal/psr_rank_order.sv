// ----------------------------------------------------------------
// psr_rank_order.sv  Formal harness for the result ordering
// ----------------------------------------------------------------
module psr_rank_order (
  input logic             clk,
  input logic             in_valid,
  input logic [3:0][15:0] entry,
  input logic [3:0]       keep,
  input logic [3:0][3:0]  count,
  input logic             missing,
  input logic [5:0]       column,
  input logic [7:0]       ambient,
  input logic             sof,
  input logic             eof
);

  logic        rst_n;
  logic [3:0]  reject;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_sof;
  logic        out_eof;
  logic [3:0]  reject_pulse;

  // Reset in the first step only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // Inputs as the support stage forms them
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assume (!keep[i] || entry[i][15]);
    end
  end

  assign reject = {entry[3][15], entry[2][15], entry[1][15], entry[0][15]} & ~keep;

  psr_rank u_rank (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .entry        (entry),
    .keep         (keep),
    .count        (count),
    .reject       (reject),
    .missing      (missing),
    .column       (column),
    .ambient      (ambient),
    .sof          (sof),
    .eof          (eof),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_sof      (out_sof),
    .out_eof      (out_eof),
    .reject_pulse (reject_pulse)
  );

  // ----------------------------------------------------------------
  // Inputs two steps back
  // ----------------------------------------------------------------

  logic [1:0]       valid_delay = 2'b00;
  logic [3:0][15:0] entry_delay [2];
  logic [3:0]       keep_delay  [2];
  logic [3:0][3:0]  count_delay [2];
  logic [16:0]      side_delay  [2];

  always_ff @(posedge clk) begin
    valid_delay    <= {valid_delay[0], in_valid & rst_n};
    entry_delay[0] <= entry;
    entry_delay[1] <= entry_delay[0];
    keep_delay[0]  <= keep;
    keep_delay[1]  <= keep_delay[0];
    count_delay[0] <= count;
    count_delay[1] <= count_delay[0];
    side_delay[0]  <= {sof, eof, missing, column, ambient};
    side_delay[1]  <= side_delay[0];
  end

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------

  logic [3:0][15:0] old_entry;
  logic [3:0]       old_keep;
  logic [3:0][3:0]  old_count;
  logic [3:0]       old_reject;
  logic [15:0]      return0;
  logic [15:0]      return1;
  logic [1:0]       rank0;
  logic [1:0]       rank1;
  logic [11:0]      key0;
  logic [11:0]      key1;
  int               kept;
  int               rejected;

  assign old_entry  = entry_delay[1];
  assign old_keep   = keep_delay[1];
  assign old_count  = count_delay[1];
  assign old_reject = {old_entry[3][15], old_entry[2][15], old_entry[1][15], old_entry[0][15]} & ~old_keep;
  assign return0    = out_data[15:0];
  assign return1    = out_data[31:16];
  assign rank0      = out_data[41:40];
  assign rank1      = out_data[43:42];
  assign key0       = {old_count[rank0], old_entry[rank0][7:0]};
  assign key1       = {old_count[rank1], old_entry[rank1][7:0]};

  always_comb begin
    kept = 0;
    rejected = 0;
    for (int i = 0; i < 4; i++) begin
      kept = kept + int'(old_keep[i]);
      rejected = rejected + int'(old_reject[i]);
    end
  end

  always_comb begin
    if (started) begin
      assert (out_valid == valid_delay[1]);
    end
    if (started && !out_valid) begin
      assert (reject_pulse == 4'b0000);
      assert (!out_sof && !out_eof);
    end
    if (started && out_valid) begin
      // Fields that pass through
      assert (out_data[63:44] == {side_delay[1][7:0], 2'b00, side_delay[1][13:8], side_delay[1][14], 3'(rejected)});
      assert (out_sof == side_delay[1][16]);
      assert (out_eof == side_delay[1][15]);
      assert (reject_pulse == old_reject);

      // Return 0 is the best kept entry
      assert (return0[15] == (kept >= 1));
      if (kept >= 1) begin
        assert (old_keep[rank0]);
        assert (return0 == old_entry[rank0]);
        assert (out_data[35:32] == old_count[rank0]);
        for (int i = 0; i < 4; i++) begin
          if (old_keep[i] && 2'(i) != rank0) begin
            assert ({old_count[i], old_entry[i][7:0]} < key0
                    || ({old_count[i], old_entry[i][7:0]} == key0 && 2'(i) > rank0));
          end
        end
      end else begin
        assert (out_data[15:0] == 16'h0 && out_data[35:32] == 4'h0 && rank0 == 2'b00);
      end

      // Return 1 is the best of the rest
      assert (return1[15] == (kept >= 2));
      if (kept >= 2) begin
        assert (old_keep[rank1]);
        assert (rank1 != rank0);
        assert (return1 == old_entry[rank1]);
        assert (out_data[39:36] == old_count[rank1]);
        for (int i = 0; i < 4; i++) begin
          if (old_keep[i] && 2'(i) != rank0 && 2'(i) != rank1) begin
            assert ({old_count[i], old_entry[i][7:0]} < key1
                    || ({old_count[i], old_entry[i][7:0]} == key1 && 2'(i) > rank1));
          end
        end
      end else begin
        assert (out_data[31:16] == 16'h0 && out_data[39:36] == 4'h0 && rank1 == 2'b00);
      end
    end
  end

endmodule

// ----------------------------------------------------------------
// psr_lb_tile.sv  Line-buffer tile with window sums and decision
// ----------------------------------------------------------------
module psr_lb_tile #(
  parameter int unsigned WINDOW_HALF_WIDTH = 2,
  localparam int unsigned SUMS             = 8 + WINDOW_HALF_WIDTH
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Spine stage
  input  logic                      mem_enable,
  input  logic                      mem_write,
  input  logic [7:0]                mem_addr,
  input  logic [63:0]               mem_wdata,
  input  logic                      window_enable,
  input  logic                      word_last,
  input  logic                      diagonal,

  // Window stage
  input  logic [63:0]               bypass_data,
  input  logic                      word_first,

  // Candidate stage
  input  logic [3:0]                capture_enable,
  input  logic [3:0][3:0]           capture_select,
  input  logic                      product_load,
  input  logic [3:0][2:0]           bins_in_window,

  // Decision stages
  input  logic                      difference_load,
  input  logic                      decision_load,
  input  logic [10:0]               thresh_adj,
  input  logic [10:0]               thresh_diag,

  // Ambient of the sixteen pixels
  input  logic                      ambient_write,
  input  logic [3:0]                ambient_index,
  input  logic [7:0]                ambient_value,
  output logic [7:0]                ambient_selected,

  output logic [3:0]                support
);

  localparam int unsigned SPAN      = 2 * WINDOW_HALF_WIDTH;
  localparam int unsigned LANES     = 8 + 3 * WINDOW_HALF_WIDTH;
  localparam int unsigned HALF_BITS = $clog2(15 * (SPAN + 1) + 1);

  // ----------------------------------------------------------------
  // Macro and access pipeline
  // ----------------------------------------------------------------

  logic [63:0] read_data;

  psr_sram_256x64 u_sram (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (read_data)
  );

  logic       read_valid;
  logic       window_read;
  logic       bypass_read;
  logic       window_capture;
  logic       bypass_capture;
  logic       window_valid;
  logic       active_last;
  logic       diagonal_last;
  logic [3:0] index_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      window_read    <= 1'b0;
      bypass_read    <= 1'b0;
      window_capture <= 1'b0;
      bypass_capture <= 1'b0;
      window_valid   <= 1'b0;
    end else begin
      read_valid     <= mem_enable & ~mem_write;
      window_read    <= window_enable;
      bypass_read    <= window_enable & mem_write;
      window_capture <= window_read;
      bypass_capture <= bypass_read;
      window_valid   <= window_capture;
    end
  end

  // Gather context of the last word, held for the decision stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last   <= 1'b0;
      diagonal_last <= 1'b0;
      index_last    <= '0;
    end else if (word_last) begin
      active_last   <= window_enable;
      diagonal_last <= diagonal;
      index_last    <= mem_addr[7:4];
    end
  end

  // ----------------------------------------------------------------
  // DOUT capture
  // ----------------------------------------------------------------

  logic        capture_clk;
  logic [63:0] capture;

  psr_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // DOUT settles late in the cycle, so nothing stands in front of this
  // register. No reset: it is read only behind window_capture.
  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  // ----------------------------------------------------------------
  // Window sums
  // ----------------------------------------------------------------

  // Each window sum is kept as two partial sums, one of the low and one of
  // the high nibbles of its bins, and the subtraction stage adds them. This
  // keeps the adders behind the bypass select short, because the bypass
  // data arrives late over the channel.
  logic [63:0]                     window_word;
  logic [7:0]                      previous  [SPAN];
  logic [7:0]                      lane      [LANES];
  logic [4:0]                      pair      [2][LANES-1];
  logic [HALF_BITS-1:0]            part_next [2][SUMS];
  logic [SUMS-1:0][HALF_BITS-1:0]  window_low;
  logic [SUMS-1:0][HALF_BITS-1:0]  window_high;

  assign window_word = bypass_capture ? bypass_data : capture;

  // Lane m holds bin 8w - 2W + m, with zeros before bin 0 and past bin 127
  for (genvar m = 0; m < LANES; m++) begin : g_lane
    if (m < SPAN) begin : g_previous
      assign lane[m] = word_first ? 8'd0 : previous[m];
    end else if (m < SPAN + 8) begin : g_current
      assign lane[m] = window_word[8*(m-SPAN) +: 8];
    end else begin : g_beyond
      assign lane[m] = 8'd0;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_nibble
    for (genvar m = 0; m < LANES - 1; m++) begin : g_pair
      assign pair[h][m] = {1'b0, lane[m][4*h +: 4]} + {1'b0, lane[m+1][4*h +: 4]};
    end
  end

  // Sum i is centred on bin 8w - W + i
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < SUMS; i++) begin
        part_next[h][i] = HALF_BITS'(lane[i+SPAN][4*h +: 4]);
        for (int j = 0; j < WINDOW_HALF_WIDTH; j++) begin
          part_next[h][i] = part_next[h][i] + HALF_BITS'(pair[h][i+2*j]);
        end
      end
    end
  end

  logic window_clk;

  psr_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_capture),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  // Datapath without reset, read only behind window_valid
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < SUMS; i++) begin
      window_low[i]  <= part_next[0][i];
      window_high[i] <= part_next[1][i];
    end
    for (int m = 0; m < SPAN; m++) begin
      previous[m] <= window_word[8*(8-SPAN+m) +: 8];
    end
  end

  // ----------------------------------------------------------------
  // Candidate capture
  // ----------------------------------------------------------------

  logic [3:0][HALF_BITS-1:0] candidate_low;
  logic [3:0][HALF_BITS-1:0] candidate_high;
  logic [3:0][HALF_BITS-1:0] selected_low;
  logic [3:0][HALF_BITS-1:0] selected_high;
  logic [HALF_BITS-1:0]      low_by_place  [16];
  logic [HALF_BITS-1:0]      high_by_place [16];

  for (genvar i = 0; i < 16; i++) begin : g_place
    if (i < SUMS) begin : g_sum
      assign low_by_place[i]  = window_low[i];
      assign high_by_place[i] = window_high[i];
    end else begin : g_none
      assign low_by_place[i]  = '0;
      assign high_by_place[i] = '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_select
    assign selected_low[k]  = low_by_place[capture_select[k]];
    assign selected_high[k] = high_by_place[capture_select[k]];
  end

  // Candidate sums without reset, read only after the last word of a
  // gather has passed
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (window_valid & capture_enable[k]) begin
        candidate_low[k]  <= selected_low[k];
        candidate_high[k] <= selected_high[k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Ambient subtraction and threshold compare
  // ----------------------------------------------------------------

  // The net count replaces the product in the same register. The candidate
  // sums may already belong to the next gather by then.
  logic [3:0][11:0] net;
  logic [10:0]      threshold;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (product_load & active_last) begin
        net[k] <= ({12{bins_in_window[k][0]}} & {4'd0, ambient_selected})
                + ({12{bins_in_window[k][1]}} & {3'd0, ambient_selected, 1'b0})
                + ({12{bins_in_window[k][2]}} & {2'd0, ambient_selected, 2'b0});
      end else if (difference_load & active_last) begin
        net[k] <= 12'({candidate_high[k], 4'd0}) + 12'(candidate_low[k]) - net[k];
      end
    end
  end

  assign threshold = diagonal_last ? thresh_diag : thresh_adj;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      support <= '0;
    end else if (decision_load) begin
      for (int k = 0; k < 4; k++) begin
        support[k] <= active_last & ($signed(net[k]) > $signed({1'b0, threshold}));
      end
    end
  end

  // ----------------------------------------------------------------
  // Ambient registers
  // ----------------------------------------------------------------

  logic       ambient_clk;
  logic [7:0] ambient [16];

  psr_clock_gate u_ambient_gate (
    .clk        (clk),
    .enable     (ambient_write),
    .test_enable(scan_en),
    .gated_clk  (ambient_clk)
  );

  // No reset: an entry is read only for a pixel that completed
  always_ff @(posedge ambient_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (ambient_index == 4'(i)) begin
        ambient[i] <= ambient_value;
      end
    end
  end

  assign ambient_selected = ambient[index_last];

endmodule

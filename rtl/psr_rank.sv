// ----------------------------------------------------------------
// psr_rank.sv  Re-ranking of kept candidates, result beat
// ----------------------------------------------------------------
module psr_rank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [3:0][15:0] entry,
  input  logic [3:0]       keep,
  input  logic [3:0][3:0]  count,
  input  logic [3:0]       reject,
  input  logic             missing,
  input  logic [5:0]       column,
  input  logic [7:0]       ambient,
  input  logic             sof,
  input  logic             eof,
  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic             out_sof,
  output logic             out_eof,
  output logic [3:0]       reject_pulse
);

  // ----------------------------------------------------------------
  // Stage 1: pairwise order and return selection
  // ----------------------------------------------------------------

  // wins[i][j]: kept entry i goes ahead of kept entry j. Equal count and
  // amplitude go to the lower input rank.
  logic [3:0][3:0] wins;
  logic [3:0]      first_next;
  logic [3:0]      second_next;
  logic [2:0]      rejected_next;

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_lower_rank
        assign wins[i][j] = keep[i] & ({count[i], entry[i][7:0]} >= {count[j], entry[j][7:0]});
      end else if (i > j) begin : g_higher_rank
        assign wins[i][j] = keep[i] & ({count[i], entry[i][7:0]} > {count[j], entry[j][7:0]});
      end else begin : g_self
        assign wins[i][j] = 1'b0;
      end
    end
  end

  // Return 0 has no kept entry ahead of it, return 1 exactly one
  for (genvar i = 0; i < 4; i++) begin : g_place
    logic [3:0] ahead;

    for (genvar j = 0; j < 4; j++) begin : g_other
      assign ahead[j] = wins[j][i];
    end

    assign first_next[i]  = keep[i] & (ahead == 4'b0000);
    assign second_next[i] = keep[i] & (ahead != 4'b0000) & ((ahead & (ahead - 4'b0001)) == 4'b0000);
  end

  assign rejected_next = {2'b00, reject[0]}
                       + {2'b00, reject[1]}
                       + {2'b00, reject[2]}
                       + {2'b00, reject[3]};

  logic             stage_valid;
  logic [3:0]       stage_first;
  logic [3:0]       stage_second;
  logic [3:0]       stage_reject;
  logic [2:0]       stage_rejected;
  logic             stage_sof;
  logic             stage_eof;
  logic [3:0][15:0] stage_entry;
  logic [3:0][3:0]  stage_count;
  logic             stage_missing;
  logic [5:0]       stage_column;
  logic [7:0]       stage_ambient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_first    <= '0;
      stage_second   <= '0;
      stage_reject   <= '0;
      stage_rejected <= '0;
      stage_sof      <= 1'b0;
      stage_eof      <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      if (in_valid) begin
        stage_first    <= first_next;
        stage_second   <= second_next;
        stage_reject   <= reject;
        stage_rejected <= rejected_next;
        stage_sof      <= sof;
        stage_eof      <= eof;
      end
    end
  end

  // Datapath without reset, read only behind stage_valid
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_entry   <= entry;
      stage_count   <= count;
      stage_missing <= missing;
      stage_column  <= column;
      stage_ambient <= ambient;
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: result beat
  // ----------------------------------------------------------------

  logic [15:0] return0;
  logic [15:0] return1;
  logic [3:0]  support0;
  logic [3:0]  support1;
  logic [1:0]  rank0;
  logic [1:0]  rank1;

  // One-hot select, all zero when there is no such return
  assign return0  = ({16{stage_first[0]}}  & stage_entry[0])
                  | ({16{stage_first[1]}}  & stage_entry[1])
                  | ({16{stage_first[2]}}  & stage_entry[2])
                  | ({16{stage_first[3]}}  & stage_entry[3]);
  assign return1  = ({16{stage_second[0]}} & stage_entry[0])
                  | ({16{stage_second[1]}} & stage_entry[1])
                  | ({16{stage_second[2]}} & stage_entry[2])
                  | ({16{stage_second[3]}} & stage_entry[3]);
  assign support0 = ({4{stage_first[0]}}   & stage_count[0])
                  | ({4{stage_first[1]}}   & stage_count[1])
                  | ({4{stage_first[2]}}   & stage_count[2])
                  | ({4{stage_first[3]}}   & stage_count[3]);
  assign support1 = ({4{stage_second[0]}}  & stage_count[0])
                  | ({4{stage_second[1]}}  & stage_count[1])
                  | ({4{stage_second[2]}}  & stage_count[2])
                  | ({4{stage_second[3]}}  & stage_count[3]);
  assign rank0    = {stage_first[3]  | stage_first[2],  stage_first[3]  | stage_first[1]};
  assign rank1    = {stage_second[3] | stage_second[2], stage_second[3] | stage_second[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_sof      <= 1'b0;
      out_eof      <= 1'b0;
      reject_pulse <= '0;
    end else begin
      out_valid    <= stage_valid;
      out_sof      <= stage_valid & stage_sof;
      out_eof      <= stage_valid & stage_eof;
      reject_pulse <= {4{stage_valid}} & stage_reject;
    end
  end

  // Beat fields, without reset and read only behind out_valid
  logic [15:0] beat_return0;
  logic [15:0] beat_return1;
  logic [3:0]  beat_support0;
  logic [3:0]  beat_support1;
  logic [1:0]  beat_rank0;
  logic [1:0]  beat_rank1;
  logic [2:0]  beat_rejected;
  logic        beat_missing;
  logic [5:0]  beat_column;
  logic [7:0]  beat_ambient;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      beat_return0  <= return0;
      beat_return1  <= return1;
      beat_support0 <= support0;
      beat_support1 <= support1;
      beat_rank0    <= rank0;
      beat_rank1    <= rank1;
      beat_rejected <= stage_rejected;
      beat_missing  <= stage_missing;
      beat_column   <= stage_column;
      beat_ambient  <= stage_ambient;
    end
  end

  assign out_data = {beat_ambient,
                     2'b00,
                     beat_column,
                     beat_missing,
                     beat_rejected,
                     beat_rank1,
                     beat_rank0,
                     beat_support1,
                     beat_support0,
                     beat_return1,
                     beat_return0};

endmodule

module mma_b_collector #(
  parameter int LANES = 8
) (
  input  logic                               clk,
  input  logic [63:0]                        ab_rdata,
  input  logic [LANES-1:0]                   b_load_lane,
  input  logic                               b_load_register,
  input  logic [3:0]                         b_load_word,
  output logic [LANES-1:0][1:0][3:0][63:0]   b_columns
);

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      for (int r = 0; r < 2; r++) begin
        for (int w = 0; w < 4; w++) begin
          if (b_load_lane[p] & (b_load_register == r[0]) & b_load_word[w]) begin
            b_columns[p][r][w] <= ab_rdata;
          end
        end
      end
    end
  end

endmodule

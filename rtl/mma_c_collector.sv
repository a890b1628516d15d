module mma_c_collector #(
  parameter int LANES = 8
) (
  input  logic                           clk,
  input  logic [63:0]                    cd_rdata,
  input  logic [2:0]                     c_load_slot,
  input  logic [LANES-1:0]               c_load_lane,
  input  logic [LANES-1:0]               c_load_half,
  output logic [LANES-1:0][2:0][31:0]    c_values
);

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      for (int s = 0; s < 3; s++) begin
        if (c_load_lane[p] & c_load_slot[s]) begin
          c_values[p][s] <= c_load_half[p] ? cd_rdata[63:32] : cd_rdata[31:0];
        end
      end
    end
  end

endmodule

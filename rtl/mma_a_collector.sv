module mma_a_collector (
  input  logic                         clk,
  input  logic [63:0]                  ab_rdata,
  input  logic [1:0][2:0][3:0]         a_load,
  output logic [1:0][2:0][3:0][63:0]   a_rows
);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < 3; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (a_load[g][s][w]) begin
            a_rows[g][s][w] <= ab_rdata;
          end
        end
      end
    end
  end

endmodule

module mma_crossbar #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0]                   lane_clk,
  input  logic                               core_rst,
  input  logic [1:0][2:0][3:0][63:0]         a_rows,
  input  logic [LANES-1:0][1:0][3:0][63:0]   b_columns,
  input  logic [LANES-1:0][2:0][31:0]        c_values,
  input  logic                               sel_buffer,
  input  logic [2:0]                         sel_slot,
  input  logic [7:0]                         sel_step,
  input  logic                               sel_register,
  input  logic [LANES-1:0]                   sel_lanes,
  input  logic                               sel_zero_c,
  output logic [LANES-1:0]                   x_valid,
  output logic [LANES-1:0]                   x_first,
  output logic [LANES-1:0]                   x_last,
  output logic [LANES-1:0][31:0]             x_a,
  output logic [LANES-1:0][31:0]             x_b,
  output logic [LANES-1:0][31:0]             x_c
);

  // shared a pair of the slot's row
  logic [31:0] a_pair;

  always_comb begin
    a_pair = '0;
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < 8; k++) begin
          if ((sel_buffer == g[0]) & sel_slot[s] & sel_step[k]) begin
            a_pair = a_pair | a_rows[g][s][k / 2][32 * (k % 2) +: 32];
          end
        end
      end
    end
  end

  // per lane b pair and c value
  logic [LANES-1:0][31:0] b_pair;
  logic [LANES-1:0][31:0] c_value;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      b_pair[p] = '0;
      c_value[p] = '0;
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 8; k++) begin
          if ((sel_register == r[0]) & sel_step[k]) begin
            b_pair[p] = b_pair[p] | b_columns[p][r][k / 2][32 * (k % 2) +: 32];
          end
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (sel_slot[s] & ~sel_zero_c) begin
          c_value[p] = c_value[p] | c_values[p][s];
        end
      end
    end
  end

  // x stage on each lane's gated clock
  for (genvar p = 0; p < LANES; p++) begin : g_x
    logic        valid_q;
    logic        first_q;
    logic        last_q;
    logic [31:0] a_q;
    logic [31:0] b_q;
    logic [31:0] c_q;

    always_ff @(posedge lane_clk[p]) begin
      if (core_rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= sel_lanes[p];
      end
    end

    always_ff @(posedge lane_clk[p]) begin
      first_q <= sel_step[0];
      last_q <= sel_step[7];
      a_q <= a_pair;
      b_q <= b_pair[p];
      c_q <= c_value[p];
    end

    assign x_valid[p] = valid_q;
    assign x_first[p] = first_q;
    assign x_last[p] = last_q;
    assign x_a[p] = a_q;
    assign x_b[p] = b_q;
    assign x_c[p] = c_q;
  end

endmodule

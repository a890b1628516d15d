module mma_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        x_valid,
  input  logic        x_first,
  input  logic        x_last,
  input  logic [31:0] x_a,
  input  logic [31:0] x_b,
  input  logic [31:0] x_c,
  output logic        d_valid,
  output logic [31:0] d_data,
  output logic [3:0]  events
);

  localparam logic [22:0] NAN_IN_FRAC = 23'h400a3d;
  localparam logic [22:0] QUIET_FRAC = 23'h400000;

  // operand decode
  logic [1:0][15:0] a_pair;
  logic [1:0][15:0] b_pair;
  logic [1:0]       a_zero;
  logic [1:0]       b_zero;
  logic [1:0]       a_inf;
  logic [1:0]       b_inf;
  logic [1:0]       a_nan;
  logic [1:0]       b_nan;
  logic [1:0][7:0]  a_sig;
  logic [1:0][7:0]  b_sig;

  assign a_pair = x_a;
  assign b_pair = x_b;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      a_zero[i] = a_pair[i][14:7] == 8'h00;
      b_zero[i] = b_pair[i][14:7] == 8'h00;
      a_inf[i] = a_pair[i][14:7] == 8'hff && a_pair[i][6:0] == 7'h00;
      b_inf[i] = b_pair[i][14:7] == 8'hff && b_pair[i][6:0] == 7'h00;
      a_nan[i] = a_pair[i][14:7] == 8'hff && a_pair[i][6:0] != 7'h00;
      b_nan[i] = b_pair[i][14:7] == 8'hff && b_pair[i][6:0] != 7'h00;
      a_sig[i] = {1'b1, a_pair[i][6:0]};
      b_sig[i] = {1'b1, b_pair[i][6:0]};
    end
  end

  // exact products
  logic [1:0][15:0] prod_sig;
  logic [1:0][8:0]  prod_exp;
  logic [1:0]       prod_sign;
  logic [1:0]       prod_zero;
  logic [1:0]       prod_inf;
  logic [1:0]       prod_invalid;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      prod_sig[i] = a_sig[i] * b_sig[i];
      prod_zero[i] = a_zero[i] | b_zero[i];
      prod_sign[i] = a_pair[i][15] ^ b_pair[i][15];
      prod_inf[i] = (a_inf[i] | b_inf[i]) & ~prod_zero[i];
      prod_invalid[i] = (a_inf[i] & b_zero[i]) | (b_inf[i] & a_zero[i]);
    end
  end

  // A zero product gets exponent code 0, which lies below every accumulator
  // exponent, so it never sets the alignment point. Its significand is not
  // cleared, because its shift in S1 always saturates to zero.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      prod_exp[i] = prod_zero[i] ? 9'd0 : {1'b0, a_pair[i][14:7]} + {1'b0, b_pair[i][14:7]};
    end
  end

  // Product exponents are carried as Ea + Eb - 125, the biased accumulator
  // exponent whose e_c - 2 equals e_p, so S1 compares them with c directly.
  logic [9:0]      prod_exp_diff;
  logic [9:0]      prod_exp_rdiff;
  logic            prod_first_max;
  logic [1:0][9:0] prod_exp_low;
  logic [1:0][9:0] prod_gap;
  logic [1:0][5:0] prod_shift_own;

  // the differences skip the zero select and hold only when both products are nonzero
  assign prod_exp_diff = {2'b00, a_pair[0][14:7]} + {2'b00, b_pair[0][14:7]} - {2'b00, a_pair[1][14:7]} - {2'b00, b_pair[1][14:7]};
  assign prod_exp_rdiff = {2'b00, a_pair[1][14:7]} + {2'b00, b_pair[1][14:7]} - {2'b00, a_pair[0][14:7]} - {2'b00, b_pair[0][14:7]};
  assign prod_first_max = prod_zero[1] | (~prod_zero[0] & ~prod_exp_diff[9]);
  assign prod_exp_low[0] = {1'b0, prod_exp[0]} - 10'd125;
  assign prod_exp_low[1] = {1'b0, prod_exp[1]} - 10'd125;
  assign prod_gap[0] = prod_first_max ? 10'd0 : prod_exp_rdiff;
  assign prod_gap[1] = prod_first_max ? prod_exp_diff : 10'd0;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      prod_shift_own[i] = {prod_zero[i] | (|prod_gap[i][9:5]), prod_gap[i][4:0]};
    end
  end

  // accumulator decode
  logic c_in_zero;
  logic c_in_max;

  assign c_in_zero = x_c[30:23] == 8'h00;
  assign c_in_max = x_c[30:23] == 8'hff;

  // P register
  logic             p_valid;
  logic             p_first;
  logic             p_last;
  logic [1:0][15:0] p_sig;
  logic [1:0]       p_sign;
  logic [1:0][5:0]  p_shift_own;
  logic [1:0][9:0]  p_exp_low;
  logic [9:0]       p_exp_top;
  logic             p_nan_in;
  logic             p_invalid;
  logic             p_inf;
  logic             p_inf_sign;
  logic             p_c_sign;
  logic [7:0]       p_c_exp;
  logic [22:0]      p_c_frac;
  logic             p_c_zero;
  logic             p_c_inf;
  logic             p_c_nan;
  logic             p_prod_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_first <= x_first;
    p_last <= x_last;
    p_sig <= prod_sig;
    p_sign <= prod_sign;
    p_shift_own <= prod_shift_own;
    p_exp_low <= prod_exp_low;
    p_exp_top <= prod_first_max ? prod_exp_low[0] : prod_exp_low[1];
    p_nan_in <= |{a_nan, b_nan};
    p_invalid <= |prod_invalid | (&prod_inf & (prod_sign[0] ^ prod_sign[1]));
    p_inf <= |prod_inf;
    p_inf_sign <= prod_inf[0] ? prod_sign[0] : prod_sign[1];
    p_c_sign <= x_c[31];
    p_c_exp <= x_c[30:23];
    p_c_frac <= c_in_zero ? 23'd0 : x_c[22:0];
    p_c_zero <= c_in_zero;
    p_c_inf <= c_in_max & (x_c[22:0] == 23'd0);
    p_c_nan <= c_in_max & (x_c[22:0] != 23'd0);
    p_prod_zero <= &prod_zero;
  end

  // accumulator register, fed back into S1
  logic        acc_sign;
  logic [7:0]  acc_exp;
  logic [22:0] acc_frac;
  logic        acc_zero;
  logic        acc_inf;
  logic        acc_nan;

  // S1 accumulator select
  logic        c_sign;
  logic [7:0]  c_exp;
  logic [22:0] c_frac;
  logic        c_zero;
  logic        c_inf;
  logic        c_nan;
  logic [7:0]  c_scale;

  assign c_sign = p_first ? p_c_sign : acc_sign;
  assign c_exp = p_first ? p_c_exp : acc_exp;
  assign c_frac = p_first ? p_c_frac : acc_frac;
  assign c_zero = p_first ? p_c_zero : acc_zero;
  assign c_inf = p_first ? p_c_inf : acc_inf;
  assign c_nan = p_first ? p_c_nan : acc_nan;

  // a zero accumulator takes exponent -126
  assign c_scale = {c_exp[7:1], c_exp[0] | c_zero};

  // S1 maximum exponent, as a biased accumulator exponent
  logic [9:0]      c_trail;
  logic            c_dominant;
  logic [1:0][9:0] prod_lead;
  logic [1:0][5:0] prod_shift;
  logic [5:0]      c_shift;
  logic [9:0]      scale_exp;

  assign c_trail = p_exp_top - {2'b00, c_scale};
  assign c_dominant = $signed({2'b00, c_scale}) >= $signed(p_exp_top);
  assign prod_lead[0] = {2'b00, c_scale} - p_exp_low[0];
  assign prod_lead[1] = {2'b00, c_scale} - p_exp_low[1];

  // biased result exponent for a sum with its leading one at bit 27
  assign scale_exp = (c_dominant ? {2'b00, c_scale} : p_exp_top) + 10'd1;

  // shift amounts, bit 5 set when the term shifts out entirely
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (c_dominant) begin
        prod_shift[i] = {|prod_lead[i][9:5], prod_lead[i][4:0]};
      end else begin
        prod_shift[i] = p_shift_own[i];
      end
    end
  end

  assign c_shift = c_dominant ? 6'd0 : {|c_trail[9:5], c_trail[4:0]};

  // S1 align and truncate
  logic [1:0][25:0] term_prod;
  logic [26:0]      term_c;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (prod_shift[i][5]) begin
        term_prod[i] = 26'd0;
      end else begin
        term_prod[i] = {p_sig[i], 10'd0} >> prod_shift[i][4:0];
      end
    end
  end

  always_comb begin
    if (c_shift[5]) begin
      term_c = 27'd0;
    end else begin
      term_c = {~c_zero, c_frac, 3'b000} >> c_shift[4:0];
    end
  end

  // S1 special operands
  logic        invalid;
  logic        special;
  logic        special_nan;
  logic        special_sign;
  logic [22:0] special_frac;

  assign invalid = p_invalid | (c_inf & p_inf & (c_sign ^ p_inf_sign));
  assign special = p_nan_in | invalid | c_nan | c_inf | p_inf;
  assign special_nan = p_nan_in | invalid | c_nan;

  always_comb begin
    if (p_nan_in) begin
      special_sign = 1'b1;
      special_frac = NAN_IN_FRAC;
    end else if (invalid) begin
      special_sign = 1'b1;
      special_frac = QUIET_FRAC;
    end else if (c_nan) begin
      special_sign = c_sign;
      special_frac = c_frac | QUIET_FRAC;
    end else if (c_inf) begin
      special_sign = c_sign;
      special_frac = 23'd0;
    end else begin
      special_sign = p_inf_sign;
      special_frac = 23'd0;
    end
  end

  // S1 register
  logic             s1_valid;
  logic             s1_last;
  logic [1:0][25:0] s1_term_prod;
  logic [1:0]       s1_sign_prod;
  logic [26:0]      s1_term_c;
  logic             s1_sign_c;
  logic [9:0]       s1_exp;
  logic             s1_special;
  logic             s1_special_nan;
  logic             s1_special_sign;
  logic [22:0]      s1_special_frac;
  logic             s1_nan_in;
  logic             s1_invalid;
  logic             s1_terms_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= p_valid;
    end
  end

  // A negative term is stored as its one's complement, which is the -1
  // correction for a negative product; S2 adds 3 for a negative accumulator.
  always_ff @(posedge clk) begin
    s1_last <= p_last;
    s1_term_prod[0] <= term_prod[0] ^ {26{p_sign[0]}};
    s1_term_prod[1] <= term_prod[1] ^ {26{p_sign[1]}};
    s1_sign_prod <= p_sign;
    s1_term_c <= term_c ^ {27{c_sign}};
    s1_sign_c <= c_sign;
    s1_exp <= scale_exp;
    s1_special <= special;
    s1_special_nan <= special_nan;
    s1_special_sign <= special_sign;
    s1_special_frac <= special_frac;
    s1_nan_in <= p_nan_in;
    s1_invalid <= invalid & ~p_nan_in;
    s1_terms_zero <= p_prod_zero & c_zero;
  end

  // S2 three-term add
  logic [28:0] add_prod0;
  logic [28:0] add_prod1;
  logic [28:0] add_c;
  logic [28:0] sum;
  logic [27:0] sum_negated;
  logic [27:0] magnitude;

  assign add_prod0 = {{3{s1_sign_prod[0]}}, s1_term_prod[0]};
  assign add_prod1 = {{3{s1_sign_prod[1]}}, s1_term_prod[1]};
  assign add_c = {{2{s1_sign_c}}, s1_term_c};

  // -S is added beside S from the complemented terms, so the absolute value
  // needs no increment after the carry chain.
  assign sum = add_prod0 + add_prod1 + add_c + {27'd0, s1_sign_c, s1_sign_c};
  assign sum_negated = ~add_prod0[27:0] + ~add_prod1[27:0] + ~add_c[27:0] + {26'd0, ~s1_sign_c, ~s1_sign_c};
  assign magnitude = sum[28] ? sum_negated : sum[27:0];

  // S2 leading zeros, counted on both signs ahead of the select
  function automatic logic [4:0] count_lead_zeros(logic [27:0] value);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        count = 5'(27 - i);
      end
    end
    return count;
  endfunction

  logic [4:0] lead_zeros;

  assign lead_zeros = sum[28] ? count_lead_zeros(sum_negated) : count_lead_zeros(sum[27:0]);

  // S2 register
  logic        s2_valid;
  logic        s2_last;
  logic [27:0] s2_magnitude;
  logic [4:0]  s2_lead_zeros;
  logic        s2_zero;
  logic        s2_sign;
  logic [9:0]  s2_exp;
  logic        s2_special;
  logic        s2_special_nan;
  logic        s2_special_sign;
  logic [22:0] s2_special_frac;
  logic        s2_nan_in;
  logic        s2_invalid;
  logic        s2_terms_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_last <= s1_last;
    s2_magnitude <= magnitude;
    s2_lead_zeros <= lead_zeros;
    s2_zero <= sum == 29'd0;
    s2_sign <= sum[28];
    s2_exp <= s1_exp;
    s2_special <= s1_special;
    s2_special_nan <= s1_special_nan;
    s2_special_sign <= s1_special_sign;
    s2_special_frac <= s1_special_frac;
    s2_nan_in <= s1_nan_in;
    s2_invalid <= s1_invalid;
    s2_terms_zero <= s1_terms_zero;
  end

  // S3 normalize and round
  logic [26:0] normal;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exp_plain;
  logic [9:0]  exp_carry;
  logic [9:0]  result_exp;
  logic        flush;
  logic        overflow;

  // the leading one is dropped, and a carry out of the fraction bumps the exponent
  assign normal = 27'(s2_magnitude << s2_lead_zeros);
  assign round_up = normal[3] & (normal[4] | (|normal[2:0]));
  assign rounded = {1'b0, normal[26:4]} + 24'(round_up);

  // |x| below 2^-126 - 2^-151 is exactly the set that rounds, with an
  // unbounded exponent, to a value below 2^-126, so flushing after rounding
  // gives the same result.
  assign exp_plain = s2_exp - {5'd0, s2_lead_zeros};
  assign exp_carry = s2_exp + 10'd1 - {5'd0, s2_lead_zeros};
  assign result_exp = rounded[23] ? exp_carry : exp_plain;
  assign flush = result_exp[9] | (result_exp == 10'd0);
  assign overflow = ~result_exp[9] & (result_exp[8] | (result_exp[7:0] == 8'hff));

  // S3 result select
  logic [31:0] result;
  logic        result_zero;
  logic        result_inf;
  logic        result_nan;
  logic        underflow_event;
  logic        overflow_event;

  always_comb begin
    result_zero = 1'b0;
    result_inf = 1'b0;
    result_nan = 1'b0;
    underflow_event = 1'b0;
    overflow_event = 1'b0;
    if (s2_special) begin
      result = {s2_special_sign, 8'hff, s2_special_frac};
      result_inf = ~s2_special_nan;
      result_nan = s2_special_nan;
    end else if (s2_zero) begin
      result = 32'd0;
      result_zero = 1'b1;
    end else if (flush) begin
      result = 32'd0;
      result_zero = 1'b1;
      underflow_event = ~s2_terms_zero;
    end else if (overflow) begin
      result = {s2_sign, 8'hff, 23'd0};
      result_inf = 1'b1;
      overflow_event = 1'b1;
    end else begin
      result = {s2_sign, result_exp[7:0], rounded[22:0]};
    end
  end

  // accumulator register
  always_ff @(posedge clk) begin
    acc_sign <= result[31];
    acc_exp <= result[30:23];
    acc_frac <= result[22:0];
    acc_zero <= result_zero;
    acc_inf <= result_inf;
    acc_nan <= result_nan;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      events <= 4'd0;
    end else begin
      d_valid <= s2_valid & s2_last;
      events <= s2_valid ? {underflow_event, overflow_event, s2_nan_in, s2_invalid} : 4'd0;
    end
  end

  assign d_data = {acc_sign, acc_exp, acc_frac};

endmodule

module mma_lane_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        x_valid;
  logic        x_first;
  logic        x_last;
  logic [31:0] x_a;
  logic [31:0] x_b;
  logic [31:0] x_c;
  logic        d_valid;
  logic [31:0] d_data;
  logic [3:0]  events;

  mma_lane dut (
    .clk     (clk),
    .rst     (rst),
    .x_valid (x_valid),
    .x_first (x_first),
    .x_last  (x_last),
    .x_a     (x_a),
    .x_b     (x_b),
    .x_c     (x_c),
    .d_valid (d_valid),
    .d_data  (d_data),
    .events  (events)
  );

  always #0.625 clk = ~clk;

  // one element: eight steps on one slot
  class Element;
    string       name;
    logic [31:0] a [8];
    logic [31:0] b [8];
    logic [31:0] c;
    logic [31:0] d [8];
    logic [3:0]  flags [8];
    bit          check [8];
    bit          record;
    logic [31:0] seen_d [8];
    logic [3:0]  seen_flags [8];

    function new(string label);
      name = label;
      c = 32'd0;
      record = 1'b0;
      for (int k = 0; k < 8; k++) begin
        a[k] = 32'd0;
        b[k] = 32'd0;
        d[k] = 32'd0;
        flags[k] = 4'd0;
        check[k] = 1'b0;
      end
    endfunction
  endclass

  Element pending [$];
  int     passed = 0;
  int     failed = 0;
  int     vector_count = 0;
  int     chain_count = 0;
  int     replay_count = 0;
  int     bubble_percent = 25;
  bit     unknown_bubbles = 1'b0;

  // value helpers
  function automatic logic [15:0] bf16_of_int(int value);
    int msb;
    if (value == 0) begin
      return 16'h0000;
    end
    msb = 0;
    for (int i = 0; i < 16; i++) begin
      if (value >> i != 0) begin
        msb = i;
      end
    end
    return {1'b0, 8'(127 + msb), 7'((value << 7 >> msb) & 'h7f)};
  endfunction

  function automatic logic [31:0] fp32_of_int(int value);
    int msb;
    if (value == 0) begin
      return 32'd0;
    end
    msb = 0;
    for (int i = 0; i < 24; i++) begin
      if (value >> i != 0) begin
        msb = i;
      end
    end
    return {1'b0, 8'(127 + msb), 23'((value << 23 >> msb) & 'h7fffff)};
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int spread(int center, int width);
    return center + $signed($urandom_range(0, 2 * width)) - width;
  endfunction

  function automatic logic [15:0] bf16_random(int exponent, int special_percent);
    int roll;
    logic sign;
    logic [6:0] frac;
    roll = $urandom_range(0, 999);
    sign = 1'($urandom);
    frac = 7'($urandom);
    if (roll < 10 * special_percent) begin
      case ($urandom_range(0, 5))
        0: return {sign, 15'd0};
        1: return {sign, 8'h00, frac | 7'h01};
        2: return {sign, 8'hff, 7'h00};
        3: return {sign, 8'hff, frac | 7'h01};
        4: return {sign, 8'hff, 7'h40};
        default: return 16'($urandom);
      endcase
    end
    if (roll < 10 * special_percent + 60) begin
      frac = $urandom_range(0, 1) != 0 ? 7'h00 : 7'h7f;
    end
    return {sign, 8'(clamp(exponent, 1, 254)), frac};
  endfunction

  function automatic logic [31:0] fp32_random(int exponent, int special_percent);
    int roll;
    logic sign;
    logic [22:0] frac;
    roll = $urandom_range(0, 999);
    sign = 1'($urandom);
    frac = 23'($urandom);
    if (roll < 10 * special_percent) begin
      case ($urandom_range(0, 5))
        0: return {sign, 31'd0};
        1: return {sign, 8'h00, frac | 23'h1};
        2: return {sign, 8'hff, 23'h0};
        3: return {sign, 8'hff, frac | 23'h1};
        4: return {sign, 8'hff, frac & 23'h3fffff | 23'h1};
        default: return $urandom;
      endcase
    end
    if (roll < 10 * special_percent + 60) begin
      frac = $urandom_range(0, 1) != 0 ? 23'h0 : 23'h7fffff;
    end
    return {sign, 8'(clamp(exponent, 1, 254)), frac};
  endfunction

  // Cases measured in "RDNA 3 matrix accelerator internals", section "WMMA
  // arithmetic details", with the pair in the last step and +0 elsewhere.
  function automatic Element pair_case(string label, logic [15:0] a14, logic [15:0] a15,
                                       logic [15:0] b14, logic [15:0] b15, logic [31:0] c,
                                       logic [31:0] d, logic [3:0] flags);
    Element e = new(label);
    e.c = c;
    e.a[7] = {a15, a14};
    e.b[7] = {b15, b14};
    e.d[7] = d;
    e.flags[7] = flags;
    e.check[7] = 1'b1;
    return e;
  endfunction

  function automatic Element sweep_case(int negative, int positive, logic [31:0] d);
    Element e = new($sformatf("sweep j=%0d i=%0d", negative, positive));
    logic [15:0] a [16];
    logic [15:0] b [16];
    for (int k = 0; k < 16; k++) begin
      a[k] = 16'h3b00;
      b[k] = 16'h3b00;
    end
    a[negative] = 16'h4300;
    b[negative] = 16'hc300;
    a[positive] = 16'h4300;
    b[positive] = 16'h4300;
    for (int k = 0; k < 8; k++) begin
      e.a[k] = {a[2 * k + 1], a[2 * k]};
      e.b[k] = {b[2 * k + 1], b[2 * k]};
    end
    e.c = 32'h36800000;
    e.d[7] = d;
    e.check[7] = 1'b1;
    return e;
  endfunction

  function automatic void add_reference_cases();
    pending.push_back(pair_case("(1,-1)(1,1) c=0", 16'h3f80, 16'hbf80, 16'h3f80, 16'h3f80, 32'h00000000, 32'hb3800000, 4'b0000));
    pending.push_back(pair_case("(1,0)(1,1) c=-1", 16'h3f80, 16'h0000, 16'h3f80, 16'h3f80, 32'hbf800000, 32'h34000000, 4'b0000));
    pending.push_back(pair_case("(-1,0)(1,1) c=1", 16'hbf80, 16'h0000, 16'h3f80, 16'h3f80, 32'h3f800000, 32'hb3800000, 4'b0000));
    pending.push_back(pair_case("(1,+0)(1,1) c=0", 16'h3f80, 16'h0000, 16'h3f80, 16'h3f80, 32'h00000000, 32'h3f800000, 4'b0000));
    pending.push_back(pair_case("(1,-0)(1,1) c=0", 16'h3f80, 16'h8000, 16'h3f80, 16'h3f80, 32'h00000000, 32'h3f7fffff, 4'b0000));
    pending.push_back(pair_case("(1.5,-1.5)(1.5,1.5) c=0", 16'h3fc0, 16'hbfc0, 16'h3fc0, 16'h3fc0, 32'h00000000, 32'hb3800000, 4'b0000));
    pending.push_back(pair_case("2^-12 tie c=1", 16'h3980, 16'h0000, 16'h3980, 16'h0000, 32'h3f800000, 32'h3f800000, 4'b0000));
    pending.push_back(pair_case("2^-12 tie c=1+2^-23", 16'h3980, 16'h0000, 16'h3980, 16'h0000, 32'h3f800001, 32'h3f800002, 4'b0000));
    pending.push_back(pair_case("2^-26 kept", 16'h3980, 16'h3900, 16'h3980, 16'h3900, 32'h3f800000, 32'h3f800001, 4'b0000));
    pending.push_back(pair_case("2^-27 lost", 16'h3980, 16'h3900, 16'h3980, 16'h3880, 32'h3f800000, 32'h3f800000, 4'b0000));
    pending.push_back(pair_case("subnormal a x 1", 16'h0040, 16'h0000, 16'h3f80, 16'h0000, 32'h00000000, 32'h00000000, 4'b0000));
    pending.push_back(pair_case("subnormal a x 2^127", 16'h0040, 16'h0000, 16'h7f00, 16'h0000, 32'h00000000, 32'h00000000, 4'b0000));
    pending.push_back(pair_case("2^-127 product flushed", 16'h0080, 16'h0000, 16'h3f00, 16'h0000, 32'h00000000, 32'h00000000, 4'b1000));
    pending.push_back(pair_case("two 2^-127 products", 16'h0080, 16'h0080, 16'h3f00, 16'h3f00, 32'h00000000, 32'h00800000, 4'b0000));
    pending.push_back(pair_case("2^128 products cancel", 16'h7f00, 16'hff00, 16'h4000, 16'h4000, 32'h00000000, 32'hf3800000, 4'b0000));
    pending.push_back(pair_case("input NaN", 16'h7fc0, 16'h0000, 16'h3f80, 16'h0000, 32'h00000000, 32'hffc00a3d, 4'b0010));
    pending.push_back(pair_case("inf x 0", 16'h7f80, 16'h0000, 16'h0000, 16'h0000, 32'h00000000, 32'hffc00000, 4'b0001));
    pending.push_back(pair_case("accumulator NaN", 16'h0000, 16'h0000, 16'h0000, 16'h0000, 32'h7f800001, 32'h7fc00001, 4'b0000));
    pending.push_back(pair_case("cutoff b14=2^-51", 16'h0d80, 16'h8000, 16'h2600, 16'h3f80, 32'h80800000, 32'h00000000, 4'b1000));
    pending.push_back(pair_case("cutoff b14=2^-52", 16'h0d80, 16'h8000, 16'h2580, 16'h3f80, 32'h80800000, 32'h80800000, 4'b0000));
    pending.push_back(sweep_case(0, 1, 32'hba720000));
    pending.push_back(sweep_case(0, 2, 32'h3b030000));
    pending.push_back(sweep_case(2, 3, 32'hba740000));
    pending.push_back(sweep_case(0, 4, 32'h3b028000));
    pending.push_back(sweep_case(14, 15, 32'hba800000));
  endfunction

  // identity A, B[k][j] = 16k + j, C = 1, so D = B + 1
  function automatic void add_matrix_fragment();
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        Element e = new($sformatf("fragment D[%0d][%0d]", i, j));
        for (int k = 0; k < 8; k++) begin
          e.a[k] = {i == 2 * k + 1 ? 16'h3f80 : 16'h0000, i == 2 * k ? 16'h3f80 : 16'h0000};
          e.b[k] = {bf16_of_int(16 * (2 * k + 1) + j), bf16_of_int(16 * 2 * k + j)};
        end
        e.c = 32'h3f800000;
        e.d[7] = fp32_of_int(16 * i + j + 1);
        e.check[7] = 1'b1;
        pending.push_back(e);
      end
    end
  endfunction

  // Each file vector is step 0 of its own element. The later steps take the
  // pairs of the following vectors and are checked by replay.
  function automatic void add_vectors(string path);
    int          file;
    string       line;
    logic [131:0] word;
    logic [131:0] words [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open vector file %s", path);
      failed++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 33 || line.substr(0, 0) == "/" || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
    if (words.size() == 0) begin
      $display("FAIL: no vectors in %s", path);
      failed++;
      return;
    end
    for (int n = 0; n < words.size(); n++) begin
      Element e = new($sformatf("vector %0d", n));
      for (int k = 0; k < 8; k++) begin
        word = words[(n + k) % words.size()];
        e.a[k] = word[131:100];
        e.b[k] = word[99:68];
      end
      word = words[n];
      e.c = word[67:36];
      e.d[0] = word[35:4];
      e.flags[0] = word[3:0];
      e.check[0] = 1'b1;
      e.record = 1'b1;
      pending.push_back(e);
    end
    vector_count = words.size();
  endfunction

  // Whole elements in groups of eight lines, each line holding the expected
  // value and flags of that step; the c field counts in the first line only.
  function automatic void add_chains(string path);
    int          file;
    string       line;
    logic [131:0] word;
    logic [131:0] words [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open chain file %s", path);
      failed++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 33 || line.substr(0, 0) == "/" || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
    if (words.size() == 0 || words.size() % 8 != 0) begin
      $display("FAIL: chain file %s holds %0d lines, not a nonzero multiple of 8", path, words.size());
      failed++;
      return;
    end
    for (int n = 0; n < words.size() / 8; n++) begin
      Element e = new($sformatf("chain %0d", n));
      for (int k = 0; k < 8; k++) begin
        word = words[8 * n + k];
        e.a[k] = word[131:100];
        e.b[k] = word[99:68];
        e.d[k] = word[35:4];
        e.flags[k] = word[3:0];
        e.check[k] = 1'b1;
      end
      word = words[8 * n];
      e.c = word[67:36];
      pending.push_back(e);
    end
    chain_count = words.size() / 8;
  endfunction

  function automatic Element random_element(int number);
    Element e = new($sformatf("random %0d", number));
    int mode;
    int a_exp;
    int b_exp;
    int c_exp;
    int special;
    mode = $urandom_range(0, 7);
    special = 0;
    a_exp = 127;
    b_exp = 127;
    c_exp = 127;
    case (mode)
      1: begin
        a_exp = $urandom_range(1, 254);
        b_exp = $urandom_range(1, 254);
        c_exp = clamp(a_exp + b_exp - 127 + spread(0, 30), 1, 254);
      end
      3: begin
        a_exp = spread(64, 4);
        b_exp = 128 - a_exp + spread(0, 3);
        c_exp = $urandom_range(1, 4);
      end
      4: begin
        a_exp = spread(190, 3);
        b_exp = 381 - a_exp + spread(0, 2);
        c_exp = $urandom_range(248, 254);
      end
      5: begin
        special = 2;
      end
      default: begin
      end
    endcase
    for (int k = 0; k < 8; k++) begin
      int pair_exp;
      logic [15:0] a0;
      logic [15:0] b0;
      logic [15:0] a1;
      logic [15:0] b1;
      pair_exp = spread(0, 3);
      a0 = bf16_random(spread(a_exp, 3) + pair_exp, special);
      b0 = bf16_random(spread(b_exp, 3) - pair_exp, special);
      a1 = bf16_random(spread(a_exp, 3), special);
      b1 = bf16_random(spread(b_exp, 3), special);
      // near cancellation between the two products
      if (mode == 2 || mode == 3) begin
        a1 = {~a0[15], a0[14:0] + 15'($signed($urandom_range(0, 4)) - 2)};
        b1 = b0;
      end
      if (mode == 6) begin
        a0 = 16'($urandom);
        b0 = 16'($urandom);
        a1 = 16'($urandom);
        b1 = 16'($urandom);
      end
      e.a[k] = {a1, a0};
      e.b[k] = {b1, b0};
    end
    e.c = fp32_random(spread(c_exp, 6), mode == 5 ? 10 : 1);
    if (mode == 6) begin
      e.c = $urandom;
    end
    if (mode == 7) begin
      e.c = {1'($urandom), 31'd0};
    end
    e.record = 1'b1;
    return e;
  endfunction

  // Seven single-step replays of a recorded element: replay j starts from the
  // value seen after step j-1 and runs steps j to 7, then zero pairs, which
  // leave every accumulator value unchanged.
  function automatic void add_replays(Element e);
    for (int j = 1; j < 8; j++) begin
      Element r = new($sformatf("%s replay %0d", e.name, j));
      r.c = e.seen_d[j - 1];
      for (int t = 0; t < 8; t++) begin
        if (j + t < 8) begin
          r.a[t] = e.a[j + t];
          r.b[t] = e.b[j + t];
          r.d[t] = e.seen_d[j + t];
          r.flags[t] = e.seen_flags[j + t];
        end else begin
          r.d[t] = e.seen_d[7];
          r.flags[t] = 4'd0;
        end
        r.check[t] = 1'b1;
      end
      pending.push_back(r);
      replay_count++;
    end
  endfunction

  // slot scheduler and scoreboard
  Element slot_element [3];
  int     slot_step [3];
  bit     slot_busy [3];
  Element issued_element [8];
  int     issued_step [8];
  bit     issued_valid [8];

  task automatic report_mismatch(string what, Element e, int k, logic [31:0] want_d, logic [3:0] want_flags);
    failed++;
    if (failed <= 20) begin
      $display("FAIL %s: %s step %0d a=%08h b=%08h c=%08h: d=%08h events=%04b, expected d=%08h events=%04b",
               what, e.name, k, e.a[k], e.b[k], e.c, d_data, events, want_d, want_flags);
    end
  endtask

  task automatic check_output(int issue_cycle);
    int slot;
    Element e;
    int k;
    slot = issue_cycle % 8;
    if (issue_cycle < 0 || !issued_valid[slot]) begin
      if (d_valid !== 1'b0 || events !== 4'd0) begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL cycle %0d: d_valid=%b events=%04b with no valid step", issue_cycle + 4, d_valid, events);
        end
      end
      return;
    end
    e = issued_element[slot];
    k = issued_step[slot];
    e.seen_d[k] = d_data;
    e.seen_flags[k] = events;
    if (d_valid !== (k == 7)) begin
      report_mismatch("d_valid", e, k, e.d[k], e.flags[k]);
    end else if (e.check[k]) begin
      if (d_data === e.d[k] && events === e.flags[k]) begin
        passed++;
      end else begin
        report_mismatch("value", e, k, e.d[k], e.flags[k]);
      end
    end
    if (k == 7 && e.record) begin
      add_replays(e);
    end
  endtask

  task automatic drive_step(int cycle);
    int slot;
    int k;
    Element e;
    slot = cycle % 3;
    if (!slot_busy[slot] && pending.size() > 0 && $urandom_range(0, 99) >= bubble_percent) begin
      slot_element[slot] = pending.pop_front();
      slot_step[slot] = 0;
      slot_busy[slot] = 1'b1;
    end
    if (slot_busy[slot]) begin
      e = slot_element[slot];
      k = slot_step[slot];
      x_valid <= 1'b1;
      x_first <= k == 0;
      x_last <= k == 7;
      x_a <= e.a[k];
      x_b <= e.b[k];
      x_c <= k == 0 ? e.c : $urandom;
      issued_element[cycle % 8] = e;
      issued_step[cycle % 8] = k;
      issued_valid[cycle % 8] = 1'b1;
      slot_step[slot] = k + 1;
      if (k == 7) begin
        slot_busy[slot] = 1'b0;
      end
    end else if (unknown_bubbles) begin
      x_valid <= 1'b0;
      x_first <= 1'bx;
      x_last <= 1'bx;
      x_a <= 'x;
      x_b <= 'x;
      x_c <= 'x;
      issued_valid[cycle % 8] = 1'b0;
    end else begin
      x_valid <= 1'b0;
      x_first <= 1'($urandom);
      x_last <= 1'($urandom);
      x_a <= $urandom;
      x_b <= $urandom;
      x_c <= $urandom;
      issued_valid[cycle % 8] = 1'b0;
    end
  endtask

  initial begin
    string path;
    int    random_elements;
    int    cycle;
    int    idle;

    if (!$value$plusargs("random=%d", random_elements)) begin
      random_elements = 2000;
    end
    void'($value$plusargs("bubbles=%d", bubble_percent));
    unknown_bubbles = $test$plusargs("unknown_bubbles");

    add_reference_cases();
    add_matrix_fragment();
    if ($value$plusargs("vectors=%s", path)) begin
      add_vectors(path);
    end
    if ($value$plusargs("chains=%s", path)) begin
      add_chains(path);
    end
    for (int n = 0; n < random_elements; n++) begin
      pending.push_back(random_element(n));
    end

    for (int s = 0; s < 3; s++) begin
      slot_busy[s] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      issued_valid[i] = 1'b0;
    end

    // reset with random bus contents
    rst = 1'b1;
    x_valid = 1'($urandom);
    x_first = 1'($urandom);
    x_last = 1'($urandom);
    x_a = $urandom;
    x_b = $urandom;
    x_c = $urandom;
    repeat (2) @(negedge clk);
    if (d_valid !== 1'b0 || events !== 4'd0) begin
      $display("FAIL: d_valid=%b events=%04b in reset", d_valid, events);
      failed++;
    end
    rst = 1'b0;

    cycle = 0;
    idle = 0;
    while (idle < 8) begin
      check_output(cycle - 4);
      drive_step(cycle);
      if (pending.size() == 0 && !slot_busy[0] && !slot_busy[1] && !slot_busy[2]) begin
        idle++;
      end else begin
        idle = 0;
      end
      cycle++;
      @(negedge clk);
    end

    $display("mma_lane_tb: %0d cycles, %0d file vectors, %0d model chains, %0d random elements, %0d replays",
             cycle, vector_count, chain_count, random_elements, replay_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mma_lane_tb failed");
    end
    $finish;
  end

endmodule

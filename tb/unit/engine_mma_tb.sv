`timescale 1ns / 1ps

module engine_mma_tb #(
  parameter int LANES = 8
);

  localparam int SEGMENT = LANES + 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [63:0]  op_data = '0;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [8:0]   wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic         rd_valid;
  logic         rd_ready = 1'b1;
  logic [255:0] rd_data;
  logic [7:0]   rd_tag;
  logic [4:0]   rd_index;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic [15:0]  scan_out;

  sangli_mma #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_index(rd_index),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  // fp32 and bf16 of small whole numbers
  function automatic logic [31:0] fp32_of(input int value);
    int top;
    if (value == 0) begin
      return 32'd0;
    end
    top = 0;
    for (int b = 0; b < 31; b++) begin
      if (value >= (1 << b)) begin
        top = b;
      end
    end
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7fffff)};
  endfunction

  function automatic logic [15:0] bf16_of(input int value);
    logic [31:0] bits;
    bits = fp32_of(value);
    return bits[31:16];
  endfunction

  // ports
  task automatic send_beat(input logic [1:0] ctx, input logic [1:0] kind, input logic [4:0] index, input logic [255:0] data);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = {ctx, kind, index};
    wr_data = data;
    while (!wr_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic send_op(input logic [3:0] opcode, input logic [1:0] ctx, input logic [7:0] tag);
    @(negedge clk);
    op_valid = 1'b1;
    op_data = {48'd0, tag, 2'b00, ctx, opcode};
    while (!op_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic ring_frame(input logic [7:0] enables);
    logic [13:0] frame;
    frame = {1'b0, 5'd0, enables};
    for (int b = 13; b >= 0; b--) begin
      @(negedge ring_clk);
      ring_in = frame[b];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (12) @(negedge ring_clk);
  endtask

  // operands: a = identity, b[k][j] = 16k + j, c[i][j] = c_value + 16i + j
  task automatic load_tile(input logic [1:0] ctx, input int c_value, input logic with_ab, input logic with_c);
    logic [255:0] data;
    for (int i = 0; i < 16 && with_ab; i++) begin
      data = '0;
      data[16 * i +: 16] = bf16_of(1);
      send_beat(ctx, 2'd0, {1'b0, 4'(i)}, data);
    end
    for (int j = 0; j < 16 && with_ab; j++) begin
      for (int k = 0; k < 16; k++) begin
        data[16 * k +: 16] = bf16_of(16 * k + j);
      end
      send_beat(ctx, 2'd1, {1'b0, 4'(j)}, data);
    end
    for (int i = 0; i < 16 && with_c; i++) begin
      for (int h = 0; h < 2; h++) begin
        for (int e = 0; e < 8; e++) begin
          data[32 * e +: 32] = fp32_of(c_value + 16 * i + 8 * h + e);
        end
        send_beat(ctx, 2'd2, {4'(i), 1'(h)}, data);
      end
    end
  endtask

  // result beats
  logic [31:0] result [256];
  int          beats_seen = 0;
  logic [7:0]  tag_seen;

  always @(negedge clk) begin
    if (rd_valid && rd_ready) begin
      for (int e = 0; e < 8; e++) begin
        result[16 * int'(rd_index[4:1]) + 8 * int'(rd_index[0]) + e] = rd_data[32 * e +: 32];
      end
      tag_seen = rd_tag;
      beats_seen++;
    end
  end

  function automatic int tile_errors(input logic [31:0] tile [256], input int scale, input int offset, input string name);
    int bad;
    bad = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (tile[16 * i + j] !== fp32_of(scale * (16 * i + j) + offset)) begin
          if (bad < 4) begin
            $display("%s: d[%0d][%0d] = %h, expected %h", name, i, j, tile[16 * i + j], fp32_of(scale * (16 * i + j) + offset));
          end
          bad++;
        end
      end
    end
    return bad;
  endfunction

  task automatic read_and_check(input logic [1:0] ctx, input logic [7:0] tag, input int scale, input int offset, input string name);
    int bad;
    beats_seen = 0;
    send_op(4'h3, ctx, tag);
    while (beats_seen < 32) begin
      @(negedge clk);
    end
    bad = tile_errors(result, scale, offset, name);
    if (tag_seen !== tag) begin
      $display("%s: tag %h, expected %h", name, tag_seen, tag);
      bad++;
    end
    $display("%s: %0d of 256 elements wrong", name, bad);
    failures += (bad != 0) ? 1 : 0;
  endtask

  // completion times and mask events
  int         done_cycle [$];
  logic [7:0] done_active [$];
  int         mask_events = 0;

  always @(negedge clk) begin
    if (dut.mma_done) begin
      done_cycle.push_back(cycle);
      done_active.push_back(dut.lane_active);
    end
    if (dut.ev_illegal_mask) begin
      mask_events++;
    end
  end

  task automatic wait_done(input int count);
    while (done_cycle.size() < count) begin
      @(negedge clk);
    end
  endtask

  task automatic check_interval(input int expected, input string name);
    int interval;
    interval = done_cycle[done_cycle.size() - 1] - done_cycle[done_cycle.size() - 2];
    $display("%s: %0d cycles between completions, expected %0d", name, interval, expected);
    failures += (interval != expected) ? 1 : 0;
  endtask

  // ops in consecutive cycles
  function automatic logic [63:0] op_word(input logic [3:0] opcode, input logic [1:0] ctx, input logic [7:0] tag);
    return {48'd0, tag, 2'b00, ctx, opcode};
  endfunction

  task automatic send_ops(input logic [63:0] ops [$]);
    foreach (ops[n]) begin
      @(negedge clk);
      op_valid = 1'b1;
      op_data = ops[n];
      while (!op_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  // Frames of any lane count, with the old segment shifted out. An update
  // comes at the edge after the last shift and is followed by the 7 quiet edges.
  function automatic logic [SEGMENT-1:0] ring_word(input bit clear, input logic [4:0] status, input logic [LANES-1:0] enables);
    return {clear, status, enables};
  endfunction

  task automatic ring_exchange(input logic [SEGMENT-1:0] frame_in, input bit update, output logic [SEGMENT-1:0] frame_out);
    for (int b = SEGMENT - 1; b >= 0; b--) begin
      @(negedge ring_clk);
      frame_out[b] = ring_out;
      ring_in = frame_in[b];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (update) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
      repeat (6) @(negedge ring_clk);
    end
  endtask

  task automatic check_segment(input logic [SEGMENT-1:0] answer, input logic [SEGMENT-1:0] expected, input string name);
    $display("%s: segment %b_%b_%b, expected %b_%b_%b", name,
             answer[SEGMENT-1], answer[LANES+4:LANES], answer[LANES-1:0],
             expected[SEGMENT-1], expected[LANES+4:LANES], expected[LANES-1:0]);
    failures += (answer !== expected) ? 1 : 0;
  endtask

  // reads by tag, for reads that overlap mmas
  logic [31:0] tag_result [256][256];
  int          tag_beats [256];
  int          tag_first [256];

  always @(negedge clk) begin
    if (rd_valid && rd_ready) begin
      for (int e = 0; e < 8; e++) begin
        tag_result[rd_tag][16 * int'(rd_index[4:1]) + 8 * int'(rd_index[0]) + e] = rd_data[32 * e +: 32];
      end
      if (rd_index == 5'd0) begin
        tag_first[rd_tag] = cycle;
      end
      tag_beats[rd_tag]++;
    end
  end

  task automatic check_read(input logic [7:0] tag, input int scale, input int offset, input string name);
    int bad;
    while (tag_beats[tag] < 32) begin
      @(negedge clk);
    end
    bad = tile_errors(tag_result[tag], scale, offset, name);
    $display("%s: %0d of 256 elements wrong", name, bad);
    failures += (bad != 0) ? 1 : 0;
  endtask

  task automatic check_spacing(input logic [7:0] first, input logic [7:0] second, input int expected, input string name);
    int spacing;
    spacing = tag_first[second] - tag_first[first];
    $display("%s: %0d cycles between first beats, expected %0d", name, spacing, expected);
    failures += (spacing != expected) ? 1 : 0;
  endtask

  // 24 * ceil(16 * ceil(16 / lanes) / 3)
  function automatic int tile_time(input int lanes);
    return 24 * ((16 * ((16 + lanes - 1) / lanes) + 2) / 3);
  endfunction

  // D words that the last group of a tile writes back. Back to back, the
  // second completion moves by the difference of the two tiles' counts.
  function automatic int last_group_words(input int lanes);
    int outputs;
    int column;
    int words;
    bit [15:0][7:0] written;
    outputs = 16 * ((16 + lanes - 1) / lanes);
    words = 0;
    written = '0;
    for (int o = 3 * ((outputs - 1) / 3); o < outputs; o++) begin
      for (int q = 0; q < lanes; q++) begin
        column = q + lanes * (o / 16);
        if (column < 16 && !written[o % 16][column / 2]) begin
          written[o % 16][column / 2] = 1'b1;
          words++;
        end
      end
    end
    return words;
  endfunction

  // masks and the tile cycles they give, 24 * ceil(16 * ceil(16 / lanes) / 3)
  logic [7:0] masks [5] = '{8'b0010_0101, 8'b1000_0000, 8'b0111_1111, 8'b0101_1011, 8'b0000_0000};
  int         tile_cycles [5] = '{768, 2064, 384, 528, 264};

  task automatic eight_lane_tests();
    string name;

    // all lanes after reset
    load_tile(2'd0, 1, 1'b1, 1'b1);
    send_op(4'h1, 2'd0, 8'h00);
    wait_done(1);
    read_and_check(2'd0, 8'h5a, 2, 1, "all lanes");

    // masked lanes, one mma and one mma_zc back to back
    load_tile(2'd2, 0, 1'b1, 1'b0);
    for (int m = 0; m < 5; m++) begin
      name = $sformatf("mask %b", masks[m]);
      ring_frame(masks[m]);
      load_tile(2'd1, 2, m == 0, 1'b1);
      send_op(4'h1, 2'd1, 8'h00);
      send_op(4'h2, 2'd2, 8'h00);
      wait_done(2 * m + 3);
      check_interval(tile_cycles[m], name);
      read_and_check(2'd1, 8'(m), 2, 2, {name, ", with c"});
      read_and_check(2'd2, 8'(m), 1, 0, {name, ", zero c"});
    end
    $display("all-zero mask events: %0d, expected 2", mask_events);
    failures += (mask_events != 2) ? 1 : 0;

    // all lanes, three back to back, the last one accumulating
    ring_frame(8'hff);
    load_tile(2'd3, 0, 1'b1, 1'b0);
    send_op(4'h2, 2'd2, 8'h00);
    send_op(4'h2, 2'd3, 8'h00);
    send_op(4'h1, 2'd0, 8'h00);
    wait_done(14);
    check_interval(264, "contexts 3 then 0");
    $display("contexts 2 then 3: %0d cycles between completions", done_cycle[12] - done_cycle[11]);
    failures += (done_cycle[12] - done_cycle[11] != 264) ? 1 : 0;
    read_and_check(2'd2, 8'h02, 1, 0, "zero c, context 2");
    read_and_check(2'd3, 8'h03, 1, 0, "zero c, context 3");
    read_and_check(2'd0, 8'h04, 3, 1, "accumulate, context 0");

    // the enables change twice while a one-lane mma runs
    ring_frame(8'b1000_0000);
    load_tile(2'd1, 2, 1'b0, 1'b1);
    send_op(4'h1, 2'd1, 8'h00);
    repeat (50) @(negedge clk);
    ring_frame(8'hff);
    send_op(4'h2, 2'd2, 8'h00);
    repeat (50) @(negedge clk);
    ring_frame(8'b0010_0101);
    send_op(4'h2, 2'd3, 8'h00);
    // The mma taken at eight lanes begins its prefetch some 1,950 cycles into
    // the one-lane tile, after the three-lane enables are captured, so both
    // later mmas run on three lanes. The last groups drain 1, 3 and 3 words,
    // so back to back the completions come 2 cycles after and on the tile time.
    wait_done(17);
    $display("one lane then three: %0d cycles between completions, expected 770", done_cycle[15] - done_cycle[14]);
    failures += (done_cycle[15] - done_cycle[14] != 770) ? 1 : 0;
    check_interval(768, "three lanes then three");
    read_and_check(2'd1, 8'h09, 2, 2, "one lane, with c");
    read_and_check(2'd2, 8'h0a, 1, 0, "taken at eight lanes, zero c");
    read_and_check(2'd3, 8'h0b, 1, 0, "taken at three lanes, zero c");

    // new enables reach the ring during a core reset, and mmas queued right after it wait for the capture
    load_tile(2'd1, 2, 1'b0, 1'b1);
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    ring_frame(8'b0000_1111);
    @(negedge clk);
    rst_n = 1'b1;
    send_op(4'h1, 2'd1, 8'h00);
    send_op(4'h2, 2'd2, 8'h00);
    wait_done(19);
    check_interval(528, "after core reset");
    $display("after core reset: lanes active at the first completion %b, expected 00001111", done_active[17]);
    failures += (done_active[17] != 8'b0000_1111) ? 1 : 0;
    read_and_check(2'd1, 8'h05, 2, 2, "after core reset, with c");
    read_and_check(2'd2, 8'h06, 1, 0, "after core reset, zero c");

    // both resets: the core captures the ring's all-ones enables in the cycle
    // that releases the queued mmas, so the first one must not take the old ones
    load_tile(2'd1, 2, 1'b0, 1'b1);
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    send_op(4'h1, 2'd1, 8'h00);
    send_op(4'h2, 2'd2, 8'h00);
    wait_done(21);
    check_interval(264, "after both resets");
    $display("after both resets: lanes active at the first completion %b, expected 11111111", done_active[19]);
    failures += (done_active[19] != 8'hff) ? 1 : 0;
    read_and_check(2'd1, 8'h07, 2, 2, "after both resets, with c");
    read_and_check(2'd2, 8'h08, 1, 0, "after both resets, zero c");
  endtask

  // two updates while the core is in reset, the mmas after it on the second one's enables
  task automatic core_reset_update_test();
    logic [SEGMENT-1:0] answer;

    load_tile(2'd0, 1, 1'b1, 1'b1);
    load_tile(2'd1, 2, 1'b1, 1'b1);
    load_tile(2'd2, 3, 1'b1, 1'b1);
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    ring_exchange(ring_word(1'b1, 5'b10101, 8'h52), 1'b1, answer);
    ring_exchange(ring_word(1'b1, 5'b10101, 8'hb5), 1'b1, answer);
    check_segment(answer, ring_word(1'b1, 5'd0, 8'h52), "first update in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge ring_clk);
    ring_exchange(ring_word(1'b0, 5'd0, 8'hb5), 1'b0, answer);
    check_segment(answer, ring_word(1'b1, 5'd0, 8'hb5), "second update in core reset");

    send_ops('{op_word(4'h1, 2'd0, 8'h00), op_word(4'h3, 2'd0, 8'h20),
               op_word(4'h1, 2'd1, 8'h00), op_word(4'h3, 2'd1, 8'h21),
               op_word(4'h1, 2'd2, 8'h00), op_word(4'h3, 2'd2, 8'h22)});
    check_read(8'h20, 2, 1, "after updates in core reset, context 0");
    check_read(8'h21, 2, 2, "after updates in core reset, context 1");
    check_read(8'h22, 2, 3, "after updates in core reset, context 2");
    check_spacing(8'h20, 8'h21, 528, "after updates in core reset, contexts 0 then 1");
    check_spacing(8'h21, 8'h22, 528, "after updates in core reset, contexts 1 then 2");
  endtask

  // An mma taken behind a one-lane mma gets the enables captured before its
  // prefetch begins, some 1,600 cycles after it was taken.
  task automatic queued_mask_test();
    logic [SEGMENT-1:0] answer;
    int expected;

    expected = tile_time(LANES) + last_group_words(LANES) - last_group_words(1);

    // all lanes captured while queued
    load_tile(2'd1, 2, 1'b1, 1'b1);
    load_tile(2'd2, 3, 1'b1, 1'b1);
    ring_exchange(ring_word(1'b1, 5'd0, LANES'(4)), 1'b1, answer);
    send_ops('{op_word(4'h1, 2'd1, 8'h00), op_word(4'h1, 2'd2, 8'h00),
               op_word(4'h3, 2'd1, 8'h23), op_word(4'h3, 2'd2, 8'h24)});
    repeat (260) @(negedge clk);
    ring_exchange(ring_word(1'b0, 5'd0, '1), 1'b1, answer);
    check_read(8'h23, 2, 2, "all lanes while queued, first mma");
    check_read(8'h24, 2, 3, "all lanes while queued, second mma");
    check_spacing(8'h23, 8'h24, expected, "all lanes while queued");

    // zero enables when taken, all lanes before the prefetch
    load_tile(2'd1, 4, 1'b0, 1'b1);
    load_tile(2'd2, 5, 1'b0, 1'b1);
    ring_exchange(ring_word(1'b1, 5'd0, LANES'(4)), 1'b1, answer);
    send_ops('{op_word(4'h1, 2'd1, 8'h00), op_word(4'h3, 2'd1, 8'h25)});
    ring_exchange(ring_word(1'b0, 5'd0, '0), 1'b1, answer);
    send_ops('{op_word(4'h1, 2'd2, 8'h00), op_word(4'h3, 2'd2, 8'h26)});
    ring_exchange(ring_word(1'b0, 5'd0, '1), 1'b1, answer);
    check_read(8'h25, 2, 4, "zero enables while queued, first mma");
    check_read(8'h26, 2, 5, "zero enables while queued, second mma");
    check_spacing(8'h25, 8'h26, expected, "zero enables while queued");
    ring_exchange(ring_word(1'b1, 5'd0, '1), 1'b1, answer);
    ring_exchange(ring_word(1'b0, 5'd0, '1), 1'b0, answer);
    check_segment(answer, ring_word(1'b1, 5'd0, '1), "zero enables while queued, status");
  endtask

  initial begin
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

    // the masks and ring frames of the other tests are for eight lanes
    if (LANES == 8) begin
      eight_lane_tests();
      core_reset_update_test();
    end
    queued_mask_test();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module engine_mma_tb;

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

  sangli_mma dut (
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

  task automatic read_and_check(input logic [1:0] ctx, input logic [7:0] tag, input int scale, input int offset, input string name);
    int bad;
    beats_seen = 0;
    send_op(4'h3, ctx, tag);
    while (beats_seen < 32) begin
      @(negedge clk);
    end
    bad = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (result[16 * i + j] !== fp32_of(scale * (16 * i + j) + offset)) begin
          if (bad < 4) begin
            $display("%s: d[%0d][%0d] = %h, expected %h", name, i, j, result[16 * i + j], fp32_of(scale * (16 * i + j) + offset));
          end
          bad++;
        end
      end
    end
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

  // masks and the tile cycles they give, 24 * ceil(16 * ceil(16 / lanes) / 3)
  logic [7:0] masks [5] = '{8'b0010_0101, 8'b1000_0000, 8'b0111_1111, 8'b0101_1011, 8'b0000_0000};
  int         tile_cycles [5] = '{768, 2064, 384, 528, 264};

  initial begin
    string name;

    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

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

    // the enables change while an mma runs, so the next one prefetches with another mask
    ring_frame(8'b1000_0000);
    load_tile(2'd1, 2, 1'b0, 1'b1);
    send_op(4'h1, 2'd1, 8'h00);
    repeat (50) @(negedge clk);
    ring_frame(8'hff);
    send_op(4'h2, 2'd2, 8'h00);
    repeat (50) @(negedge clk);
    ring_frame(8'b0010_0101);
    send_op(4'h2, 2'd3, 8'h00);
    // Both waiting mmas prefetch after the second capture, so both run on three
    // lanes. The last groups drain 1, 3 and 3 words, so back to back the second
    // completion comes 2 cycles after the tile time.
    wait_done(17);
    $display("one lane then three: %0d cycles between completions, expected 770", done_cycle[15] - done_cycle[14]);
    failures += (done_cycle[15] - done_cycle[14] != 770) ? 1 : 0;
    check_interval(768, "three lanes then three");
    read_and_check(2'd1, 8'h09, 2, 2, "one lane, with c");
    read_and_check(2'd2, 8'h0a, 1, 0, "three lanes, zero c, context 2");
    read_and_check(2'd3, 8'h0b, 1, 0, "three lanes, zero c, context 3");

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

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule

`timescale 1ps/1ps

module ctrl_ring_tb;

  localparam int LANES = 8;
  localparam int SEGMENT = LANES + 6;

  // 800 MHz core, 100 MHz ring at a phase that is no multiple of the core period
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #625 clk = ~clk;

  initial begin
    #3337;
    forever #5000 ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [4:0] events = 5'd0;

  logic core_rst;
  logic ring_clk_int;
  logic ring_rst;
  logic [LANES-1:0] lane_enable;
  logic mask_valid;
  logic upd_req;
  logic upd_ack;
  logic [LANES-1:0] en_reg;
  logic clear_hold;
  logic mask_ans;
  logic mask_req;
  logic [4:0] held_status;

  mma_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst(core_rst)
  );

  mma_clock_mux u_ring_clock (
    .clk_func(ring_clk),
    .clk_test(clk),
    .test_mode(1'b0),
    .clk_out(ring_clk_int)
  );

  mma_reset_sync u_ring_reset (
    .clk(ring_clk_int),
    .rst_n_pin(ring_rst_n),
    .rst(ring_rst)
  );

  mma_ring #(.LANES(LANES)) u_ring (
    .ring_clk(ring_clk_int),
    .ring_rst(ring_rst),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .en_reg(en_reg),
    .clear_hold(clear_hold),
    .upd_req(upd_req),
    .mask_ans(mask_ans),
    .upd_ack(upd_ack),
    .held_status(held_status),
    .mask_req(mask_req)
  );

  mma_status #(.LANES(LANES)) u_status (
    .clk(clk),
    .core_rst(core_rst),
    .events(events),
    .lane_enable(lane_enable),
    .mask_valid(mask_valid),
    .ring_rst(ring_rst),
    .upd_req(upd_req),
    .en_reg(en_reg),
    .clear_hold(clear_hold),
    .mask_ans(mask_ans),
    .upd_ack(upd_ack),
    .held_status(held_status),
    .mask_req(mask_req)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // events, dense random or single pulses set at the falling clk edge
  bit dense = 1'b0;
  logic [4:0] pulse_bits = 5'd0;

  always @(posedge clk) begin
    if (dense) begin
      events <= 5'($urandom);
    end else begin
      events <= pulse_bits;
    end
  end

  task automatic pulse_event(input logic [4:0] bits);
    @(negedge clk);
    pulse_bits = bits;
    @(negedge clk);
    pulse_bits = 5'd0;
  endtask

  // reference status: the core's capture cycle splits the events
  logic [4:0] reference_sticky = 5'd0;
  logic [4:0] expected_report [$];
  bit update_clear [$];
  int captures = 0;

  // a capture in a core reset reports the cleared status
  always @(posedge clk) begin
    bit clear;
    clear = 1'b0;
    if (u_status.capture_update) begin
      captures <= captures + 1;
      if (update_clear.size() == 0) begin
        failed++;
        $display("FAIL %0t ps: capture without an update", $time);
      end else begin
        expected_report.push_back(core_rst ? 5'd0 : reference_sticky);
        clear = update_clear.pop_front();
      end
    end
    if (core_rst) begin
      reference_sticky <= 5'd0;
    end else if (clear) begin
      reference_sticky <= events;
    end else begin
      reference_sticky <= reference_sticky | events;
    end
  end

  // ring master
  function automatic logic [SEGMENT-1:0] frame(input bit clear, input logic [4:0] status,
                                               input logic [LANES-1:0] enables);
    return {clear, status, enables};
  endfunction

  task automatic shift_frame(input logic [SEGMENT-1:0] frame_in, output logic [SEGMENT-1:0] frame_out);
    for (int i = SEGMENT - 1; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = frame_in[i];
      frame_out[i] = ring_out;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // update, then the 7 quiet edges the master owes
  task automatic update(input bit clear);
    @(negedge ring_clk);
    update_clear.push_back(clear);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(negedge ring_clk);
  endtask

  // update at the edge after the last shift, then the 7 quiet edges
  task automatic shift_and_update(input logic [SEGMENT-1:0] frame_in, output logic [SEGMENT-1:0] frame_out);
    for (int i = SEGMENT - 1; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = frame_in[i];
      frame_out[i] = ring_out;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    update_clear.push_back(frame_in[SEGMENT-1]);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic check_segment(input logic [SEGMENT-1:0] answer, input logic [SEGMENT-1:0] expected, input string what);
    check(answer == expected,
          $sformatf("%s: segment %b_%b_%b, expected %b_%b_%b", what,
                    answer[SEGMENT-1], answer[LANES+4:LANES], answer[LANES-1:0],
                    expected[SEGMENT-1], expected[LANES+4:LANES], expected[LANES-1:0]));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // shift a frame in, update, shift the answer out and check it
  task automatic apply_and_check(input bit clear, input logic [LANES-1:0] enables, input string what);
    logic [SEGMENT-1:0] sent;
    logic [SEGMENT-1:0] answer;
    logic [4:0] expected;
    sent = frame(clear, 5'($urandom), enables);
    shift_frame(sent, answer);
    update(clear);
    check(lane_enable == enables && mask_valid, $sformatf("%s: enables %h, expected %h", what, lane_enable, enables));
    shift_frame(frame(1'b0, 5'd0, enables), answer);
    check(expected_report.size() == 1, $sformatf("%s: %0d captures for one update", what, expected_report.size()));
    if (expected_report.size() != 0) begin
      expected = expected_report.pop_front();
      check(answer[LANES+4:LANES] == expected,
            $sformatf("%s: status %b, expected %b", what, answer[LANES+4:LANES], expected));
    end
    check(answer[LANES-1:0] == enables && answer[SEGMENT-1] == clear,
          $sformatf("%s: enable and clear fields %h/%b changed", what, answer[LANES-1:0], answer[SEGMENT-1]));
    expected_report.delete();
  endtask

  // wait for the mask capture after a core reset, in ring cycles from the reset's release
  task automatic expect_mask(input logic [LANES-1:0] enables, input string what);
    int waited;
    waited = 0;
    while (core_rst) begin
      @(negedge ring_clk);
    end
    while (!mask_valid && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    check(mask_valid && waited <= 20, $sformatf("%s: mask captured after %0d ring cycles", what, waited));
    check(lane_enable == enables, $sformatf("%s: enables %h, expected %h", what, lane_enable, enables));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // the master stays off the ring until the fourth edge after the release
    repeat (3) @(negedge ring_clk);
  endtask

  // lane enables must hold through a ring reset
  bit watch_enables = 1'b0;
  logic [LANES-1:0] watched_enables;

  always @(posedge clk) begin
    if (watch_enables && (lane_enable != watched_enables || !mask_valid)) begin
      failed++;
      $display("FAIL %0t ps: enables moved to %h during a ring reset", $time, lane_enable);
    end
  end

  initial begin
    logic [SEGMENT-1:0] answer;
    logic [SEGMENT-1:0] sent;
    logic [4:0] first;
    logic [4:0] second;
    logic [4:0] bit_mask;

    // power-up, both resets
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    expect_mask('1, "power-up");
    check(ring_out == 1'b0, "ring_out after reset");

    // updates with and without clear
    pulse_event(5'b00101);
    apply_and_check(1'b0, 8'hA5, "update");
    pulse_event(5'b10000);
    apply_and_check(1'b0, 8'h5A, "update keeps status");
    apply_and_check(1'b1, 8'h0F, "update with clear");
    apply_and_check(1'b0, 8'hF0, "after clear");

    // busy and shifting updates are ignored
    sent = frame(1'b0, 5'd0, 8'h33);
    shift_frame(sent, answer);
    @(negedge ring_clk);
    update_clear.push_back(1'b0);
    ring_update = 1'b1;
    @(negedge ring_clk);
    shift_frame(frame(1'b0, 5'd0, 8'hCC), answer);
    ring_update = 1'b0;
    ring_idle(8);
    check(lane_enable == 8'h33, $sformatf("update while busy: enables %h", lane_enable));
    expected_report.delete();
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_idle(8);
    check(lane_enable == 8'h33, $sformatf("update with shift: enables %h", lane_enable));
    shift_frame(frame(1'b1, 5'd0, 8'hFF), answer);
    sent = frame(1'b0, 5'd0, 8'hCC);
    check(answer == {sent[SEGMENT-2:0], 1'b1}, $sformatf("update with shift: segment %h", answer));
    apply_and_check(1'b1, 8'hFF, "after ignored updates");

    // dense events around updates with and without clear
    dense = 1'b1;
    for (int n = 0; n < 24; n++) begin
      apply_and_check(n % 3 != 0, 8'(n * 37 + 1), $sformatf("dense %0d", n));
    end
    dense = 1'b0;
    repeat (4) @(negedge clk);
    apply_and_check(1'b1, 8'hFF, "after dense");
    apply_and_check(1'b1, 8'hFF, "quiet");

    // one event swept across the capture of an update with clear
    for (int d = 0; d < 48; d++) begin
      bit_mask = 5'b00001 << (d % 5);
      sent = frame(1'b1, 5'd0, 8'hFF);
      shift_frame(sent, answer);
      @(negedge ring_clk);
      update_clear.push_back(1'b1);
      ring_update = 1'b1;
      fork
        begin
          repeat (d + 1) @(negedge clk);
          pulse_bits = bit_mask;
          @(negedge clk);
          pulse_bits = 5'd0;
        end
      join_none
      @(negedge ring_clk);
      ring_update = 1'b0;
      repeat (6) @(negedge ring_clk);
      shift_frame(sent, answer);
      first = answer[LANES+4:LANES];
      update(1'b1);
      shift_frame(sent, answer);
      second = answer[LANES+4:LANES];
      check((first | second) == bit_mask && (first & second) == 5'd0,
            $sformatf("sweep %0d: reported %b then %b for event %b", d, first, second, bit_mask));
      expected_report.delete();
    end

    // short core reset after a capture
    apply_and_check(1'b1, 8'h3C, "before short reset");
    pulse_event(5'b01000);
    fork
      core_reset(4);
      begin
        @(posedge core_rst);
        @(posedge clk);
        @(negedge clk);
        check(!mask_valid, "mask dropped by reset");
      end
    join
    expect_mask(8'h3C, "short core reset");
    apply_and_check(1'b0, 8'h3C, "status after short reset");

    // long core reset
    pulse_event(5'b00010);
    core_reset(40);
    expect_mask(8'h3C, "long core reset");
    apply_and_check(1'b1, 8'h3C, "status after long reset");

    // Core reset over an update, released while the master shifts. The update
    // is answered with the cleared status within the master's wait.
    pulse_event(5'b00110);
    @(negedge clk);
    rst_n = 1'b0;
    ring_idle(2);
    sent = frame(1'b0, 5'b10101, 8'h66);
    shift_frame(sent, answer);
    update(1'b0);
    begin
      logic [3*SEGMENT-1:0] stream_in;
      logic [3*SEGMENT-1:0] stream_out;
      stream_in = {SEGMENT'($urandom), SEGMENT'($urandom), SEGMENT'($urandom)};
      for (int i = 3 * SEGMENT - 1; i >= 0; i--) begin
        @(negedge ring_clk);
        ring_shift = 1'b1;
        ring_in = stream_in[i];
        stream_out[i] = ring_out;
        if (i == 3 * SEGMENT - 4) begin
          rst_n = 1'b1;
        end
      end
      @(negedge ring_clk);
      ring_shift = 1'b0;
      check(stream_out[3*SEGMENT-1 -: SEGMENT] == frame(1'b0, 5'd0, 8'h66),
            $sformatf("reset during shift: segment %h, expected %h", stream_out[3*SEGMENT-1 -: SEGMENT],
                      frame(1'b0, 5'd0, 8'h66)));
      check(stream_out[2*SEGMENT-1:0] == stream_in[3*SEGMENT-1 -: 2*SEGMENT],
            "reset during shift: stream broken");
    end
    check(captures > 0 && lane_enable == 8'h66 && mask_valid, $sformatf("reset during shift: enables %h", lane_enable));
    update_clear.delete();
    expected_report.delete();
    apply_and_check(1'b1, 8'h66, "status after reset during shift");

    // the same with a pause in the shift at the release
    pulse_event(5'b01001);
    @(negedge clk);
    rst_n = 1'b0;
    ring_idle(2);
    sent = frame(1'b0, 5'b01010, 8'h99);
    shift_frame(sent, answer);
    update(1'b0);
    begin
      logic [2*SEGMENT-1:0] stream_in;
      logic [2*SEGMENT-1:0] stream_out;
      stream_in = {SEGMENT'($urandom), SEGMENT'($urandom)};
      for (int i = 2 * SEGMENT - 1; i >= 0; i--) begin
        @(negedge ring_clk);
        ring_shift = 1'b1;
        ring_in = stream_in[i];
        stream_out[i] = ring_out;
        if (i == 2 * SEGMENT - 3) begin
          @(negedge ring_clk);
          ring_shift = 1'b0;
          rst_n = 1'b1;
          ring_idle(12);
        end
      end
      @(negedge ring_clk);
      ring_shift = 1'b0;
      check(stream_out[2*SEGMENT-1 -: SEGMENT] == frame(1'b0, 5'd0, 8'h99),
            $sformatf("reset during paused shift: segment %h, expected %h", stream_out[2*SEGMENT-1 -: SEGMENT],
                      frame(1'b0, 5'd0, 8'h99)));
      check(stream_out[SEGMENT-1:0] == stream_in[2*SEGMENT-1 -: SEGMENT], "reset during paused shift: stream broken");
    end
    check(lane_enable == 8'h99 && mask_valid, $sformatf("reset during paused shift: enables %h", lane_enable));
    update_clear.delete();
    expected_report.delete();
    apply_and_check(1'b1, 8'h99, "status after reset during paused shift");

    // ring reset alone, after an odd and an even count of updates
    for (int n = 0; n < 2; n++) begin
      pulse_event(5'b10001);
      apply_and_check(1'b0, 8'h5A, "before ring reset");
      if (n == 1) begin
        apply_and_check(1'b0, 8'h5A, "before ring reset");
      end
      pulse_event(5'b00100);
      watched_enables = 8'h5A;
      watch_enables = 1'b1;
      ring_reset(4);
      check(ring_out == 1'b0 && en_reg == '1, "ring reset clears the segment");
      ring_idle(4);
      watch_enables = 1'b0;
      check(update_clear.size() == 0 && expected_report.size() == 0, "no capture in a ring reset");
      shift_frame(frame(1'b0, 5'd0, 8'h5A), answer);
      check(answer == '0, $sformatf("segment after ring reset %h", answer));
      apply_and_check(1'b1, 8'h5A, "status kept over a ring reset");
    end

    // ring reset while an update is in progress
    sent = frame(1'b0, 5'd0, 8'h0F);
    shift_frame(sent, answer);
    @(negedge ring_clk);
    update_clear.push_back(1'b0);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_idle(4);
    check(lane_enable == 8'h0F || lane_enable == 8'h5A, $sformatf("update abandoned: enables %h", lane_enable));
    update_clear.delete();
    expected_report.delete();
    apply_and_check(1'b1, 8'h81, "after abandoned update");

    // overlapping resets, the ring released first and then the core first
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(1);
    rst_n = 1'b0;
    ring_idle(3);
    ring_rst_n = 1'b1;
    ring_idle(2);
    rst_n = 1'b1;
    expect_mask('1, "both resets, ring first");
    ring_idle(3);
    apply_and_check(1'b1, 8'h18, "after both resets");

    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_idle(1);
    ring_rst_n = 1'b0;
    ring_idle(2);
    rst_n = 1'b1;
    ring_idle(3);
    ring_rst_n = 1'b1;
    expect_mask('1, "both resets, core first");
    ring_idle(3);
    apply_and_check(1'b0, 8'h24, "after both resets");

    // Updates while the core is in reset. Each is answered with the cleared
    // status within the master's wait and its enables reach the core.
    pulse_event(5'b01100);
    @(negedge clk);
    rst_n = 1'b0;
    shift_and_update(frame(1'b1, 5'b10101, 8'h52), answer);
    shift_and_update(frame(1'b1, 5'b10101, 8'hB5), answer);
    check_segment(answer, frame(1'b1, 5'd0, 8'h52), "first update in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(30);
    check(lane_enable == 8'hB5 && mask_valid,
          $sformatf("updates in core reset: enables %h after the reset, expected b5", lane_enable));
    shift_frame(frame(1'b0, 5'd0, 8'hB5), answer);
    check_segment(answer, frame(1'b1, 5'd0, 8'hB5), "second update in core reset");
    update_clear.delete();
    expected_report.delete();
    apply_and_check(1'b1, 8'hB5, "after updates in core reset");

    // one update, read back before the core leaves reset
    pulse_event(5'b00011);
    @(negedge clk);
    rst_n = 1'b0;
    ring_idle(2);
    shift_and_update(frame(1'b0, 5'b10101, 8'h3C), answer);
    shift_frame(frame(1'b0, 5'd0, 8'h3C), answer);
    check_segment(answer, frame(1'b0, 5'd0, 8'h3C), "update read back in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(30);
    check(lane_enable == 8'h3C && mask_valid,
          $sformatf("update read back in core reset: enables %h after the reset, expected 3c", lane_enable));
    update_clear.delete();
    expected_report.delete();
    apply_and_check(1'b1, 8'h3C, "after an update read back in core reset");

    // a core reset that begins one or two ring cycles after an update edge
    for (int delay = 1; delay <= 2; delay++) begin
      string when;
      when = delay == 1 ? "reset one cycle into an update" : "reset two cycles into an update";
      apply_and_check(1'b1, 8'hFF, "before a reset in an update");
      shift_frame(frame(1'b0, 5'b10101, 8'h0F), answer);
      @(negedge ring_clk);
      update_clear.push_back(1'b0);
      ring_update = 1'b1;
      fork
        begin
          repeat (delay + 1) @(posedge ring_clk);
          rst_n = 1'b0;
        end
      join_none
      @(negedge ring_clk);
      ring_update = 1'b0;
      repeat (6) @(negedge ring_clk);
      shift_and_update(frame(1'b1, 5'b10101, 8'hC3), answer);
      check_segment(answer, frame(1'b0, 5'd0, 8'h0F), when);
      shift_and_update(frame(1'b0, 5'b01010, 8'h3C), answer);
      check_segment(answer, frame(1'b1, 5'd0, 8'hC3), {when, ", next update"});
      @(negedge clk);
      rst_n = 1'b1;
      ring_idle(30);
      check(lane_enable == 8'h3C && mask_valid,
            $sformatf("%s: enables %h after the reset, expected 3c", when, lane_enable));
      shift_frame(frame(1'b0, 5'd0, 8'h3C), answer);
      check_segment(answer, frame(1'b0, 5'd0, 8'h3C), {when, ", last update"});
      update_clear.delete();
      expected_report.delete();
    end
    apply_and_check(1'b1, 8'hFF, "after resets in an update");

    $display("ctrl_ring: %0d captures", captures);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ctrl_ring failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "ctrl_ring watchdog");
  end

endmodule

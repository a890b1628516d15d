`timescale 1ns/1ps

module sangli_mma_tb;

  import sangli_mma_tb_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int WAIT_LIMIT = 30000;
  localparam int TILE_TOLERANCE = 2;
  localparam int READ_START_LIMIT = 132;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic wr_valid = 1'b0;
  logic [8:0] wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic rd_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire op_ready;
  wire wr_ready;
  wire rd_valid;
  wire [255:0] rd_data;
  wire [7:0] rd_tag;
  wire [4:0] rd_index;
  wire ring_out;
  wire [15:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.25;
  real ring_half_ns = 5.007;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk runs 0.14% slow from an odd start, so its phase drifts against clk
  initial begin
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #(ring_half_ns);
      ring_clk = 1'b0;
      #(ring_half_ns);
    end
  end

  string test_name = "workload";
  int seed = 1;
  mma_bench bench = new(0);

  task automatic finish_run();
    @(posedge clk);
    if (bench.failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL: %0d failures", bench.failures);
    $finish;
  endtask

  initial begin
    #(200us);
    bench.fail("watchdog expired");
    $finish;
  end

  // register file traffic, counted by the macro model
  longint traffic_reads = 0;
  longint traffic_writes = 0;
  longint traffic_base_reads = 0;
  longint traffic_base_writes = 0;
  bit traffic_exact = 1'b0;
  int traffic_windows = 0;
  int mmas_counted = 0;
  int mmas_started = 0;
  int last_mma_on [4] = '{0, 0, 0, 0};
  int read_covers [256] = '{default: 0};

  function automatic int lane_count(input logic [7:0] enables);
    return enables == 8'd0 ? 8 : $countones(enables);
  endfunction

  // A rows twelve reads a group, every B column once
  function automatic int ab_reads(input logic [7:0] enables);
    int passes;
    passes = (16 + lane_count(enables) - 1) / lane_count(enables);
    return 12 * ((16 * passes + 2) / 3) + 64;
  endfunction

  // the C/D words that cover the columns of each pass, for each of its 16 rows
  function automatic int cd_words(input logic [7:0] enables);
    int lanes, words, top;
    lanes = lane_count(enables);
    words = 0;
    for (int base = 0; base < 16; base += lanes) begin
      top = base + lanes - 1;
      if (top > 15) top = 15;
      words += top / 2 - base / 2 + 1;
    end
    return 16 * words;
  endfunction

  function automatic void traffic_restart();
    traffic_base_reads = fakeregfile_128x64_pkg::reads;
    traffic_base_writes = fakeregfile_128x64_pkg::writes;
    traffic_reads = 0;
    traffic_writes = 0;
    traffic_exact = 1'b1;
  endfunction

  function automatic void traffic_op(input logic [63:0] data);
    int context_index;
    if (op_illegal(data)) return;
    context_index = int'(data[5:4]);
    case (data[3:0])
      OP_READ: begin
        traffic_reads += 128;
        read_covers[data[15:8]] = last_mma_on[context_index];
      end
      OP_MMA: begin
        traffic_reads += ab_reads(bench.core_enables) + cd_words(bench.core_enables);
        traffic_writes += cd_words(bench.core_enables);
      end
      default: begin
        traffic_reads += ab_reads(bench.core_enables);
        traffic_writes += cd_words(bench.core_enables);
      end
    endcase
    if (data[3:0] != OP_READ) begin
      mmas_counted++;
      last_mma_on[context_index] = mmas_counted;
    end
  endfunction

  function automatic void traffic_beat(input logic [8:0] address);
    if (!beat_illegal(address)) traffic_writes += 4;
  endfunction

  // MMAs start in order, so the first beat of a READ shows that every MMA up to its context's last has started
  function automatic void traffic_read_begun(input logic [7:0] tag);
    if (read_covers[tag] > mmas_started) mmas_started = read_covers[tag];
  endfunction

  // an MMA that starts after the enables change takes the new ones, which the count cannot know
  function automatic void traffic_enables(input logic [7:0] enables);
    if (enables != bench.core_enables && mmas_started < mmas_counted) traffic_exact = 1'b0;
  endfunction

  // at an idle point, each bank read and write that the ops and beats since the last one call for
  function automatic void traffic_check();
    longint reads, writes;
    reads = fakeregfile_128x64_pkg::reads - traffic_base_reads;
    writes = fakeregfile_128x64_pkg::writes - traffic_base_writes;
    if (traffic_exact) begin
      traffic_windows++;
      if (reads != traffic_reads || writes != traffic_writes)
        bench.fail($sformatf("register file: %0d reads and %0d writes, expected %0d and %0d",
                             reads, writes, traffic_reads, traffic_writes));
    end
    mmas_started = mmas_counted;
    traffic_restart();
  endfunction

  // port engine at every falling clk edge. Ready and rd_valid come from registers, so a transfer is
  // known there, and the model takes the beat of a cycle before its op.

  // core reset state: 0 running, 1 pin low, 2 leaving reset
  int core_state = 1;
  int reset_edges = 0;
  bit fall_request = 1'b0;
  bit rise_request = 1'b0;
  bit auto_rise = 1'b0;
  int reset_low = 4;
  bit ready_rose = 1'b0;
  logic [3:0] keep_contexts = 4'b0000;
  int release_cycle = -1;
  int first_op_after_release = -1;
  int first_beat_after_release = -1;
  realtime cycle_time = 0.0;

  realtime first_beat_time [256];
  bit result_hold = 1'b0;
  logic [255:0] hold_data = '0;
  logic [7:0] hold_tag = '0;
  logic [4:0] hold_index = '0;

  initial begin
    forever begin
      @(negedge clk);
      engine_step();
    end
  end

  task automatic engine_step();
    bench.cycle++;
    reset_edges++;
    cycle_time = $realtime;
    if (fall_request) begin
      fall_request = 1'b0;
      rst_n = 1'b0;
      core_state = 1;
      reset_edges = 0;
      auto_rise = 1'b1;
      op_valid = 1'b0;
      wr_valid = 1'b0;
      rd_ready = 1'b0;
      result_hold = 1'b0;
      bench.drop_traffic(keep_contexts);
    end else if (rise_request || (core_state == 1 && auto_rise && reset_edges == reset_low)) begin
      rise_request = 1'b0;
      rst_n = 1'b1;
      mmas_started = mmas_counted;
      traffic_restart();
      core_state = 2;
      reset_edges = 0;
      ready_rose = 1'b0;
      release_cycle = bench.cycle;
      first_op_after_release = -1;
      first_beat_after_release = -1;
    end
    watch_reset();
    result_step();
    pair_step();
    write_step();
    op_step();
  endtask

  task automatic watch_reset();
    case (core_state)
      1: begin
        if (reset_edges >= 3 && (op_ready !== 1'b0 || wr_ready !== 1'b0 || rd_valid !== 1'b0))
          bench.fail($sformatf("core reset: op_ready %b wr_ready %b rd_valid %b, %0d edges after rst_n fell",
                               op_ready, wr_ready, rd_valid, reset_edges));
      end
      2: begin
        if (reset_edges <= 2 && (op_ready !== 1'b0 || wr_ready !== 1'b0))
          bench.fail($sformatf("core reset: ready high %0d edges after rst_n rose", reset_edges));
        if (reset_edges <= 3 && rd_valid !== 1'b0) bench.fail("core reset: rd_valid high while leaving reset");
        if (reset_edges >= 3 && op_ready === 1'b1 && wr_ready === 1'b1) ready_rose = 1'b1;
        if (reset_edges == 4) begin
          if (!ready_rose)
            bench.fail($sformatf("core reset: op_ready %b wr_ready %b four edges after rst_n rose",
                                 op_ready, wr_ready));
          core_state = 0;
        end
      end
      default: begin
        if ($isunknown({op_ready, wr_ready, rd_valid}))
          bench.fail($sformatf("handshake output unknown: op_ready %b wr_ready %b rd_valid %b",
                               op_ready, wr_ready, rd_valid));
      end
    endcase
  endtask

  task automatic result_step();
    if (core_state == 1) return;
    if (result_hold) begin
      if (rd_valid !== 1'b1)
        bench.fail("rd_valid fell before the beat was taken");
      else if (rd_data !== hold_data || rd_tag !== hold_tag || rd_index !== hold_index)
        bench.fail($sformatf("result beat changed while held: tag %0d index %0d became tag %0d index %0d",
                             hold_tag, hold_index, rd_tag, rd_index));
    end
    rd_ready = bench.result_policy(rd_valid, rd_index);
    if (rd_valid === 1'b1 && rd_ready) begin
      if (rd_index == 5'd0) begin
        traffic_read_begun(rd_tag);
        first_beat_time[rd_tag] = $realtime;
      end
      bench.take_result(rd_tag, rd_index, rd_data);
    end
    result_hold = rd_valid === 1'b1 && !rd_ready;
    hold_data = rd_data;
    hold_tag = rd_tag;
    hold_index = rd_index;
  endtask

  // an op and a beat marked as a pair are offered together, only when both ports are ready
  task automatic pair_step();
    if (core_state == 1 || bench.op_busy || bench.beat_busy) return;
    if (bench.op_queue.size() == 0 || bench.beat_queue.size() == 0) return;
    if (!bench.op_queue[0].pair || !bench.beat_queue[0].pair) return;
    if (bench.cycle < bench.op_queue[0].not_before || bench.cycle < bench.beat_queue[0].not_before) return;
    if (bench.ops_taken < bench.beat_queue[0].after || bench.beats_taken < bench.op_queue[0].after) return;
    if (op_ready !== 1'b1 || wr_ready !== 1'b1) return;
    bench.op_current = bench.op_queue.pop_front();
    bench.beat_current = bench.beat_queue.pop_front();
    bench.op_busy = 1'b1;
    bench.beat_busy = 1'b1;
  endtask

  task automatic write_step();
    beat_item_t item;
    if (core_state == 1) return;
    if (!bench.beat_busy && bench.beat_queue.size() > 0) begin
      item = bench.beat_queue[0];
      if (!item.pair && bench.ops_taken >= item.after && bench.cycle >= item.not_before &&
          bench.beat_idle >= item.gap) begin
        bench.beat_current = bench.beat_queue.pop_front();
        bench.beat_busy = 1'b1;
      end
    end
    if (bench.beat_busy) begin
      wr_valid = 1'b1;
      wr_addr = bench.beat_current.address;
      wr_data = bench.beat_current.data;
      if (wr_ready === 1'b1) begin
        bench.model_beat(bench.beat_current.address, bench.beat_current.data);
        traffic_beat(bench.beat_current.address);
        bench.beats_taken++;
        if (first_beat_after_release < 0) first_beat_after_release = bench.cycle;
        bench.beat_busy = 1'b0;
        bench.beat_idle = 0;
        bench.last_activity = bench.cycle;
        bench.last_beat_cycle = bench.cycle;
      end
    end else begin
      wr_valid = 1'b0;
      if (bench.junk) begin
        wr_addr = 9'(bench.rnd());
        wr_data = bench.rnd_wide();
      end
      bench.beat_idle++;
    end
  endtask

  task automatic op_step();
    op_item_t item;
    if (core_state == 1) return;
    if (!bench.op_busy && bench.op_queue.size() > 0) begin
      item = bench.op_queue[0];
      if (!item.pair && bench.beats_taken >= item.after && bench.cycle >= item.not_before &&
          bench.op_idle >= item.gap) begin
        bench.op_current = bench.op_queue.pop_front();
        bench.op_busy = 1'b1;
      end
    end
    if (bench.op_busy) begin
      op_valid = 1'b1;
      op_data = bench.op_current.data;
      if (op_ready === 1'b1) begin
        bench.model_op(bench.op_current.data);
        traffic_op(bench.op_current.data);
        bench.ops_taken++;
        if (first_op_after_release < 0) first_op_after_release = bench.cycle;
        bench.op_busy = 1'b0;
        bench.op_idle = 0;
        bench.last_activity = bench.cycle;
        bench.last_op_cycle = bench.cycle;
      end
    end else begin
      op_valid = 1'b0;
      if (bench.junk) op_data = {bench.rnd(), bench.rnd()};
      bench.op_idle++;
    end
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic give_up(input string what);
    bench.fail($sformatf("timed out waiting for %s (ops %0d of %0d taken, beats %0d of %0d, reads in flight %0d)",
                         what, bench.ops_taken, bench.ops_pushed, bench.beats_taken, bench.beats_pushed,
                         bench.slot_count));
    finish_run();
  endtask

  task automatic wait_sent();
    int start;
    start = bench.cycle;
    while (!bench.all_sent()) begin
      @(posedge clk);
      if (bench.cycle - start > WAIT_LIMIT) give_up("ops and beats to be taken");
    end
  endtask

  task automatic wait_reads();
    int start;
    start = bench.cycle;
    while (!bench.all_sent() || bench.slot_count != 0) begin
      @(posedge clk);
      if (bench.cycle - start > WAIT_LIMIT) give_up("read results");
    end
  endtask

  task automatic wait_read_done(input int count);
    int start;
    start = bench.cycle;
    while (bench.reads_done < count) begin
      @(posedge clk);
      if (bench.cycle - start > WAIT_LIMIT) give_up("a read");
    end
  endtask

  // the read is taken first, so its tag no longer shows the beat of an earlier read
  task automatic wait_first_beat(input int tag);
    int start;
    wait_sent();
    start = bench.cycle;
    while (bench.first_beat[tag] < 0) begin
      @(posedge clk);
      if (bench.cycle - start > WAIT_LIMIT) give_up("the first beat of a read");
    end
  endtask

  // every MMA is read back before the block counts as idle, so its end is seen
  task automatic drain();
    int start;
    wait_sent();
    for (int x = 0; x < 4; x++) if (bench.mma_unread[x]) bench.push_read_only(x);
    start = bench.cycle;
    while (!bench.traffic_idle(core_state == 0)) begin
      @(posedge clk);
      if (bench.cycle - start > WAIT_LIMIT) give_up("the block to go idle");
    end
    traffic_check();
  endtask

  // interval between two back-to-back MMAs on loaded contexts, taken at the first beats of their reads
  task automatic measure_pair(input int first, input int second, output int interval);
    int tag_first, tag_second;
    drain();
    bench.push_mma(first);
    bench.push_mma(second);
    tag_first = bench.push_read(first);
    tag_second = bench.push_read(second);
    wait_reads();
    interval = bench.first_beat[tag_second] - bench.first_beat[tag_first];
  endtask

  task automatic check_tile_time(input string what, input logic [7:0] enables, input int interval);
    int expected;
    expected = tile_cycles(enables);
    $display("tile time %s: enables %08b, %0d cycles, expected %0d", what, enables, interval, expected);
    if (interval < expected - TILE_TOLERANCE || interval > expected + TILE_TOLERANCE)
      bench.fail($sformatf("tile time %s with enables %08b: %0d cycles, expected %0d", what, enables,
                           interval, expected));
  endtask

  // ring master, driven at falling ring_clk edges
  realtime ring_aligned = -1.0;
  realtime update_edge = 0.0;

  // ring_out shows bit 13, which only a shift moves
  bit ring_watch = 1'b0;
  bit shift_seen = 1'b0;
  logic last_ring_out = 1'b0;

  always @(posedge ring_clk) shift_seen = ring_shift === 1'b1 || ring_rst_n !== 1'b1;

  always @(negedge ring_clk) begin
    if (ring_watch && !shift_seen && ring_out !== last_ring_out)
      bench.fail($sformatf("ring_out changed from %b to %b without a shift", last_ring_out, ring_out));
    last_ring_out = ring_out;
  end

  task automatic ring_sync();
    if ($realtime != ring_aligned) @(negedge ring_clk);
  endtask

  // sends bits count-1 to 0 of data, highest first, and returns what ring_out showed before each shift
  task automatic ring_shift_bits(input logic [27:0] data, input int count, output logic [27:0] seen,
                                 input bit with_update = 1'b0);
    seen = '0;
    ring_sync();
    for (int n = count - 1; n >= 0; n--) begin
      seen[n] = ring_out;
      ring_in = data[n];
      ring_shift = 1'b1;
      ring_update = with_update;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    ring_aligned = $realtime;
  endtask

  // update, then the seven idle edges that the master must leave
  task automatic ring_apply(input int extra_wait);
    ring_sync();
    ring_update = 1'b1;
    update_edge = $realtime + ring_half_ns;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (7 + extra_wait) @(negedge ring_clk);
    ring_aligned = $realtime;
  endtask

  task automatic ring_exchange(input logic [13:0] frame);
    logic [27:0] seen;
    ring_shift_bits({14'd0, frame}, 14, seen);
    bench.check_segment(seen[13:0]);
    bench.segment = frame;
    bench.segment_status_known = 1'b1;
  endtask

  // the status field is shifted in as the complement of what the update should load
  task automatic ring_command(input logic [7:0] enables, input bit clear);
    logic [4:0] captured, guess;
    bit quiet, known;
    guess = bench.status_unknown ? 5'(bench.rnd()) : ~bench.expected_status;
    ring_exchange({clear, guess, enables});
    quiet = bench.traffic_idle(core_state == 0);
    captured = bench.expected_status;
    known = !bench.status_unknown;
    ring_apply(0);
    quiet = quiet && bench.traffic_idle(core_state == 0) && captured == bench.expected_status;
    bench.updates++;
    if (clear) bench.clears++;
    bench.segment_status_known = quiet && known;
    bench.segment[12:8] = captured;
    if (clear) begin
      if (quiet) begin
        bench.expected_status = '0;
        bench.status_unknown = 1'b0;
      end else begin
        bench.status_unknown = 1'b1;
      end
    end
    if (!quiet && (enables == 8'd0 || bench.core_enables == 8'd0)) bench.status_unknown = 1'b1;
    traffic_enables(enables);
    bench.ring_enables = enables;
    bench.core_enables = enables;
  endtask

  task automatic ring_read();
    ring_exchange({1'b0, 5'(bench.rnd()), bench.core_enables});
  endtask

  // idle, capture with clear, and read the capture back
  task automatic check_status();
    drain();
    if (bench.status_unknown) ring_command(bench.core_enables, 1'b1);
    ring_command(bench.core_enables, 1'b1);
    ring_read();
  endtask

  task automatic set_enables(input logic [7:0] enables);
    ring_command(enables, 1'b0);
  endtask

  // brings the counts of updates and of clears to the given parity, keeping the enables
  task automatic ring_parity(input int parity);
    while (bench.updates % 2 != parity || bench.clears % 2 != parity) begin
      drain();
      ring_command(bench.core_enables, bench.clears % 2 != parity);
    end
    $display("%0d updates, %0d with clear", bench.updates, bench.clears);
  endtask

  // rst_n falls at the next falling clk edge and rises low_cycles rising edges later
  task automatic core_reset(input int low_cycles, input logic [3:0] keep);
    @(posedge clk);
    keep_contexts = keep;
    reset_low = low_cycles;
    fall_request = 1'b1;
    @(posedge clk);
  endtask

  task automatic wait_core_running();
    while (core_state != 0) @(posedge clk);
  endtask

  task automatic check_first_takes();
    wait_sent();
    if (first_op_after_release != release_cycle + 3 && first_op_after_release != release_cycle + 4)
      bench.fail($sformatf("op offered as rst_n rose was taken %0d cycles later, not at the third or fourth edge",
                           first_op_after_release - release_cycle));
    if (first_beat_after_release != release_cycle + 3 && first_beat_after_release != release_cycle + 4)
      bench.fail($sformatf("beat offered as rst_n rose was taken %0d cycles later, not at the third or fourth edge",
                           first_beat_after_release - release_cycle));
  endtask

  task automatic ring_reset_assert();
    ring_sync();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    #(1.3);
    ring_rst_n = 1'b0;
    bench.segment = '0;
    bench.segment_status_known = 1'b1;
    bench.ring_enables = 8'hff;
    for (int n = 1; n <= 5; n++) begin
      @(negedge ring_clk);
      if (n >= 3 && ring_out !== 1'b0) bench.fail($sformatf("ring_out %b in ring reset", ring_out));
    end
  endtask

  // returns so that the next shift lands on the fourth rising edge after the rise
  task automatic ring_reset_release();
    #(0.7);
    ring_rst_n = 1'b1;
    repeat (3) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0) bench.fail($sformatf("ring_out %b after ring reset", ring_out));
    end
    ring_aligned = $realtime;
  endtask

  task automatic start_up();
    repeat (4) @(negedge ring_clk);
    ring_reset_release();
    wait_cycles(2);
    @(posedge clk);
    rise_request = 1'b1;
    wait_core_running();
    // the core fetches the lane enables by itself after reset
    repeat (24) @(negedge ring_clk);
    ring_aligned = $realtime;
    ring_watch = 1'b1;
  endtask

  logic [131:0] vectors [MAX_VECTORS];

  task automatic check_vectors();
    int count, wrong;
    logic [35:0] result;
    logic [131:0] vector;
    for (int n = 0; n < MAX_VECTORS; n++) vectors[n] = {132{1'b1}};
    $readmemh("tests/cases/dot2_vectors.hex", vectors);
    count = 0;
    wrong = 0;
    while (count < MAX_VECTORS && vectors[count] !== {132{1'b1}}) begin
      vector = vectors[count];
      result = dot2(vector[115:100], vector[131:116], vector[83:68], vector[99:84], vector[67:36]);
      if (result !== {vector[3:0], vector[35:4]}) begin
        if (wrong < 5)
          bench.fail($sformatf("dot2 vector %0d: a1 %04h a0 %04h b1 %04h b0 %04h c %08h gives %08h flags %04b, file has %08h flags %04b",
                               count, vector[131:116], vector[115:100], vector[99:84], vector[83:68], vector[67:36],
                               result[31:0], result[35:32], vector[35:4], vector[3:0]));
        wrong++;
      end
      count++;
    end
    if (count == 0) bench.fail("no dot2 vectors read from tests/cases/dot2_vectors.hex");
    if (count == MAX_VECTORS) bench.fail($sformatf("tests/cases/dot2_vectors.hex holds more than %0d vectors", MAX_VECTORS));
    if (wrong > 5) bench.fail($sformatf("%0d dot2 vectors disagree with the bench model", wrong));
    $display("dot2 vectors: %0d read, %0d disagree", count, wrong);
  endtask

  // tests
  task automatic test_workload();
    int tiles, interval;
    int tile_end [12];
    int read_op [12];
    tiles = 10;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    for (int t = 0; t < 2; t++) begin
      bench.stage_random(0);
      bench.push_tile_after(t, 0);
      tile_end[t] = bench.beats_pushed;
    end
    // MMA(t), READ(t), with the beats of tile t + 2 behind READ(t - 2) of the same context
    for (int t = 0; t < tiles; t++) begin
      bench.push_op_raw(op_word(OP_MMA, t % 4, 0), tile_end[t]);
      read_op[t] = bench.ops_pushed;
      bench.push_op_raw(op_word(OP_READ, t % 4, t), tile_end[t]);
      if (t + 2 < tiles) begin
        bench.stage_random(0);
        bench.push_tile_after((t + 2) % 4, t + 2 >= 4 ? read_op[t - 2] + 1 : 0);
        tile_end[t + 2] = bench.beats_pushed;
      end
    end
    bench.next_tag = tiles;
    wait_reads();
    for (int t = 1; t < tiles; t++)
      $display("tile %0d: first result beat %0d cycles after the one of tile %0d", t,
               bench.first_beat[t] - bench.first_beat[t - 1], t - 1);
    interval = (bench.first_beat[tiles - 1] - bench.first_beat[3] + (tiles - 5)) / (tiles - 4);
    $display("FIGURE tile_cycles %0d", interval);
    if (interval > 264) bench.fail($sformatf("sustained tile interval %0d cycles, more than 264", interval));
  endtask

  task automatic test_random();
    int context_index;
    bench.gaps = 1'b1;
    bench.junk = 1'b1;
    bench.result_mode = 1;
    bench.result_percent = 70;
    bench.load_all(1);
    for (int n = 0; n < 20; n++) begin
      context_index = bench.rnd_range(0, 3);
      case (bench.rnd_range(0, 5))
        0: begin
          bench.stage_random(1);
          bench.push_tile(context_index, 1'b1, 1'b1);
          bench.push_mma(context_index);
        end
        1: begin
          bench.stage_random(1);
          bench.push_tile(context_index, 1'b1, 1'b0);
          bench.push_mma_zc(context_index);
        end
        2: bench.push_mma(context_index);
        3: begin
          bench.stage_random(1);
          bench.push_tile(context_index, 1'b0, 1'b1);
          bench.push_mma(context_index);
        end
        4: begin
          bench.push_mma(context_index);
          bench.push_mma(context_index);
        end
        default: ;
      endcase
      bench.push_read_only(context_index);
    end
  endtask

  task automatic test_special();
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    bench.stage_fragment();
    bench.push_tile(0, 1'b1, 1'b1);
    bench.push_mma(0);
    bench.push_read_only(0);
    check_status();
    bench.check_fragment(0);
    // isolated pairs and the position sweep, one case per diagonal element
    for (int t = 0; t < 2; t++) begin
      bench.stage_cases(16 * t);
      bench.push_tile(t + 1, 1'b1, 1'b1);
      bench.push_mma(t + 1);
      bench.push_read_only(t + 1);
      check_status();
      bench.check_case_results(t + 1, 16 * t);
    end
    // random specials, then accumulate on them
    bench.stage_random(2);
    bench.push_tile(3, 1'b1, 1'b1);
    bench.push_mma(3);
    bench.push_read_only(3);
    check_status();
    bench.stage_random(2);
    bench.push_tile(3, 1'b1, 1'b0);
    bench.push_mma(3);
    bench.push_read_only(3);
    bench.push_mma_zc(3);
    bench.push_read_only(3);
    // every special case on every lane, at both product positions
    if (bench.core_enables != 8'hff) set_enables(8'hff);
    for (int t = 0; t < SPECIAL_TILES; t++) begin
      bench.stage_special(t);
      bench.sort_special_tile(t);
      bench.push_tile(t % 4, 1'b1, 1'b1);
      bench.push_mma(t % 4);
      bench.push_read_only(t % 4);
    end
    check_status();
    bench.check_special_reach();
    // zero terms only, which raise no event
    bench.stage_zero_terms();
    bench.push_tile(0, 1'b1, 1'b1);
    bench.push_mma(0);
    bench.push_read_only(0);
    check_status();
  endtask

  task automatic test_backpressure();
    bench.gaps = 1'b1;
    bench.result_mode = 2;
    bench.load_all(1);
    for (int x = 0; x < 4; x++) begin
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    for (int x = 0; x < 4; x++) begin
      bench.push_read_only(x);
      bench.push_read_only((x + 1) % 4);
    end
    wait_sent();
    // a long stall across read boundaries, with work queued behind it
    bench.result_mode = 3;
    for (int x = 0; x < 4; x++) begin
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    wait_cycles(600);
    bench.result_mode = 1;
    bench.result_percent = 20;
    wait_sent();
    wait_cycles(300);
    bench.result_mode = 2;
    for (int x = 0; x < 4; x++) bench.push_read_only(3 - x);
  endtask

  task automatic test_lanes();
    int interval, base;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    bench.load_all(0);
    drain();
    set_enables(8'h10);
    measure_pair(0, 1, interval);
    check_tile_time("single lane", 8'h10, interval);
    set_enables(8'h49);
    measure_pair(2, 3, interval);
    check_tile_time("three lanes", 8'h49, interval);
    check_status();
    // no lanes: all lanes run and illegal is set
    set_enables(8'h00);
    measure_pair(0, 2, interval);
    check_tile_time("no lanes enabled", 8'h00, interval);
    if (!bench.expected_status[ILLEGAL]) bench.fail("bench: illegal not expected after MMAs with no lanes");
    check_status();
    // changes while MMAs run and near the end of a tile
    set_enables(8'hff);
    bench.result_mode = 1;
    bench.result_percent = 80;
    for (int n = 0; n < 8; n++) begin
      bench.push_mma(n % 4);
      bench.push_read_only(n % 4);
    end
    wait_cycles(100);
    base = bench.reads_done;
    set_enables(8'h81);
    set_enables(8'h01);
    wait_read_done(base + 1);
    set_enables(8'h3c);
    set_enables(8'hff);
    wait_reads();
    alternate_lanes();
    zero_c_neighbours();
  endtask

  // MMA_ZC next to MMAs at lane counts whose last group fills all three slots, so that the zero-C
  // select of one MMA's last group and the next MMA's first group meet. At six lanes the last slot
  // also drains after the next MMA's tags have reached the write-back.
  task automatic zero_c_neighbours();
    logic [7:0] masks [3];
    masks[0] = 8'h7f;
    masks[1] = 8'h26;
    masks[2] = 8'hdb;
    for (int m = 0; m < 3; m++) begin
      drain();
      set_enables(masks[m]);
      for (int x = 0; x < 4; x++) begin
        bench.stage_random(0);
        bench.push_tile(x, 1'b1, 1'b1);
      end
      bench.push_mma_zc(0);
      bench.push_mma(1);
      bench.push_mma(2);
      bench.push_mma_zc(3);
      for (int x = 0; x < 4; x++) bench.push_read_only(x);
    end
    drain();
  endtask

  // Back-to-back MMAs whose lane counts alternate between odd counts and eight. The enables change once
  // the read before an MMA has begun, because that MMA has started by then and keeps its own enables.
  task automatic alternate_lanes();
    logic [7:0] masks [12];
    int tags [12];
    int context_index;
    masks = '{8'h15, 8'hff, 8'hd6, 8'hff, 8'h7f, 8'hff, 8'h08, 8'hff, 8'he0, 8'hff, 8'h5b, 8'hff};
    drain();
    bench.result_mode = 0;
    for (int s = 0; s < 12; s++) begin
      context_index = s % 3;
      if (s > 0) wait_first_beat(tags[s - 1]);
      set_enables(masks[s]);
      bench.stage_random(0);
      case (s / 3)
        0: begin
          bench.push_tile(context_index, 1'b1, 1'b1);
          bench.push_mma(context_index);
        end
        // onto the D of the last MMA on the context, which ran on other lanes
        1: begin
          bench.push_tile(context_index, 1'b1, 1'b0);
          bench.push_mma(context_index);
        end
        2: bench.push_mma(context_index);
        default: begin
          bench.push_tile(context_index, 1'b1, 1'b0);
          bench.push_mma_zc(context_index);
        end
      endcase
      tags[s] = bench.push_read(context_index);
      if (s % 4 == 3) bench.push_read_only(3);
    end
    wait_reads();
  endtask

  task automatic test_illegal();
    logic [63:0] bad_ops [10];
    logic [8:0] bad_beats [4];
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    bench.load_all(1);
    check_status();
    bad_ops[0] = op_word(4'h0, 1, 0);
    bad_ops[1] = op_word(4'h4, 2, 0);
    bad_ops[2] = op_word(4'hf, 3, 0);
    bad_ops[3] = op_word(OP_MMA, 0, 0) | 64'h40;
    bad_ops[4] = op_word(OP_READ, 1, 7) | 64'h80;
    bad_ops[5] = op_word(OP_MMA_ZC, 2, 0) | (64'd1 << 40);
    bad_ops[6] = op_word(OP_READ, 3, 9) | (64'd1 << 63);
    bad_ops[7] = op_word(OP_MMA, 0, 8'h5a);
    bad_ops[8] = op_word(OP_MMA_ZC, 1, 8'h01);
    bad_ops[9] = op_word(OP_READ, 2, 0) | (64'd1 << 16);
    bad_beats[0] = beat_address(1, KIND_BAD, 3);
    bad_beats[1] = beat_address(2, KIND_BAD, 20);
    bad_beats[2] = beat_address(0, KIND_A, 16 + 5);
    bad_beats[3] = beat_address(3, KIND_B, 16 + 9);
    // each kind alone, each capture checked by the next exchange
    for (int n = 0; n < 10; n++) begin
      bench.push_op(bad_ops[n]);
      drain();
      ring_command(bench.core_enables, 1'b1);
    end
    for (int n = 0; n < 4; n++) begin
      bench.push_beat(bad_beats[n], bench.rnd_wide());
      drain();
      ring_command(bench.core_enables, 1'b1);
    end
    ring_read();
    // mixed into work, aimed at rows in use
    bench.gaps = 1'b1;
    bench.result_mode = 1;
    for (int n = 0; n < 8; n++) begin
      bench.push_mma(n % 4);
      bench.push_op(bad_ops[bench.rnd_range(0, 9)]);
      bench.push_beat(bad_beats[bench.rnd_range(0, 3)], bench.rnd_wide());
      bench.push_read_only(n % 4);
      bench.push_beat(beat_address(bench.rnd_range(0, 3), bench.rnd() % 2 == 1 ? KIND_A : KIND_B,
                                   16 + bench.rnd_range(0, 15)), bench.rnd_wide());
    end
  endtask

  task automatic reset_traffic();
    int base;
    for (int x = 0; x < 2; x++) begin
      bench.stage_random(0);
      bench.push_tile(x, 1'b1, 1'b1);
      bench.push_mma(x);
      bench.push_read_only(x);
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    base = bench.reads_done;
    wait_read_done(base + 1);
  endtask

  // a core reset while idle, then two MMAs timed on the enables the core fetched for them
  task automatic reset_and_time(input int low_cycles, input logic [7:0] enables, input string what);
    int interval;
    drain();
    core_reset(low_cycles, 4'b1111);
    wait_core_running();
    measure_pair(0, 1, interval);
    check_tile_time(what, enables, interval);
  endtask

  // Enable request after a core reset. The request rises at the third clk edge after rst_n falls, the
  // ring answers at the third ring_clk edge after that and every eight ring_clk cycles while the request
  // stands, and the core takes an answer at the third clk edge after it, once out of reset.
  realtime answer_edge [$];
  realtime answer_taken [$];
  realtime core_release = 0.0;
  realtime clk_rise = 0.0;
  int answer_watch = 0;

  always @(posedge clk) clk_rise = $realtime;

  always @(posedge rst_n) begin
    repeat (3) @(posedge clk);
    core_release = $realtime;
  end

  task automatic watch_answers(input int watch);
    @(negedge rst_n);
    repeat (3) @(posedge clk);
    repeat (3) @(posedge ring_clk);
    for (int k = 0; k < 8 && watch == answer_watch; k++) begin
      answer_edge.push_back($realtime);
      repeat (3) @(posedge clk);
      answer_taken.push_back($realtime);
      repeat (8) @(posedge ring_clk);
    end
  endtask

  // A core reset with an MMA and its READ waiting, returning the cycles from the answer that the core
  // should take to the first result beat. A low_cycles of 0 times the release against the second
  // answer instead, so that the core leaves reset early cycles before the clk edge that takes it.
  task automatic answer_after_reset(input int low_cycles, input int early, input int context_index,
                                    output int delay);
    int tag, taken;
    realtime capture, answer;
    drain();
    answer_edge.delete();
    answer_taken.delete();
    answer_watch++;
    fork
      watch_answers(answer_watch);
    join_none
    core_reset(low_cycles > 0 ? low_cycles : 100000, 4'b1111);
    bench.push_mma(context_index);
    tag = bench.push_read(context_index);
    if (low_cycles == 0) begin
      while (answer_edge.size() == 0) @(posedge clk);
      answer = answer_edge[0] + 16.0 * ring_half_ns;
      capture = clk_rise + ($floor((answer - clk_rise) / period_ns) + 3.0) * period_ns;
      #(capture - (3 + early) * period_ns - $realtime + 0.01);
      rise_request = 1'b1;
    end
    wait_reads();
    capture = -1.0;
    taken = -1;
    foreach (answer_taken[k]) begin
      if (taken < 0 && answer_taken[k] > core_release - 0.001) begin
        capture = answer_taken[k];
        taken = k;
      end
    end
    if (taken < 0) begin
      bench.fail($sformatf("bench: no answer after the release of a %0d-cycle core reset", low_cycles));
      delay = -1;
      return;
    end
    delay = int'((first_beat_time[tag] - capture) / period_ns);
    $display("core reset %0s: answer %0d taken %0.3f ns after the release, first result beat %0d cycles later",
             low_cycles > 0 ? $sformatf("of %0d cycles", low_cycles) : $sformatf("released %0d cycles ahead of an answer", early),
             taken, capture - core_release, delay);
  endtask

  // every reset must give the same delay from the answer to the result, whichever answer the core takes
  task automatic answer_cadence();
    int reference, delay;
    logic [7:0] masks [2];
    masks[0] = 8'hff;
    masks[1] = 8'h5a;
    for (int m = 0; m < 2; m++) begin
      drain();
      set_enables(masks[m]);
      answer_after_reset(4, 0, 0, reference);
      for (int low = 30; low <= 120; low += 9) begin
        answer_after_reset(low, 0, low % 4, delay);
        if (delay < reference - 1 || delay > reference + 1)
          bench.fail($sformatf("core reset of %0d cycles: first result beat %0d cycles after the expected answer, %0d after a short reset",
                               low, delay, reference));
      end
      for (int early = -1; early <= 3; early++) begin
        answer_after_reset(0, early, (early + 4) % 4, delay);
        if (delay < reference - 1 || delay > reference + 1)
          bench.fail($sformatf("core release %0d cycles before an answer: first result beat %0d cycles after the expected answer, %0d after a short reset",
                               early, delay, reference));
      end
    end
  endtask

  task automatic test_core_reset();
    int interval;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    bench.load_all(0);
    bench.push_mma(2);
    bench.push_read_only(2);
    bench.push_mma(3);
    bench.push_read_only(3);
    check_status();
    // first reset after an odd count of updates, with four lanes held by the ring
    set_enables(8'h3c);
    ring_parity(1);
    reset_traffic();
    wait_cycles(7);
    core_reset(6, 4'b1100);
    // an op, a beat and rd_ready in the first cycle after the reset, with MMAs on operands kept over it
    bench.stage_random(0);
    bench.push_op_raw(op_word(OP_MMA, 2, 0), 0);
    bench.push_beat_raw(beat_address(0, KIND_A, 0), bench.stage_a[0], 0);
    bench.push_op_raw(op_word(OP_MMA, 3, 0), 0);
    bench.push_op_raw(op_word(OP_READ, 2, 100), 0);
    bench.push_op_raw(op_word(OP_READ, 3, 101), 0);
    check_first_takes();
    wait_reads();
    interval = bench.first_beat[101] - bench.first_beat[100];
    check_tile_time("after core reset", 8'h3c, interval);
    bench.push_tile(0, 1'b1, 1'b1);
    bench.stage_random(0);
    bench.push_tile(1, 1'b1, 1'b1);
    bench.push_mma(0);
    bench.push_read_only(0);
    bench.push_mma_zc(1);
    bench.push_read_only(1);
    check_status();
    // second reset after an even count, catching an update with clear
    ring_parity(0);
    bench.push_op(op_word(4'h0, 0, 0));
    reset_traffic();
    ring_exchange({1'b1, 5'b11111, 8'h3c});
    core_reset(40, 4'b1100);
    ring_apply(40);
    bench.updates++;
    bench.clears++;
    // answered once the core is out of reset, with the status the reset cleared
    bench.segment[12:8] = 5'b00000;
    bench.segment_status_known = 1'b1;
    ring_read();
    for (int x = 0; x < 2; x++) begin
      bench.stage_random(0);
      bench.push_tile(x, 1'b1, 1'b1);
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    check_status();
    // a short reset
    ring_parity(1);
    reset_traffic();
    wait_cycles(20);
    core_reset(4, 4'b1100);
    bench.push_op_raw(op_word(OP_READ, 3, 102), 0);
    bench.push_beat_raw(beat_address(1, KIND_C, 0), bench.rnd_wide(), 0);
    check_first_takes();
    bench.load_all(0);
    for (int x = 0; x < 4; x++) begin
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    // resets in a row with no update between, so the ring answers each fetch from the same enables
    drain();
    set_enables(8'h29);
    reset_and_time(4, 8'h29, "after the first of three core resets");
    reset_and_time(9, 8'h29, "after the second of three core resets");
    reset_and_time(5, 8'h29, "after the third of three core resets");
    set_enables(8'hfd);
    reset_and_time(6, 8'hfd, "after the first of two core resets");
    reset_and_time(4, 8'hfd, "after the second of two core resets");
    answer_cadence();
  endtask

  task automatic test_ring_reset();
    int interval;
    logic [27:0] seen;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    bench.load_all(0);
    drain();
    // first reset after an odd count of updates, in the middle of a frame while the core works
    set_enables(8'h0f);
    ring_parity(1);
    for (int x = 0; x < 4; x++) begin
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    wait_cycles(50);
    ring_shift_bits(28'h00000a5, 7, seen);
    ring_reset_assert();
    ring_reset_release();
    ring_exchange({1'b0, 5'b10101, 8'h0f});
    // the core keeps the four lanes it held
    measure_pair(1, 2, interval);
    check_tile_time("after ring reset", 8'h0f, interval);
    ring_command(8'h0f, 1'b0);
    check_status();
    // second reset after an even count, while an update with clear waits for its status
    ring_parity(0);
    ring_exchange({1'b1, 5'b11111, 8'h0f});
    ring_sync();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_aligned = $realtime;
    ring_reset_assert();
    ring_reset_release();
    // an update on the fourth edge applies the cleared segment, so no lanes are enabled
    ring_apply(0);
    bench.updates++;
    bench.segment[12:8] = bench.expected_status;
    bench.ring_enables = 8'h00;
    traffic_enables(8'h00);
    bench.core_enables = 8'h00;
    bench.push_mma(0);
    bench.push_read_only(0);
    drain();
    if (!bench.expected_status[ILLEGAL]) bench.fail("bench: illegal not expected after an MMA with no lanes");
    ring_command(8'h0f, 1'b1);
    for (int x = 0; x < 4; x++) begin
      bench.push_mma(x);
      bench.push_read_only(x);
    end
    ring_reset_after_fetches();
  endtask

  // a ring reset after one and after two answered fetches, with an illegal op waiting in the sticky status
  task automatic ring_reset_after_fetches();
    int interval;
    logic [7:0] masks [2];
    masks[0] = 8'hb5;
    masks[1] = 8'h0e;
    for (int fetches = 1; fetches <= 2; fetches++) begin
      check_status();
      set_enables(masks[fetches - 1]);
      for (int n = 1; n <= fetches; n++)
        reset_and_time(4 + n, masks[fetches - 1], $sformatf("after core reset %0d of %0d", n, fetches));
      bench.push_op(op_word(4'h7, 1, 0));
      drain();
      ring_reset_assert();
      ring_reset_release();
      measure_pair(2, 3, interval);
      check_tile_time(fetches == 1 ? "after a ring reset that followed one fetch" :
                                     "after a ring reset that followed two fetches", masks[fetches - 1], interval);
      if (fetches == 1) begin
        // the status kept over the ring reset, then the enables applied again
        check_status();
      end else begin
        // the next fetch takes the all-ones enables that the ring reset left
        reset_and_time(5, 8'hff, "after a core reset that followed a ring reset");
      end
    end
  endtask

  // an illegal op at each clk offset around an update with clear, then a second update with clear
  task automatic test_status_window();
    logic [27:0] seen;
    int first_seen, second_seen, target, taken_at;
    realtime target_time, taken_offset;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    check_status();
    for (int offset = -4; offset <= 12; offset++) begin
      ring_shift_bits({14'd0, 1'b1, 5'b01111, bench.core_enables}, 14, seen);
      // the update edge comes one and a half ring cycles from here
      target_time = $realtime + 3.0 * ring_half_ns + offset * period_ns;
      target = bench.cycle + int'((target_time - (cycle_time + period_ns / 2.0)) / period_ns);
      bench.push_op_at(op_word(4'h0, offset & 3, 0), 0, target, 1'b0);
      @(negedge ring_clk);
      ring_aligned = $realtime;
      ring_apply(0);
      taken_at = bench.last_op_cycle;
      taken_offset = cycle_time - (bench.cycle - taken_at) * period_ns + period_ns / 2.0 - update_edge;
      ring_shift_bits({14'd0, 1'b1, 5'b01111, bench.core_enables}, 14, seen);
      first_seen = int'(seen[12]);
      if (seen[11:8] !== 4'd0) bench.fail($sformatf("status window: status %05b after the first update", seen[12:8]));
      ring_apply(0);
      ring_shift_bits({14'd0, 1'b0, 5'b11111, bench.core_enables}, 14, seen);
      second_seen = int'(seen[12]);
      if (seen[11:8] !== 4'd0) bench.fail($sformatf("status window: status %05b after the second update", seen[12:8]));
      $display("status window: illegal op taken %0.3f ns from the update edge, reported by update %0s",
               taken_offset, first_seen == 1 && second_seen == 0 ? "one" :
                             first_seen == 0 && second_seen == 1 ? "two" : "none or both");
      if (first_seen + second_seen != 1)
        bench.fail($sformatf("status window offset %0d: illegal reported %0d times over two updates with clear",
                             offset, first_seen + second_seen));
    end
    bench.segment = {1'b0, 5'b11111, bench.core_enables};
    bench.segment_status_known = 1'b1;
    bench.expected_status = '0;
    bench.status_unknown = 1'b0;
    bench.updates += 34;
    bench.clears += 34;
  endtask

  task automatic single_event(input logic [15:0] a, input logic [15:0] b, input logic [31:0] c,
                              input logic [4:0] expected, input bit clear);
    bench.stage_zero();
    bench.stage_a[5][16*3 +: 16] = a;
    bench.stage_b[6][16*3 +: 16] = b;
    bench.stage_c[5][6] = c;
    bench.push_tile(1, 1'b1, 1'b1);
    bench.push_mma(1);
    bench.push_read_only(1);
    drain();
    if (bench.expected_status !== expected)
      bench.fail($sformatf("bench: event model gives %05b, expected %05b", bench.expected_status, expected));
    ring_command(bench.core_enables, clear);
  endtask

  // Each event raised in one tile by one lane alone, read back with clear after every tile. With all lanes
  // on, lane p computes columns p and p + 8.
  task automatic lane_events();
    int context_index, row, column, k;
    if (bench.core_enables != 8'hff) set_enables(8'hff);
    check_status();
    for (int kind = 0; kind < 4; kind++) begin
      for (int lane = 0; lane < 8; lane++) begin
        context_index = (8 * kind + lane) % 4;
        row = (3 * lane + 5 * kind) % 16;
        column = lane + 8 * ((lane + kind) % 2);
        k = (lane + 2 * kind) % 16;
        bench.stage_event(kind, row, column, k);
        bench.check_event_spread(kind, row, column);
        bench.push_tile(context_index, 1'b1, 1'b0);
        bench.push_mma_zc(context_index);
        bench.push_read_only(context_index);
        drain();
        if (bench.expected_status !== 5'(1 << kind))
          bench.fail($sformatf("bench: event model gives %05b for event %0d in column %0d", bench.expected_status,
                               kind, column));
        ring_command(bench.core_enables, 1'b1);
        ring_read();
      end
    end
  endtask

  // With test_mode at 1 the ring shifts on clk. The frame is shifted over a whole ring_clk period, and
  // test_mode changes only while both clocks are low.
  task automatic shift_in_test_mode();
    logic [13:0] frame;
    logic [13:0] seen;
    frame = 14'(bench.rnd());
    ring_watch = 1'b0;
    @(negedge ring_clk);
    @(negedge clk);
    test_mode = 1'b1;
    for (int n = 13; n >= 0; n--) begin
      seen[n] = ring_out;
      ring_in = frame[n];
      ring_shift = 1'b1;
      @(negedge clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    @(negedge ring_clk);
    @(negedge clk);
    test_mode = 1'b0;
    @(negedge ring_clk);
    ring_aligned = $realtime;
    last_ring_out = ring_out;
    ring_watch = 1'b1;
    bench.check_segment(seen);
    bench.segment = frame;
    bench.segment_status_known = 1'b1;
  endtask

  task automatic test_ring_frame();
    logic [27:0] seen, paused;
    logic [13:0] first_frame, second_frame;
    int interval;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    check_status();
    // two segments' worth: the old contents come out first, then the first frame
    first_frame = 14'(bench.rnd());
    second_frame = {1'b0, 5'b11111, 8'hc0};
    ring_shift_bits({first_frame, second_frame}, 28, seen);
    bench.check_segment(seen[27:14]);
    if (seen[13:0] !== first_frame)
      bench.fail($sformatf("ring: second 14 bits out %014b, expected the first frame %014b", seen[13:0], first_frame));
    // enables 8'hc0 from bits 7:0, with ones in the status field next to them
    ring_apply(0);
    bench.segment = second_frame;
    bench.segment[12:8] = bench.expected_status;
    bench.segment_status_known = 1'b1;
    bench.updates++;
    bench.ring_enables = 8'hc0;
    traffic_enables(8'hc0);
    bench.core_enables = 8'hc0;
    bench.load_all(0);
    measure_pair(0, 1, interval);
    check_tile_time("two lanes from a 28-bit frame", 8'hc0, interval);
    set_enables(8'hff);
    check_status();
    // each status bit in its place
    single_event(bf16(1.0), 16'h7f81, 32'd0, 5'b00010, 1'b1);
    single_event(16'hff80, 16'h0000, 32'd0, 5'b00001, 1'b1);
    single_event(bf16(2.0 ** 127), bf16(2.0 ** 127), 32'd0, 5'b00100, 1'b1);
    single_event(bf16(2.0 ** -100), bf16(2.0 ** -30), 32'd0, 5'b01000, 1'b1);
    bench.push_op(op_word(4'h9, 0, 0));
    drain();
    ring_command(bench.core_enables, 1'b1);
    lane_events();
    // without clear the bits stay
    single_event(bf16(1.0), 16'h7f81, 32'd0, 5'b00010, 1'b0);
    ring_command(bench.core_enables, 1'b0);
    ring_command(bench.core_enables, 1'b1);
    ring_read();
    // a second update during the wait is ignored
    bench.push_op(op_word(4'h9, 0, 0));
    drain();
    ring_exchange({1'b1, 5'b01111, bench.core_enables});
    ring_sync();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (7) @(negedge ring_clk);
    ring_aligned = $realtime;
    bench.updates++;
    bench.clears++;
    bench.segment[12:8] = 5'b10000;
    bench.expected_status = '0;
    ring_read();
    // an update with a shift is ignored and the segment shifts
    bench.push_op(op_word(4'h9, 0, 0));
    drain();
    ring_shift_bits({14'd0, 1'b1, 5'b00000, bench.core_enables}, 14, seen, 1'b1);
    bench.segment = {1'b1, 5'b00000, bench.core_enables};
    bench.segment_status_known = 1'b1;
    ring_read();
    ring_command(bench.core_enables, 1'b1);
    ring_read();
    // a shift before the wait is over cancels the status load, though the core clears
    bench.push_op(op_word(4'h9, 0, 0));
    drain();
    ring_exchange({1'b1, 5'b00000, bench.core_enables});
    ring_sync();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_aligned = $realtime;
    bench.updates++;
    bench.clears++;
    ring_read();
    bench.expected_status = '0;
    drain();
    repeat (8) @(negedge ring_clk);
    ring_aligned = $realtime;
    // one shift straight after the update, then a pause: the status load stays cancelled
    bench.push_op(op_word(4'h9, 0, 0));
    drain();
    ring_exchange({1'b1, 5'b00000, bench.core_enables});
    ring_sync();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_in = 1'b1;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_aligned = $realtime;
    bench.updates++;
    bench.clears++;
    bench.segment = {bench.segment[12:0], 1'b1};
    bench.segment_status_known = 1'b1;
    bench.expected_status = '0;
    ring_read();
    shift_in_test_mode();
    ring_read();
    // a core reset alone while the master shifts: the core fetches the enables
    // again, and no status may land in the bits in transit
    bench.push_op(op_word(4'h9, 0, 0));
    drain();
    ring_read();
    first_frame = 14'(bench.rnd()) | 14'h1f00;
    second_frame = 14'(bench.rnd()) & ~14'h1f00;
    // the frame stops half way for 12 edges, and the core reset falls at the
    // pause, so the ring answers the core's request while first_frame waits in
    // the segment
    fork
      begin
        ring_shift_bits({14'd0, first_frame}, 14, seen);
        seen[27:14] = seen[13:0];
        repeat (12) @(negedge ring_clk);
        ring_aligned = $realtime;
        ring_shift_bits({14'd0, second_frame}, 14, paused);
        seen[13:0] = paused[13:0];
      end
      begin
        repeat (110) @(posedge clk);
        core_reset(4, 4'b1111);
      end
    join
    wait_core_running();
    bench.check_segment(seen[27:14]);
    if (seen[13:0] !== first_frame)
      bench.fail($sformatf("ring: frame shifted across a core reset came out %014b, expected %014b",
                           seen[13:0], first_frame));
    bench.segment = second_frame;
    bench.segment_status_known = 1'b1;
    ring_read();
    bench.load_all(0);
    measure_pair(0, 1, interval);
    check_tile_time("after a core reset during a shift", bench.core_enables, interval);
  endtask

  task automatic push_pair(input logic [8:0] address, input logic [255:0] data, input logic [63:0] op);
    int after_beats;
    after_beats = bench.beats_pushed;
    bench.push_beat_at(address, data, bench.ops_pushed, 0, 1'b1);
    bench.push_op_at(op, after_beats, 0, 1'b1);
  endtask

  // Two MMAs behind beats in the two write streams. The first waits for count beats to context 0 in one
  // stream, the second for one beat to context 1 in the other, taken offset cycles after the first, so
  // that the second's beat lands around the cycle that issues the first.
  task automatic interlock_sweep(input bit first_on_c);
    int start;
    for (int count = 1; count <= 4; count++) begin
      for (int offset = 0; offset < 6; offset++) begin
        wait_reads();
        bench.stage_random(0);
        start = bench.cycle + 4;
        for (int n = 0; n < count; n++) begin
          if (first_on_c) bench.push_beat_at(beat_address(0, KIND_C, 2 * n), bench.c_beat(2 * n), bench.ops_pushed, start, 1'b0);
          else bench.push_beat_at(beat_address(0, KIND_A, n), bench.stage_a[n], bench.ops_pushed, start, 1'b0);
        end
        if (first_on_c) bench.push_beat_at(beat_address(1, KIND_A, offset), bench.stage_a[8 + offset], bench.ops_pushed,
                                           start + offset, 1'b0);
        else bench.push_beat_at(beat_address(1, KIND_C, offset), bench.c_beat(offset), bench.ops_pushed, start + offset, 1'b0);
        bench.push_mma(0);
        bench.push_mma(1);
        bench.push_read_only(0);
        bench.push_read_only(1);
      end
    end
  endtask

  task automatic test_ordering();
    int tag;
    bench.gaps = 1'b0;
    bench.result_mode = 0;
    bench.load_all(0);
    drain();
    // a beat to a busy context holds the beats behind it, but not ops on other contexts, and an MMA
    // waiting for such a beat holds back no READ of another context
    bench.push_mma(0);
    bench.stage_random(0);
    bench.push_beat(beat_address(0, KIND_A, 3), bench.stage_a[0]);
    bench.push_beat_raw(beat_address(1, KIND_C, 7), bench.c_beat(5), 0);
    bench.push_beat_raw(beat_address(0, KIND_C, 2), bench.c_beat(9), 0);
    bench.push_op_raw(op_word(OP_MMA, 1, 0), 0);
    bench.push_op_raw(op_word(OP_READ, 3, 202), 0);
    bench.push_op_raw(op_word(OP_MMA, 2, 0), 0);
    bench.push_op_raw(op_word(OP_READ, 2, 200), 0);
    bench.push_op_raw(op_word(OP_READ, 0, 201), 0);
    bench.push_read_only(1);
    drain();
    $display("read of an idle context behind a waiting MMA: first beat %0d cycles after it was taken",
             bench.first_beat[202] - bench.read_taken[202]);
    if (bench.first_beat[202] - bench.read_taken[202] > READ_START_LIMIT)
      bench.fail($sformatf("read of context 3 waited %0d cycles behind an MMA that waits for a beat",
                           bench.first_beat[202] - bench.read_taken[202]));
    // an op and a beat taken in the same cycle: the beat counts first
    for (int n = 0; n < 4; n++) begin
      bench.stage_random(0);
      if (n % 2 == 0) push_pair(beat_address(n, KIND_C, 2 * n), bench.c_beat(n), op_word(OP_READ, n, 210 + n));
      else push_pair(beat_address(n, KIND_A, n), bench.stage_a[n], op_word(OP_MMA, n, 0));
      wait_sent();
      if (bench.last_op_cycle != bench.last_beat_cycle)
        bench.fail("ordering: op and beat of a pair were not taken in the same cycle");
      if (n % 2 == 1) bench.push_read_only(n);
    end
    drain();
    // MMA after READ and READ after MMA on one context
    bench.push_read_only(2);
    bench.push_mma(2);
    bench.push_read_only(2);
    bench.push_mma(2);
    bench.push_mma(2);
    bench.push_read_only(2);
    // the later of two beats to one address wins
    bench.stage_random(0);
    bench.push_beat(beat_address(3, KIND_A, 4), bench.stage_a[1]);
    bench.push_beat(beat_address(3, KIND_A, 4), bench.stage_a[2]);
    bench.push_beat(beat_address(3, KIND_C, 11), bench.c_beat(3));
    bench.push_beat(beat_address(3, KIND_C, 11), bench.c_beat(4));
    bench.push_beat(beat_address(3, KIND_B, 15), bench.stage_b[6]);
    bench.push_beat(beat_address(3, KIND_B, 15), bench.stage_b[7]);
    bench.push_mma(3);
    bench.push_read_only(3);
    // C beats, then MMA_ZC ignores them
    bench.stage_random(0);
    bench.push_tile(1, 1'b0, 1'b1);
    bench.push_mma_zc(1);
    bench.push_read_only(1);
    // an op taken ahead of beats to its context sees the old operands
    bench.stage_random(0);
    bench.push_op_raw(op_word(OP_MMA, 0, 0), 0);
    tag = bench.push_read(0);
    bench.push_tile_after(0, bench.ops_pushed);
    bench.push_mma(0);
    bench.push_read_only(0);
    // C beats held by an MMA on their context, then a READ, which must return them
    bench.stage_random(0);
    bench.push_mma(2);
    bench.push_beat(beat_address(2, KIND_C, 31), bench.c_beat(31));
    bench.push_beat(beat_address(2, KIND_C, 0), bench.c_beat(0));
    bench.push_read_only(2);
    // a C beat held by a READ of its context, then an MMA, which must take it as C
    bench.stage_random(0);
    bench.push_read_only(3);
    bench.push_beat(beat_address(3, KIND_C, 0), bench.c_beat(0));
    bench.push_mma(3);
    bench.push_read_only(3);
    interlock_sweep(1'b0);
    interlock_sweep(1'b1);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench = new(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    bench.build_cases();
    bench.check_reference();
    check_vectors();
    start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "special": test_special();
      "backpressure": test_backpressure();
      "lanes": test_lanes();
      "illegal": test_illegal();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "status_window": test_status_window();
      "ring_frame": test_ring_frame();
      "ordering": test_ordering();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    check_status();
    $display("cycles %0d, ops %0d, beats %0d, reads %0d, MMAs %0d, illegal %0d, updates %0d",
             bench.cycle, bench.ops_taken, bench.beats_taken, bench.reads_done, bench.mmas_taken,
             bench.illegal_taken, bench.updates);
    $display("register file traffic checked over %0d idle windows", traffic_windows);
    if (traffic_windows == 0) bench.fail("register file traffic never checked");
    if (test_name == "workload") $display("FIGURE cycles %0d", bench.cycle);
    finish_run();
  end

endmodule

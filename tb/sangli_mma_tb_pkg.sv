`timescale 1ns/1ps

package sangli_mma_tb_pkg;

  localparam logic [3:0] OP_MMA = 4'h1;
  localparam logic [3:0] OP_MMA_ZC = 4'h2;
  localparam logic [3:0] OP_READ = 4'h3;
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_C = 2'd2;
  localparam logic [1:0] KIND_BAD = 2'd3;
  localparam int ILLEGAL = 4;
  localparam int SLOTS = 64;

  typedef struct packed {
    logic [63:0] data;
    int after;
    int not_before;
    int gap;
    bit pair;
  } op_item_t;

  typedef struct packed {
    logic [8:0] address;
    logic [255:0] data;
    int after;
    int not_before;
    int gap;
    bit pair;
  } beat_item_t;

  // dot2 step
  function automatic bit bf16_nan(input logic [15:0] x);
    return x[14:7] == 8'hff && x[6:0] != 7'd0;
  endfunction

  function automatic bit bf16_inf(input logic [15:0] x);
    return x[14:7] == 8'hff && x[6:0] == 7'd0;
  endfunction

  function automatic bit bf16_zero(input logic [15:0] x);
    return x[14:7] == 8'd0;
  endfunction

  function automatic longint align(input longint magnitude, input int shift);
    if (shift >= 0) return magnitude << shift;
    if (shift <= -62) return 0;
    return magnitude >> (-shift);
  endfunction

  // returns {underflow, overflow, nan_in, invalid, d}
  function automatic logic [35:0] dot2(input logic [15:0] a0, input logic [15:0] a1,
                                       input logic [15:0] b0, input logic [15:0] b1,
                                       input logic [31:0] c);
    /* verilator no_inline_task */
    logic s0, s1, sc, inf0, inf1, zero0, zero1, c_nan, c_inf, c_zero, negative, flush;
    int e0, e1, ec, big, top, shift, exponent;
    longint t0, t1, tc, sum, magnitude, mantissa, rest, half;

    if (bf16_nan(a0) || bf16_nan(a1) || bf16_nan(b0) || bf16_nan(b1)) return {4'b0010, 32'hffc00a3d};

    s0 = a0[15] ^ b0[15];
    s1 = a1[15] ^ b1[15];
    sc = c[31];
    inf0 = bf16_inf(a0) || bf16_inf(b0);
    inf1 = bf16_inf(a1) || bf16_inf(b1);
    zero0 = bf16_zero(a0) || bf16_zero(b0);
    zero1 = bf16_zero(a1) || bf16_zero(b1);
    c_nan = c[30:23] == 8'hff && c[22:0] != 23'd0;
    c_inf = c[30:23] == 8'hff && c[22:0] == 23'd0;
    c_zero = c[30:23] == 8'd0;

    if ((inf0 && zero0) || (inf1 && zero1) || (inf0 && inf1 && s0 != s1) ||
        (inf0 && c_inf && s0 != sc) || (inf1 && c_inf && s1 != sc))
      return {4'b0001, 32'hffc00000};
    if (c_nan) return {4'b0000, c | 32'h00400000};
    if (inf0) return {4'b0000, s0, 8'hff, 23'd0};
    if (inf1) return {4'b0000, s1, 8'hff, 23'd0};
    if (c_inf) return {4'b0000, c};

    // alignment
    big = -100000;
    e0 = 0;
    e1 = 0;
    if (!zero0) begin
      e0 = int'(a0[14:7]) + int'(b0[14:7]) - 254;
      big = e0;
    end
    if (!zero1) begin
      e1 = int'(a1[14:7]) + int'(b1[14:7]) - 254;
      if (e1 > big) big = e1;
    end
    ec = c_zero ? -126 : int'(c[30:23]) - 127;
    if (ec - 2 > big) big = ec - 2;

    t0 = 0;
    t1 = 0;
    tc = 0;
    if (!zero0) t0 = align(longint'({1'b1, a0[6:0]}) * longint'({1'b1, b0[6:0]}), e0 - big + 10);
    if (!zero1) t1 = align(longint'({1'b1, a1[6:0]}) * longint'({1'b1, b1[6:0]}), e1 - big + 10);
    if (!c_zero) tc = align(longint'({1'b1, c[22:0]}), ec - big + 1);

    sum = (s0 ? -t0 : t0) + (s1 ? -t1 : t1) + (sc ? -tc : tc);
    sum = sum - (s0 ? 64'sd1 : 64'sd0) - (s1 ? 64'sd1 : 64'sd0) + (sc ? 64'sd2 : 64'sd0);
    if (sum == 0) return {4'b0000, 32'd0};

    // flush below 2^-126 - 2^-151, silently when every term is zero
    negative = sum < 0;
    magnitude = negative ? -sum : sum;
    shift = big + 127;
    if (shift >= 0) flush = shift <= 26 && (magnitude << shift) < 64'sd33554431;
    else flush = -shift >= 30 || magnitude < (64'sd33554431 << (-shift));
    if (flush) return {zero0 && zero1 && c_zero ? 4'b0000 : 4'b1000, 32'd0};

    // round to nearest even
    top = 0;
    for (int n = 0; n < 62; n++) if (magnitude[n]) top = n;
    if (top <= 23) begin
      mantissa = magnitude << (23 - top);
    end else begin
      mantissa = magnitude >> (top - 23);
      rest = magnitude & ((64'sd1 << (top - 23)) - 1);
      half = 64'sd1 << (top - 24);
      if (rest > half || (rest == half && mantissa[0])) mantissa = mantissa + 1;
      if (mantissa == (64'sd1 << 24)) begin
        mantissa = mantissa >> 1;
        top = top + 1;
      end
    end
    exponent = top + big - 24;
    if (exponent > 127) return {4'b0100, negative, 8'hff, 23'd0};
    return {4'b0000, negative, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  // one element from a row of A and a column of B (entry k in bits 16k+15:16k) and C
  function automatic logic [35:0] element(input logic [255:0] row, input logic [255:0] column,
                                          input logic [31:0] c);
    /* verilator no_inline_task */
    logic [35:0] step;
    logic [31:0] accumulator;
    logic [3:0] flags;
    accumulator = c;
    flags = 4'd0;
    for (int k = 0; k < 16; k += 2) begin
      step = dot2(row[16*k +: 16], row[16*k+16 +: 16], column[16*k +: 16], column[16*k+16 +: 16],
                  accumulator);
      accumulator = step[31:0];
      flags = flags | step[35:32];
    end
    return {flags, accumulator};
  endfunction

  // exact values only
  function automatic logic [31:0] f32(input real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    if (value == 0.0) return {bits[63], 31'd0};
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  function automatic logic [15:0] bf16(input real value);
    logic [31:0] bits;
    bits = f32(value);
    return bits[31:16];
  endfunction

  function automatic int tile_cycles(input logic [7:0] enables);
    int lanes, passes;
    lanes = $countones(enables);
    if (lanes == 0) lanes = 8;
    passes = (16 + lanes - 1) / lanes;
    return 24 * ((16 * passes + 2) / 3);
  endfunction

  function automatic logic [63:0] op_word(input logic [3:0] opcode, input int context_index, input int tag);
    return {48'd0, 8'(tag), 2'b00, 2'(context_index), opcode};
  endfunction

  function automatic logic [8:0] beat_address(input int context_index, input logic [1:0] kind, input int index);
    return {2'(context_index), kind, 5'(index)};
  endfunction

  function automatic bit beat_illegal(input logic [8:0] address);
    return address[6:5] == KIND_BAD || (address[6:5] != KIND_C && address[4]);
  endfunction

  function automatic bit op_illegal(input logic [63:0] data);
    if (data[3:0] != OP_MMA && data[3:0] != OP_MMA_ZC && data[3:0] != OP_READ) return 1'b1;
    if (data[7:6] != 2'd0 || data[63:16] != 48'd0) return 1'b1;
    return data[3:0] != OP_READ && data[15:8] != 8'd0;
  endfunction

  // special tiles of the special run, each staging one dot2 step of every element
  localparam int SPECIAL_TILES = 5;
  localparam int SPECIAL_CASES = 18;

  function automatic string special_name(input int kind);
    case (kind)
      0: return "NaN in a";
      1: return "NaN in b";
      2: return "infinity times zero";
      3: return "zero times infinity";
      4: return "infinity times subnormal";
      5: return "subnormal times infinity";
      6: return "opposite infinite products";
      7: return "two +inf products";
      8: return "two -inf products";
      9: return "infinity against the opposite C";
      10: return "infinity against the opposite accumulator";
      11: return "infinity against an infinity of its sign";
      12: return "subnormal a flushed";
      13: return "subnormal b flushed";
      14: return "overflow to +inf";
      15: return "overflow to -inf";
      16: return "subnormal C flushed";
      default: return "NaN accumulator";
    endcase
  endfunction

  // the part of the bench that does not touch the ports, kept in a class because Verilator copies
  // every module task into each caller
  class mma_bench;

    logic [63:0] rng;
    int failures;
    int mismatches_shown;

    // model of the block, in the order ops and beats are taken
    logic [255:0] model_a [4][16];
    logic [255:0] model_b [4][16];
    logic [31:0] model_cd [4][16][16];
    bit known_a [4][16];
    bit known_b [4][16];
    bit known_cd [4][16][16];
    logic [3:0] mma_unread;
    logic [4:0] expected_status;
    bit status_unknown;
    logic [7:0] ring_enables;
    logic [7:0] core_enables;
    int mmas_taken;
    int illegal_taken;

    // reads in flight
    logic [31:0] slot_data [SLOTS][256];
    bit slot_known [SLOTS][256];
    logic [7:0] slot_tag [SLOTS];
    int slot_head;
    int slot_count;
    int beat_number;
    int first_beat [256];
    int read_taken [256];
    int next_tag;

    // traffic
    op_item_t op_queue [$];
    beat_item_t beat_queue [$];
    op_item_t op_current;
    beat_item_t beat_current;
    bit op_busy;
    bit beat_busy;
    int op_idle;
    int beat_idle;
    int ops_pushed;
    int beats_pushed;
    int ops_taken;
    int beats_taken;
    int reads_done;
    int cycle;
    int last_activity;
    int last_op_cycle;
    int last_beat_cycle;
    bit gaps;
    bit junk;
    int result_mode;
    int result_percent;
    int burst_left;
    bit burst_level;

    // staged operands of one tile
    logic [255:0] stage_a [16];
    logic [255:0] stage_b [16];
    logic [31:0] stage_c [16][16];

    // reference cases
    logic [255:0] case_row [32];
    logic [255:0] case_column [32];
    logic [31:0] case_c [32];
    logic [31:0] case_d [32];
    int case_count;

    // special cases met by each lane at each product position
    int special_reach [8][2][SPECIAL_CASES];

    // ring segment as the bench expects it
    logic [13:0] segment;
    bit segment_status_known;
    int updates;
    int clears;

    function new(input int seed);
      rng = 64'h2545f4914f6cdd1d ^ (64'(seed) * 64'h9e3779b97f4a7c15);
      if (rng == 64'd0) rng = 64'd1;
      failures = 0;
      mismatches_shown = 0;
      for (int x = 0; x < 4; x++) forget_context(x);
      for (int x = 0; x < 4; x++) begin
        for (int y = 0; y < 16; y++) begin
          model_a[x][y] = '0;
          model_b[x][y] = '0;
          for (int z = 0; z < 16; z++) model_cd[x][y][z] = '0;
        end
      end
      mma_unread = '0;
      expected_status = '0;
      status_unknown = 1'b0;
      ring_enables = 8'hff;
      core_enables = 8'hff;
      mmas_taken = 0;
      illegal_taken = 0;
      for (int s = 0; s < SLOTS; s++) slot_tag[s] = '0;
      slot_head = 0;
      slot_count = 0;
      beat_number = 0;
      for (int t = 0; t < 256; t++) begin
        first_beat[t] = -1;
        read_taken[t] = -1;
      end
      next_tag = 0;
      op_current = '0;
      beat_current = '0;
      op_busy = 1'b0;
      beat_busy = 1'b0;
      op_idle = 0;
      beat_idle = 0;
      ops_pushed = 0;
      beats_pushed = 0;
      ops_taken = 0;
      beats_taken = 0;
      reads_done = 0;
      cycle = 0;
      last_activity = 0;
      last_op_cycle = -1;
      last_beat_cycle = -1;
      gaps = 1'b0;
      junk = 1'b0;
      result_mode = 0;
      result_percent = 70;
      burst_left = 0;
      burst_level = 1'b1;
      stage_zero();
      case_count = 0;
      segment = '0;
      segment_status_known = 1'b1;
      updates = 0;
      clears = 0;
    endfunction

    // random numbers
    function logic [31:0] rnd();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[63:32];
    endfunction

    function int rnd_range(input int low, input int high);
      return low + int'(rnd() % 32'(high - low + 1));
    endfunction

    function logic [255:0] rnd_wide();
      logic [255:0] value;
      for (int n = 0; n < 8; n++) value[32*n +: 32] = rnd();
      return value;
    endfunction

    function void fail(input string message);
      failures++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (failures >= 20) begin
        $error("BENCH FAIL: stopped after %0d failures", failures);
        $finish;
      end
    endfunction

    // model
    function void forget_context(input int context_index);
      for (int y = 0; y < 16; y++) begin
        known_a[context_index][y] = 1'b0;
        known_b[context_index][y] = 1'b0;
        for (int z = 0; z < 16; z++) known_cd[context_index][y][z] = 1'b0;
      end
    endfunction

    function void model_beat(input logic [8:0] address, input logic [255:0] data);
      int context_index, index, row;
      context_index = int'(address[8:7]);
      index = int'(address[3:0]);
      if (beat_illegal(address)) begin
        expected_status[ILLEGAL] = 1'b1;
        illegal_taken++;
        return;
      end
      case (address[6:5])
        KIND_A: begin
          model_a[context_index][index] = data;
          known_a[context_index][index] = 1'b1;
        end
        KIND_B: begin
          model_b[context_index][index] = data;
          known_b[context_index][index] = 1'b1;
        end
        default: begin
          row = int'(address[4:1]);
          for (int e = 0; e < 8; e++) begin
            model_cd[context_index][row][8 * int'(address[0]) + e] = data[32*e +: 32];
            known_cd[context_index][row][8 * int'(address[0]) + e] = 1'b1;
          end
        end
      endcase
    endfunction

    function void model_op(input logic [63:0] data);
      int context_index, slot;
      logic [35:0] result;
      logic [31:0] c;
      logic [3:0] flags;
      bit known, all_known;
      context_index = int'(data[5:4]);
      if (op_illegal(data)) begin
        expected_status[ILLEGAL] = 1'b1;
        illegal_taken++;
        return;
      end
      if (data[3:0] == OP_READ) begin
        if (slot_count == SLOTS) begin
          fail("bench has too many reads in flight");
          return;
        end
        slot = (slot_head + slot_count) % SLOTS;
        slot_tag[slot] = data[15:8];
        for (int n = 0; n < 256; n++) begin
          slot_data[slot][n] = model_cd[context_index][n / 16][n % 16];
          slot_known[slot][n] = known_cd[context_index][n / 16][n % 16];
        end
        first_beat[data[15:8]] = -1;
        read_taken[data[15:8]] = cycle;
        slot_count++;
        mma_unread[context_index] = 1'b0;
        return;
      end
      flags = 4'd0;
      all_known = 1'b1;
      for (int n = 0; n < 256; n++) begin
        c = data[3:0] == OP_MMA_ZC ? 32'd0 : model_cd[context_index][n / 16][n % 16];
        known = known_a[context_index][n / 16] && known_b[context_index][n % 16] &&
                (data[3:0] == OP_MMA_ZC || known_cd[context_index][n / 16][n % 16]);
        result = element(model_a[context_index][n / 16], model_b[context_index][n % 16], c);
        model_cd[context_index][n / 16][n % 16] = result[31:0];
        known_cd[context_index][n / 16][n % 16] = known;
        if (known) flags = flags | result[35:32];
        else all_known = 1'b0;
      end
      expected_status[3:0] = expected_status[3:0] | flags;
      if (!all_known) status_unknown = 1'b1;
      if (core_enables == 8'd0) expected_status[ILLEGAL] = 1'b1;
      mma_unread[context_index] = 1'b1;
      mmas_taken++;
    endfunction

    // everything taken and not finished is dropped by a core reset
    function void drop_traffic(input logic [3:0] keep);
      op_busy = 1'b0;
      beat_busy = 1'b0;
      op_queue.delete();
      beat_queue.delete();
      ops_pushed = ops_taken;
      beats_pushed = beats_taken;
      slot_count = 0;
      beat_number = 0;
      for (int x = 0; x < 4; x++) if (!keep[x]) forget_context(x);
      mma_unread = '0;
      expected_status = '0;
      status_unknown = 1'b0;
      core_enables = ring_enables;
    endfunction

    // results
    function bit result_policy(input logic valid, input logic [4:0] index);
      case (result_mode)
        0: return 1'b1;
        1: return (rnd() % 100) < 32'(result_percent);
        2: begin
          if (burst_left <= 0) begin
            burst_level = !burst_level;
            burst_left = burst_level ? rnd_range(1, 40) : rnd_range(1, 80);
          end
          if (burst_level && valid === 1'b1 && (index == 5'd0 || index == 5'd31) && rnd() % 3 == 0) begin
            burst_level = 1'b0;
            burst_left = rnd_range(5, 40);
          end
          burst_left--;
          return burst_level;
        end
        default: return 1'b0;
      endcase
    endfunction

    function void take_result(input logic [7:0] tag, input logic [4:0] index, input logic [255:0] data);
      int slot, row, column;
      logic [31:0] word;
      last_activity = cycle;
      if (slot_count == 0) begin
        fail($sformatf("result beat with no read in flight: tag %0d index %0d", tag, index));
        return;
      end
      slot = slot_head;
      if (tag !== slot_tag[slot] || index !== 5'(beat_number))
        fail($sformatf("result beat tag %0d index %0d, expected tag %0d index %0d",
                       tag, index, slot_tag[slot], beat_number));
      row = beat_number / 2;
      for (int e = 0; e < 8; e++) begin
        column = 8 * (beat_number % 2) + e;
        word = data[32*e +: 32];
        if (slot_known[slot][16*row + column] && word !== slot_data[slot][16*row + column]) begin
          if (mismatches_shown < 8)
            fail($sformatf("tag %0d D[%0d][%0d] = %08h, expected %08h", slot_tag[slot], row, column,
                           word, slot_data[slot][16*row + column]));
          else
            failures++;
          mismatches_shown++;
        end
      end
      if (beat_number == 0) first_beat[slot_tag[slot]] = cycle;
      beat_number++;
      if (beat_number == 32) begin
        beat_number = 0;
        slot_head = (slot_head + 1) % SLOTS;
        slot_count--;
        reads_done++;
      end
    endfunction

    function bit traffic_idle(input bit core_running);
      return op_queue.size() == 0 && beat_queue.size() == 0 && !op_busy && !beat_busy && slot_count == 0 &&
             mma_unread == 4'd0 && cycle - last_activity >= 150 && core_running;
    endfunction

    function bit all_sent();
      return op_queue.size() == 0 && beat_queue.size() == 0 && !op_busy && !beat_busy;
    endfunction

    // pushing ops and beats
    function int pick_gap();
      if (!gaps) return 0;
      if (rnd() % 8 == 0) return rnd_range(4, 12);
      return rnd_range(0, 2);
    endfunction

    function void push_beat_at(input logic [8:0] address, input logic [255:0] data, input int after,
                               input int not_before, input bit pair);
      beat_item_t item;
      item.address = address;
      item.data = data;
      item.after = after;
      item.not_before = not_before;
      item.gap = pair ? 0 : pick_gap();
      item.pair = pair;
      beat_queue.push_back(item);
      beats_pushed++;
    endfunction

    function void push_op_at(input logic [63:0] data, input int after, input int not_before, input bit pair);
      op_item_t item;
      item.data = data;
      item.after = after;
      item.not_before = not_before;
      item.gap = pair ? 0 : pick_gap();
      item.pair = pair;
      op_queue.push_back(item);
      ops_pushed++;
    endfunction

    function void push_beat_raw(input logic [8:0] address, input logic [255:0] data, input int after);
      push_beat_at(address, data, after, 0, 1'b0);
    endfunction

    function void push_op_raw(input logic [63:0] data, input int after);
      push_op_at(data, after, 0, 1'b0);
    endfunction

    // by default an item waits until everything pushed before it on the other port is taken
    function void push_beat(input logic [8:0] address, input logic [255:0] data);
      push_beat_raw(address, data, ops_pushed);
    endfunction

    function void push_op(input logic [63:0] data);
      push_op_raw(data, beats_pushed);
    endfunction

    function void push_mma(input int context_index);
      push_op(op_word(OP_MMA, context_index, 0));
    endfunction

    function void push_mma_zc(input int context_index);
      push_op(op_word(OP_MMA_ZC, context_index, 0));
    endfunction

    function int push_read(input int context_index);
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      push_op(op_word(OP_READ, context_index, tag));
      return tag;
    endfunction

    function void push_read_only(input int context_index);
      void'(push_read(context_index));
    endfunction

    function logic [255:0] c_beat(input int index);
      logic [255:0] data;
      for (int e = 0; e < 8; e++) data[32*e +: 32] = stage_c[index / 2][8 * (index % 2) + e];
      return data;
    endfunction

    // A/B beats alternate with C beats, so both write streams run
    function void push_tile(input int context_index, input bit with_ab, input bit with_c);
      for (int n = 0; n < 32; n++) begin
        if (with_ab)
          push_beat(beat_address(context_index, n < 16 ? KIND_A : KIND_B, n % 16), n < 16 ? stage_a[n] : stage_b[n - 16]);
        if (with_c)
          push_beat(beat_address(context_index, KIND_C, n), c_beat(n));
      end
    endfunction

    function void push_tile_after(input int context_index, input int after);
      for (int n = 0; n < 32; n++) begin
        push_beat_raw(beat_address(context_index, n < 16 ? KIND_A : KIND_B, n % 16),
                      n < 16 ? stage_a[n] : stage_b[n - 16], after);
        push_beat_raw(beat_address(context_index, KIND_C, n), c_beat(n), after);
      end
    endfunction

    // operand values near one (mix 0), with zeros and subnormals (mix 1) or with specials too (mix 2)
    function logic [15:0] bf16_value(input int mix);
      int pick;
      logic sign;
      pick = rnd_range(0, 99);
      sign = rnd() % 2 == 1;
      if (mix == 0) return {sign, 8'(127 + rnd_range(-6, 6)), 7'(rnd())};
      if (mix == 2) begin
        if (pick < 3) return {sign, 8'hff, 7'd0};
        if (pick < 5) return {sign, 8'hff, 7'(rnd_range(1, 127))};
        if (pick < 8) return {sign, 8'hfe, 7'(rnd())};
        if (pick < 11) return {sign, 8'd1, 7'(rnd())};
      end
      if (pick < 6) return {sign, 15'd0};
      if (pick < 12) return {sign, 8'd0, 7'(rnd_range(1, 127))};
      if (pick < 14) return {sign, 8'(rnd_range(1, 254)), 7'(rnd())};
      return {sign, 8'(127 + rnd_range(-20, 20)), 7'(rnd())};
    endfunction

    function logic [31:0] fp32_value(input int mix);
      int pick;
      logic sign;
      pick = rnd_range(0, 99);
      sign = rnd() % 2 == 1;
      if (mix == 0) return {sign, 8'(127 + rnd_range(-4, 4)), 23'(rnd())};
      if (mix == 2) begin
        if (pick < 3) return {sign, 8'hff, 23'd0};
        if (pick < 5) return {sign, 8'hff, 23'(rnd_range(1, 8388607))};
        if (pick < 8) return {sign, 8'hfe, 23'(rnd())};
        if (pick < 11) return {sign, 8'd1, 23'(rnd())};
      end
      if (pick < 6) return {sign, 31'd0};
      if (pick < 12) return {sign, 8'd0, 23'(rnd_range(1, 8388607))};
      if (pick < 14) return {sign, 8'(rnd_range(1, 254)), 23'(rnd())};
      return {sign, 8'(127 + rnd_range(-20, 20)), 23'(rnd())};
    endfunction

    function void stage_random(input int mix);
      for (int n = 0; n < 256; n++) begin
        stage_a[n / 16][16*(n % 16) +: 16] = bf16_value(mix);
        stage_b[n / 16][16*(n % 16) +: 16] = bf16_value(mix);
        stage_c[n / 16][n % 16] = fp32_value(mix);
      end
    endfunction

    function void stage_zero();
      for (int n = 0; n < 16; n++) begin
        stage_a[n] = '0;
        stage_b[n] = '0;
        for (int k = 0; k < 16; k++) stage_c[n][k] = 32'd0;
      end
    endfunction

    function void load_all(input int mix);
      for (int x = 0; x < 4; x++) begin
        stage_random(mix);
        push_tile(x, 1'b1, 1'b1);
      end
    endfunction

    // reference cases of the arithmetic, each a whole element
    function void add_pair(input logic [15:0] a14, input logic [15:0] a15, input logic [15:0] b14,
                           input logic [15:0] b15, input logic [31:0] c, input logic [31:0] d);
      case_row[case_count] = {a15, a14, 224'd0};
      case_column[case_count] = {b15, b14, 224'd0};
      case_c[case_count] = c;
      case_d[case_count] = d;
      case_count++;
    endfunction

    function void add_sweep(input int negative, input int positive, input int eps_units);
      logic [255:0] row, column;
      for (int k = 0; k < 16; k++) begin
        row[16*k +: 16] = bf16(2.0 ** -9);
        column[16*k +: 16] = bf16(2.0 ** -9);
      end
      row[16*negative +: 16] = bf16(128.0);
      column[16*negative +: 16] = bf16(-128.0);
      row[16*positive +: 16] = bf16(128.0);
      column[16*positive +: 16] = bf16(128.0);
      case_row[case_count] = row;
      case_column[case_count] = column;
      case_c[case_count] = f32(2.0 ** -18);
      case_d[case_count] = f32(eps_units * 2.0 ** -18);
      case_count++;
    endfunction

    function void build_cases();
      logic [15:0] one, minus_one, zero, minus_zero;
      one = bf16(1.0);
      minus_one = bf16(-1.0);
      zero = 16'h0000;
      minus_zero = 16'h8000;
      case_count = 0;
      // signed correction
      add_pair(one, minus_one, one, one, 32'd0, f32(-(2.0 ** -24)));
      add_pair(one, zero, one, one, f32(-1.0), f32(2.0 ** -23));
      add_pair(minus_one, zero, one, one, f32(1.0), f32(-(2.0 ** -24)));
      add_pair(one, zero, one, one, 32'd0, f32(1.0));
      add_pair(one, minus_zero, one, one, 32'd0, f32(1.0 - 2.0 ** -24));
      // alignment and rounding
      add_pair(bf16(1.5), bf16(-1.5), bf16(1.5), bf16(1.5), 32'd0, f32(-(2.0 ** -24)));
      add_pair(bf16(2.0 ** -12), zero, bf16(2.0 ** -12), zero, f32(1.0), f32(1.0));
      add_pair(bf16(2.0 ** -12), zero, bf16(2.0 ** -12), zero, f32(1.0 + 2.0 ** -23), f32(1.0 + 2.0 ** -22));
      add_pair(bf16(2.0 ** -12), bf16(2.0 ** -13), bf16(2.0 ** -12), bf16(2.0 ** -13), f32(1.0),
               f32(1.0 + 2.0 ** -23));
      add_pair(bf16(2.0 ** -12), bf16(2.0 ** -13), bf16(2.0 ** -12), bf16(2.0 ** -14), f32(1.0), f32(1.0));
      // range
      add_pair(16'h0040, zero, one, zero, 32'd0, 32'd0);
      add_pair(16'h0040, zero, bf16(2.0 ** 127), zero, 32'd0, 32'd0);
      add_pair(bf16(2.0 ** -126), zero, bf16(0.5), zero, 32'd0, 32'd0);
      add_pair(bf16(2.0 ** -126), bf16(2.0 ** -126), bf16(0.5), bf16(0.5), 32'd0, f32(2.0 ** -126));
      add_pair(bf16(2.0 ** 127), bf16(-(2.0 ** 127)), bf16(2.0), bf16(2.0), 32'd0, f32(-(2.0 ** 104)));
      // not-a-number
      add_pair(16'h7fc0, zero, one, zero, 32'd0, 32'hffc00a3d);
      add_pair(16'h7f80, zero, zero, zero, 32'd0, 32'hffc00000);
      add_pair(zero, zero, zero, zero, 32'h7f800001, 32'h7fc00001);
      // underflow before rounding
      add_pair(bf16(2.0 ** -100), minus_zero, bf16(2.0 ** -51), one, f32(-(2.0 ** -126)), 32'd0);
      add_pair(bf16(2.0 ** -100), minus_zero, bf16(2.0 ** -52), one, f32(-(2.0 ** -126)), f32(-(2.0 ** -126)));
      // position sweep
      add_sweep(0, 1, -242);
      add_sweep(0, 2, 524);
      add_sweep(2, 3, -244);
      add_sweep(0, 4, 522);
      add_sweep(14, 15, -256);
    endfunction

    function void check_reference();
      logic [35:0] result;
      logic [255:0] row, column;
      for (int n = 0; n < case_count; n++) begin
        result = element(case_row[n], case_column[n], case_c[n]);
        if (result[31:0] !== case_d[n])
          fail($sformatf("bench dot2 model: reference case %0d gives %08h, expected %08h", n, result[31:0],
                         case_d[n]));
      end
      // identity times B plus one
      for (int n = 0; n < 256; n++) begin
        for (int k = 0; k < 16; k++) column[16*k +: 16] = bf16(real'(16 * k + n % 16));
        row = '0;
        row[16*(n / 16) +: 16] = bf16(1.0);
        result = element(row, column, f32(1.0));
        if (result[31:0] !== f32(real'(n + 1)))
          fail($sformatf("bench dot2 model: matrix fragment D[%0d][%0d] = %08h", n / 16, n % 16, result[31:0]));
      end
    endfunction

    // case first + i sits in row i of A and column i of B, with +0 elsewhere
    function void stage_cases(input int first);
      stage_zero();
      for (int i = 0; i < 16; i++) begin
        if (first + i < case_count) begin
          stage_a[i] = case_row[first + i];
          stage_b[i] = case_column[first + i];
          stage_c[i][i] = case_c[first + i];
        end
      end
    endfunction

    function void check_case_results(input int context_index, input int first);
      for (int i = 0; i < 16; i++)
        if (first + i < case_count && model_cd[context_index][i][i] !== case_d[first + i])
          fail($sformatf("reference case %0d: model gives %08h, expected %08h", first + i,
                         model_cd[context_index][i][i], case_d[first + i]));
    endfunction

    function void stage_fragment();
      stage_zero();
      for (int n = 0; n < 256; n++) begin
        stage_b[n % 16][16*(n / 16) +: 16] = bf16(real'(n));
        stage_c[n / 16][n % 16] = f32(1.0);
      end
      for (int i = 0; i < 16; i++) stage_a[i][16*i +: 16] = bf16(1.0);
    endfunction

    function void check_fragment(input int context_index);
      for (int n = 0; n < 256; n++)
        if (model_cd[context_index][n / 16][n % 16] !== f32(real'(n + 1)))
          fail($sformatf("matrix fragment: model D[%0d][%0d] is not B + 1", n / 16, n % 16));
    endfunction

    // one status event (bit kind) in element (row, column) of an MMA_ZC tile, at position k of the chain.
    // A NaN operand reaches a whole column of B, so nan_in comes from the 16 elements of that column.
    function void stage_event(input int kind, input int row, input int column, input int k);
      stage_zero();
      case (kind)
        0: begin
          stage_a[row][16*k +: 16] = k % 2 == 0 ? 16'hff80 : 16'h7f80;
          for (int j = 0; j < 16; j++) if (j != column) stage_b[j][16*k +: 16] = bf16(1.0);
        end
        1: stage_b[column][16*k +: 16] = k % 2 == 0 ? 16'h7fa1 : 16'hff81;
        2: begin
          stage_a[row][16*k +: 16] = bf16(2.0 ** 127);
          stage_b[column][16*k +: 16] = k % 2 == 0 ? bf16(2.0 ** 127) : bf16(-(2.0 ** 127));
        end
        default: begin
          stage_a[row][16*k +: 16] = bf16(2.0 ** -100);
          stage_b[column][16*k +: 16] = k % 2 == 0 ? bf16(2.0 ** -30) : bf16(-(2.0 ** -30));
        end
      endcase
    endfunction

    function void check_event_spread(input int kind, input int row, input int column);
      logic [35:0] result;
      int hits, stray;
      hits = 0;
      stray = 0;
      for (int n = 0; n < 256; n++) begin
        result = element(stage_a[n / 16], stage_b[n % 16], 32'd0);
        if (result[32 + kind]) begin
          if (n % 16 == column && (kind == 1 || n / 16 == row)) hits++;
          else stray++;
        end
        if ((result[35:32] & ~(4'b0001 << kind)) != 4'd0) stray++;
      end
      if (hits != (kind == 1 ? 16 : 1) || stray != 0)
        fail($sformatf("bench: event %0d staged at D[%0d][%0d] is raised by %0d elements there and %0d elsewhere",
                       kind, row, column, hits, stray));
    endfunction

    // Special tiles. Row i of A holds its a pair and column j of B its b pair at the tile's step, and every
    // other entry is +0, so each element meets exactly one step that is not all zero. Pairs are {x1, x0}.
    function logic [31:0] special_row(input int row);
      case (row)
        0: return {16'h3f80, 16'h7fc1};
        1: return {16'hff81, 16'h3f80};
        2: return {16'h3f80, 16'h7f80};
        3: return {16'h7f80, 16'h3f80};
        4: return {16'h3f80, 16'hff80};
        5: return {16'hff80, 16'h3f80};
        6: return {16'h7f80, 16'h7f80};
        7: return {16'h7f80, 16'hff80};
        8: return {16'hff80, 16'h7f80};
        9: return {16'hff80, 16'hff80};
        10: return {16'h0000, 16'h0045};
        11: return {16'h807f, 16'h8000};
        12: return {16'h0000, 16'h7ba0};
        13: return {16'h7ba0, 16'h0000};
        14: return {16'h8000, 16'h0000};
        default: return {16'h0000, 16'h4300};
      endcase
    endfunction

    // Most finite b values are 1.5 * 2^120 and -1.25 * 2^120, so a subnormal a that is not flushed would show
    // in the sum. Kind 8 holds 1.5 * 2^-126 and -1.25 * 2^-126, whose products with row 15 sit close enough to a
    // subnormal C for its flush to show.
    function logic [31:0] special_column(input int kind);
      case (kind)
        0: return {16'hfba0, 16'h7bc0};
        1: return {16'h7bc0, 16'hfba0};
        2: return {16'h8000, 16'h0000};
        3: return {16'h8011, 16'h007f};
        4: return {16'h7bc0, 16'h7f81};
        5: return {16'hffc0, 16'hfba0};
        6: return {16'h7bc0, 16'h7f80};
        7: return {16'hff80, 16'hfba0};
        default: return {16'h80a0, 16'h00c0};
      endcase
    endfunction

    // columns 0 to 7 take the low kind and 8 to 15 the high one, so every lane meets both
    function void special_plan(input int tile, output int step, output int low, output int high,
                               output logic [1:0] same);
      case (tile)
        0: begin step = 0; low = 0; high = 2; same = 2'b00; end
        1: begin step = 3; low = 0; high = 1; same = 2'b10; end
        2: begin step = 7; low = 4; high = 5; same = 2'b00; end
        3: begin step = 1; low = 6; high = 7; same = 2'b11; end
        default: begin step = 0; low = 3; high = 8; same = 2'b10; end
      endcase
    endfunction

    // C of an element: a NaN that must lose beside a NaN input, and beside infinite products an infinity of
    // the sign of product 0 (same) or of the other sign
    function logic [31:0] special_c(input int row, input int kind, input bit high, input bit same,
                                    input logic [31:0] a, input logic [31:0] b);
      bit nan, invalid, infinite, sign;
      nan = 1'b0;
      invalid = 1'b0;
      infinite = 1'b0;
      sign = 1'b0;
      for (int p = 1; p >= 0; p--) begin
        if (bf16_nan(a[16*p +: 16]) || bf16_nan(b[16*p +: 16])) nan = 1'b1;
        if ((bf16_inf(a[16*p +: 16]) && bf16_zero(b[16*p +: 16])) ||
            (bf16_inf(b[16*p +: 16]) && bf16_zero(a[16*p +: 16]))) begin
          invalid = 1'b1;
        end else if (bf16_inf(a[16*p +: 16]) || bf16_inf(b[16*p +: 16])) begin
          infinite = 1'b1;
          sign = a[16*p+15] ^ b[16*p+15];
        end
      end
      if (nan) return 32'h7fa00001;
      if (infinite && !invalid) return {same ? sign : !sign, 8'hff, 23'd0};
      if (row == 14) return high ? 32'hff812345 : 32'h00234567;
      if (row == 15) return kind == 8 ? 32'h00234567 : {b[15], 31'h7f400000};
      return high ? 32'hbfc00000 : 32'h3f800000;
    endfunction

    function void stage_special(input int tile);
      int step, low, high;
      logic [1:0] same;
      special_plan(tile, step, low, high, same);
      stage_zero();
      for (int i = 0; i < 16; i++) stage_a[i][32*step +: 32] = special_row(i);
      for (int j = 0; j < 16; j++) stage_b[j][32*step +: 32] = special_column(j < 8 ? low : high);
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 16; j++)
          stage_c[i][j] = special_c(i, j < 8 ? low : high, j >= 8, same[j >= 8], stage_a[i][32*step +: 32],
                                    stage_b[j][32*step +: 32]);
    endfunction

    function void special_hit(input int lane, input int position, input int kind, input logic [35:0] result,
                              input logic [35:0] expected, input bit counted = 1'b1);
      if (result !== expected)
        fail($sformatf("bench dot2 model: %s at lane %0d position %0d gives %08h flags %04b, expected %08h flags %04b",
                       special_name(kind), lane, position, result[31:0], result[35:32], expected[31:0],
                       expected[35:32]));
      if (counted) special_reach[lane][position][kind]++;
    endfunction

    // Sorts the staged step of an element into the special cases at one product position and checks the
    // model against the special-value table of the arithmetic. c is the accumulator that the step meets.
    function void sort_special(input int lane, input int position, input int step, input logic [1:0][15:0] a,
                               input logic [1:0][15:0] b, input logic [31:0] c, input logic [35:0] result);
      int p, q;
      bit nan_a, nan_b, any_inf, c_nan, c_inf, c_sub;
      bit [1:0] zero, inf, invalid, sign, normal_a, normal_b, sub_a, sub_b;
      logic [1:0][15:0] flushed;
      logic [35:0] expected;
      p = position;
      q = 1 - position;
      for (int k = 0; k < 2; k++) begin
        zero[k] = bf16_zero(a[k]) || bf16_zero(b[k]);
        invalid[k] = (bf16_inf(a[k]) && bf16_zero(b[k])) || (bf16_inf(b[k]) && bf16_zero(a[k]));
        inf[k] = (bf16_inf(a[k]) || bf16_inf(b[k])) && !zero[k];
        sign[k] = a[k][15] ^ b[k][15];
        normal_a[k] = a[k][14:7] != 8'd0 && a[k][14:7] != 8'hff;
        normal_b[k] = b[k][14:7] != 8'd0 && b[k][14:7] != 8'hff;
        sub_a[k] = a[k][14:7] == 8'd0 && a[k][6:0] != 7'd0;
        sub_b[k] = b[k][14:7] == 8'd0 && b[k][6:0] != 7'd0;
      end
      nan_a = bf16_nan(a[0]) || bf16_nan(a[1]);
      nan_b = bf16_nan(b[0]) || bf16_nan(b[1]);
      any_inf = bf16_inf(a[0]) || bf16_inf(a[1]) || bf16_inf(b[0]) || bf16_inf(b[1]);
      c_nan = c[30:23] == 8'hff && c[22:0] != 23'd0;
      c_inf = c[30:23] == 8'hff && c[22:0] == 23'd0;
      c_sub = c[30:23] == 8'd0 && c[22:0] != 23'd0;

      // NaN inputs
      if (bf16_nan(a[p]) && !bf16_nan(a[q]) && !nan_b) special_hit(lane, p, 0, result, {4'b0010, 32'hffc00a3d});
      if (bf16_nan(b[p]) && !bf16_nan(b[q]) && !nan_a) special_hit(lane, p, 1, result, {4'b0010, 32'hffc00a3d});
      if (nan_a || nan_b) return;

      // invalid products, with the other position not invalid
      if (!invalid[q]) begin
        if (bf16_inf(a[p]) && b[p][14:0] == 15'd0) special_hit(lane, p, 2, result, {4'b0001, 32'hffc00000});
        if (a[p][14:0] == 15'd0 && bf16_inf(b[p])) special_hit(lane, p, 3, result, {4'b0001, 32'hffc00000});
        if (bf16_inf(a[p]) && sub_b[p]) special_hit(lane, p, 4, result, {4'b0001, 32'hffc00000});
        if (sub_a[p] && bf16_inf(b[p])) special_hit(lane, p, 5, result, {4'b0001, 32'hffc00000});
      end

      // infinite products, counted at the position of the -inf one when the signs differ
      if (inf[p] && inf[q] && sign[p] && !sign[q]) special_hit(lane, p, 6, result, {4'b0001, 32'hffc00000});
      if (inf[0] && inf[1] && sign == 2'b00 && !c_nan && !(c_inf && c[31]))
        special_hit(lane, p, 7, result, {4'b0000, 32'h7f800000});
      if (inf[0] && inf[1] && sign == 2'b11 && !c_nan && !(c_inf && !c[31]))
        special_hit(lane, p, 8, result, {4'b0000, 32'hff800000});
      if (inf[p] && !inf[q] && !invalid[q] && c_inf) begin
        if (c[31] != sign[p]) special_hit(lane, p, step == 0 ? 9 : 10, result, {4'b0001, 32'hffc00000});
        else special_hit(lane, p, 11, result, {4'b0000, sign[p], 8'hff, 23'd0});
      end
      if (any_inf || c_inf || c_nan) begin
        if (c_nan && invalid == 2'b00 && !(inf[0] && inf[1] && sign[0] != sign[1]))
          special_hit(lane, p, 17, result, {4'b0000, c | 32'h00400000});
        return;
      end

      // A flushed subnormal gives the step of a signed zero in its place. It counts only where the smallest
      // normal in its place would give another result, because elsewhere a missing flush cannot show.
      if (sub_a[p] && normal_b[p]) begin
        flushed = a;
        flushed[p] = {a[p][15], 15'd0};
        expected = dot2(flushed[0], flushed[1], b[0], b[1], c);
        flushed[p] = {a[p][15], 15'h0080};
        special_hit(lane, p, 12, result, expected, dot2(flushed[0], flushed[1], b[0], b[1], c) !== expected);
      end
      if (sub_b[p] && normal_a[p]) begin
        flushed = b;
        flushed[p] = {b[p][15], 15'd0};
        expected = dot2(a[0], a[1], flushed[0], flushed[1], c);
        flushed[p] = {b[p][15], 15'h0080};
        special_hit(lane, p, 13, result, expected, dot2(a[0], a[1], flushed[0], flushed[1], c) !== expected);
      end
      if (step == 0 && c_sub) begin
        expected = dot2(a[0], a[1], b[0], b[1], {c[31], 31'd0});
        special_hit(lane, p, 16, result, expected, dot2(a[0], a[1], b[0], b[1], {c[31], 31'h00800000}) !== expected);
      end

      // a product of 2^129 or more overflows whatever the finite accumulator
      if (normal_a[p] && normal_b[p] && zero[q] && int'(a[p][14:7]) + int'(b[p][14:7]) - 254 >= 129)
        special_hit(lane, p, 14 + int'(sign[p]), result, {4'b0100, sign[p], 8'hff, 23'd0});
    endfunction

    // With all lanes enabled, lane l computes columns l and l + 8.
    function void sort_special_tile(input int tile);
      int step, low, high, row, column;
      logic [1:0] same;
      logic [1:0][15:0] a, b;
      logic [31:0] c;
      logic [35:0] result, chain;
      special_plan(tile, step, low, high, same);
      for (int n = 0; n < 256; n++) begin
        row = n / 16;
        column = n % 16;
        for (int k = 0; k < 16; k++)
          if (k / 2 != step && (stage_a[row][16*k +: 16] != 16'd0 || stage_b[column][16*k +: 16] != 16'd0))
            fail($sformatf("bench: special tile %0d has a nonzero operand at D[%0d][%0d] position %0d", tile, row,
                           column, k));
        c = stage_c[row][column];
        for (int m = 0; m < step; m++) begin
          result = dot2(16'd0, 16'd0, 16'd0, 16'd0, c);
          c = result[31:0];
        end
        a = stage_a[row][32*step +: 32];
        b = stage_b[column][32*step +: 32];
        result = dot2(a[0], a[1], b[0], b[1], c);
        chain = element(stage_a[row], stage_b[column], stage_c[row][column]);
        if (chain[31:0] !== result[31:0])
          fail($sformatf("bench: special tile %0d D[%0d][%0d] is %08h, its staged step gives %08h", tile, row,
                         column, chain[31:0], result[31:0]));
        for (int p = 0; p < 2; p++) sort_special(column % 8, p, step, a, b, c, result);
      end
    endfunction

    // Every term is a signed zero or a flushed subnormal, so each step sums to between -2 and 2 units and
    // returns +0 without an event.
    function void stage_zero_terms();
      logic [31:0] bits;
      for (int n = 0; n < 256; n++) begin
        bits = rnd();
        stage_a[n / 16][16*(n % 16) +: 16] = {bits[31], 8'd0, bits[1] ? bits[8:2] : 7'd0};
        stage_b[n / 16][16*(n % 16) +: 16] = {bits[30], 8'd0, bits[9] ? bits[16:10] : 7'd0};
        stage_c[n / 16][n % 16] = {bits[29], 8'd0, bits[17] ? 23'(bits[28:18]) : 23'd0};
      end
    endfunction

    function void check_special_reach();
      int missing;
      missing = 0;
      for (int lane = 0; lane < 8; lane++)
        for (int p = 0; p < 2; p++)
          for (int kind = 0; kind < SPECIAL_CASES; kind++)
            if (special_reach[lane][p][kind] == 0) begin
              fail($sformatf("special tiles: lane %0d position %0d never meets %s", lane, p, special_name(kind)));
              missing++;
            end
      $display("special tiles: %0d cases at 8 lanes and 2 positions, %0d missing", SPECIAL_CASES, missing);
    endfunction

    function void check_segment(input logic [13:0] seen);
      if (seen[13] !== segment[13] || seen[7:0] !== segment[7:0])
        fail($sformatf("ring segment read %014b, expected clear and enables of %014b", seen, segment));
      if (segment_status_known && seen[12:8] !== segment[12:8])
        fail($sformatf("ring status field %05b, expected %05b (segment %014b)", seen[12:8], segment[12:8], seen));
    endfunction

  endclass

endpackage

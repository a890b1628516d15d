`timescale 1ps/1ps

module ctrl_flow_tb;

  localparam int COUNT_W = 3;

  logic clk = 1'b0;
  always #625 clk = ~clk;

  logic rst_n = 1'b0;
  logic core_rst;

  mma_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst(core_rst)
  );

  // ports
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [63:0]  op_data = '0;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [8:0]   wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic         rd_valid;
  logic         rd_ready = 1'b0;
  logic [255:0] rd_data;
  logic [7:0]   rd_tag;
  logic [4:0]   rd_index;
  logic         mask_valid = 1'b0;

  // internal wiring
  logic [7:0][COUNT_W-1:0] beat_pending;
  logic [7:0]              beat_taken;
  logic                    beat_done;
  logic [2:0]              beat_done_bank;
  logic [3:0][COUNT_W-1:0] mma_outstanding;
  logic [3:0][COUNT_W-1:0] read_outstanding;
  logic                    mma_issue_valid;
  logic                    mma_issue_ready;
  logic [1:0]              mma_issue_ctx;
  logic                    mma_issue_zc;
  logic                    mma_done;
  logic [1:0]              mma_done_ctx;
  logic                    read_issue_valid;
  logic                    read_issue_ready;
  logic [1:0]              read_issue_ctx;
  logic [7:0]              read_issue_tag;
  logic                    read_done;
  logic [1:0]              read_done_ctx;
  logic                    op_illegal;
  logic                    beat_illegal;
  logic                    ab_wr_valid;
  logic [1:0]              ab_wr_ctx;
  logic [6:0]              ab_wr_addr;
  logic [63:0]             ab_wr_data;
  logic                    cd_wr_valid;
  logic [1:0]              cd_wr_ctx;
  logic [6:0]              cd_wr_addr;
  logic [63:0]             cd_wr_data;
  logic                    ro_rd_valid;
  logic [1:0]              ro_rd_ctx;
  logic [6:0]              ro_rd_addr;
  logic [3:0][63:0]        ab_rd_data;
  logic [3:0][63:0]        cd_rd_data;

  mma_op_queue #(.COUNT_W(COUNT_W)) u_op_queue (
    .clk(clk),
    .core_rst(core_rst),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .mask_valid(mask_valid),
    .beat_pending(beat_pending),
    .beat_taken(beat_taken),
    .beat_done(beat_done),
    .beat_done_bank(beat_done_bank),
    .mma_issue_valid(mma_issue_valid),
    .mma_issue_ready(mma_issue_ready),
    .mma_issue_ctx(mma_issue_ctx),
    .mma_issue_zc(mma_issue_zc),
    .mma_done(mma_done),
    .mma_done_ctx(mma_done_ctx),
    .read_issue_valid(read_issue_valid),
    .read_issue_ready(read_issue_ready),
    .read_issue_ctx(read_issue_ctx),
    .read_issue_tag(read_issue_tag),
    .read_done(read_done),
    .read_done_ctx(read_done_ctx),
    .mma_outstanding(mma_outstanding),
    .read_outstanding(read_outstanding),
    .ev_illegal(op_illegal)
  );

  mma_write_path #(.COUNT_W(COUNT_W)) u_write_path (
    .clk(clk),
    .core_rst(core_rst),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .mma_outstanding(mma_outstanding),
    .read_outstanding(read_outstanding),
    .mma_done(mma_done),
    .mma_done_ctx(mma_done_ctx),
    .read_done(read_done),
    .read_done_ctx(read_done_ctx),
    .ab_wr_valid(ab_wr_valid),
    .ab_wr_ctx(ab_wr_ctx),
    .ab_wr_addr(ab_wr_addr),
    .ab_wr_data(ab_wr_data),
    .cd_wr_valid(cd_wr_valid),
    .cd_wr_ctx(cd_wr_ctx),
    .cd_wr_addr(cd_wr_addr),
    .cd_wr_data(cd_wr_data),
    .beat_done(beat_done),
    .beat_done_bank(beat_done_bank),
    .beat_pending(beat_pending),
    .beat_taken(beat_taken),
    .ev_illegal(beat_illegal)
  );

  mma_readout u_readout (
    .clk(clk),
    .core_rst(core_rst),
    .read_issue_valid(read_issue_valid),
    .read_issue_ready(read_issue_ready),
    .read_issue_ctx(read_issue_ctx),
    .read_issue_tag(read_issue_tag),
    .ro_rd_valid(ro_rd_valid),
    .ro_rd_ctx(ro_rd_ctx),
    .ro_rd_addr(ro_rd_addr),
    .cd_rd_data(cd_rd_data),
    .read_done(read_done),
    .read_done_ctx(read_done_ctx),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_index(rd_index)
  );

  // engine stand-in: a reader and a writer, so one mma can fetch while another writes back
  logic        eng_ab_rd_valid;
  logic [6:0]  eng_rd_addr;
  logic        eng_c_rd_valid;
  logic        wb_wr_valid;
  logic [1:0]  wb_wr_ctx;
  logic [6:0]  wb_wr_addr;
  logic [63:0] wb_wr_data;

  int          stall_pct = 0;
  int          writer_delay = 0;
  bit          reader_stall = 1'b0;
  bit          writer_stall = 1'b0;
  logic        reader_busy;
  logic        reader_fetching;
  logic        reader_full;
  logic [1:0]  reader_ctx;
  logic        reader_zc;
  logic [6:0]  reader_addr;
  logic        reader_land;
  logic [6:0]  reader_land_addr;
  logic [7:0]  reader_landed;
  logic [63:0] reader_hash;
  logic [63:0] reader_c [128];
  logic        writer_busy;
  logic [1:0]  writer_ctx;
  logic        writer_zc;
  logic [6:0]  writer_addr;
  logic [63:0] writer_hash;
  logic [63:0] writer_c [128];
  int          writer_wait;

  // register file banks with the per-bank muxing of the top level
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       ab_rd_en;
    logic       ab_wr_en;
    logic       cd_engine_rd;
    logic       cd_readout_rd;
    logic       cd_beat_wr;
    logic       cd_wb_wr;

    assign ab_rd_en = eng_ab_rd_valid && reader_ctx == 2'(k);
    assign ab_wr_en = ab_wr_valid && ab_wr_ctx == 2'(k);
    assign cd_engine_rd = eng_c_rd_valid && reader_ctx == 2'(k);
    assign cd_readout_rd = ro_rd_valid && ro_rd_ctx == 2'(k);
    assign cd_beat_wr = cd_wr_valid && cd_wr_ctx == 2'(k);
    assign cd_wb_wr = wb_wr_valid && wb_wr_ctx == 2'(k);

    mma_regfile_bank u_bank_ab (
      .clk(clk),
      .rd_en(ab_rd_en),
      .rd_addr(eng_rd_addr),
      .rd_data(ab_rd_data[k]),
      .wr_en(ab_wr_en),
      .wr_addr(ab_wr_addr),
      .wr_data(ab_wr_data),
      .wr_mask('1)
    );

    mma_regfile_bank u_bank_cd (
      .clk(clk),
      .rd_en(cd_engine_rd || cd_readout_rd),
      .rd_addr(cd_engine_rd ? eng_rd_addr : ro_rd_addr),
      .rd_data(cd_rd_data[k]),
      .wr_en(cd_beat_wr || cd_wb_wr),
      .wr_addr(cd_beat_wr ? cd_wr_addr : wb_wr_addr),
      .wr_data(cd_beat_wr ? cd_wr_data : wb_wr_data),
      .wr_mask('1)
    );
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL %0t ps: %s", $time, what);
      end
    end
  endtask

  always @(posedge clk) begin
    if (u_write_path.ab_last && u_write_path.cd_last) begin
      check(1'b0, "a/b and c beats finished in one cycle");
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_conflict
    always @(posedge clk) begin
      if (g_bank[k].cd_engine_rd && g_bank[k].cd_readout_rd) begin
        check(1'b0, $sformatf("cd bank %0d read by engine and read-out in one cycle", k));
      end
      if (g_bank[k].cd_beat_wr && g_bank[k].cd_wb_wr) begin
        check(1'b0, $sformatf("cd bank %0d written by a beat and write-back in one cycle", k));
      end
    end
  end


  always @(negedge clk) begin
    reader_stall = $urandom_range(99) < stall_pct;
    writer_stall = $urandom_range(99) < stall_pct;
  end

  function automatic logic [63:0] rotate(input logic [63:0] word, input int amount);
    return (word << (amount % 64)) | (word >> ((64 - amount % 64) % 64));
  endfunction

  assign mma_issue_ready = !reader_busy;
  assign eng_ab_rd_valid = reader_fetching && !reader_stall;
  assign eng_c_rd_valid = eng_ab_rd_valid && !reader_zc;
  assign eng_rd_addr = reader_addr;
  assign wb_wr_valid = writer_busy && writer_wait == 0 && !writer_stall;
  assign wb_wr_ctx = writer_ctx;
  assign wb_wr_addr = writer_addr;
  assign wb_wr_data = (writer_zc ? 64'd0 : writer_c[writer_addr]) + writer_hash + 64'(writer_addr);
  assign mma_done = wb_wr_valid && writer_addr == 7'd127;
  assign mma_done_ctx = writer_ctx;
  assign reader_full = reader_busy && !reader_fetching && !reader_land && reader_landed == 8'd128;

  always @(posedge clk) begin
    if (core_rst) begin
      reader_busy <= 1'b0;
      reader_fetching <= 1'b0;
      reader_land <= 1'b0;
      writer_busy <= 1'b0;
    end else begin
      if (mma_issue_valid && mma_issue_ready) begin
        reader_busy <= 1'b1;
        reader_fetching <= 1'b1;
        reader_ctx <= mma_issue_ctx;
        reader_zc <= mma_issue_zc;
        reader_addr <= 7'd0;
        reader_landed <= 8'd0;
        reader_hash <= 64'd0;
      end else if (eng_ab_rd_valid) begin
        reader_addr <= reader_addr + 7'd1;
        if (reader_addr == 7'd127) begin
          reader_fetching <= 1'b0;
        end
      end

      reader_land <= eng_ab_rd_valid;
      reader_land_addr <= reader_addr;
      if (reader_land) begin
        reader_hash <= reader_hash ^ rotate(ab_rd_data[reader_ctx], int'(reader_land_addr));
        reader_c[reader_land_addr] <= cd_rd_data[reader_ctx];
        reader_landed <= reader_landed + 8'd1;
      end

      if (reader_full && !writer_busy) begin
        reader_busy <= 1'b0;
        writer_busy <= 1'b1;
        writer_ctx <= reader_ctx;
        writer_zc <= reader_zc;
        writer_hash <= reader_hash;
        writer_addr <= 7'd0;
        writer_wait <= writer_delay;
        for (int w = 0; w < 128; w++) begin
          writer_c[w] <= reader_c[w];
        end
      end else if (writer_busy && writer_wait != 0) begin
        writer_wait <= writer_wait - 1;
      end else if (wb_wr_valid) begin
        writer_addr <= writer_addr + 7'd1;
        if (writer_addr == 7'd127) begin
          writer_busy <= 1'b0;
        end
      end
    end
  end

  // reference model, in the order of acceptance with a beat before an op
  logic [63:0] ref_ab [4][128];
  logic [63:0] ref_cd [4][128];

  typedef struct {
    bit          is_cd;
    logic [6:0]  base;
    logic [255:0] data;
    int          need_mma;
    int          need_read;
  } beat_record;

  typedef struct {
    logic [1:0] ctx;
    bit         zc;
    int         need_mma;
    int         need_read;
    int         need_ab;
    int         need_cd;
  } mma_record;

  typedef struct {
    logic [1:0] ctx;
    logic [7:0] tag;
    int         need_mma;
    int         need_cd;
  } read_record;

  beat_record ab_beats [4][$];
  beat_record cd_beats [4][$];
  mma_record  mma_order [$];
  read_record read_order [$];
  logic [255:0] expected_beat [$];
  logic [7:0]   expected_tag [$];
  logic [4:0]   expected_index [$];

  int taken_mma [4];
  int taken_read [4];
  int taken_ab [4];
  int taken_cd [4];
  int done_mma [4];
  int done_read [4];
  int written_ab [4];
  int written_cd [4];
  int ab_words [4];
  int cd_words [4];
  int expected_illegal = 0;
  int seen_illegal = 0;
  int beats_taken = 0;
  int ops_taken = 0;
  int result_beats = 0;
  int mma_issued = 0;

  task automatic clear_reference();
    for (int k = 0; k < 4; k++) begin
      ab_beats[k].delete();
      cd_beats[k].delete();
      taken_mma[k] = 0;
      taken_read[k] = 0;
      taken_ab[k] = 0;
      taken_cd[k] = 0;
      done_mma[k] = 0;
      done_read[k] = 0;
      written_ab[k] = 0;
      written_cd[k] = 0;
      ab_words[k] = 0;
      cd_words[k] = 0;
    end
    mma_order.delete();
    read_order.delete();
    expected_beat.delete();
    expected_tag.delete();
    expected_index.delete();
  endtask

  function automatic bit beat_is_legal(input logic [8:0] addr);
    return addr[6:5] == 2'd2 || (!addr[6] && !addr[4]);
  endfunction

  task automatic take_beat(input logic [8:0] addr, input logic [255:0] data);
    beat_record r;
    logic [1:0] k;
    k = addr[8:7];
    beats_taken++;
    if (!beat_is_legal(addr)) begin
      expected_illegal++;
      return;
    end
    r.is_cd = addr[6];
    r.base = addr[6] ? {addr[4:0], 2'b00} : {addr[5], addr[3:0], 2'b00};
    r.data = data;
    r.need_mma = taken_mma[k];
    r.need_read = r.is_cd ? taken_read[k] : 0;
    for (int w = 0; w < 4; w++) begin
      if (r.is_cd) begin
        ref_cd[k][r.base + 7'(w)] = data[64*w +: 64];
      end else begin
        ref_ab[k][r.base + 7'(w)] = data[64*w +: 64];
      end
    end
    if (r.is_cd) begin
      cd_beats[k].push_back(r);
      taken_cd[k]++;
    end else begin
      ab_beats[k].push_back(r);
      taken_ab[k]++;
    end
  endtask

  task automatic take_op(input logic [63:0] op);
    logic [3:0] opcode;
    logic [1:0] k;
    logic [63:0] hash;
    bit reserved_clear;
    opcode = op[3:0];
    k = op[5:4];
    reserved_clear = op[7:6] == 2'b00 && op[63:16] == '0;
    ops_taken++;
    if ((opcode == 4'h1 || opcode == 4'h2) && reserved_clear && op[15:8] == 8'h00) begin
      mma_record m;
      m.ctx = k;
      m.zc = opcode == 4'h2;
      m.need_mma = taken_mma[k];
      m.need_read = taken_read[k];
      m.need_ab = taken_ab[k];
      m.need_cd = taken_cd[k];
      mma_order.push_back(m);
      taken_mma[k]++;
      hash = 64'd0;
      for (int w = 0; w < 128; w++) begin
        hash = hash ^ rotate(ref_ab[k][w], w);
      end
      for (int w = 0; w < 128; w++) begin
        ref_cd[k][w] = (m.zc ? 64'd0 : ref_cd[k][w]) + hash + 64'(w);
      end
    end else if (opcode == 4'h3 && reserved_clear) begin
      read_record r;
      r.ctx = k;
      r.tag = op[15:8];
      r.need_mma = taken_mma[k];
      r.need_cd = taken_cd[k];
      read_order.push_back(r);
      taken_read[k]++;
      for (int b = 0; b < 32; b++) begin
        expected_beat.push_back({ref_cd[k][4*b+3], ref_cd[k][4*b+2], ref_cd[k][4*b+1], ref_cd[k][4*b]});
        expected_tag.push_back(op[15:8]);
        expected_index.push_back(5'(b));
      end
    end else begin
      expected_illegal++;
    end
  endtask

  // result port: stable while held, and equal to the reference
  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  logic [7:0]   held_tag;
  logic [4:0]   held_index;
  int           cycle = 0;
  int           last_beat_cycle = 0;
  int           max_beat_gap = 0;
  bit           measure_gap = 1'b0;

  logic core_rst_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_rst_before <= core_rst;
    if (core_rst) begin
      if (core_rst_before) begin
        check(!op_ready && !wr_ready && !rd_valid, "ready or valid in reset");
      end
      held_valid <= 1'b0;
    end else begin
      // bank writes from the write path, in beat order per bank
      if (ab_wr_valid) begin
        logic [1:0] k;
        k = ab_wr_ctx;
        if (ab_beats[k].size() == 0) begin
          check(1'b0, $sformatf("a/b write to context %0d without a beat", k));
        end else begin
          beat_record r;
          r = ab_beats[k][0];
          check(ab_wr_addr == r.base + 7'(ab_words[k]) && ab_wr_data == r.data[64*ab_words[k] +: 64],
                $sformatf("a/b word %0d of context %0d: address %0d", ab_words[k], k, ab_wr_addr));
          if (ab_words[k] == 0) begin
            check(done_mma[k] >= r.need_mma, $sformatf("a/b beat of context %0d written before an earlier mma ended", k));
          end
          if (ab_words[k] == 3) begin
            ab_words[k] = 0;
            written_ab[k]++;
            void'(ab_beats[k].pop_front());
          end else begin
            ab_words[k]++;
          end
        end
      end

      if (cd_wr_valid) begin
        logic [1:0] k;
        k = cd_wr_ctx;
        if (cd_beats[k].size() == 0) begin
          check(1'b0, $sformatf("c write to context %0d without a beat", k));
        end else begin
          beat_record r;
          r = cd_beats[k][0];
          check(cd_wr_addr == r.base + 7'(cd_words[k]) && cd_wr_data == r.data[64*cd_words[k] +: 64],
                $sformatf("c word %0d of context %0d: address %0d", cd_words[k], k, cd_wr_addr));
          if (cd_words[k] == 0) begin
            check(done_mma[k] >= r.need_mma && done_read[k] >= r.need_read,
                  $sformatf("c beat of context %0d written before an earlier op ended", k));
          end
          if (cd_words[k] == 3) begin
            cd_words[k] = 0;
            written_cd[k]++;
            void'(cd_beats[k].pop_front());
          end else begin
            cd_words[k]++;
          end
        end
      end

      if (mma_done) begin
        done_mma[mma_done_ctx]++;
      end
      if (read_done) begin
        done_read[read_done_ctx]++;
      end
      if (op_illegal) begin
        seen_illegal++;
      end
      if (beat_illegal) begin
        seen_illegal++;
      end

      // issue order and interlocks
      if (mma_issue_valid && mma_issue_ready) begin
        mma_issued++;
        check(mask_valid, "mma issued without a mask");
        if (mma_order.size() == 0) begin
          check(1'b0, "mma issued that was never taken");
        end else begin
          mma_record m;
          logic [1:0] k;
          m = mma_order.pop_front();
          k = m.ctx;
          check(mma_issue_ctx == m.ctx && mma_issue_zc == m.zc, "mma issued out of order");
          check(done_mma[k] >= m.need_mma && done_read[k] >= m.need_read
                && written_ab[k] >= m.need_ab && written_cd[k] >= m.need_cd,
                $sformatf("mma on context %0d issued before an earlier op or beat ended", k));
        end
      end

      if (read_issue_valid && read_issue_ready) begin
        if (read_order.size() == 0) begin
          check(1'b0, "read issued that was never taken");
        end else begin
          read_record r;
          logic [1:0] k;
          r = read_order.pop_front();
          k = r.ctx;
          check(read_issue_ctx == r.ctx && read_issue_tag == r.tag, "read issued out of order");
          check(done_mma[k] >= r.need_mma && written_cd[k] >= r.need_cd,
                $sformatf("read of context %0d issued before an earlier mma or beat ended", k));
        end
      end

      // result port
      if (held_valid) begin
        check(rd_valid && rd_data == held_data && rd_tag == held_tag && rd_index == held_index,
              "result beat changed before it was taken");
      end
      held_valid <= rd_valid && !rd_ready;
      held_data <= rd_data;
      held_tag <= rd_tag;
      held_index <= rd_index;

      if (rd_valid && rd_ready) begin
        result_beats++;
        if (expected_beat.size() == 0) begin
          check(1'b0, "result beat that no read asked for");
        end else begin
          logic [255:0] beat;
          logic [7:0] tag;
          logic [4:0] index;
          beat = expected_beat.pop_front();
          tag = expected_tag.pop_front();
          index = expected_index.pop_front();
          check(rd_data == beat && rd_tag == tag && rd_index == index,
                $sformatf("result beat %0d of tag %0d: got index %0d tag %0d, data %s",
                          index, tag, rd_index, rd_tag, rd_data == beat ? "equal" : "different"));
        end
        if (measure_gap && rd_index != 5'd0) begin
          if (cycle - last_beat_cycle > max_beat_gap) begin
            max_beat_gap = cycle - last_beat_cycle;
          end
        end
        last_beat_cycle = cycle;
      end

      // acceptance, beat first
      if (wr_valid && wr_ready) begin
        take_beat(wr_addr, wr_data);
      end
      if (op_valid && op_ready) begin
        take_op(op_data);
      end
    end
  end

  // drivers: queued requests, held until taken
  typedef struct {
    logic [8:0]   addr;
    logic [255:0] data;
  } beat_request;

  beat_request beat_queue [$];
  bit wr_taken = 1'b0;
  bit op_taken = 1'b0;
  logic [63:0] op_queue [$];
  bit drivers_on = 1'b1;
  int beat_rate = 100;
  int op_rate = 100;
  int ready_rate = 100;

  always @(negedge clk) begin
    if (drivers_on) begin
      if (wr_valid && wr_taken) begin
        wr_valid = 1'b0;
      end
      if (!wr_valid && beat_queue.size() != 0 && $urandom_range(99) < beat_rate) begin
        beat_request b;
        b = beat_queue.pop_front();
        wr_valid = 1'b1;
        wr_addr = b.addr;
        wr_data = b.data;
      end
      if (op_valid && op_taken) begin
        op_valid = 1'b0;
      end
      if (!op_valid && op_queue.size() != 0 && $urandom_range(99) < op_rate) begin
        op_valid = 1'b1;
        op_data = op_queue.pop_front();
      end
    end
    rd_ready = $urandom_range(99) < ready_rate;
  end

  always @(posedge clk) begin
    wr_taken <= wr_valid && wr_ready;
    op_taken <= op_valid && op_ready;
  end

  function automatic logic [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic queue_beat(input logic [1:0] k, input logic [1:0] kind, input logic [4:0] index);
    beat_request b;
    b.addr = {k, kind, index};
    b.data = random_data();
    beat_queue.push_back(b);
  endtask

  task automatic queue_tile(input logic [1:0] k);
    for (int i = 0; i < 16; i++) begin
      queue_beat(k, 2'd0, 5'(i));
      queue_beat(k, 2'd2, 5'(2 * i));
      queue_beat(k, 2'd1, 5'(i));
      queue_beat(k, 2'd2, 5'(2 * i + 1));
    end
  endtask

  function automatic logic [63:0] op_word(input logic [3:0] opcode, input logic [1:0] k, input logic [7:0] tag);
    return {48'd0, tag, 2'b00, k, opcode};
  endfunction

  task automatic queue_random_beat();
    int pick;
    pick = $urandom_range(99);
    if (pick < 3) begin
      queue_beat(2'($urandom), 2'd3, 5'($urandom));
    end else if (pick < 6) begin
      queue_beat(2'($urandom), 2'($urandom_range(1)), 5'($urandom_range(16, 31)));
    end else if (pick < 50) begin
      queue_beat(2'($urandom), 2'd2, 5'($urandom));
    end else begin
      queue_beat(2'($urandom), 2'($urandom_range(1)), 5'($urandom_range(15)));
    end
  endtask

  task automatic queue_random_op();
    int pick;
    logic [63:0] op;
    pick = $urandom_range(99);
    if (pick < 35) begin
      op_queue.push_back(op_word(4'h1, 2'($urandom), 8'h00));
    end else if (pick < 50) begin
      op_queue.push_back(op_word(4'h2, 2'($urandom), 8'h00));
    end else if (pick < 92) begin
      op_queue.push_back(op_word(4'h3, 2'($urandom), 8'($urandom)));
    end else if (pick < 94) begin
      op_queue.push_back(op_word(4'($urandom_range(4, 15)), 2'($urandom), 8'h00));
    end else if (pick < 96) begin
      op = op_word(4'h1, 2'($urandom), 8'h00);
      op[$urandom_range(16, 63)] = 1'b1;
      op_queue.push_back(op);
    end else if (pick < 98) begin
      op = op_word(4'h3, 2'($urandom), 8'($urandom));
      op[$urandom_range(6, 7)] = 1'b1;
      op_queue.push_back(op);
    end else begin
      op_queue.push_back(op_word(4'h2, 2'($urandom), 8'($urandom_range(1, 255))));
    end
  endtask

  task automatic wait_idle(input string what);
    int waited;
    waited = 0;
    while ((beat_queue.size() != 0 || op_queue.size() != 0 || wr_valid || op_valid
            || mma_order.size() != 0 || read_order.size() != 0 || expected_beat.size() != 0
            || reader_busy || writer_busy || u_write_path.queue_used != 0
            || u_write_path.ab_valid || u_write_path.cd_valid || rd_valid) && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 200000, $sformatf("%s: did not drain (%0d beats, %0d ops, %0d mmas, %0d reads, %0d result beats left)",
                                    what, beat_queue.size(), op_queue.size(), mma_order.size(),
                                    read_order.size(), expected_beat.size()));
  endtask

  task automatic read_all(input logic [7:0] tag);
    for (int k = 0; k < 4; k++) begin
      op_queue.push_back(op_word(4'h3, 2'(k), tag + 8'(k)));
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (core_rst) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int start_cycle;
    int taken_at;

    // reset and the first edge after it
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge core_rst);
    @(negedge clk);
    check(!op_ready && !wr_ready, "ready before the first edge after reset");
    @(negedge clk);
    check(op_ready && wr_ready, "ready at the first edge after reset");

    // fill every context, mmas held back by the mask
    for (int k = 0; k < 4; k++) begin
      queue_tile(2'(k));
    end
    op_queue.push_back(op_word(4'h1, 2'd0, 8'h00));
    repeat (300) @(negedge clk);
    check(mma_issued == 0, "mma issued before the mask was valid");
    mask_valid = 1'b1;
    read_all(8'h10);
    wait_idle("first tiles");

    // a beat to a busy context, then beats and ops on other contexts
    writer_delay = 600;
    op_queue.push_back(op_word(4'h1, 2'd0, 8'h00));
    repeat (20) @(negedge clk);
    queue_beat(2'd0, 2'd0, 5'd3);
    queue_beat(2'd1, 2'd2, 5'd7);
    queue_beat(2'd2, 2'd1, 5'd9);
    queue_beat(2'd1, 2'd0, 5'd1);
    repeat (20) @(negedge clk);
    op_queue.push_back(op_word(4'h3, 2'd3, 8'h31));
    op_queue.push_back(op_word(4'h2, 2'd1, 8'h00));
    op_queue.push_back(op_word(4'h3, 2'd1, 8'h32));
    op_queue.push_back(op_word(4'h3, 2'd2, 8'h33));
    repeat (200) @(negedge clk);
    check(result_beats == 32 * 5, $sformatf("%0d result beats while a beat waits", result_beats));
    check(u_write_path.queue_used != 0, "beat to a busy context not held");
    wait_idle("busy context");
    writer_delay = 0;

    // op and beat in the same cycle, the beat first
    drivers_on = 1'b0;
    for (int n = 0; n < 6; n++) begin
      logic [1:0] k;
      k = 2'(n % 4);
      while (!(op_ready && wr_ready)) begin
        @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_addr = n < 3 ? {k, 2'd2, 5'(n * 9)} : (n < 4 ? {k, 2'd0, 5'(n)} : {k, 2'd1, 5'(n)});
      wr_data = random_data();
      op_valid = 1'b1;
      op_data = n % 3 == 0 ? op_word(4'h3, k, 8'(n)) : op_word(n % 3 == 1 ? 4'h1 : 4'h2, k, 8'h00);
      @(negedge clk);
      check(wr_taken && op_taken, "op and beat not taken in one cycle");
      wr_valid = 1'b0;
      op_valid = 1'b0;
      op_data = '0;
      repeat (n) @(negedge clk);
    end
    drivers_on = 1'b1;
    read_all(8'h40);
    wait_idle("same cycle");

    // read-out rate with rd_ready high
    measure_gap = 1'b1;
    read_all(8'h50);
    wait_idle("read-out rate");
    measure_gap = 1'b0;
    check(max_beat_gap <= 5, $sformatf("read-out gap of %0d cycles", max_beat_gap));
    $display("read-out: longest gap between beats %0d cycles", max_beat_gap);

    // write rate, a/b and c beats alternating
    start_cycle = cycle;
    for (int i = 0; i < 16; i++) begin
      queue_beat(2'd2, 2'd0, 5'(i));
      queue_beat(2'd2, 2'd2, 5'(i));
    end
    while (beat_queue.size() != 0 || wr_valid) begin
      @(negedge clk);
    end
    taken_at = cycle - start_cycle;
    check(taken_at <= 2 * 32 + 8, $sformatf("32 alternating beats took %0d cycles", taken_at));
    $display("write port: 32 alternating beats taken in %0d cycles", taken_at);
    wait_idle("write rate");

    // back-pressure on the result port
    ready_rate = 30;
    read_all(8'h60);
    wait_idle("back-pressure");
    ready_rate = 0;
    op_queue.push_back(op_word(4'h3, 2'd1, 8'h70));
    repeat (400) @(negedge clk);
    check(rd_valid && expected_beat.size() == 32, "read not held by a stalled receiver");
    ready_rate = 100;
    wait_idle("long stall");

    // random traffic
    for (int phase = 0; phase < 4; phase++) begin
      beat_rate = phase == 0 ? 100 : 50;
      op_rate = phase == 1 ? 100 : 20;
      ready_rate = phase == 2 ? 100 : 60;
      stall_pct = phase == 3 ? 40 : 5;
      for (int n = 0; n < 200; n++) begin
        queue_random_beat();
        if (n % 3 == 0) begin
          queue_random_op();
        end
      end
      read_all(8'h80);
      wait_idle($sformatf("random phase %0d", phase));
    end
    ready_rate = 100;
    stall_pct = 0;

    check(seen_illegal == expected_illegal,
          $sformatf("%0d illegal pulses for %0d illegal requests", seen_illegal, expected_illegal));
    $display("ctrl_flow: %0d beats, %0d ops, %0d result beats, %0d illegal", beats_taken, ops_taken,
             result_beats, expected_illegal);

    // core reset in the middle of traffic, then fresh tiles
    for (int n = 0; n < 60; n++) begin
      queue_random_beat();
      queue_random_op();
    end
    repeat (150) @(negedge clk);
    beat_queue.delete();
    op_queue.delete();
    core_reset();
    @(negedge clk);
    wr_valid = 1'b0;
    op_valid = 1'b0;
    clear_reference();
    expected_illegal = 0;
    seen_illegal = 0;
    check(op_ready && wr_ready && !rd_valid, "ports after a core reset");
    for (int k = 0; k < 4; k++) begin
      queue_tile(2'(k));
    end
    wait_idle("tiles after core reset");
    for (int k = 0; k < 4; k++) begin
      op_queue.push_back(op_word(4'h1, 2'(k), 8'h00));
    end
    read_all(8'hA0);
    wait_idle("after core reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ctrl_flow failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "ctrl_flow watchdog");
  end

endmodule

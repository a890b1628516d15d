module sangli_mma #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [8:0]   wr_addr,
  input  logic [255:0] wr_data,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_tag,
  output logic [4:0]   rd_index,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COUNT_W = 3;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic core_rst;
  logic ring_clk_int;
  logic ring_rst;

  mma_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst(core_rst)
  );

  mma_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_test(clk),
    .test_mode(test_mode),
    .clk_out(ring_clk_int)
  );

  mma_reset_sync u_ring_reset (
    .clk(ring_clk_int),
    .rst_n_pin(ring_rst_n),
    .rst(ring_rst)
  );

  // ring and status
  logic [LANES-1:0] en_reg;
  logic             clear_hold;
  logic             upd_req;
  logic             mask_ans;
  logic             upd_ack;
  logic [4:0]       held_status;
  logic             mask_req;
  logic [4:0]       events;
  logic [LANES-1:0] lane_enable;
  logic             mask_valid;

  mma_ring #(
    .LANES(LANES)
  ) u_ring (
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

  mma_status #(
    .LANES(LANES)
  ) u_status (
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

  // ops and operand beats
  logic [7:0][COUNT_W-1:0] beat_pending;
  logic [7:0]              beat_taken;
  logic                    beat_done;
  logic [2:0]              beat_done_bank;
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
  logic [3:0][COUNT_W-1:0] mma_outstanding;
  logic [3:0][COUNT_W-1:0] read_outstanding;
  logic                    ev_illegal_op;
  logic                    ev_illegal_beat;
  logic                    ev_illegal_mask;

  logic                    ab_wr_valid;
  logic [1:0]              ab_wr_ctx;
  logic [6:0]              ab_wr_addr;
  logic [63:0]             ab_wr_data;
  logic                    cd_wr_valid;
  logic [1:0]              cd_wr_ctx;
  logic [6:0]              cd_wr_addr;
  logic [63:0]             cd_wr_data;

  mma_op_queue #(
    .COUNT_W(COUNT_W)
  ) u_op_queue (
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
    .ev_illegal(ev_illegal_op)
  );

  mma_write_path #(
    .COUNT_W(COUNT_W)
  ) u_write_path (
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
    .ev_illegal(ev_illegal_beat)
  );

  // result read-out
  logic             ro_rd_valid;
  logic [1:0]       ro_rd_ctx;
  logic [6:0]       ro_rd_addr;
  logic [3:0][63:0] cd_bank_rdata;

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
    .cd_rd_data(cd_bank_rdata),
    .read_done(read_done),
    .read_done_ctx(read_done_ctx),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_index(rd_index)
  );

  // engine
  logic                            ab_rd_valid;
  logic [1:0]                      ab_rd_ctx;
  logic [6:0]                      ab_rd_addr;
  logic [3:0]                      ab_select;
  logic [1:0][2:0][3:0]            a_load;
  logic [LANES-1:0]                b_load_lane;
  logic                            b_load_register;
  logic [3:0]                      b_load_word;
  logic                            c_rd_valid;
  logic [1:0]                      c_rd_ctx;
  logic [6:0]                      c_rd_addr;
  logic [3:0]                      cd_select;
  logic [2:0]                      c_load_slot;
  logic [LANES-1:0]                c_load_lane;
  logic [LANES-1:0]                c_load_half;
  logic                            sel_buffer;
  logic [2:0]                      sel_slot;
  logic [7:0]                      sel_step;
  logic                            sel_register;
  logic [LANES-1:0]                sel_lanes;
  logic                            sel_zero_c;
  logic                            tag_valid;
  logic [2:0]                      tag_slot;
  logic                            tag_real;
  logic [3:0]                      tag_row;
  logic [4:0]                      tag_base;
  logic                            tag_final;
  logic                            tag_job;
  logic [1:0]                      tag_ctx;
  logic [1:0][LANES-1:0]           job_mask;
  logic [1:0][LANES-1:0][3:0]      job_rank;
  logic [1:0][3:0]                 job_lanes;
  logic                            retire_job;
  logic [LANES-1:0]                lane_active;
  logic [3:0][63:0]                ab_bank_rdata;
  logic [63:0]                     ab_rdata;
  logic [63:0]                     cd_rdata;

  mma_tile_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .core_rst(core_rst),
    .mma_issue_valid(mma_issue_valid),
    .mma_issue_ready(mma_issue_ready),
    .mma_issue_ctx(mma_issue_ctx),
    .mma_issue_zc(mma_issue_zc),
    .lane_enable(lane_enable),
    .ev_illegal_mask(ev_illegal_mask),
    .lane_active(lane_active),
    .ab_rd_valid(ab_rd_valid),
    .ab_rd_ctx(ab_rd_ctx),
    .ab_rd_addr(ab_rd_addr),
    .ab_select(ab_select),
    .a_load(a_load),
    .b_load_lane(b_load_lane),
    .b_load_register(b_load_register),
    .b_load_word(b_load_word),
    .c_rd_valid(c_rd_valid),
    .c_rd_ctx(c_rd_ctx),
    .c_rd_addr(c_rd_addr),
    .cd_select(cd_select),
    .c_load_slot(c_load_slot),
    .c_load_lane(c_load_lane),
    .c_load_half(c_load_half),
    .sel_buffer(sel_buffer),
    .sel_slot(sel_slot),
    .sel_step(sel_step),
    .sel_register(sel_register),
    .sel_lanes(sel_lanes),
    .sel_zero_c(sel_zero_c),
    .tag_valid(tag_valid),
    .tag_slot(tag_slot),
    .tag_real(tag_real),
    .tag_row(tag_row),
    .tag_base(tag_base),
    .tag_final(tag_final),
    .tag_job(tag_job),
    .tag_ctx(tag_ctx),
    .job_mask(job_mask),
    .job_rank(job_rank),
    .job_lanes(job_lanes),
    .retire(mma_done),
    .retire_job(retire_job)
  );

  // bank read data, selected by the ctx registered at the read
  always_comb begin
    ab_rdata = '0;
    cd_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      ab_rdata = ab_rdata | (ab_bank_rdata[k] & {64{ab_select[k]}});
      cd_rdata = cd_rdata | (cd_bank_rdata[k] & {64{cd_select[k]}});
    end
  end

  logic [1:0][2:0][3:0][63:0]       a_rows;
  logic [LANES-1:0][1:0][3:0][63:0] b_columns;
  logic [LANES-1:0][2:0][31:0]      c_values;

  mma_a_collector u_a_collector (
    .clk(clk),
    .ab_rdata(ab_rdata),
    .a_load(a_load),
    .a_rows(a_rows)
  );

  mma_b_collector #(
    .LANES(LANES)
  ) u_b_collector (
    .clk(clk),
    .ab_rdata(ab_rdata),
    .b_load_lane(b_load_lane),
    .b_load_register(b_load_register),
    .b_load_word(b_load_word),
    .b_columns(b_columns)
  );

  mma_c_collector #(
    .LANES(LANES)
  ) u_c_collector (
    .clk(clk),
    .cd_rdata(cd_rdata),
    .c_load_slot(c_load_slot),
    .c_load_lane(c_load_lane),
    .c_load_half(c_load_half),
    .c_values(c_values)
  );

  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       x_valid;
  logic [LANES-1:0]       x_first;
  logic [LANES-1:0]       x_last;
  logic [LANES-1:0][31:0] x_a;
  logic [LANES-1:0][31:0] x_b;
  logic [LANES-1:0][31:0] x_c;

  mma_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .lane_clk(lane_clk),
    .core_rst(core_rst),
    .a_rows(a_rows),
    .b_columns(b_columns),
    .c_values(c_values),
    .sel_buffer(sel_buffer),
    .sel_slot(sel_slot),
    .sel_step(sel_step),
    .sel_register(sel_register),
    .sel_lanes(sel_lanes),
    .sel_zero_c(sel_zero_c),
    .x_valid(x_valid),
    .x_first(x_first),
    .x_last(x_last),
    .x_a(x_a),
    .x_b(x_b),
    .x_c(x_c)
  );

  // Lanes, each behind its own clock gate. The write-back takes results on
  // its tag line's timing, so d_valid is left open.
  logic [LANES-1:0][31:0] d_data;
  logic [LANES-1:0][3:0]  lane_events;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    mma_clock_gate u_gate (
      .clk(clk),
      .enable(lane_active[p] | core_rst),
      .test_enable(scan_en),
      .gclk(lane_clk[p])
    );

    mma_lane u_lane (
      .clk(lane_clk[p]),
      .rst(core_rst),
      .x_valid(x_valid[p]),
      .x_first(x_first[p]),
      .x_last(x_last[p]),
      .x_a(x_a[p]),
      .x_b(x_b[p]),
      .x_c(x_c[p]),
      .d_valid(),
      .d_data(d_data[p]),
      .events(lane_events[p])
    );
  end

  logic                            wb_wr_valid;
  logic [1:0]                      wb_wr_ctx;
  logic [6:0]                      wb_wr_addr;
  logic [63:0]                     wb_wr_data;
  logic [63:0]                     wb_wr_mask;

  mma_writeback #(
    .LANES(LANES)
  ) u_writeback (
    .clk(clk),
    .core_rst(core_rst),
    .tag_valid(tag_valid),
    .tag_slot(tag_slot),
    .tag_real(tag_real),
    .tag_row(tag_row),
    .tag_base(tag_base),
    .tag_final(tag_final),
    .tag_job(tag_job),
    .tag_ctx(tag_ctx),
    .job_mask(job_mask),
    .job_rank(job_rank),
    .job_lanes(job_lanes),
    .d_data(d_data),
    .wb_wr_valid(wb_wr_valid),
    .wb_wr_ctx(wb_wr_ctx),
    .wb_wr_addr(wb_wr_addr),
    .wb_wr_data(wb_wr_data),
    .wb_wr_mask(wb_wr_mask),
    .mma_done(mma_done),
    .mma_done_ctx(mma_done_ctx),
    .retire_job(retire_job)
  );

  // status events
  logic [3:0] lane_events_any;

  always_comb begin
    lane_events_any = '0;
    for (int p = 0; p < LANES; p++) begin
      lane_events_any = lane_events_any | lane_events[p];
    end
  end

  assign events = {ev_illegal_op | ev_illegal_beat | ev_illegal_mask, lane_events_any};

  // Per-bank port steering. The op queue never lets two users meet on one port.
  logic [3:0]       ab_rd_en;
  logic [3:0]       ab_wr_en;
  logic [3:0]       cd_rd_en;
  logic [3:0]       cd_rd_engine;
  logic [3:0]       cd_wr_en;
  logic [3:0]       cd_wr_engine;
  logic [3:0][6:0]  cd_rd_addr;
  logic [3:0][6:0]  cd_wr_addr_bank;
  logic [3:0][63:0] cd_wr_data_bank;
  logic [3:0][63:0] cd_wr_mask_bank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ab_rd_en[k] = ab_rd_valid & (ab_rd_ctx == k[1:0]);
      ab_wr_en[k] = ab_wr_valid & (ab_wr_ctx == k[1:0]);
      cd_rd_engine[k] = c_rd_valid & (c_rd_ctx == k[1:0]);
      cd_rd_en[k] = cd_rd_engine[k] | (ro_rd_valid & (ro_rd_ctx == k[1:0]));
      cd_rd_addr[k] = cd_rd_engine[k] ? c_rd_addr : ro_rd_addr;
      cd_wr_engine[k] = wb_wr_valid & (wb_wr_ctx == k[1:0]);
      cd_wr_en[k] = cd_wr_engine[k] | (cd_wr_valid & (cd_wr_ctx == k[1:0]));
      cd_wr_addr_bank[k] = cd_wr_engine[k] ? wb_wr_addr : cd_wr_addr;
      cd_wr_data_bank[k] = cd_wr_engine[k] ? wb_wr_data : cd_wr_data;
      cd_wr_mask_bank[k] = cd_wr_engine[k] ? wb_wr_mask : '1;
    end
  end

  // register file
  mma_regfile_bank u_bank_ab_0 (
    .clk(clk),
    .rd_en(ab_rd_en[0]),
    .rd_addr(ab_rd_addr),
    .rd_data(ab_bank_rdata[0]),
    .wr_en(ab_wr_en[0]),
    .wr_addr(ab_wr_addr),
    .wr_data(ab_wr_data),
    .wr_mask('1)
  );

  mma_regfile_bank u_bank_ab_1 (
    .clk(clk),
    .rd_en(ab_rd_en[1]),
    .rd_addr(ab_rd_addr),
    .rd_data(ab_bank_rdata[1]),
    .wr_en(ab_wr_en[1]),
    .wr_addr(ab_wr_addr),
    .wr_data(ab_wr_data),
    .wr_mask('1)
  );

  mma_regfile_bank u_bank_ab_2 (
    .clk(clk),
    .rd_en(ab_rd_en[2]),
    .rd_addr(ab_rd_addr),
    .rd_data(ab_bank_rdata[2]),
    .wr_en(ab_wr_en[2]),
    .wr_addr(ab_wr_addr),
    .wr_data(ab_wr_data),
    .wr_mask('1)
  );

  mma_regfile_bank u_bank_ab_3 (
    .clk(clk),
    .rd_en(ab_rd_en[3]),
    .rd_addr(ab_rd_addr),
    .rd_data(ab_bank_rdata[3]),
    .wr_en(ab_wr_en[3]),
    .wr_addr(ab_wr_addr),
    .wr_data(ab_wr_data),
    .wr_mask('1)
  );

  mma_regfile_bank u_bank_cd_0 (
    .clk(clk),
    .rd_en(cd_rd_en[0]),
    .rd_addr(cd_rd_addr[0]),
    .rd_data(cd_bank_rdata[0]),
    .wr_en(cd_wr_en[0]),
    .wr_addr(cd_wr_addr_bank[0]),
    .wr_data(cd_wr_data_bank[0]),
    .wr_mask(cd_wr_mask_bank[0])
  );

  mma_regfile_bank u_bank_cd_1 (
    .clk(clk),
    .rd_en(cd_rd_en[1]),
    .rd_addr(cd_rd_addr[1]),
    .rd_data(cd_bank_rdata[1]),
    .wr_en(cd_wr_en[1]),
    .wr_addr(cd_wr_addr_bank[1]),
    .wr_data(cd_wr_data_bank[1]),
    .wr_mask(cd_wr_mask_bank[1])
  );

  mma_regfile_bank u_bank_cd_2 (
    .clk(clk),
    .rd_en(cd_rd_en[2]),
    .rd_addr(cd_rd_addr[2]),
    .rd_data(cd_bank_rdata[2]),
    .wr_en(cd_wr_en[2]),
    .wr_addr(cd_wr_addr_bank[2]),
    .wr_data(cd_wr_data_bank[2]),
    .wr_mask(cd_wr_mask_bank[2])
  );

  mma_regfile_bank u_bank_cd_3 (
    .clk(clk),
    .rd_en(cd_rd_en[3]),
    .rd_addr(cd_rd_addr[3]),
    .rd_data(cd_bank_rdata[3]),
    .wr_en(cd_wr_en[3]),
    .wr_addr(cd_wr_addr_bank[3]),
    .wr_data(cd_wr_data_bank[3]),
    .wr_mask(cd_wr_mask_bank[3])
  );

endmodule

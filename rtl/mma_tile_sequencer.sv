module mma_tile_sequencer #(
  parameter int LANES = 8
) (
  input  logic                             clk,
  input  logic                             core_rst,

  input  logic                             mma_issue_valid,
  output logic                             mma_issue_ready,
  input  logic [1:0]                       mma_issue_ctx,
  input  logic                             mma_issue_zc,
  input  logic [LANES-1:0]                 lane_enable,
  output logic                             ev_illegal_mask,
  output logic [LANES-1:0]                 lane_active,

  output logic                             ab_rd_valid,
  output logic [1:0]                       ab_rd_ctx,
  output logic [6:0]                       ab_rd_addr,
  output logic [3:0]                       ab_select,
  output logic [1:0][2:0][3:0]             a_load,
  output logic [LANES-1:0]                 b_load_lane,
  output logic                             b_load_register,
  output logic [3:0]                       b_load_word,

  output logic                             c_rd_valid,
  output logic [1:0]                       c_rd_ctx,
  output logic [6:0]                       c_rd_addr,
  output logic [3:0]                       cd_select,
  output logic [2:0]                       c_load_slot,
  output logic [LANES-1:0]                 c_load_lane,
  output logic [LANES-1:0]                 c_load_half,

  output logic                             sel_buffer,
  output logic [2:0]                       sel_slot,
  output logic [7:0]                       sel_step,
  output logic                             sel_register,
  output logic [LANES-1:0]                 sel_lanes,
  output logic                             sel_zero_c,

  output logic                             tag_valid,
  output logic [2:0]                       tag_slot,
  output logic                             tag_real,
  output logic [3:0]                       tag_row,
  output logic [4:0]                       tag_base,
  output logic                             tag_final,
  output logic                             tag_job,
  output logic [1:0]                       tag_ctx,

  output logic [1:0][LANES-1:0]            job_mask,
  output logic [1:0][LANES-1:0][3:0]       job_rank,
  output logic [1:0][3:0]                  job_lanes,
  input  logic                             retire,
  input  logic                             retire_job
);

  // columns a lane walks, ceil(16 / lanes)
  typedef logic [15:0][4:0] column_table_t;

  function automatic column_table_t column_table();
    column_table_t table_out;
    for (int lanes = 0; lanes < 16; lanes++) begin
      table_out[lanes] = (lanes == 0) ? 5'd16 : 5'((16 + lanes - 1) / lanes);
    end
    return table_out;
  endfunction

  localparam column_table_t COLUMNS = column_table();

  // jobs, the current and the next mma
  logic [1:0]      job_valid;
  logic [1:0]      job_zc;
  logic [1:0]      job_a_done;
  logic [1:0]      job_b_done;
  logic [1:0]      job_c_done;
  logic [1:0][1:0] job_ctx;
  logic [1:0][4:0] job_columns;
  logic [1:0]      job_zero;
  logic [1:0]      job_started;
  logic [1:0]      job_starting;
  logic [1:0]      job_follow;
  logic            new_job;
  logic            accept;

  // The lane ranks are counted a cycle ahead of the job. An mma is not taken
  // in the cycle after the enables change, so it never gets stale ranks.
  logic [LANES-1:0]      taken_enable;
  logic                  enable_zero;
  logic [LANES-1:0][3:0] enable_rank;
  logic [3:0]            enable_lanes;
  logic [LANES-1:0]      taken_mask;
  logic [LANES-1:0][3:0] taken_rank;
  logic [3:0]            taken_lanes;
  logic                  taken_zero;

  assign enable_zero = lane_enable == '0;

  always_comb begin
    enable_lanes = 4'd0;
    for (int p = 0; p < LANES; p++) begin
      enable_rank[p] = enable_lanes;
      enable_lanes = enable_lanes + {3'd0, lane_enable[p]};
    end
  end

  assign mma_issue_ready = ~job_valid[new_job] & (taken_enable == lane_enable);
  assign accept = mma_issue_valid & mma_issue_ready;

  always_ff @(posedge clk) begin
    taken_enable <= lane_enable;
    taken_zero <= enable_zero;
    taken_mask <= lane_enable | {LANES{enable_zero}};
    taken_lanes <= enable_zero ? 4'(LANES) : enable_lanes;
    for (int p = 0; p < LANES; p++) begin
      taken_rank[p] <= enable_zero ? 4'(p) : enable_rank[p];
    end
  end

  // walker and executor state
  logic [8:0]       a_fetch_output;
  logic [1:0]       a_fetch_row;
  logic [1:0]       a_fetch_word;
  logic             a_fetch_buffer;
  logic             a_fetch_job;
  logic [1:0]       a_busy;
  logic [1:0]       a_full;

  logic             b_fetch_active;
  logic             b_fetch_job;
  logic [4:0]       b_fetch_base;
  logic [3:0]       b_fetch_rank;
  logic [1:0]       b_fetch_word;
  logic             b_fetch_register;
  logic [LANES-1:0] b_fetch_left;
  logic [1:0]       b_busy;
  logic [1:0]       b_full;

  logic             c_fetch_active;
  logic             c_fetch_job;
  logic [8:0]       c_fetch_output;
  logic [4:0]       c_fetch_base;
  logic [1:0]       c_fetch_slot;
  logic             c_fetch_setup;
  logic             c_fetch_reads;
  logic [2:0]       c_fetch_word;
  logic [2:0]       c_fetch_word_last;
  logic [4:0]       c_fetch_base_end;
  logic             c_fetch_final;
  logic             c_busy;
  logic             c_full;

  logic             next_job;
  logic [8:0]       next_output;
  logic [4:0]       next_base;
  logic             next_buffer;
  logic             next_register;
  logic             running;
  logic [2:0]       slot_select;
  logic [7:0]       step_select;
  logic             run_buffer;
  logic             run_job;
  logic             run_zc;
  logic             run_crosses;
  logic             run_register;

  logic                  group_end;
  logic                  c_release;

  assign group_end = running & slot_select[2] & step_select[7];
  assign c_release = running & slot_select[2] & step_select[0];

  // a rows: twelve reads a group, first claim on the ab port
  logic       a_fetch;
  logic       a_fetch_group_end;
  logic       a_fetch_final;
  logic [3:0] a_fetch_row_index;
  logic [8:0] a_fetch_output_next;
  logic [1:0][2:0][3:0] a_fetch_target;

  assign a_fetch = job_valid[a_fetch_job] & ~job_a_done[a_fetch_job] & (a_fetch_row != 2'd0 | a_fetch_word != 2'd0 | ~a_busy[a_fetch_buffer]);
  assign a_fetch_group_end = (a_fetch_row == 2'd2) & (a_fetch_word == 2'd3);
  assign a_fetch_row_index = a_fetch_output[3:0] + {2'd0, a_fetch_row};
  assign a_fetch_output_next = a_fetch_output + 9'd3;
  assign a_fetch_final = a_fetch_output_next[8:4] >= job_columns[a_fetch_job];

  always_comb begin
    a_fetch_target = '0;
    a_fetch_target[a_fetch_buffer][a_fetch_row][a_fetch_word] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_fetch_output <= '0;
      a_fetch_row <= '0;
      a_fetch_word <= '0;
      a_fetch_buffer <= 1'b0;
      a_fetch_job <= 1'b0;
    end else if (a_fetch) begin
      a_fetch_word <= a_fetch_word + 2'd1;
      if (a_fetch_word == 2'd3) begin
        a_fetch_row <= a_fetch_group_end ? 2'd0 : a_fetch_row + 2'd1;
      end
      if (a_fetch_group_end) begin
        a_fetch_buffer <= ~a_fetch_buffer;
        a_fetch_output <= a_fetch_final ? 9'd0 : a_fetch_output_next;
        a_fetch_job <= a_fetch_job ^ a_fetch_final;
      end
    end
  end

  // b columns: four reads for each lane that has a column, when the a rows leave the port free
  logic             b_fetch_start;
  logic             b_fetch;
  logic [LANES-1:0] b_fetch_lane;
  logic [LANES-1:0] b_fetch_left_next;
  logic [4:0]       b_fetch_column;
  logic             b_fetch_column_end;
  logic [4:0]       b_fetch_base_next;
  logic             b_fetch_final;

  assign b_fetch_start = ~b_fetch_active & job_valid[b_fetch_job] & ~job_b_done[b_fetch_job] & ~b_busy[b_fetch_register];
  assign b_fetch = b_fetch_active & ~a_fetch;
  assign b_fetch_lane = b_fetch_left & (~b_fetch_left + LANES'(1));
  assign b_fetch_left_next = b_fetch_left & ~b_fetch_lane;
  assign b_fetch_column = b_fetch_base + {1'b0, b_fetch_rank};
  assign b_fetch_column_end = (b_fetch_word == 2'd3) & ((b_fetch_left_next == '0) | (b_fetch_column == 5'd15));
  assign b_fetch_base_next = b_fetch_base + {1'b0, job_lanes[b_fetch_job]};
  assign b_fetch_final = b_fetch_base_next >= 5'd16;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      b_fetch_active <= 1'b0;
      b_fetch_job <= 1'b0;
      b_fetch_base <= '0;
      b_fetch_rank <= '0;
      b_fetch_word <= '0;
      b_fetch_register <= 1'b0;
    end else if (b_fetch_start) begin
      b_fetch_active <= 1'b1;
      b_fetch_rank <= '0;
      b_fetch_word <= '0;
    end else if (b_fetch) begin
      b_fetch_word <= b_fetch_word + 2'd1;
      if (b_fetch_word == 2'd3) begin
        b_fetch_rank <= b_fetch_rank + 4'd1;
      end
      if (b_fetch_column_end) begin
        b_fetch_active <= 1'b0;
        b_fetch_register <= ~b_fetch_register;
        b_fetch_base <= b_fetch_final ? 5'd0 : b_fetch_base_next;
        b_fetch_job <= b_fetch_job ^ b_fetch_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_fetch_start) begin
      b_fetch_left <= job_mask[b_fetch_job];
    end else if (b_fetch & (b_fetch_word == 2'd3)) begin
      b_fetch_left <= b_fetch_left_next;
    end
  end

  // c values, one group ahead. Each slot spends a cycle on its range of cd
  // words before it reads them, which keeps the range off the read path.
  logic             c_fetch_start;
  logic             c_fetch;
  logic [4:0]       c_fetch_end;
  logic [4:0]       c_fetch_top;
  logic [8:0]       c_fetch_output_next;
  logic             c_fetch_slot_done;
  logic             c_fetch_group_done;
  logic [LANES-1:0] c_fetch_hit;
  logic [LANES-1:0] c_fetch_half;

  assign c_fetch_start = ~c_fetch_active & job_valid[c_fetch_job] & ~job_c_done[c_fetch_job] & ~c_busy;
  assign c_fetch = c_fetch_active & ~c_fetch_setup & c_fetch_reads;
  assign c_fetch_end = c_fetch_base + {1'b0, job_lanes[c_fetch_job]};
  assign c_fetch_top = c_fetch_end - 5'd1;
  assign c_fetch_output_next = c_fetch_output + 9'd1;
  assign c_fetch_slot_done = c_fetch_active & ~c_fetch_setup & (~c_fetch_reads | (c_fetch_word == c_fetch_word_last));
  assign c_fetch_group_done = c_fetch_slot_done & (c_fetch_slot == 2'd2);

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      logic [4:0] column;
      column = c_fetch_base + {1'b0, job_rank[c_fetch_job][p]};
      c_fetch_hit[p] = job_mask[c_fetch_job][p] & ~column[4] & (column[3:1] == c_fetch_word);
      c_fetch_half[p] = column[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c_fetch_active <= 1'b0;
      c_fetch_setup <= 1'b0;
      c_fetch_job <= 1'b0;
      c_fetch_output <= '0;
      c_fetch_base <= '0;
      c_fetch_slot <= '0;
    end else if (c_fetch_start) begin
      c_fetch_active <= 1'b1;
      c_fetch_setup <= 1'b1;
      c_fetch_slot <= '0;
    end else if (c_fetch_setup) begin
      c_fetch_setup <= 1'b0;
    end else if (c_fetch_slot_done) begin
      c_fetch_setup <= 1'b1;
      c_fetch_slot <= c_fetch_slot + 2'd1;
      c_fetch_output <= c_fetch_output_next;
      if (c_fetch_output[3:0] == 4'd15) begin
        c_fetch_base <= c_fetch_base_end;
      end
      if (c_fetch_group_done) begin
        c_fetch_active <= 1'b0;
        c_fetch_setup <= 1'b0;
        if (c_fetch_final) begin
          c_fetch_output <= '0;
          c_fetch_base <= '0;
          c_fetch_job <= ~c_fetch_job;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_fetch_setup) begin
      c_fetch_reads <= (c_fetch_output[8:4] < job_columns[c_fetch_job]) & ~job_zc[c_fetch_job];
      c_fetch_word <= c_fetch_base[3:1];
      c_fetch_word_last <= c_fetch_top[3:1] | {3{c_fetch_top[4]}};
      c_fetch_base_end <= c_fetch_end;
      c_fetch_final <= c_fetch_output_next[8:4] >= job_columns[c_fetch_job];
    end else if (c_fetch) begin
      c_fetch_word <= c_fetch_word + 3'd1;
    end
  end

  // job state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      job_valid <= '0;
      job_a_done <= '0;
      job_b_done <= '0;
      job_c_done <= '0;
      new_job <= 1'b0;
    end else begin
      if (accept) begin
        job_valid[new_job] <= 1'b1;
        job_a_done[new_job] <= 1'b0;
        job_b_done[new_job] <= 1'b0;
        job_c_done[new_job] <= 1'b0;
        new_job <= ~new_job;
      end
      if (retire) begin
        job_valid[retire_job] <= 1'b0;
      end
      if (a_fetch & a_fetch_group_end & a_fetch_final) begin
        job_a_done[a_fetch_job] <= 1'b1;
      end
      if (b_fetch & b_fetch_column_end & b_fetch_final) begin
        job_b_done[b_fetch_job] <= 1'b1;
      end
      if (c_fetch_group_done & c_fetch_final) begin
        job_c_done[c_fetch_job] <= 1'b1;
      end
    end
  end

  // A job's prefetch begins with the first read of its a rows, b columns or c
  // values. Until then a waiting job follows the enables, so an update that the
  // core captures while the job waits still reaches it.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      job_starting[d] = (a_fetch & (a_fetch_job == 1'(d))) | (b_fetch_start & (b_fetch_job == 1'(d))) |
        (c_fetch_start & (c_fetch_job == 1'(d)));
      job_follow[d] = job_valid[d] & ~job_started[d] & ~job_starting[d];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      job_started <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (accept & (new_job == 1'(d))) begin
          job_started[d] <= 1'b0;
        end else if (job_starting[d]) begin
          job_started[d] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      job_zc[new_job] <= mma_issue_zc;
      job_ctx[new_job] <= mma_issue_ctx;
    end
    for (int d = 0; d < 2; d++) begin
      if ((accept & (new_job == 1'(d))) | job_follow[d]) begin
        job_mask[d] <= taken_mask;
        job_rank[d] <= taken_rank;
        job_lanes[d] <= taken_lanes;
        job_columns[d] <= COLUMNS[taken_lanes];
        job_zero[d] <= taken_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_illegal_mask <= 1'b0;
    end else begin
      ev_illegal_mask <= |(job_starting & ~job_started & job_zero);
    end
  end

  always_comb begin
    lane_active = '0;
    for (int d = 0; d < 2; d++) begin
      lane_active = lane_active | (job_mask[d] & {LANES{job_valid[d] & job_started[d]}});
    end
  end

  // ab port request, then load enables in the cycle the data returns
  logic                   a_request;
  logic [1:0][2:0][3:0]   a_request_load;
  logic                   a_request_last;
  logic                   b_request;
  logic [LANES-1:0]       b_request_lane;
  logic                   b_request_register;
  logic [3:0]             b_request_word;
  logic                   b_request_last;
  logic                   a_data_last;
  logic                   a_data_buffer;
  logic                   a_request_buffer;
  logic                   b_data_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ab_rd_valid <= 1'b0;
      a_request <= 1'b0;
      b_request <= 1'b0;
      a_request_last <= 1'b0;
      b_request_last <= 1'b0;
      ab_select <= '0;
      a_load <= '0;
      b_load_lane <= '0;
      a_data_last <= 1'b0;
      b_data_last <= 1'b0;
    end else begin
      ab_rd_valid <= a_fetch | b_fetch;
      a_request <= a_fetch;
      b_request <= b_fetch;
      a_request_last <= a_fetch & a_fetch_group_end;
      b_request_last <= b_fetch & b_fetch_column_end;
      ab_select <= (a_request | b_request) ? (4'd1 << ab_rd_ctx) : 4'd0;
      a_load <= a_request ? a_request_load : '0;
      b_load_lane <= b_request ? b_request_lane : '0;
      a_data_last <= a_request_last;
      b_data_last <= b_request_last;
    end
  end

  always_ff @(posedge clk) begin
    if (a_fetch) begin
      ab_rd_ctx <= job_ctx[a_fetch_job];
      ab_rd_addr <= {1'b0, a_fetch_row_index, a_fetch_word};
    end else begin
      ab_rd_ctx <= job_ctx[b_fetch_job];
      ab_rd_addr <= {1'b1, b_fetch_column[3:0], b_fetch_word};
    end
    a_request_buffer <= a_fetch_buffer;
    a_request_load <= a_fetch_target;
    b_request_lane <= b_fetch_lane;
    b_request_register <= b_fetch_register;
    b_request_word <= 4'd1 << b_fetch_word;
    a_data_buffer <= a_request_buffer;
    b_load_register <= b_request_register;
    b_load_word <= b_request_word;
  end

  // cd port request, then load enables
  logic                   c_request;
  logic                   c_request_last;
  logic [2:0]             c_request_slot;
  logic [LANES-1:0]       c_request_lane;
  logic [LANES-1:0]       c_request_half;
  logic                   c_data_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c_rd_valid <= 1'b0;
      c_request <= 1'b0;
      c_request_last <= 1'b0;
      cd_select <= '0;
      c_load_lane <= '0;
      c_data_last <= 1'b0;
    end else begin
      c_rd_valid <= c_fetch;
      c_request <= c_fetch;
      c_request_last <= c_fetch_group_done;
      cd_select <= c_request ? (4'd1 << c_rd_ctx) : 4'd0;
      c_load_lane <= c_request ? c_request_lane : '0;
      c_data_last <= c_request_last;
    end
  end

  always_ff @(posedge clk) begin
    c_rd_ctx <= job_ctx[c_fetch_job];
    c_rd_addr <= {c_fetch_output[3:0], c_fetch_word};
    c_request_slot <= 3'd1 << c_fetch_slot;
    c_request_lane <= c_fetch_hit;
    c_request_half <= c_fetch_half;
    c_load_slot <= c_request_slot;
    c_load_half <= c_request_half;
  end

  // collector state
  logic [1:0] b_freed;

  assign b_freed = (group_end & run_crosses) ? (2'b01 << run_register) : 2'b00;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      a_busy <= '0;
      a_full <= '0;
      b_busy <= '0;
      b_full <= '0;
      c_busy <= 1'b0;
      c_full <= 1'b0;
    end else begin
      if (a_fetch) begin
        a_busy[a_fetch_buffer] <= 1'b1;
      end
      if (a_data_last) begin
        a_full[a_data_buffer] <= 1'b1;
      end
      if (group_end) begin
        a_busy[run_buffer] <= 1'b0;
        a_full[run_buffer] <= 1'b0;
      end
      b_busy <= (b_busy | (b_fetch_start ? (2'b01 << b_fetch_register) : 2'b00)) & ~b_freed;
      b_full <= (b_full | (b_data_last ? (2'b01 << b_load_register) : 2'b00)) & ~b_freed;
      if (c_fetch_start) begin
        c_busy <= 1'b1;
      end
      if (c_data_last) begin
        c_full <= 1'b1;
      end
      if (c_release) begin
        c_busy <= 1'b0;
        c_full <= 1'b0;
      end
    end
  end

  // Next group plan, registered. It is worked out again in the cycle after a
  // group starts or its job is taken, and a group never starts from a stale one.
  logic [2:0][8:0]       plan_output;
  logic [2:0]            plan_real;
  logic [2:0]            plan_cross;
  logic [2:0][4:0]       plan_base;
  logic [2:0]            plan_final;
  logic [8:0]            plan_output_next;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      plan_output[s] = next_output + 9'(s);
      plan_real[s] = plan_output[s][8:4] < job_columns[next_job];
      plan_cross[s] = plan_output[s][8:4] != next_output[8:4];
      plan_base[s] = plan_cross[s] ? next_base + {1'b0, job_lanes[next_job]} : next_base;
      plan_final[s] = plan_real[s] & (plan_output[s] + 9'd1 >= {job_columns[next_job], 4'd0});
    end
  end

  assign plan_output_next = next_output + 9'd3;

  logic                  planned;
  logic [2:0]            planned_real;
  logic [2:0]            planned_cross;
  logic [2:0][3:0]       planned_row;
  logic [2:0][4:0]       planned_base;
  logic [2:0]            planned_final;
  logic [2:0][LANES-1:0] planned_lanes;
  logic [8:0]            planned_output_next;
  logic                  planned_crosses;
  logic                  planned_final_group;
  logic                  planned_two_columns;
  logic [4:0]            planned_base_next;
  logic                  planned_zc;
  logic [1:0]            b_ready;
  logic                  group_ready;
  logic                  group_start;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      planned <= 1'b0;
    end else begin
      planned <= ~group_start & ~(accept & (new_job == next_job));
    end
  end

  always_ff @(posedge clk) begin
    planned_real <= plan_real;
    planned_cross <= plan_cross;
    for (int s = 0; s < 3; s++) begin
      planned_row[s] <= plan_output[s][3:0];
    end
    planned_base <= plan_base;
    planned_final <= plan_final;
    planned_output_next <= plan_output_next;
    planned_crosses <= plan_output_next[8:4] != next_output[8:4];
    planned_final_group <= plan_output_next[8:4] >= job_columns[next_job];
    planned_two_columns <= |(plan_real & plan_cross);
    planned_base_next <= next_base + {1'b0, job_lanes[next_job]};
    planned_zc <= job_zc[next_job];
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < LANES; p++) begin
        planned_lanes[s][p] = planned_real[s] & job_mask[next_job][p] & (planned_base[s] + {1'b0, job_rank[next_job][p]} < 5'd16);
      end
    end
  end

  assign b_ready = b_full & ~b_freed;
  assign group_ready = planned & job_valid[next_job] & a_full[next_buffer] & b_ready[next_register] & (~planned_two_columns | b_ready[~next_register]) & c_full;
  assign group_start = group_ready & (~running | group_end);

  // group executor
  logic [2:0][LANES-1:0] slot_lanes;
  logic [2:0]            slot_register;
  logic [2:0]            slot_real;
  logic [2:0][3:0]       slot_row;
  logic [2:0][4:0]       slot_base;
  logic [2:0]            slot_final;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_job <= 1'b0;
      next_output <= '0;
      next_base <= '0;
      next_buffer <= 1'b0;
      next_register <= 1'b0;
      running <= 1'b0;
      slot_select <= 3'b001;
      step_select <= 8'b0000_0001;
    end else if (group_start) begin
      running <= 1'b1;
      slot_select <= 3'b001;
      step_select <= 8'b0000_0001;
      next_buffer <= ~next_buffer;
      next_register <= next_register ^ planned_crosses;
      if (planned_final_group) begin
        next_output <= '0;
        next_base <= '0;
        next_job <= ~next_job;
      end else begin
        next_output <= planned_output_next;
        next_base <= planned_crosses ? planned_base_next : next_base;
      end
    end else if (running) begin
      slot_select <= {slot_select[1:0], slot_select[2]};
      if (slot_select[2]) begin
        step_select <= {step_select[6:0], step_select[7]};
      end
      if (group_end) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      run_buffer <= next_buffer;
      run_job <= next_job;
      run_zc <= planned_zc;
      run_crosses <= planned_crosses;
      run_register <= next_register;
      for (int s = 0; s < 3; s++) begin
        slot_lanes[s] <= planned_lanes[s];
        slot_register[s] <= next_register ^ planned_cross[s];
        slot_real[s] <= planned_real[s];
        slot_row[s] <= planned_row[s];
        slot_base[s] <= planned_base[s];
        slot_final[s] <= planned_final[s];
      end
    end else if (running) begin
      slot_lanes <= {slot_lanes[0], slot_lanes[2:1]};
      slot_register <= {slot_register[0], slot_register[2:1]};
      slot_real <= {slot_real[0], slot_real[2:1]};
      slot_row <= {slot_row[0], slot_row[2:1]};
      slot_base <= {slot_base[0], slot_base[2:1]};
      slot_final <= {slot_final[0], slot_final[2:1]};
    end
  end

  // crossbar selects for this cycle
  assign sel_buffer = run_buffer;
  assign sel_slot = slot_select;
  assign sel_step = step_select;
  assign sel_register = slot_register[0];
  assign sel_lanes = slot_lanes[0] & {LANES{running}};
  assign sel_zero_c = run_zc;

  // write-back tag at step 7 of each slot
  assign tag_valid = running & step_select[7];
  assign tag_slot = slot_select;
  assign tag_real = slot_real[0];
  assign tag_row = slot_row[0];
  assign tag_base = slot_base[0];
  assign tag_final = slot_final[0];
  assign tag_job = run_job;
  assign tag_ctx = job_ctx[run_job];

endmodule

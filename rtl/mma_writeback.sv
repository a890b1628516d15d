module mma_writeback #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         core_rst,

  input  logic                         tag_valid,
  input  logic [2:0]                   tag_slot,
  input  logic                         tag_real,
  input  logic [3:0]                   tag_row,
  input  logic [4:0]                   tag_base,
  input  logic                         tag_final,
  input  logic                         tag_job,
  input  logic [1:0]                   tag_ctx,
  input  logic [1:0][LANES-1:0]        job_mask,
  input  logic [1:0][LANES-1:0][3:0]   job_rank,
  input  logic [1:0][3:0]              job_lanes,
  input  logic [LANES-1:0][31:0]       d_data,

  output logic                         wb_wr_valid,
  output logic [1:0]                   wb_wr_ctx,
  output logic [6:0]                   wb_wr_addr,
  output logic [63:0]                  wb_wr_data,
  output logic [63:0]                  wb_wr_mask,
  output logic                         mma_done,
  output logic [1:0]                   mma_done_ctx,
  output logic                         retire_job
);

  // x register to accumulator is four edges, plus the edge into the x register
  localparam int DEPTH = 5;

  // tag delay line
  logic [DEPTH-1:0]            line_valid;
  logic [DEPTH-1:0][2:0]       line_slot;
  logic [DEPTH-1:0]            line_real;
  logic [DEPTH-1:0][3:0]       line_row;
  logic [DEPTH-1:0][4:0]       line_base;
  logic [DEPTH-1:0]            line_final;
  logic [DEPTH-1:0]            line_job;
  logic [DEPTH-1:0][1:0]       line_ctx;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-2:0], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= {line_slot[DEPTH-2:0], tag_slot};
    line_real <= {line_real[DEPTH-2:0], tag_real};
    line_row <= {line_row[DEPTH-2:0], tag_row};
    line_base <= {line_base[DEPTH-2:0], tag_base};
    line_final <= {line_final[DEPTH-2:0], tag_final};
    line_job <= {line_job[DEPTH-2:0], tag_job};
    line_ctx <= {line_ctx[DEPTH-2:0], tag_ctx};
  end

  // lane columns of the arriving slot
  logic                   arrive;
  logic [2:0]             arrive_slot;
  logic                   arrive_job;
  logic [4:0]             arrive_base;
  logic [4:0]             arrive_end;
  logic [4:0]             arrive_top;
  logic [2:0]             arrive_first;
  logic [2:0]             arrive_last;
  logic [LANES-1:0]       arrive_lane;
  logic [LANES-1:0][2:0]  arrive_offset;
  logic [LANES-1:0]       arrive_half;

  assign arrive = line_valid[DEPTH-1];
  assign arrive_slot = line_slot[DEPTH-1];
  assign arrive_job = line_job[DEPTH-1];
  assign arrive_base = line_base[DEPTH-1];
  assign arrive_end = arrive_base + {1'b0, job_lanes[arrive_job]};
  assign arrive_top = arrive_end - 5'd1;
  assign arrive_first = arrive_base[3:1];
  assign arrive_last = arrive_top[3:1] | {3{arrive_top[4]}};

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      logic [4:0] column;
      column = arrive_base + {1'b0, job_rank[arrive_job][p]};
      arrive_lane[p] = line_real[DEPTH-1] & job_mask[arrive_job][p] & ~column[4];
      arrive_offset[p] = column[3:1] - arrive_first;
      arrive_half[p] = column[0];
    end
  end

  // slot entries
  logic [2:0]                         entry_full;
  logic [2:0]                         entry_real;
  logic [2:0]                         entry_final;
  logic [2:0]                         entry_job;
  logic [2:0][1:0]                    entry_ctx;
  logic [2:0][3:0]                    entry_row;
  logic [2:0][2:0]                    entry_first;
  logic [2:0][2:0]                    entry_span;
  logic [2:0][LANES-1:0]              entry_lane;
  logic [2:0][LANES-1:0][2:0]         entry_offset;
  logic [2:0][LANES-1:0]              entry_half;
  logic [2:0][LANES-1:0][31:0]        entry_data;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (arrive & arrive_slot[e]) begin
        entry_real[e] <= line_real[DEPTH-1];
        entry_final[e] <= line_final[DEPTH-1];
        entry_job[e] <= arrive_job;
        entry_ctx[e] <= line_ctx[DEPTH-1];
        entry_row[e] <= line_row[DEPTH-1];
        entry_first[e] <= arrive_first;
        entry_span[e] <= arrive_last - arrive_first;
        entry_lane[e] <= arrive_lane;
        entry_offset[e] <= arrive_offset;
        entry_half[e] <= arrive_half;
        entry_data[e] <= d_data;
      end
    end
  end

  // drain one 64-bit word a cycle, each half masked to the lane that computed it
  logic [2:0]       drain;
  logic [2:0]       count;
  logic             busy;
  logic             real_now;
  logic             final_now;
  logic             job_now;
  logic [1:0]       ctx_now;
  logic [3:0]       row_now;
  logic [2:0]       first_now;
  logic [2:0]       span_now;
  logic             entry_done;
  logic [1:0][31:0] half_data;
  logic [1:0]       half_hit;

  always_comb begin
    busy = 1'b0;
    real_now = 1'b0;
    final_now = 1'b0;
    job_now = 1'b0;
    ctx_now = '0;
    row_now = '0;
    first_now = '0;
    span_now = '0;
    for (int e = 0; e < 3; e++) begin
      if (drain[e]) begin
        busy = busy | entry_full[e];
        real_now = real_now | entry_real[e];
        final_now = final_now | entry_final[e];
        job_now = job_now | entry_job[e];
        ctx_now = ctx_now | entry_ctx[e];
        row_now = row_now | entry_row[e];
        first_now = first_now | entry_first[e];
        span_now = span_now | entry_span[e];
      end
    end
  end

  assign entry_done = busy & (~real_now | (count == span_now));

  always_comb begin
    half_data = '0;
    half_hit = '0;
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < 3; e++) begin
        for (int p = 0; p < LANES; p++) begin
          if (drain[e] & entry_lane[e][p] & (entry_offset[e][p] == count) & (entry_half[e][p] == h[0])) begin
            half_data[h] = half_data[h] | entry_data[e][p];
            half_hit[h] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_full <= '0;
      drain <= 3'b001;
      count <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (entry_done & drain[e]) begin
          entry_full[e] <= 1'b0;
        end
        if (arrive & arrive_slot[e]) begin
          entry_full[e] <= 1'b1;
        end
      end
      if (entry_done) begin
        drain <= {drain[1:0], drain[2]};
        count <= '0;
      end else if (busy) begin
        count <= count + 3'd1;
      end
    end
  end

  // registered write port and completion
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wb_wr_valid <= 1'b0;
      mma_done <= 1'b0;
    end else begin
      wb_wr_valid <= busy & real_now;
      mma_done <= entry_done & real_now & final_now;
    end
  end

  // the write's context, address, data and mask load only with a write, so that their
  // clock is gated in the cycles in which the register file takes nothing from them
  always_ff @(posedge clk) begin
    if (busy & real_now) begin
      wb_wr_ctx <= ctx_now;
      wb_wr_addr <= {row_now, first_now + count};
      wb_wr_data <= half_data;
      wb_wr_mask <= {{32{half_hit[1]}}, {32{half_hit[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    mma_done_ctx <= ctx_now;
    retire_job <= job_now;
  end

endmodule

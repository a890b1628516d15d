module mma_op_queue #(
  parameter int COUNT_W = 3
) (
  input  logic                       clk,
  input  logic                       core_rst,

  input  logic                       op_valid,
  output logic                       op_ready,
  input  logic [63:0]                op_data,

  input  logic                       mask_valid,

  input  logic [7:0][COUNT_W-1:0]    beat_pending,
  input  logic [7:0]                 beat_taken,
  input  logic                       beat_done,
  input  logic [2:0]                 beat_done_bank,

  output logic                       mma_issue_valid,
  input  logic                       mma_issue_ready,
  output logic [1:0]                 mma_issue_ctx,
  output logic                       mma_issue_zc,
  input  logic                       mma_done,
  input  logic [1:0]                 mma_done_ctx,

  output logic                       read_issue_valid,
  input  logic                       read_issue_ready,
  output logic [1:0]                 read_issue_ctx,
  output logic [7:0]                 read_issue_tag,
  input  logic                       read_done,
  input  logic [1:0]                 read_done_ctx,

  output logic [3:0][COUNT_W-1:0]    mma_outstanding,
  output logic [3:0][COUNT_W-1:0]    read_outstanding,

  output logic                       ev_illegal
);

  localparam int DEPTH = 2;

  // decode
  logic [3:0] opcode;
  logic [1:0] op_ctx;
  logic       reserved_clear;
  logic       tag_clear;
  logic       op_take;
  logic       op_is_mma;
  logic       op_is_read;
  logic       take_mma;
  logic       take_read;

  assign opcode = op_data[3:0];
  assign op_ctx = op_data[5:4];
  assign reserved_clear = op_data[7:6] == 2'b00 && op_data[63:16] == 48'h0;
  assign tag_clear = op_data[15:8] == 8'h00;
  assign op_take = op_valid && op_ready;
  assign op_is_mma = (opcode == 4'h1 || opcode == 4'h2) && reserved_clear && tag_clear;
  assign op_is_read = opcode == 4'h3 && reserved_clear;
  assign take_mma = op_take && op_is_mma;
  assign take_read = op_take && op_is_read;

  // outstanding ops per context
  logic [3:0][COUNT_W-1:0] mma_count;
  logic [3:0][COUNT_W-1:0] read_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mma_outstanding[k] = mma_count[k] - COUNT_W'(mma_done && mma_done_ctx == 2'(k));
      read_outstanding[k] = read_count[k] - COUNT_W'(read_done && read_done_ctx == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_rst) begin
        mma_count[k] <= '0;
        read_count[k] <= '0;
      end else begin
        if (take_mma && op_ctx == 2'(k)) begin
          mma_count[k] <= mma_outstanding[k] + COUNT_W'(1);
        end else begin
          mma_count[k] <= mma_outstanding[k];
        end
        if (take_read && op_ctx == 2'(k)) begin
          read_count[k] <= read_outstanding[k] + COUNT_W'(1);
        end else begin
          read_count[k] <= read_outstanding[k];
        end
      end
    end
  end

  // mma queue
  logic [1:0]         mma_used;
  logic [1:0]         mma_entry_ctx [DEPTH];
  logic               mma_entry_zc [DEPTH];
  logic [COUNT_W-1:0] mma_wait_mma [DEPTH];
  logic [COUNT_W-1:0] mma_wait_read [DEPTH];
  logic [COUNT_W-1:0] mma_wait_ab [DEPTH];
  logic [COUNT_W-1:0] mma_wait_cd [DEPTH];
  logic               mma_new_ab [DEPTH];
  logic               mma_new_cd [DEPTH];
  logic [COUNT_W-1:0] mma_left_mma [DEPTH];
  logic [COUNT_W-1:0] mma_left_read [DEPTH];
  logic [COUNT_W-1:0] mma_left_ab [DEPTH];
  logic [COUNT_W-1:0] mma_left_cd [DEPTH];
  logic               mma_pop;
  logic [1:0]         mma_after_pop;
  logic               mma_push_index;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      mma_left_mma[e] = mma_wait_mma[e] - COUNT_W'(mma_done && mma_done_ctx == mma_entry_ctx[e]);
      mma_left_read[e] = mma_wait_read[e] - COUNT_W'(read_done && read_done_ctx == mma_entry_ctx[e]);
      mma_left_ab[e] = mma_wait_ab[e] + COUNT_W'(mma_new_ab[e])
                     - COUNT_W'(beat_done && beat_done_bank == {mma_entry_ctx[e], 1'b0});
      mma_left_cd[e] = mma_wait_cd[e] + COUNT_W'(mma_new_cd[e])
                     - COUNT_W'(beat_done && beat_done_bank == {mma_entry_ctx[e], 1'b1});
    end
  end

  assign mma_issue_valid = mma_used != 2'd0
                        && mma_wait_mma[0] == '0
                        && mma_wait_read[0] == '0
                        && mma_wait_ab[0] == '0
                        && mma_wait_cd[0] == '0
                        && !mma_new_ab[0]
                        && !mma_new_cd[0]
                        && mask_valid;
  assign mma_issue_ctx = mma_entry_ctx[0];
  assign mma_issue_zc = mma_entry_zc[0];
  assign mma_pop = mma_issue_valid && mma_issue_ready;
  assign mma_after_pop = mma_used - 2'(mma_pop);
  assign mma_push_index = mma_after_pop[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mma_used <= 2'd0;
    end else if (take_mma) begin
      mma_used <= mma_after_pop + 2'd1;
    end else begin
      mma_used <= mma_after_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (mma_pop && e + 1 < DEPTH) begin
        mma_entry_ctx[e] <= mma_entry_ctx[e + 1];
        mma_entry_zc[e] <= mma_entry_zc[e + 1];
        mma_wait_mma[e] <= mma_left_mma[e + 1];
        mma_wait_read[e] <= mma_left_read[e + 1];
        mma_wait_ab[e] <= mma_left_ab[e + 1];
        mma_wait_cd[e] <= mma_left_cd[e + 1];
      end else begin
        mma_wait_mma[e] <= mma_left_mma[e];
        mma_wait_read[e] <= mma_left_read[e];
        mma_wait_ab[e] <= mma_left_ab[e];
        mma_wait_cd[e] <= mma_left_cd[e];
      end
      mma_new_ab[e] <= 1'b0;
      mma_new_cd[e] <= 1'b0;
    end

    // the free entry of each queue is loaded in every ready cycle and counted
    // only for an op of its kind, which keeps the decode off the enables. a
    // beat taken with the op is added to its count a cycle later, to keep the
    // adder off the write port's paths
    if (op_ready) begin
      mma_entry_ctx[mma_push_index] <= op_ctx;
      mma_entry_zc[mma_push_index] <= opcode == 4'h2;
      mma_wait_mma[mma_push_index] <= mma_outstanding[op_ctx];
      mma_wait_read[mma_push_index] <= read_outstanding[op_ctx];
      mma_wait_ab[mma_push_index] <= beat_pending[{op_ctx, 1'b0}];
      mma_wait_cd[mma_push_index] <= beat_pending[{op_ctx, 1'b1}];
      mma_new_ab[mma_push_index] <= beat_taken[{op_ctx, 1'b0}];
      mma_new_cd[mma_push_index] <= beat_taken[{op_ctx, 1'b1}];
    end
  end

  // read queue
  logic [1:0]         read_used;
  logic [1:0]         read_entry_ctx [DEPTH];
  logic [7:0]         read_entry_tag [DEPTH];
  logic [COUNT_W-1:0] read_wait_mma [DEPTH];
  logic [COUNT_W-1:0] read_wait_cd [DEPTH];
  logic               read_new_cd [DEPTH];
  logic [COUNT_W-1:0] read_left_mma [DEPTH];
  logic [COUNT_W-1:0] read_left_cd [DEPTH];
  logic               read_pop;
  logic [1:0]         read_after_pop;
  logic               read_push_index;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      read_left_mma[e] = read_wait_mma[e] - COUNT_W'(mma_done && mma_done_ctx == read_entry_ctx[e]);
      read_left_cd[e] = read_wait_cd[e] + COUNT_W'(read_new_cd[e])
                      - COUNT_W'(beat_done && beat_done_bank == {read_entry_ctx[e], 1'b1});
    end
  end

  assign read_issue_valid = read_used != 2'd0
                         && read_wait_mma[0] == '0
                         && read_wait_cd[0] == '0
                         && !read_new_cd[0];
  assign read_issue_ctx = read_entry_ctx[0];
  assign read_issue_tag = read_entry_tag[0];
  assign read_pop = read_issue_valid && read_issue_ready;
  assign read_after_pop = read_used - 2'(read_pop);
  assign read_push_index = read_after_pop[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_used <= 2'd0;
    end else if (take_read) begin
      read_used <= read_after_pop + 2'd1;
    end else begin
      read_used <= read_after_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pop && e + 1 < DEPTH) begin
        read_entry_ctx[e] <= read_entry_ctx[e + 1];
        read_entry_tag[e] <= read_entry_tag[e + 1];
        read_wait_mma[e] <= read_left_mma[e + 1];
        read_wait_cd[e] <= read_left_cd[e + 1];
      end else begin
        read_wait_mma[e] <= read_left_mma[e];
        read_wait_cd[e] <= read_left_cd[e];
      end
      read_new_cd[e] <= 1'b0;
    end

    if (op_ready) begin
      read_entry_ctx[read_push_index] <= op_ctx;
      read_entry_tag[read_push_index] <= op_data[15:8];
      read_wait_mma[read_push_index] <= mma_outstanding[op_ctx];
      read_wait_cd[read_push_index] <= beat_pending[{op_ctx, 1'b1}];
      read_new_cd[read_push_index] <= beat_taken[{op_ctx, 1'b1}];
    end
  end

  // port ready and illegal ops
  logic mma_room;
  logic read_room;

  assign mma_room = take_mma ? mma_after_pop == 2'd0 : mma_after_pop != 2'(DEPTH);
  assign read_room = take_read ? read_after_pop == 2'd0 : read_after_pop != 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      op_ready <= 1'b0;
      ev_illegal <= 1'b0;
    end else begin
      op_ready <= mma_room && read_room;
      ev_illegal <= op_take && !op_is_mma && !op_is_read;
    end
  end

endmodule

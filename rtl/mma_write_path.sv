module mma_write_path #(
  parameter int COUNT_W = 3
) (
  input  logic                       clk,
  input  logic                       core_rst,

  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [8:0]                 wr_addr,
  input  logic [255:0]               wr_data,

  input  logic [3:0][COUNT_W-1:0]    mma_outstanding,
  input  logic [3:0][COUNT_W-1:0]    read_outstanding,
  input  logic                       mma_done,
  input  logic [1:0]                 mma_done_ctx,
  input  logic                       read_done,
  input  logic [1:0]                 read_done_ctx,

  output logic                       ab_wr_valid,
  output logic [1:0]                 ab_wr_ctx,
  output logic [6:0]                 ab_wr_addr,
  output logic [63:0]                ab_wr_data,

  output logic                       cd_wr_valid,
  output logic [1:0]                 cd_wr_ctx,
  output logic [6:0]                 cd_wr_addr,
  output logic [63:0]                cd_wr_data,

  output logic                       beat_done,
  output logic [2:0]                 beat_done_bank,
  output logic [7:0][COUNT_W-1:0]    beat_pending,
  output logic [7:0]                 beat_taken,

  output logic                       ev_illegal
);

  localparam int DEPTH = 4;

  // beat decode
  logic [1:0] beat_ctx;
  logic [1:0] beat_kind;
  logic [4:0] beat_index;
  logic       beat_take;
  logic       beat_legal;
  logic       beat_push;
  logic       beat_is_cd;
  logic [4:0] beat_base;

  assign beat_ctx = wr_addr[8:7];
  assign beat_kind = wr_addr[6:5];
  assign beat_index = wr_addr[4:0];
  assign beat_take = wr_valid && wr_ready;
  assign beat_legal = beat_kind == 2'd2 || (!beat_kind[1] && !beat_index[4]);
  assign beat_push = beat_take && beat_legal;
  assign beat_is_cd = beat_kind[1];
  assign beat_base = beat_is_cd ? beat_index : {beat_kind[0], beat_index[3:0]};

  // beat queue
  logic [2:0]         queue_used;
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [255:0]       queue_data [DEPTH];
  logic [1:0]         queue_ctx [DEPTH];
  logic               queue_cd [DEPTH];
  logic [4:0]         queue_base [DEPTH];
  logic [COUNT_W-1:0] queue_wait_mma [DEPTH];
  logic [COUNT_W-1:0] queue_wait_read [DEPTH];
  logic               head_ready;
  logic               head_cd;
  logic               queue_pop;
  logic [2:0]         queue_used_next;

  // staging
  logic         ab_valid;
  logic [1:0]   ab_ctx;
  logic [4:0]   ab_base;
  logic [1:0]   ab_word;
  logic [255:0] ab_data;
  logic         ab_last;
  logic         ab_load;
  logic         cd_valid;
  logic [1:0]   cd_ctx;
  logic [4:0]   cd_base;
  logic [1:0]   cd_word;
  logic [255:0] cd_data;
  logic         cd_last;
  logic         cd_load;

  assign head_cd = queue_cd[read_ptr];
  assign head_ready = queue_used != 3'd0
                   && queue_wait_mma[read_ptr] == '0
                   && queue_wait_read[read_ptr] == '0;
  assign ab_last = ab_valid && ab_word == 2'd3;
  assign cd_last = cd_valid && cd_word == 2'd3;
  assign ab_load = head_ready && !head_cd && (!ab_valid || ab_last);
  assign cd_load = head_ready && head_cd && (!cd_valid || cd_last);
  assign queue_pop = ab_load || cd_load;
  assign queue_used_next = queue_used + 3'(beat_push) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_used <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      wr_ready <= 1'b0;
      ev_illegal <= 1'b0;
    end else begin
      queue_used <= queue_used_next;
      write_ptr <= write_ptr + 2'(beat_push);
      read_ptr <= read_ptr + 2'(queue_pop);
      wr_ready <= queue_used_next != 3'(DEPTH);
      ev_illegal <= beat_take && !beat_legal;
    end
  end

  // the free entry at the write pointer is loaded in every ready cycle and
  // counted only for a legal beat, which keeps wr_valid and wr_addr off the
  // data enables. reads are not ordered against a/b beats, so only c beats
  // count read completions
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (wr_ready && write_ptr == 2'(e)) begin
        queue_data[e] <= wr_data;
        queue_ctx[e] <= beat_ctx;
        queue_cd[e] <= beat_is_cd;
        queue_base[e] <= beat_base;
        queue_wait_mma[e] <= mma_outstanding[beat_ctx];
        queue_wait_read[e] <= beat_is_cd ? read_outstanding[beat_ctx] : '0;
      end else begin
        queue_wait_mma[e] <= queue_wait_mma[e] - COUNT_W'(mma_done && mma_done_ctx == queue_ctx[e]);
        queue_wait_read[e] <= queue_wait_read[e] - COUNT_W'(read_done && read_done_ctx == queue_ctx[e] && queue_cd[e]);
      end
    end
  end

  // staging registers, one word a cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ab_valid <= 1'b0;
      cd_valid <= 1'b0;
    end else begin
      ab_valid <= ab_load || (ab_valid && !ab_last);
      cd_valid <= cd_load || (cd_valid && !cd_last);
    end
  end

  // The staging data and word count move only while they hold a beat, so that their
  // clock is gated in the cycles (about two in three of the workload's) in which
  // no word is written; outside a beat their value is not read.
  always_ff @(posedge clk) begin
    if (ab_load) begin
      ab_ctx <= queue_ctx[read_ptr];
      ab_base <= queue_base[read_ptr];
      ab_word <= 2'd0;
      ab_data <= queue_data[read_ptr];
    end else if (ab_valid) begin
      ab_word <= ab_word + 2'd1;
      ab_data <= ab_data >> 64;
    end

    if (cd_load) begin
      cd_ctx <= queue_ctx[read_ptr];
      cd_base <= queue_base[read_ptr];
      cd_word <= 2'd0;
      cd_data <= queue_data[read_ptr];
    end else if (cd_valid) begin
      cd_word <= cd_word + 2'd1;
      cd_data <= cd_data >> 64;
    end
  end

  assign ab_wr_valid = ab_valid;
  assign ab_wr_ctx = ab_ctx;
  assign ab_wr_addr = {ab_base, ab_word};
  assign ab_wr_data = ab_data[63:0];
  assign cd_wr_valid = cd_valid;
  assign cd_wr_ctx = cd_ctx;
  assign cd_wr_addr = {cd_base, cd_word};
  assign cd_wr_data = cd_data[63:0];

  // one beat is loaded a cycle and each takes four, so the two stages never finish together
  assign beat_done = ab_last || cd_last;
  assign beat_done_bank = ab_last ? {ab_ctx, 1'b0} : {cd_ctx, 1'b1};

  // beats not yet written per bank, apart from the one taken in this cycle
  logic [7:0][COUNT_W-1:0] pending;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beat_pending[b] = pending[b] - COUNT_W'(beat_done && beat_done_bank == 3'(b));
      beat_taken[b] = beat_push && {beat_ctx, beat_is_cd} == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (core_rst) begin
        pending[b] <= '0;
      end else if (beat_taken[b]) begin
        pending[b] <= beat_pending[b] + COUNT_W'(1);
      end else begin
        pending[b] <= beat_pending[b];
      end
    end
  end

endmodule

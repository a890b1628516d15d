module mma_ring #(
  parameter int LANES = 8
) (
  input  logic             ring_clk,
  input  logic             ring_rst,

  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_update,
  output logic             ring_out,

  output logic [LANES-1:0] en_reg,
  output logic             clear_hold,
  output logic             upd_req,
  output logic             mask_ans,
  input  logic             upd_ack,
  input  logic [4:0]       held_status,
  input  logic             mask_req
);

  localparam int SEGMENT = LANES + 6;

  logic ack_seen;
  logic mask_req_seen;

  mma_sync u_sync_ack (
    .clk(ring_clk),
    .d(upd_ack),
    .q(ack_seen)
  );

  mma_sync u_sync_mask_req (
    .clk(ring_clk),
    .d(mask_req),
    .q(mask_req_seen)
  );

  logic [SEGMENT-1:0] segment;
  logic               pending;
  logic               busy;
  logic               apply;
  logic               finish;
  logic [2:0]         answer_count;

  assign busy = upd_req || ack_seen;
  assign apply = ring_update && !ring_shift && !busy;
  assign finish = upd_req && ack_seen;
  assign ring_out = segment[SEGMENT-1];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      segment <= '0;
      en_reg <= '1;
      clear_hold <= 1'b0;
      upd_req <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (ring_shift) begin
        segment <= {segment[SEGMENT-2:0], ring_in};
      end else if (finish && pending) begin
        segment[LANES+4:LANES] <= held_status;
      end

      if (apply) begin
        en_reg <= segment[LANES-1:0];
        clear_hold <= segment[SEGMENT-1];
      end

      if (apply) begin
        upd_req <= 1'b1;
      end else if (finish) begin
        upd_req <= 1'b0;
      end

      // a shift before the acknowledge cancels the status load
      if (apply) begin
        pending <= 1'b1;
      end else if (ring_shift || finish) begin
        pending <= 1'b0;
      end
    end
  end

  // answer the core's mask request every 8 cycles while it is seen
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mask_ans <= 1'b0;
      answer_count <= 3'd0;
    end else if (!mask_req_seen) begin
      answer_count <= 3'd0;
    end else if (answer_count == 3'd0) begin
      mask_ans <= !mask_ans;
      answer_count <= 3'd7;
    end else begin
      answer_count <= answer_count - 3'd1;
    end
  end

endmodule

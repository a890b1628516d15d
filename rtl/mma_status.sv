module mma_status #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             core_rst,

  input  logic [4:0]       events,
  output logic [LANES-1:0] lane_enable,
  output logic             mask_valid,

  input  logic             ring_rst,
  input  logic             upd_req,
  input  logic [LANES-1:0] en_reg,
  input  logic             clear_hold,
  input  logic             mask_ans,
  output logic             upd_ack,
  output logic [4:0]       held_status,
  output logic             mask_req
);

  logic update_seen;
  logic answer_seen;
  logic ring_reset_seen;

  mma_sync u_sync_update (
    .clk(clk),
    .d(upd_req),
    .q(update_seen)
  );

  mma_sync u_sync_answer (
    .clk(clk),
    .d(mask_ans),
    .q(answer_seen)
  );

  mma_sync u_sync_ring_reset (
    .clk(clk),
    .d(ring_rst),
    .q(ring_reset_seen)
  );

  // ring reset window
  logic [1:0] quiet_count;
  logic       ring_quiet;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      quiet_count <= 2'd0;
    end else if (ring_reset_seen) begin
      quiet_count <= 2'd3;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign ring_quiet = ring_reset_seen || quiet_count != 2'd0;

  // captures
  logic       answer_history;
  logic       capture_update;
  logic       answer_edge;
  logic       capture_enables;
  logic [4:0] sticky;

  assign capture_update = update_seen && !upd_ack && !ring_quiet;
  assign answer_edge = answer_seen != answer_history && !ring_quiet;
  assign capture_enables = capture_update || answer_edge;

  // the history follows the synchronizer in every cycle, so an edge
  // inside the window or in reset is dropped
  always_ff @(posedge clk) begin
    answer_history <= answer_seen;
  end

  always_ff @(posedge clk) begin
    if (capture_enables) begin
      lane_enable <= en_reg;
    end
  end

  // The update handshake goes on while the core is in reset, so an update is
  // never left waiting for the core. It answers with the cleared status then.
  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      upd_ack <= 1'b0;
    end else if (capture_update) begin
      upd_ack <= 1'b1;
    end else if (!update_seen) begin
      upd_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_update) begin
      held_status <= core_rst ? 5'd0 : sticky;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_valid <= 1'b0;
      mask_req <= 1'b1;
      sticky <= 5'd0;
    end else begin
      if (capture_enables) begin
        mask_valid <= 1'b1;
        mask_req <= 1'b0;
      end

      // an event in the capture cycle stays in the sticky bits
      if (capture_update && clear_hold) begin
        sticky <= events;
      end else begin
        sticky <= sticky | events;
      end
    end
  end

endmodule

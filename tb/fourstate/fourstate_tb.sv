`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF = 0.625;
  localparam real RING_HALF = 5.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int CHECK_CYCLES = 512;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire op_ready;
  wire wr_ready;
  wire rd_valid;
  wire [255:0] rd_data;
  wire [7:0] rd_tag;
  wire [4:0] rd_index;
  wire ring_out;
  wire [15:0] scan_out;

  // every input known: no request, functional mode
  sangli_mma dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(64'd0),
    .wr_valid(1'b0),
    .wr_ready(wr_ready),
    .wr_addr(9'd0),
    .wr_data(256'd0),
    .rd_valid(rd_valid),
    .rd_ready(1'b0),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_index(rd_index),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  string names [4] = '{"op_ready", "wr_ready", "rd_valid", "ring_out"};
  int unknown [4] = '{0, 0, 0, 0};
  real first_seen [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic logic [3:0] outputs();
    return {ring_out, rd_valid, wr_ready, op_ready};
  endfunction

  initial begin
    logic [3:0] value;

    // both resets low together, released off both clocks' edges
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(RING_HALF / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("fourstate: resets released at %0.3f ns after %0d ring_clk cycles", $realtime, RESET_RING_CYCLES);

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      value = outputs();
      for (int index = 0; index < 4; index++) begin
        if ($isunknown(value[index])) begin
          if (unknown[index] == 0) begin
            first_seen[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end

    for (int index = 0; index < 4; index++) begin
      if (unknown[index] != 0) begin
        $error("fourstate: %s unknown on %0d of %0d clk cycles after reset, first at %0.3f ns", names[index],
          unknown[index], CHECK_CYCLES, first_seen[index]);
      end else begin
        $display("fourstate: %s known on all %0d clk cycles after reset", names[index], CHECK_CYCLES);
      end
    end
    $display("fourstate: %s", (unknown.sum() == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule

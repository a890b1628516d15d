`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire op_ready;
  wire wr_ready;
  wire rd_valid;
  wire [255:0] rd_data;
  wire [7:0] rd_tag;
  wire [4:0] rd_index;
  wire ring_out;

  logic [15:0] stimulus [MAX_CYCLES];
  int cycles;
  string stimulus_file;
  string trace_file;
  int trace;

  // shift mode: every flop on clk, scan muxes on SI
  sangli_mma dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // scan_out is sampled and scan_in changed on the falling edge, one shift apart
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus=FILE +trace=FILE +cycles=N are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    @(negedge clk);
    $fdisplay(trace, "%b", scan_out);

    $fclose(trace);
    $finish;
  end

endmodule

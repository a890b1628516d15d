// word accesses of every instance, for the testbench's traffic check
package fakeregfile_128x64_pkg;
  longint reads = 0;
  longint writes = 0;
endpackage

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      fakeregfile_128x64_pkg::writes = fakeregfile_128x64_pkg::writes + 1;
    end
  end

  // a read in the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      fakeregfile_128x64_pkg::reads = fakeregfile_128x64_pkg::reads + 1;
    end
  end

endmodule

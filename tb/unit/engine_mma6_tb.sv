`timescale 1ns / 1ps

module engine_mma6_tb;

  engine_mma_tb #(
    .LANES(6)
  ) bench ();

endmodule

tb/sangli_mma_tb_pkg.sv
tb/sangli_mma_tb.sv

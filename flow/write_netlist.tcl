# netlist of the placed design, for the equivalence check
set platform build/platform/asap7_m7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)
write_verilog $::env(NETLIST)

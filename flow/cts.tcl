# Clock wires are estimated as M5, where the tree is routed. The platform's clock wire figure
# has over twice M5's resistance and makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# The register file clock pins are taken off clk while the tree is built, so that the tree
# builder does not give the macros a tree of their own. post_cts.tcl then clocks each macro
# from beside a leaf buffer of the register tree, with the flops that feed it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off clk"

# Slew target of the tree builder and of the clock-net repair after it, derived from
# sign-off's 60 ps limit on clock pins (TT): the flow times the tree at SS, where slews
# are longer, so 60 ps here leaves TT a margin. The libraries' own limit (320 ps) would
# let a gate drive a whole slot of flip-flops with no tree behind it. The repair steps
# after the tree read it from the constraints that this stage writes.
set_max_transition 60 -clock_path [all_clocks]
puts "clock tree: slew target 60 ps on clock paths"

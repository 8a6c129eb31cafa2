# Clock tree preparation

# Take the register files off the clock net
# Left on it, the tree builder gives the macros a tree of their own that is clocked well apart
# from the flops. post_cts.tcl hangs them on leaves of the register tree instead.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == $clock_net } {
      $iterm disconnect
      incr macro_pins
    }
  }
}
puts "Clock tree: $macro_pins macro clock pins taken off clk"

# Estimate clock wires on the clock layers
# The platform's clock wire resistance of 51 ohm/um is far above that of M4 to M6, where the
# global router puts clock nets, so the tree would be built for wires that are never drawn.
set_wire_rc -clock -layer M5

# Transit engine clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire resistance of 51 ohm/um is far above that of M4 to M6, where the global
# router puts the clock nets, so the tree would be built for wires that are never drawn.
set_wire_rc -clock -layer M5

# Take the slices off the clock net
# Left on it, the tree builder puts the slices on a macro tree with the shadow's clock gates, clustered
# across the die. post_cts.tcl gives them a branch of their own, balanced against the register tree.
set block [ord::get_db_block]
for {set index 0} {$index < 8} {incr index} {
  [[$block findInst u_slice$index] findITerm clk] disconnect
}
puts "Clock tree: 8 slice clock pins taken off clk"


# Put each row gate at the centre of its row
# Placement spreads a row's seven flops over the shadow, since each feeds the 256-to-1 read mux,
# and leaves the gate beside some of them: in top route 8 the farthest flop of a row lay 40 um
# from its gate at the median and up to 70 um, and the five rows whose clock slewed over 60 ps at
# TT once routed (69.8 ps at most, g_row[118]: its gate at x 49.6 um, five of its flops at x 7 to
# 12 um) all had ICGx8DC, the family's largest gate, so the wire, not the gate, set the slew. At the
# centre of its flops' box the farthest flop lies 22 um from its gate at the median and 36 um at
# most. With ENGINE_ROW_GATE_CENTRE set, each gate that drives only flops moves there before the
# tree is built, and the gates are legalized.
if { $::env(ENGINE_ROW_GATE_CENTRE) } {
  set ::engine_gates_moved 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    set flops_only 1
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if { $sink eq $inst } {
        continue
      }
      if { ![[$sink getMaster] isSequential] } {
        set flops_only 0
      }
      set box [$sink getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { !$flops_only || ![llength $xs] } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set master [$inst getMaster]
    set x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 - [$master getWidth] / 2 }]
    set y [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 - [$master getHeight] / 2 }]
    $inst setLocation $x $y
    incr ::engine_gates_moved
  }
  if { $::engine_gates_moved == 0 } {
    utl::error FLW 1001 "no row gate found to centre"
  }
  detailed_placement
  check_placement
  puts "Clock tree: $::engine_gates_moved row gates centred in their rows and legalized"
}

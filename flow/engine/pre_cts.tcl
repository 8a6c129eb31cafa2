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
# most. Moving all 256 gates there (top trial 4) raised the global route's demand by 6% and left 33
# overflow in the shadow's box, where the same placement without the moves routed clean (top trial
# 5), so only the gates whose farthest flop lies more than ENGINE_ROW_GATE_CENTRE um away (0 for
# none) move there before the tree is built, and are legalized: 87 of 256 at 45 um on top route 8,
# with all eight rows over 50 ps at TT among them or within 3 um of the threshold.
if { $::env(ENGINE_ROW_GATE_CENTRE) > 0 } {
  set limit [expr { $::env(ENGINE_ROW_GATE_CENTRE) * [$block getDbUnitsPerMicron] }]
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
    set gate_box [$inst getBBox]
    set gate_x [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }]
    set gate_y [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]
    set farthest 0
    foreach x $xs y $ys {
      set farthest [expr { max($farthest, abs($x - $gate_x) + abs($y - $gate_y)) }]
    }
    if { $farthest <= $limit } {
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
    utl::error FLW 1001 "no row gate with a flop over $::env(ENGINE_ROW_GATE_CENTRE) um away to centre"
  }
  detailed_placement
  check_placement
  puts "Clock tree: $::engine_gates_moved row gates with a flop over $::env(ENGINE_ROW_GATE_CENTRE) um away centred in their rows and legalized"
}

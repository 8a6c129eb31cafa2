# Transit engine global route preparation

# Keep the top's wires off the slices below M7
# The slices are routed up to M6, and their abstracts leave the gaps between their own wires open.
# The top stays out of those gaps, so that its wires neither couple into slice nets that the
# slices' views do not see nor depend on a slice's inner routing. Every slice pin lies on the south
# edge, so only a 0.5 um margin there is left open for pin access. The other edges are blocked to
# the outline: a margin left open at the east edge of u_slice0 took an M6 wire that the router
# could not finish without a short against the blockage.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin [ord::microns_to_dbu 0.5]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "transit_slice"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 972 "[$inst getName] is not in R0, so its pin edge is not the south edge"
  }
  set box [$inst getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [expr {[$box yMin] + $margin}] [$box xMax] [$box yMax]
  }
  incr blocked
}
if {$blocked != 8} {
  utl::error FLW 971 "found $blocked slices to block over, expected 8"
}
puts "Global route: M1 to M6 blocked over $blocked slices"

# Take the clock nets' non-default rules off
# With them, the router dropped some rules to clear congestion, and the incremental route of the
# repair that follows then stopped with a wrapped edge usage (GRT-0229, usage 65535).
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "Global route: non-default rules taken off $released nets"

# Layers and capacities, shared with the ECO stages' global routes
source [file dirname [info script]]/grt_layers.tcl

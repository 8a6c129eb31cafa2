# Transit engine global route preparation

# Keep the top's wires off the slices below M7
# The slices are routed up to M6, and their abstracts leave the gaps between their own wires open.
# The top stays out of those gaps, so that its wires neither couple into slice nets that the
# slices' views do not see nor depend on a slice's inner routing. All slice pins lie on the edge,
# so a 0.5 um margin inside the outline is left open for pin access.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin [ord::microns_to_dbu 0.5]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "transit_slice"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]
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

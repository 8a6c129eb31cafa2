# Routed wires at router worker edges

# Open routed wires that end on a worker edge beside a pin cut
# The detailed router's first passes cut the die into workers of seven gcells, shifted by 0, 2 and
# 5 gcells. Where a routed wire was split on such an edge within a few nanometres of a pin's via
# shape (V1 in the SE pins of the scan flops), the worker beyond the edge takes the wire end for a
# connection to that pin, finds none of the pin's access points inside, and an incremental route
# stops (DRT-1231). Those nets are opened, so that they are routed again from their access points.
# Call it between global_route -start_incremental and -end_incremental.
proc open_worker_edge_wires { block label } {
  set grid [$block getGCellGrid]
  set edges_x [dict create]
  set edges_y [dict create]
  foreach axis {x y} positions [list [$grid getGridX] [$grid getGridY]] {
    set index 0
    foreach position $positions {
      if { $index % 7 in {0 2 5} } {
        dict set edges_$axis $position 1
      }
      incr index
    }
  }
  set reach [ord::microns_to_dbu 0.02]
  set decoder [odb::dbWireDecoder]
  set opened {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    set points {}
    $decoder begin [$net getWire]
    for { set op [$decoder next] } { $op != $odb::dbWireDecoder_END_DECODE } { set op [$decoder next] } {
      if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint] x y
        if { [dict exists $edges_x $x] || [dict exists $edges_y $y] } {
          lappend points $x $y
        }
      }
    }
    set beside {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if { [$layer getType] ne "CUT" } {
          continue
        }
        foreach {x y} $points {
          if { $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
               && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach } {
            set beside [format "(%.3f, %.3f) beside %s/%s" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          }
        }
      }
    }
    if { $beside ne "" } {
      puts "$label: [$net getName] ends at $beside, opened"
      odb::dbWire_destroy [$net getWire]
      lappend opened [$net getName]
    }
  }
  puts "$label: [llength $opened] routed nets opened at worker edges"
  return $opened
}

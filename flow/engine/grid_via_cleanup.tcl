# Transit engine grid clean-up before detailed routing

# Remove the grid's vias whose cuts stick out of their own metal
# Where a strap of the core grid ends a few tens of nanometres inside a crossing strap of the layer
# above, pdngen still puts a via in the sliver of overlap, and its cuts are wider than that overlap:
# each cut then sticks out of the via's own metal on one layer. The core grid's M8 straps end
# 0.24 um from each slice's west and east edges (the slice grid's halo and the M8 spacing), and at
# the west edge of u_slice0 and u_slice1 that end falls 0.039 um inside an M9 VDD strap, where the
# 0.040 um cuts of 71 such vias (284 cuts) break V8.AUX.1 (V8 inside M8 and M9); with the halo of
# top route 5 the same happened east of u_slice2 and u_slice3 (51 markers). The two straps overlap
# there without a via, and each of them is held by its other crossings. Run as
# PRE_DETAIL_ROUTE_TCL, so the router sees the grid as it goes to GDS.
proc grid_cut_outside { via } {
  set cuts {}
  set metal {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" } {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$layer getType] eq "CUT" } {
      lappend cuts $rect
    } else {
      lappend metal $rect
    }
  }
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    foreach rect $metal {
      lassign $rect a b c d
      if { $a > $x0 || $b > $y0 || $c < $x1 || $d < $y1 } {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set removed 0
set checked 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } {
        set via [$sbox getTechVia]
      }
      incr checked
      if { [grid_cut_outside $via] } {
        lassign [$sbox getViaXY] x y
        utl::info FLW 987 [format "Grid via %s of %s at (%.3f, %.3f) um removed: a cut lies outside its metal" \
          [$via getName] [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "Grid clean-up: $removed of $checked grid vias removed, each with a cut outside its own metal"

# Slice floorplan

source $::env(SLICE_FLOW_DIR)/scan_replace.tcl

# Size the core from the scan netlist
# The flow sized its core before the scan swap, which adds about a quarter to each flop,
# so the core is sized again here from the area that placement will see.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { $cell_area / ($::env(SLICE_UTILIZATION) / 100.0) }]
set core_width [expr { sqrt($core_area * $::env(SLICE_ASPECT)) }]
set core_height [expr { $core_area / $core_width }]

# Choose the row count so that the macro row, on the placement grid with its pins on the
# M4 tracks, ends within one row of the core's north edge.
set tech [[ord::get_db] getTech]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr { [lindex $m4_tracks 1] - $m4_origin }]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_height [$macro_master getHeight]
foreach mterm [$macro_master getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } {
    set pin_box [$mterm getBBox]
    set pin_offset [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    break
  }
}
set margin [expr { round($::env(SLICE_MARGIN) * $dbu / $row_height) * $row_height }]
set target_rows [expr { round($core_height / $row_height) }]
set best {}
for { set rows [expr { $target_rows - 4 }] } { $rows <= $target_rows + 4 } { incr rows } {
  set core_top [expr { $margin + $rows * $row_height }]
  set macro_row [expr { ($core_top - $macro_height - $margin) / $row_height }]
  while { ($margin + $macro_row * $row_height + $pin_offset - $m4_origin) % $m4_pitch != 0 } {
    incr macro_row -1
  }
  set gap [expr { $core_top - $macro_height - $margin - $macro_row * $row_height }]
  set score [expr { $gap + abs($rows - $target_rows) * $row_height / 8 }]
  if { $best == {} || $score < [lindex $best 0] } {
    set best [list $score $rows $macro_row]
  }
}
lassign $best score rows macro_row
set sites [expr { round($core_width / $site_width) }]
set core_x1 [expr { $margin + $sites * $site_width }]
set core_y1 [expr { $margin + $rows * $row_height }]
set die_x1 [expr { $core_x1 + $margin }]
set die_y1 [expr { $core_y1 + $margin }]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
puts "Slice floorplan: cells and macros [format %.1f [expr { $cell_area / $dbu / $dbu }]] um2,\
  core [um [expr { $core_x1 - $margin }]] x [um [expr { $core_y1 - $margin }]] um, die [um $die_x1] x [um $die_y1] um"

initialize_floorplan \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $margin] [um $margin] [um $core_x1] [um $core_y1]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the ports along the south edge
# Ports run west to east in the order of the slice's interface, each bus from bit 0.
set port_order {
  req_valid req_data res_valid res_data
  bcast_version bcast_oldest bcast_bucket_valid bcast_bucket_index bcast_bucket_current
  bcast_bucket_previous bcast_bucket_stamp bcast_stat_select bcast_inject bcast_scrub_enable
  event_valid event_version scrub_done scrub_version scrub_oldest init_done stat_data
  clk rst scan_en scan_in scan_out
}
set pins {}
foreach port $port_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name eq $port } {
      lappend bits [list -1 $name]
    } elseif { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $port } {
      lappend bits [list $bit $name]
    }
  }
  if { $bits == {} } {
    utl::error FLW 904 "port $port is missing from the netlist"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if { [llength $pins] != [llength [$block getBTerms]] } {
  utl::error FLW 905 "[llength $pins] of [llength [$block getBTerms]] ports are in the pin order"
}

# Spread the pins over the core's width on whole M5 tracks
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_pitch [expr { [lindex $m5_tracks 1] - [lindex $m5_tracks 0] }]
set pin_pitch [expr { (($core_x1 - $margin) / [llength $pins]) / $m5_pitch * $m5_pitch }]
set first_x [expr { $margin + (($core_x1 - $margin) - ([llength $pins] - 1) * $pin_pitch) / 2 }]
set first_x [lindex $m5_tracks [expr { ($first_x - [lindex $m5_tracks 0]) / $m5_pitch }]]
puts "Slice floorplan: [llength $pins] pins on M5 at [um $pin_pitch] um from x = [um $first_x] um"
set x $first_x
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list [um $x] 0.096] -pin_size {0.024 0.192} \
    -force_to_die_boundary
  incr x $pin_pitch
}

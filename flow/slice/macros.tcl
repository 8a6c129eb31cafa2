# Macro row

# Place the seven register files upright along the north edge
# Each pair is mirrored so that both pin edges face the channel between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set channel [expr { round(8.0 * $dbu) }]

set groups {
  {{u_transit0 MY} {u_transit1 R0}}
  {{u_transit2 MY} {u_transit3 R0}}
  {{u_bucket R0}}
  {{u_spill0 MY} {u_spill1 R0}}
}

# Spread the groups evenly, the outer ones flush with the core's west and east edges
set groups_width 0
foreach group $groups {
  incr groups_width [expr { [llength $group] * $macro_width + ([llength $group] - 1) * $channel }]
}
set gap [expr { ([$core dx] - $groups_width) / ([llength $groups] - 1) }]

# Take the highest row that puts the macro pins on M4 tracks
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr { [lindex $m4_tracks 1] - $m4_origin }]
foreach mterm [$macro_master getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } {
    set pin_box [$mterm getBBox]
    set pin_offset [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    break
  }
}
set macro_row [expr { ([$core yMax] - $macro_height - [$core yMin]) / $row_height }]
while { ([$core yMin] + $macro_row * $row_height + $pin_offset - $m4_origin) % $m4_pitch != 0 } {
  incr macro_row -1
}
set y [expr { [$core yMin] + $macro_row * $row_height }]

proc site_snap { x origin step } {
  return [expr { $origin + round(double($x - $origin) / $step) * $step }]
}

set x [$core xMin]
foreach group $groups {
  foreach member $group {
    lassign $member instance orientation
    set matches [get_cells -hierarchical "*${instance}*u_macro"]
    if { [llength $matches] != 1 } {
      utl::error FLW 907 "[llength $matches] instances match ${instance}/u_macro"
    }
    set name [get_full_name [lindex $matches 0]]
    set left [site_snap $x [$core xMin] $site_width]
    if { $left + $macro_width > [$core xMax] } {
      set left [expr { [$core xMax] - $macro_width }]
    }
    place_macro -macro_name $name -location [list [expr { $left / double($dbu) }] \
      [expr { $y / double($dbu) }]] -orientation $orientation
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts "Macro row: $name $orientation at [expr { [$box xMin] / double($dbu) }]\
      [expr { [$box yMin] / double($dbu) }]"
    set x [expr { $x + $macro_width + $channel }]
  }
  set x [expr { $x - $channel + $gap }]
}

# Keep placement out of the channels
# The global placer would fill the pin channels with logic; the blockages are soft, so that
# port and hold buffers can still be legalized there.
foreach group $groups {
  if { [llength $group] != 2 } {
    continue
  }
  set west [$block findInst [get_full_name [get_cells -hierarchical "*[lindex $group 0 0]*u_macro"]]]
  set east [$block findInst [get_full_name [get_cells -hierarchical "*[lindex $group 1 0]*u_macro"]]]
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set blockage [odb::dbBlockage_create $block $x0 [[$west getBBox] yMin] $x1 [[$west getBBox] yMax]]
  $blockage setSoft
  puts "Macro row: soft blockage in the channel [expr { ($x1 - $x0) / double($dbu) }] um wide"
}

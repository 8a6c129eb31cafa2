# Floorplan faults for the check's negative test

set block [ord::get_db_block]

# Mirror a north slice
set slice [$block findInst u_slice5]
$slice setPlacementStatus PLACED
$slice setOrient MX

# Widen one row channel by a micron
set slice [$block findInst u_slice3]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]

# Swap two request pins
proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set first [pin_x {req2_data[10]}]
set second [pin_x {req2_data[11]}]
place_pin -pin_name {req2_data[10]} -layer M5 -location [list $second 0] -force_to_die_boundary
place_pin -pin_name {req2_data[11]} -layer M5 -location [list $first 0] -force_to_die_boundary

# Move an APB pin to the south edge
place_pin -pin_name apb_psel -layer M5 -location {570 0} -force_to_die_boundary

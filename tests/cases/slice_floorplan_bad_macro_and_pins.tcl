# Floorplan check fault: flipped macro and swapped pins

# Turn the bucket macro's pins away from its channel
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "*u_bucket*u_macro" [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# Swap the first two request pins
set first [lindex [[$block findBTerm req_valid] getBPins] 0]
set second [lindex [[$block findBTerm {req_data[0]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set pin [odb::dbBPin_create [$block findBTerm req_valid]]
odb::dbBox_create $pin {*}$second_shape
$pin setPlacementStatus FIRM
set pin [odb::dbBPin_create [$block findBTerm {req_data[0]}]]
odb::dbBox_create $pin {*}$first_shape
$pin setPlacementStatus FIRM

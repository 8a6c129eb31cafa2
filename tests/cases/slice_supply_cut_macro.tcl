# Supply check fault: bucket macro cut from VDD

# Remove the VDD vias that land on the bucket macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "*u_bucket*u_macro" [$inst getName]] } {
    set macro_box [$inst getBBox]
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape isVia] && [$shape xMax] > [$macro_box xMin] && [$shape xMin] < [$macro_box xMax]
         && [$shape yMax] > [$macro_box yMin] && [$shape yMin] < [$macro_box yMax] } {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "Removed $removed VDD vias over the bucket macro"

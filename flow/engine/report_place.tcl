# Transit engine placement report

set results $::env(ENGINE_RESULTS)
set stage [expr {[info exists ::env(ENGINE_STAGE)] ? $::env(ENGINE_STAGE) : "3_place"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read both corners with the slice views
source flow/engine/read_corners.tcl
read_db $results/$stage.odb
# The flow's placement repair writes no constraints of its own
set sdc_file $results/$stage.sdc
if {![file exists $sdc_file]} {
  set sdc_file $results/3_place.sdc
}
read_sdc $sdc_file
set ::env(PLATFORM_DIR) $platform
source flow/engine/layer_rc.tcl

# Estimate clock wires on M5 once the tree exists, as the tree was built
if {![string match {[23]_*} $stage]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# Count the cells
set cells 0
set area 0.0
set slvt 0
set flops 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
  if {[string match "SDFH*" [$master getName]]} {
    incr flops
  }
}
puts "Placement report: $stage, $cells cells, [format %.0f $area] um2, $flops scan flops,\
  [format %.1f [expr {100.0 * $slvt / $cells}]]% SLVT"

# Setup at SS
puts "Placement report: setup at SS"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 12 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1

# Hold at FF
puts "Placement report: hold at FF"
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 8 -format end -digits 1
report_checks -path_delay min -scenes fast -digits 1

# Check the supply grid
check_power_grid -net VDD
check_power_grid -net VSS
puts "Placement report: both supply grids connected"

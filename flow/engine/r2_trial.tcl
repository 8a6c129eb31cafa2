# Revision 2 pin trial

set results $::env(ENGINE_RESULTS)
set revision $::env(ENGINE_REVISION)
set output_dir $::env(ENGINE_TRIAL_DIR)
file mkdir $output_dir

# Read the placed top
# A database after the clock tree is timed with propagated clocks, from which the port budgets count.
set stage [expr {[info exists ::env(ENGINE_STAGE)] ? $::env(ENGINE_STAGE) : "3_place"}]
source flow/engine/read_corners.tcl
read_db $results/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
puts "Revision $revision trial: $stage"

# Move the result buses to the east end
# The buses run west to east in the order of the variable, on M5 between the M7 request pins of the
# east column, with the last pin a micron from the east corner.
if {$revision eq "r2"} {
  set pitch 0.24
  set order $::env(ENGINE_R2_ORDER)
  set names {}
  foreach pipeline $order {
    lappend names res${pipeline}_valid
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "res${pipeline}_data\[$bit\]"
    }
  }
  set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set x [expr {$die_east - 1.0 - ([llength $names] - 1) * $pitch}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  puts [format "Revision 2 trial: %d result pins on M5 from x = %.3f um, pipelines %s west to east" [llength $names] $x $order]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }

  # Move each result pin's output buffer beside its new pin
  foreach name $names {
    set bterm [$block findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 951 "$name has no driver"
    }
    set box [$bterm getBBox]
    [$driver getInst] setLocation [$box xMin] [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
    [$driver getInst] setPlacementStatus PLACED
  }
  detailed_placement
  read_sdc constraints/transit_engine_r2.sdc
} else {
  read_sdc constraints/transit_engine.sdc
}

# Repair as the ECO may
# Both pin plans get the same buffering and sizing, so that the moved result routes are judged as
# the ECO would leave them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# Route globally
# The rip-up iterations are capped so that both pin plans finish in minutes, and both get the same cap.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_iterations 15 -congestion_report_file $output_dir/congestion_$revision.rpt
estimate_parasitics -global_routing

# Find the worst path of a group and its delay between two of its pins
proc worst_path {label args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 950 "$label: no path"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  puts [format "Revision %s trial: %-34s slack %7.1f ps, start %s at %.1f ps, end %s at %.1f ps" \
    $::revision $label [get_property $path slack] [get_full_name [get_property $path startpoint]] $first \
    [get_full_name [get_property $path endpoint]] $last]
  return [list [get_property $path slack] $first $last]
}

# Report the request and result paths
# The slice expects requests at its pins by 700 ps and leaves 600 ps outside for its results.
foreach {row slices} {south {0 2 4 6} north {1 3 5 7}} {
  set pins [get_pins [lmap index $slices {string cat u_slice$index/req_*}]]
  lassign [worst_path "request, pin to $row slice" -from [get_ports {req*}] -to $pins -scenes slow] \
    slack start request_arrival
  puts [format "Revision %s trial: request arrival at a %s slice %.1f ps against 700 ps" $revision $row $request_arrival]
}
lassign [worst_path "result, slice to register" -from [get_pins u_slice*/res_*] -scenes slow] slack start end
set result_share [expr {1000.0 - 30.0 - $slack - $start}]
puts [format "Revision %s trial: result path outside the slice %.1f ps against 600 ps" $revision $result_share]
lassign [worst_path "result, register to pin" -to [get_ports {res*}] -scenes slow] slack start end
report_checks -path_delay max -to [get_ports {res*}] -scenes slow -digits 1 -fields {capacitance slew}
report_checks -path_delay max -from [get_ports {req*}] -scenes slow -digits 1 -fields {capacitance slew}

# Summarize the design
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Top revision 2 ECO

source [file join [file dirname [info script]] eco_steps.tcl]
set label "Top r2 ECO"
set views $::env(ECO_SLICE_VIEWS)

# Read the slow and fast corners with the slice's revision 2 views
define_corners slow fast
read_corner_libraries slow SS $views/transit_slice_SS.lib
read_corner_libraries fast FF $views/transit_slice_FF.lib

# Read the frozen top
read_db $::env(ECO_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give the slices the revision 2 abstract
# The frozen top holds the first revision's slice abstract, while the slice's own ECO changed cell
# flavors and with them the threshold-implant obstructions of its abstract (top revision 2 run 2:
# sign-off's macros check then failed on the LVTN to SLVTP layers). The revision 2 LEF is read
# under a library of its own, and each slice instance takes its master, which must have the same
# pins: swapMaster refuses a master whose pins differ. Outline, pins and routing obstructions are
# the same, so no wire changes. The copy stands in a folder of its own: KLayout's GDS merge reads
# every LEF beside the DEF, and a second transit_slice macro there stops it (top revision 2 run 4).
set abstract [file join [file dirname $::env(ECO_ROUTE_DB)] r2_abstract transit_slice_r2.lef]
file mkdir [file dirname $abstract]
file copy -force $views/transit_slice.lef $abstract
read_lef $abstract
set r2_master NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib getName] eq "transit_slice_r2" } {
    set r2_master [$lib findMaster transit_slice]
  }
}
if { $r2_master eq "NULL" } {
  utl::error FLW 958 "$abstract gave no transit_slice master"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "transit_slice" && $master ne $r2_master } {
    if { ![$inst swapMaster $r2_master] } {
      utl::error FLW 957 "[$inst getName] refused the revision 2 slice abstract"
    }
    incr swapped
  }
}
if { $swapped != 8 } {
  utl::error FLW 956 "gave $swapped slices the revision 2 abstract, expected 8"
}
puts "$label: the 8 slices take the revision 2 abstract from [file tail $views]/transit_slice.lef"

set frozen [record_cells $block]

# Count the top's own cells
set top_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [[$inst getMaster] getType]] } {
    incr top_cells
  }
}
puts "$label: [file tail $::env(ECO_DB)] with $top_cells cells of the top's own, the views in $views"

# Start the incremental route
# The global router counts every detailed wire already in the database as a blockage from here on,
# so the changed nets are routed around the frozen ones. It routes with the flow's layers and
# capacities (flow/engine/grt_layers.tcl): without them, M7 over the slices had no capacity, and 66
# of the 550 new nets went round through the channels (top revision 2 run 2, up to 780 um of wire
# for 81 um).
remove_fillers
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
source flow/engine/grt_layers.tcl
global_route -start_incremental

proc pin_x { bterm } {
  set box [$bterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc pin_layer { bterm } {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# List the result pins in their revision 2 order
set result_pins {}
foreach pipeline $::env(ECO_PIN_ORDER) {
  lappend result_pins res${pipeline}_valid
  for { set bit 0 } { $bit < 32 } { incr bit } {
    lappend result_pins "res${pipeline}_data\[$bit\]"
  }
}

# Find the east column
set east_x -1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "transit_slice" } {
    set east_x [expr { max($east_x, [lindex [$inst getLocation] 0]) }]
  }
}

# Record the frozen south pins by layer
set die [$block getDieArea]
set frozen_pins [dict create M5 {} M7 {}]
set pin_size [dict create]
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  if { [[$bterm getBBox] yMin] > [$die yMin] || ![dict exists $frozen_pins $layer] } {
    continue
  }
  if { [$bterm getName] ni $result_pins } {
    dict lappend frozen_pins $layer [pin_x $bterm]
    set box [$bterm getBBox]
    dict set pin_size $layer [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
  }
}

# Collect the places for the result pins
# The places step west from a micron off the east corner, 0.24 um apart, alternately on M5 and M7,
# which are both vertical. Each is snapped to its layer's tracks and skipped when it comes within
# two tracks of a frozen pin or another new pin on its layer. The search ends at the east column's
# west edge.
set pin_pitch [ord::microns_to_dbu 0.24]
set x [expr { [$die xMax] - [ord::microns_to_dbu 1.0] }]
set places {}
set taken [dict create M5 {} M7 {}]
set layer_index 0
while { [llength $places] < [llength $result_pins] && $x >= $east_x } {
  set layer [lindex {M5 M7} [expr { $layer_index % 2 }]]
  set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $origin }]
  set snapped [expr { $origin + round(double($x - $origin) / $pitch) * $pitch }]
  set clear 1
  foreach other [concat [dict get $frozen_pins $layer] [dict get $taken $layer]] {
    if { abs($other - $snapped) < 2 * $pitch } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend places [list $snapped $layer]
    dict lappend taken $layer $snapped
    incr layer_index
  }
  set x [expr { $x - $pin_pitch }]
}
set on_m5 [llength [dict get $taken M5]]
set on_m7 [llength [dict get $taken M7]]
puts [format "$label: %d places for %d result pins east of x = %.3f um, %d on M5 and %d on M7" \
  [llength $places] [llength $result_pins] [ord::dbu_to_microns $east_x] $on_m5 $on_m7]
if { [llength $places] < [llength $result_pins] } {
  utl::error FLW 961 "only [llength $places] free M5 and M7 places east of the east column's west edge\
    for [llength $result_pins] result pins"
}

# Move the result pins to the east end, west to east in pipeline order
set places [lreverse $places]
foreach name $result_pins place $places {
  lassign $place x layer
  place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] 0] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
}
puts [format "$label: %d result pins from x = %.3f to %.3f um, pipelines %s west to east" \
  [llength $result_pins] [ord::dbu_to_microns [lindex $places 0 0]] \
  [ord::dbu_to_microns [lindex $places end 0]] $::env(ECO_PIN_ORDER)]

# Move each result pin's port buffer beside its pin
set first_row [[$block getCoreArea] yMin]
foreach name $result_pins {
  set bterm [$block findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 962 "$name has no port buffer"
  }
  set buffer [$driver getInst]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr { [pin_x $bterm] - $width / 2 }] $first_row
  $buffer setPlacementStatus PLACED
}

# Spread each result net's repeaters along its new route
# The repeaters between a result register and its port buffer stand on the old route to the west
# or the centre. Each goes to its share of the straight line from the cell that drives the chain
# to the port buffer, so that repair starts from the new route's length.
proc single_driver { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && $loads == 1 && [llength [$net getBTerms]] == 0 } {
      return [$driver getInst]
    }
  }
  return NULL
}

set spread 0
foreach name $result_pins {
  set port_buffer [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
  set chain {}
  set source [single_driver $port_buffer]
  while { $source ne "NULL" && [string match BUF* [[$source getMaster] getName]] } {
    set chain [linsert $chain 0 $source]
    set source [single_driver $source]
  }
  if { $source eq "NULL" || [llength $chain] == 0 } {
    continue
  }
  lassign [$source getLocation] x0 y0
  lassign [$port_buffer getLocation] x1 y1
  set count [llength $chain]
  set step 0
  foreach repeater $chain {
    incr step
    set share [expr { double($step) / ($count + 1) }]
    $repeater setLocation [expr { round($x0 + $share * ($x1 - $x0)) }] [expr { round($y0 + $share * ($y1 - $y0)) }]
    $repeater setPlacementStatus PLACED
  }
  incr spread $count
}
puts "$label: $spread repeaters of the result nets spread along their new routes"

# Collect the result paths
# They run from each slice's result pins through repeaters to the result registers, and from each
# register through its inverter, repeaters and port buffer to the result port.
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set result_nets [dict create]
set result_cells [dict create]
set registers [dict create]
foreach name $result_pins {
  set net [[$block findBTerm $name] getNet]
  while { $net ne "NULL" } {
    dict set result_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    dict set result_cells [$inst getName] 1
    if { ![is_repeater $inst] } {
      dict set registers [$inst getName] 1
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "transit_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || ![string match res_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      dict set result_nets [$net getName] 1
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { ![$load isInputSignal] || [$cell getName] eq [$inst getName] } {
          continue
        }
        if { [is_repeater $cell] } {
          dict set result_cells [$cell getName] 1
          foreach output [$cell getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        } elseif { [string match u_result_registers/* [$cell getName]] } {
          dict set result_cells [$cell getName] 1
          dict set registers [$cell getName] 1
        }
      }
    }
  }
}

# Keep the nets that also reach frozen cells
# A result register's output also feeds the scan input of the next register in its chain, which
# can lie outside the result registers. A buffer on such a net would change a frozen path, and the
# hold repair stops on it (RSZ-3009) when it finds no load that it may move, so the net is held.
set shared 0
dict for {name -} $result_nets {
  foreach load [[$block findNet $name] getITerms] {
    if { [$load isInputSignal] && ![dict exists $result_cells [[$load getInst] getName]] } {
      dict unset result_nets $name
      incr shared
      break
    }
  }
}
puts "$label: result paths hold [dict size $result_cells] cells, [dict size $registers] of them registers,\
  and [dict size $result_nets] nets, $shared nets that also reach frozen cells left out"
if { [dict size $registers] != [llength $result_pins] } {
  utl::error FLW 963 "found [dict size $registers] result registers for [llength $result_pins] result pins"
}

# Hold everything else
# The resizer's dont-touch is the database flag that set_dont_touch writes, so it is set there
# directly on the 40,000 other cells and nets, and taken off again after the repairs.
set held_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $result_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $result_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "$label: [llength $held_cells] cells and [llength $held_nets] nets held for the repairs"

# Read the parasitics and the revision 2 constraints
# The repairs are judged on the extracted parasitics of every net that stays, the clock nets among
# them, and on placement estimates of the nets that moved. The whole top is estimated first, as the
# estimate of a single net crashes when no full estimate has run (segmentation fault in
# computeAverageCutResistance), and the extraction then replaces it. Every move comes before the
# first estimate, because the resizer stops on nets that changed after it (EST-0104).
source flow/engine/layer_rc.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
lassign [cell_changes $block $frozen] added moved
set moved_nets [get_nets -of_objects [get_cells $moved]]
foreach net $moved_nets {
  est::estimate_parasitic_net $net
}
sta::delays_invalid
puts "$label: [file tail $::env(ECO_SPEF)] and [file tail $::env(ECO_SDC)] read, [llength $moved_nets] nets of\
  [llength $moved] moved cells estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

proc report_result_slack { label } {
  set ports [get_ports {res*_valid res*_data[*]}]
  set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
  puts [format "$label: worst result port setup %.1f ps, hold %.1f ps" $setup $hold]
}
report_result_slack $label

# Repair slew, load and timing of the result paths
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_result_slack $label

# Release the held cells and nets
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
lassign [cell_changes $block $frozen] added moved resized removed nets
puts "$label: repair left [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $removed] removed"

# Bring new cells down into the strip
# Rows exist only in the strip along the south edge, while the resizer places repeaters on the
# line between a net's pins, which for a north-row request crosses the south slice. Each cell
# above the rows goes straight down to the top row, and the legalizer then moves it sideways.
set top_row 0
foreach row [$block getRows] {
  set top_row [expr { max($top_row, [[$row getBBox] yMin]) }]
}
set lowered 0
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if { $y > $top_row } {
    $inst setLocation $x $top_row
    incr lowered
  }
}
puts "$label: $lowered of [llength $added] new cells brought down into the strip"

# Legalize the changed cells
# Each changed cell keeps a site free on both sides while it is legalized, so that no frozen cell
# gets a new neighbour, which would change the access points that its frozen route lands on.
lassign [cell_changes $block $frozen] added moved resized removed nets reshaped
set padded [get_cells [concat $added $moved $reshaped]]
set_placement_padding -instances $padded -left 1 -right 1
legalize_changes $block [concat $added $moved $reshaped] {500 40}
set_placement_padding -instances $padded -left 0 -right 0

# Route the changed nets globally
# The old wires stay in place, so the global router removes each changed net's wire itself and
# the tracks of the old wire are free again. It routes once and leaves any overflow to the detailed
# router, because a rip-up of a net that this session never routed drives its edge usage below zero
# (GRT-0229). It chooses layers by resistance, as without that the long result nets took M2 for
# 200 um and more (over 1 ns of wire delay at the slow corner).
lassign [cell_changes $block $frozen] added moved resized removed nets
set start [clock seconds]
global_route -end_incremental -congestion_iterations 1 -allow_congestion -resistance_aware -verbose
engine_grt_layers_restore
set left 0
foreach name $nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr left
  }
}
puts "$label: global route [expr { [clock seconds] - $start }] s, wires of $left of [llength $nets] changed nets\
  left to destroy"

# Judge the changed nets on their global routes
# The repairs judged the new and moved nets on placement estimates, which read a straight line
# between pins. Their global routes are now read instead: each changed net is estimated from its
# own route, the frozen nets keep their extraction, and the result ports' slack is reported
# again. A net is listed as a detour when its route is more than twice its pins' half perimeter
# and 20 um longer.
proc guide_length { net } {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr { $length + abs([$box dx] - [$box dy]) }]
  }
  return $length
}
proc pin_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}
est::set_parasitics_src global_routing
set estimated 0
set detours {}
foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  est::estimate_parasitic_net [get_nets -quiet [$net getName]]
  incr estimated
  set route [guide_length $net]
  set span [pin_span $net]
  if { $route > 2 * $span + [ord::microns_to_dbu 20] } {
    lappend detours [list $name [ord::dbu_to_microns $route] [ord::dbu_to_microns $span]]
  }
}
sta::delays_invalid
set detours [lsort -real -decreasing -index 1 $detours]
puts "$label: $estimated changed nets estimated from their global routes, [llength $detours] of them detours"
foreach detour [lrange $detours 0 9] {
  lassign $detour name route span
  puts [format "$label: detour %s, %.1f um of route for %.1f um between its pins" $name $route $span]
}

# List the nets of the worst result path, with their global routes against their pins' span
set worst_result [lindex [find_timing_paths -to [get_ports {res*_valid res*_data[*]}] -path_delay max] 0]
set listed {}
foreach point [get_property $worst_result points] {
  if { [catch { get_property $point pin } pin] || $pin eq "" } {
    continue
  }
  # A port's own pin gives the NULL net
  set sta_net [get_nets -quiet -of_objects $pin]
  if { $sta_net in {"" NULL} || [get_full_name $sta_net] in $listed } {
    continue
  }
  set name [get_full_name $sta_net]
  lappend listed $name
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  # A changed net is given with its global route; a frozen one keeps its detailed wire
  if { $name in $nets } {
    set route [format "%.1f um of global route" [ord::dbu_to_microns [guide_length $net]]]
  } else {
    set route "frozen"
  }
  puts [format "$label: worst result path net %s, %s, %.1f um between its pins, arrival %.1f ps" \
    $name $route [ord::dbu_to_microns [pin_span $net]] [get_property $point arrival]]
}

# Report the changes and the result
set changed [expr { [llength $added] + [llength $resized] + [llength $moved] + [llength $removed] }]
puts [format "$label: %d cells added, %d resized, %d moved, %d removed, %d of %d top cells (%.2f%%),\
  %d nets routed again" [llength $added] [llength $resized] [llength $moved] [llength $removed] $changed \
  $top_cells [expr { 100.0 * $changed / $top_cells }] [llength $nets]]
report_result_slack $label
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the globally routed database and the constraints that the final report reads
# The detailed route runs in a session of its own on this database, with the guides stored in it.
write_db $::env(ECO_ROUTE_DB)
write_sdc $::env(ECO_OUT_SDC)
puts "$label: wrote $::env(ECO_ROUTE_DB) for the detailed route"

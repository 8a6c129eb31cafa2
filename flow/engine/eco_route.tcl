# Transit engine routed timing ECO
#
# The top's routed wires run longer than placement estimated them, because M1 to M6 are closed over
# the slices and nets to the north row climb to M7 or go round through the channels. This stage
# repairs the routed database with the extracted parasitics: new buffers and resized cells on the
# failing setup and hold paths, legalized with every other cell locked, then an incremental global
# route of the changed nets and of the nets that the router's last report names. The globally
# routed database goes to the detailed route, fill and the flow's final report in sessions of
# their own (make engine-eco-route).
#
# Inputs (environment): ECO_DB, ECO_SPEF, ECO_SDC, ECO_LIBS_SS, ECO_LIBS_FF, ECO_DRC_REPORT,
# ECO_DRC_REQUIRED, ECO_REPAIR, ECO_GATE_SLEW, ECO_ROUTE_DB, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, DONT_USE_CELLS,
# FLOW_HOME, PLATFORM_DIR, MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER.

set platform $::env(FLOW_HOME)/platforms/asap7
set label "Top routed ECO"

# Read the nets of the router's last violations
# Without the report only the changed nets are routed again, so a run that must clear the router's
# last violations sets ECO_DRC_REQUIRED and stops here when the report is missing.
set violation_names {}
if { [file exists $::env(ECO_DRC_REPORT)] } {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend violation_names $name
    }
  }
  close $report
  puts "$label: [llength [lsort -unique $violation_names]] nets named in $::env(ECO_DRC_REPORT)"
} elseif { $::env(ECO_DRC_REQUIRED) } {
  utl::error FLW 981 "no detailed-route report $::env(ECO_DRC_REPORT)"
} else {
  puts "$label: no detailed-route report $::env(ECO_DRC_REPORT), only changed nets are routed again"
}

# Read the slow and fast corners, each with its own slice view
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_2\[0-2\]*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $::env(ECO_LIBS_$suffix)
}

# Read the routed top and its parasitics
# The repairs keep to the flow's cells: without the don't-use list, top routed ECO 1 took HB1xp67
# delay cells for 742 of its 900 slew repeaters. The whole top is estimated at placement before the
# extraction is read, so that the nets that the repairs make get a placement estimate; without it
# the resizer had no parasitics for them (EST-0027, wire load models, that is no wire), and the
# repeaters it judged on that drove up to 77 fF once routed (top routed ECO 1, setup -700.2 ps).
read_db $::env(ECO_DB)
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/layer_rc.tcl
source $platform/fastroute.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "$label: [file tail $::env(ECO_DB)] with [file tail $::env(ECO_SPEF)], [ord::thread_count] threads"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

set block [ord::get_db_block]

# Remove fill and decaps before anything is locked
# remove_fillers keeps a LOCKED spacer cell, which it takes for a tap, so fill locked first stays in
# every free site and no new cell can be legalized (DPL-0036).
remove_fillers
set spacers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr spacers
  }
}
if { $spacers > 0 } {
  utl::error FLW 982 "$spacers spacer cells are left after remove_fillers"
}
puts "$label: fill and decaps removed"

# Record every instance and the pins of every net, to find what the repair changes
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Route with the flow's layers and capacities
# M8 joins the range at zero capacity, so that the global router opens M7 over the slices, M7 has
# its whole capacity and the channels' vertical layers keep 20%, as in the flow's global route
# (flow/engine/grt_layers.tcl).
source [file dirname [info script]]/grt_layers.tcl
global_route -start_incremental

# Repair only with ECO_REPAIR set
# With ECO_REPAIR=0 the stage routes again only the nets of the router's last violations, on an
# otherwise unchanged database. ECO_REPAIR=last repairs only the last violations of sign-off's
# classes that a routed database can take: the row gates whose gated clock is slow move to the
# centre of their flops, then setup and hold are repaired at the margins given. ECO_REPAIR=1 is the
# whole repair below (gates sized, slew and load, setup, hold).
if { $::env(ECO_REPAIR) eq "last" } {
  # Move the slow row gates to the centre of their flops
  # A row gate drives its seven flops directly, so the wire from the gate to its farthest flop
  # sets the gated clock's slew; the gates are already the family's largest where it is slow
  # (top reroute 2: row 118's ICGx8DC at 69.8 ps at TT with its farthest flop 47.8 um away). A
  # gate whose slowest flop reads over ECO_GATE_SLEW ps at the slow corner, on the extracted
  # parasitics, moves to the centre of its flops' box; legalization then finds it a free site
  # there, and its nets are routed again with the other changed nets.
  set gates_moved 0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_R" *] {
    set name [get_full_name $inst]
    set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
    set slowest 0
    set xs {}
    set ys {}
    foreach pin $sinks {
      set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if { $slowest <= $::env(ECO_GATE_SLEW) || ![llength $xs] } {
      continue
    }
    set gate [sta::sta_to_db_inst $inst]
    set gbox [$gate getBBox]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$gbox getDX] / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$gbox getDY] / 2}]
    puts [format "$label: %s moves from (%.2f, %.2f) to (%.2f, %.2f), its slowest flop at %.1f ps" $name \
      [expr {[$gbox xMin] / 1000.0}] [expr {[$gbox yMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $slowest]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr gates_moved
  }
  puts "$label: $gates_moved row gates moved to their flops' centre"

  # Renew the parasitics' state after the moves
  # The repair stops on a moved instance with the extraction still loaded (EST-0104, inconsistent
  # parasitics state), so the parasitics are estimated and the extraction read again, as at the
  # start; the moved gates' nets keep their extracted parasitics from the old place.
  if { $gates_moved > 0 } {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
  }

  # Repair setup, then hold, at the margins given
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  puts "$label: repaired, before legalization"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
} elseif { $::env(ECO_REPAIR) } {
  # Size up the clock gates whose gated clock is slow
  # Each of the bucket shadow's row gates drives its row of seven flops directly. A gate whose
  # extracted gated-clock slew at the slow corner is 45 ps or more takes the next larger sizes until
  # it is under, or the largest.
  set gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
    ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
  proc gclk_slew { inst } {
    set pin [get_pins [get_full_name $inst]/GCLK]
    return [get_property $pin slew_max_rise]
  }
  set gates_sized 0
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_R" *] {
    if { [gclk_slew $inst] < 45 } {
      continue
    }
    set larger [lrange $gate_sizes [expr {[lsearch $gate_sizes [get_property $inst ref_name]] + 1}] end]
    if { ![llength $larger] } {
      continue
    }
    foreach size $larger {
      replace_cell $inst [lindex [get_lib_cells */$size] 0]
      if { [gclk_slew $inst] < 45 } {
        break
      }
    }
    incr gates_sized
  }
  puts "$label: $gates_sized clock gates sized up"

  # Renew the parasitics' state after the resizes, as after the gate moves above: the repair stops
  # on a resized instance with the extraction still loaded (EST-0104).
  if { $gates_sized > 0 } {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
  }

  # Repair slew and load, with scan_en free
  # The functional constraints hold scan_en low, and the resizer leaves a net under case analysis
  # alone, so the enable reached its 5,113 scan flops unbuffered (slew over 160 ns). It is released
  # for this repair only.
  unset_case_analysis [get_ports scan_en]
  repair_design -verbose
  set_case_analysis 0 [get_ports scan_en]

  # Repair setup, then hold, at the margins given
  # No buffer is removed: a removal merges two nets' global routes, and the merge stopped on a net
  # whose route held no segment at its pin (GRT-0703) after the slew repair's new buffers.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  puts "$label: repaired, before legalization"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
} else {
  puts "$label: no repair, only the router's violations are routed again"
}

# Lock the unchanged cells, so that only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
       && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "$label: [llength $locked] cells locked for legalization"

# Legalize the new and resized cells
# The limit is in microns. Rows run only in the south strip, so a buffer that the repair puts over
# a north slice has to travel from as high as the die's top edge down to the strip's top row.
set row_top 0
foreach row [$block getRows] {
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(ceil(([[$block getDieArea] yMax] - $row_top) / double($dbu))) + 10}]
puts "$label: legalizing within $reach um"
detailed_placement -max_displacement [list $reach $reach]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed cells and nets, and the nets of the router's last violations
set changed_nets {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before_insts $name] } {
    if { [dict get $before_insts $name] eq $now } {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] 1
    }
  }
}
set removed [expr {[dict size $before_insts] + $added - [llength [$block getInsts]]}]

# Pin swaps, clones and removed buffers change a net without touching the cell on its driver
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name] } {
    continue
  }
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] } {
    dict set changed_nets $name 1
    incr rewired
  }
}
set violation_nets 0
foreach name [lsort -unique $violation_names] {
  if { [$block findNet $name] ne "NULL" } {
    dict set changed_nets $name 1
    incr violation_nets
  }
}
puts "$label: $added cells added, $changed resized or moved, $removed removed,\
  [dict size $changed_nets] nets to route again ($rewired rewired, $violation_nets named by the router's report)"

# Route the changed nets again
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Open the wires that would stop the router at a worker edge
source [file dirname [info script]]/../common/worker_edge_wires.tcl
open_worker_edge_wires $block $label

# Route, then close the range at M7 again
# The global router routes once and leaves any overflow to the detailed router, because a rip-up
# of a net that this session never routed drives its edge usage below zero (GRT-0229), as in the
# revision 2 ECO. It chooses layers by resistance, as the flow's global route does.
global_route -end_incremental -congestion_iterations 1 -allow_congestion -resistance_aware -verbose
engine_grt_layers_restore

# Write the globally routed database
# The detailed route runs in a session of its own on this database (flow/common/incremental_route.tcl),
# so that a stop on a pin without an access point (DRT-1231), after which the block has lost the
# wires of every net, can be followed by another attempt on this database.
write_db $::env(ECO_ROUTE_DB)
puts "$label: wrote $::env(ECO_ROUTE_DB) for the detailed route"

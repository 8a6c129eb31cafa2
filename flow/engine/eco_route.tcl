# Transit engine routed timing ECO
#
# The top's routed wires run longer than placement estimated them, because M1 to M6 are closed over
# the slices and nets to the north row climb to M7 or go round through the channels. This stage
# repairs the routed database with the extracted parasitics: new buffers and resized cells on the
# failing setup and hold paths, legalized with every other cell locked, then an incremental global
# and detailed route of the changed nets and of the nets that the router's last report names, and
# fill. The result is written as a fill database of its own variant for the flow's final report.
#
# Inputs (environment): ECO_DB, ECO_SPEF, ECO_SDC, ECO_LIBS_SS, ECO_LIBS_FF, ECO_DRC_REPORT,
# ECO_OUT, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, FLOW_HOME, PLATFORM_DIR, MIN_ROUTING_LAYER,
# MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS.

set platform $::env(FLOW_HOME)/platforms/asap7
set label "Top routed ECO"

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
read_db $::env(ECO_DB)
source [file dirname [info script]]/layer_rc.tcl
source $platform/fastroute.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "$label: [file tail $::env(ECO_DB)] with [file tail $::env(ECO_SPEF)]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

set block [ord::get_db_block]

# Record every instance and where each net's pins are, to find what the repair changes
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the placed cells, so that only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

remove_fillers
global_route -start_incremental

# Size up the clock gates whose gated clock is slow
# Each of the bucket shadow's row gates drives its row of seven flops directly, and ICGx1 gave
# them a clock slew near 300 ps at TT against the 60 ps limit. Each gate takes the smallest ICG
# whose output slew at the slow corner is under 45 ps, or the largest if none is.
set gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
proc gclk_slew { inst } {
  set pin [get_pins [get_full_name $inst]/GCLK]
  return [sta::time_sta_ui [get_property $pin slew_max_rise]]
}
set gates_sized 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICGx1_ASAP7_75t_*" *] {
  if { [gclk_slew $inst] < 45 } {
    continue
  }
  foreach size $gate_sizes {
    replace_cell $inst [lindex [get_lib_cells */$size] 0]
    if { [gclk_slew $inst] < 45 } {
      break
    }
  }
  incr gates_sized
}
puts "$label: $gates_sized clock gates sized up"

# Repair slew and load, with scan_en free
# The functional constraints hold scan_en low, and the resizer leaves a net under case analysis
# alone, so the enable reached its 5,113 scan flops unbuffered (slew over 160 ns). It is released
# for this repair only.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold, at the margins given
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# Buffers on wires over a slice land where there are no rows: the legalizer may carry them to the
# nearest channel or the band, up to 60 um away.
detailed_placement -max_displacement {1200 230}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed cells and the nets on their pins, and the nets of the router's last violations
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
set violation_nets 0
if { [file exists $::env(ECO_DRC_REPORT)] } {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if { [$block findNet $name] ne "NULL" } {
        dict set changed_nets $name 1
        incr violation_nets
      }
    }
  }
  close $report
} else {
  utl::error FLW 981 "no detailed-route report $::env(ECO_DRC_REPORT)"
}
puts "$label: $added cells added, $changed resized or moved, $removed removed,\
  [dict size $changed_nets] nets to route again ($violation_nets named by the router's report)"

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
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
puts "$label: wrote $::env(ECO_OUT)"

# Slice timing ECO

set platform $::env(FLOW_HOME)/platforms/asap7
set setup_target $::env(ECO_SETUP_TARGET)
set hold_floor $::env(ECO_HOLD_FLOOR)
set ::eco_label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "Slice ECO"}]

# Read the slow and fast corners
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
  if {[info exists ::env(ECO_LIBS_$suffix)]} {
    foreach lib $::env(ECO_LIBS_$suffix) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the routed slice and its parasitics
read_db $::env(ECO_DB)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "$::eco_label: [file tail $::env(ECO_DB)], setup target $setup_target ps, hold floor $hold_floor ps"
report_worst_slack -max
report_worst_slack -min

proc worst_slack_at { delay corner } {
  set ends [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
  if { [llength $ends] == 0 } {
    utl::error FLW 930 "no $delay path at the $corner corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc setup_slack {} {
  return [worst_slack_at max slow]
}

proc hold_slack {} {
  return [worst_slack_at min fast]
}

proc swap_cell { inst cell } {
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

# Swap cells on failing setup paths to a faster threshold
# Flavors of one cell share their layout, so a swap changes no placement or wire, and each swap
# stands only if the worst hold at the fast corner stays above the floor. LVT is tried first,
# to spare the SLVT share.
proc path_cells { delay corner limit flavors } {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
                      -group_path_count 20 -slack_max $limit] {
    foreach pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] || ![$pin is_driver] } {
        continue
      }
      set inst [$pin instance]
      set cell [[$inst liberty_cell] name]
      if { [regexp "^.*_ASAP7_75t_($flavors)\$" $cell] && [lsearch -exact -index 0 $cells $inst] < 0 } {
        lappend cells [list $inst $cell]
      }
    }
  }
  return $cells
}

set swaps {}
set hold_start [hold_slack]
for { set round 0 } { $round < 40 && [setup_slack] < $setup_target } { incr round } {
  set improved 0
  foreach candidate [path_cells max slow $setup_target {R|L}] {
    lassign $candidate inst cell
    regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem flavor
    set faster [expr { $flavor eq "R" ? "${stem}L" : "${stem}SL" }]
    set before [setup_slack]
    swap_cell $inst $faster
    if { [hold_slack] < min($hold_floor, $hold_start) || [setup_slack] <= $before } {
      swap_cell $inst $cell
      continue
    }
    lappend swaps [list [get_full_name $inst] $cell $faster]
    set improved 1
    puts "$::eco_label: [get_full_name $inst] $cell to $faster, setup [format %.1f [setup_slack]] ps,\
      hold [format %.1f [hold_slack]] ps"
    break
  }
  if { !$improved } {
    break
  }
}

# Swap cells on failing hold paths to a slower threshold
for { set round 0 } { $round < 40 && [hold_slack] < $hold_floor } { incr round } {
  set improved 0
  foreach candidate [path_cells min fast $hold_floor {L|SL}] {
    lassign $candidate inst cell
    regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> stem flavor
    set slower [expr { $flavor eq "SL" ? "${stem}L" : "${stem}R" }]
    set before [hold_slack]
    swap_cell $inst $slower
    if { [setup_slack] < min($setup_target, 0) || [hold_slack] <= $before } {
      swap_cell $inst $cell
      continue
    }
    lappend swaps [list [get_full_name $inst] $cell $slower]
    set improved 1
    puts "$::eco_label: [get_full_name $inst] $cell to $slower, setup [format %.1f [setup_slack]] ps,\
      hold [format %.1f [hold_slack]] ps"
    break
  }
  if { !$improved } {
    break
  }
}

# Report the result
puts "$::eco_label: [llength $swaps] cells swapped, worst setup [format %.1f [setup_slack]] ps at\
  the slow corner, worst hold [format %.1f [hold_slack]] ps at the fast corner"
if { [setup_slack] < 0 || [hold_slack] < 0 } {
  utl::error FLW 931 "the swaps left a timing miss that needs placement and routing"
}

# Write the patched database for the final report
write_db $::env(ECO_OUT)
puts "$::eco_label: wrote $::env(ECO_OUT)"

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

# Swap the drivers of slew misses to a faster threshold
# The placement's repair buffers of high-fanout nets (BUFx10 on 26 to 75 loads) were routed up to
# 14 ps over the 320 ps limit in the slice with BUFx6f output drivers (slice drive trial), where
# slice route 4 passed. A faster flavor of the driver keeps its layout and sharpens its edge; each
# swap stands only if the net's worst slew falls and hold at the fast corner stays above the floor.
# There it took 23 misses to 13: the slew of those nets is the wire's, and a flavor gains 2 ps at
# most, so the lasting fix is the repair's margin (SLEW_MARGIN).
proc slew_violators { corner } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc net_slew { net corner } {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $worst
}
set slew_start [llength [slew_violators slow]]
for { set round 0 } { $round < 10 && [llength [slew_violators slow]] > 0 } { incr round } {
  set drivers {}
  foreach name [slew_violators slow] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
  }
  set improved 0
  dict for {name net_name} $drivers {
    set inst [get_cells $name]
    set cell [get_property $inst ref_name]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem flavor] } {
      continue
    }
    set faster [expr { $flavor eq "R" ? "${stem}L" : "${stem}SL" }]
    set net [get_nets $net_name]
    set before [net_slew $net slow]
    swap_cell $inst $faster
    if { [hold_slack] < min($hold_floor, $hold_start) || [net_slew $net slow] >= $before } {
      swap_cell $inst $cell
      continue
    }
    lappend swaps [list $name $cell $faster]
    set improved 1
    puts "$::eco_label: $name $cell to $faster for slew, [format %.1f $before] to\
      [format %.1f [net_slew $net slow]] ps on $net_name"
  }
  if { !$improved } {
    break
  }
}
puts "$::eco_label: slew misses at the slow corner $slew_start before the slew swaps,\
  [llength [slew_violators slow]] after"

# Report the result
puts "$::eco_label: [llength $swaps] cells swapped, worst setup [format %.1f [setup_slack]] ps at\
  the slow corner, worst hold [format %.1f [hold_slack]] ps at the fast corner"
if { [setup_slack] < 0 || [hold_slack] < 0 } {
  utl::error FLW 931 "the swaps left a timing miss that needs placement and routing"
}

# Write the patched database for the final report
write_db $::env(ECO_OUT)
puts "$::eco_label: wrote $::env(ECO_OUT)"

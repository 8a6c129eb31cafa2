# Top threshold-swap ECO

set platform $::env(FLOW_HOME)/platforms/asap7
set setup_target $::env(ECO_SETUP_TARGET)
set hold_floor $::env(ECO_HOLD_FLOOR)
set label "Top swap ECO"

# Read the slow and fast corners with the slice views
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
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts "$label: [file tail $::env(ECO_DB)], setup target $setup_target ps, hold floor $hold_floor ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

proc worst_slack_at { delay corner } {
  set ends [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
  if { [llength $ends] == 0 } {
    utl::error FLW 986 "no $delay path at the $corner corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc swap_cell { inst cell } {
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

proc same_footprint { first second } {
  regsub {_ASAP7_75t_(R|L|SL)$} $first {} first
  regsub {_ASAP7_75t_(R|L|SL)$} $second {} second
  return [expr { $first eq $second }]
}

# Record the masters, to count the swaps and to prove that nothing else changed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc routed_nets { block } {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr routed
    }
  }
  return $routed
}
set routed_before [routed_nets $block]

# Choose the setup swaps with the resizer
# The resizer's flavor move starts the global router's incremental mode, which drops the routes
# of every net on a swapped cell, so this session only writes the list of swaps and a second
# session applies it to the database as read. A flavor shares its cell's layout, so the list
# holds for the routed database unchanged, with its extracted parasitics.
if { $::env(ECO_PHASE) eq "choose" } {
  source $platform/fastroute.tcl
  global_route -start_incremental
  repair_timing -setup -sequence "vt_swap" -setup_margin $setup_target -repair_tns 100 -verbose
  # The resizer may also take another cell of the same function, such as a BUFx4 for an HB4xp67
  # that the faster flavor lacks, whose layout differs; such swaps are left out.
  set list [open $::env(ECO_SWAP_LIST) w]
  set written 0
  set other 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set old_master [lindex [dict get $before [$inst getName]] 0]
    if { $master eq $old_master } {
      continue
    }
    if { [same_footprint $old_master $master] } {
      puts $list "[$inst getName] $master"
      incr written
    } else {
      incr other
    }
  }
  close $list
  puts "$label: $written swaps written to $::env(ECO_SWAP_LIST), $other changes of cell left out"
  exit
}

# Apply the setup swaps
set list [open $::env(ECO_SWAP_LIST)]
set setup_swaps 0
foreach line [split [read $list] "\n"] {
  if { [llength $line] != 2 } {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![same_footprint [[$inst getMaster] getName] $master] } {
    utl::error FLW 990 "swap list names $name to $master, which is no flavor of that cell"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr setup_swaps
}
close $list
set hold_start [worst_slack_at min fast]
puts "$label: $setup_swaps setup swaps applied, setup [format %.1f [worst_slack_at max slow]] ps,\
  hold [format %.1f $hold_start] ps"

# Swap hold paths back to slower flavors
# A swap stands only while setup at the slow corner keeps its target or its present slack.
proc hold_cells { limit } {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -sort_by_slack \
                      -group_path_count 20 -slack_max $limit] {
    foreach pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] || ![$pin is_driver] } {
        continue
      }
      set inst [$pin instance]
      set cell [[$inst liberty_cell] name]
      if { [regexp {^.*_ASAP7_75t_(L|SL)$} $cell] && [lsearch -exact -index 0 $cells $inst] < 0 } {
        lappend cells [list $inst $cell]
      }
    }
  }
  return $cells
}

set hold_swaps 0
for { set round 0 } { $round < 200 && [worst_slack_at min fast] < $hold_floor } { incr round } {
  set improved 0
  foreach candidate [hold_cells $hold_floor] {
    lassign $candidate inst cell
    regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> stem flavor
    set slower [expr { $flavor eq "SL" ? "${stem}L" : "${stem}R" }]
    set setup_before [worst_slack_at max slow]
    set hold_before [worst_slack_at min fast]
    swap_cell $inst $slower
    if { [worst_slack_at max slow] < min($setup_target, $setup_before)
         || [worst_slack_at min fast] <= $hold_before } {
      swap_cell $inst $cell
      continue
    }
    incr hold_swaps
    set improved 1
    puts "$label: [get_full_name $inst] $cell to $slower, hold [format %.1f [worst_slack_at min fast]] ps"
    break
  }
  if { !$improved } {
    break
  }
}

# Give back the surplus delay of hold buffers on setup misses
# The flow's hold repair put its delay cells (HB1xp67 to HB4xp67) in before routing. On the routed
# top some of them sit on setup misses with hold slack to spare on every path through them: the
# bucket shadow's lookup result into read_stamp_q[1] missed setup by 33.9 ps at SS through three
# HB4xp67_R of 355 ps, with 56 to 155 ps of hold slack through them at FF (top reroute 1). The
# repair's don't-use list bars these cells, so the resizer's flavor move above never takes them.
# Here each such cell steps to the next faster flavor of the same layout (R, L, SL), and a step
# stands only while its miss gains, the worst setup stays at its target or its present slack, the
# hold slack of every path through the cell keeps ECO_HOLD_THROUGH, and the worst hold keeps its
# floor or its present slack.
set hold_through $::env(ECO_HOLD_THROUGH)

proc endpoint_setup { pin } {
  set ends [find_timing_paths -to $pin -path_delay max -corner slow]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_through_cell { inst } {
  set ends [find_timing_paths -through [get_pins -of_objects $inst -filter "direction==output"] \
              -path_delay min -corner fast]
  if { [llength $ends] == 0 } {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc delay_cells_on_misses {} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                      -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] || ![$pin is_driver] } {
        continue
      }
      set inst [$pin instance]
      set cell [[$inst liberty_cell] name]
      if { [regexp {^HB[1-4]xp67_ASAP7_75t_(R|L)$} $cell] && [lsearch -exact -index 0 $cells $inst] < 0 } {
        lappend cells [list $inst $cell [$path_end pin]]
      }
    }
  }
  return $cells
}

set delay_swaps 0
set tried {}
for { set round 0 } { $round < 100 } { incr round } {
  set improved 0
  foreach candidate [delay_cells_on_misses] {
    lassign $candidate inst cell endpoint
    if { [dict exists $tried "$inst $cell"] } {
      continue
    }
    dict set tried "$inst $cell" 1
    regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem flavor
    set faster [expr { $flavor eq "R" ? "${stem}L" : "${stem}SL" }]
    set setup_before [worst_slack_at max slow]
    set hold_before [worst_slack_at min fast]
    set end_before [endpoint_setup $endpoint]
    swap_cell $inst $faster
    set end_after [endpoint_setup $endpoint]
    set through [hold_through_cell $inst]
    if { $end_after <= $end_before + 0.5 || [worst_slack_at max slow] < min($setup_target, $setup_before)
         || $through < $hold_through || [worst_slack_at min fast] < min($hold_floor, $hold_before) } {
      swap_cell $inst $cell
      continue
    }
    incr delay_swaps
    set improved 1
    puts [format "$label: %s %s to %s, %s %.1f to %.1f ps, hold through it %.1f ps" [get_full_name $inst] \
      $cell $faster [get_full_name $endpoint] $end_before $end_after $through]
    break
  }
  if { !$improved } {
    break
  }
}
puts "$label: $delay_swaps hold-buffer flavor steps on setup misses"

# Count the changes
set swapped 0
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] master location
  if { $location ne [$inst getLocation] } {
    utl::error FLW 987 "[$inst getName] moved"
  }
  if { $master ne [[$inst getMaster] getName] } {
    incr swapped
  }
}
if { [llength [$block getInsts]] != [dict size $before] } {
  utl::error FLW 988 "the swaps changed the number of cells"
}
if { [routed_nets $block] != $routed_before } {
  utl::error FLW 989 "[expr {$routed_before - [routed_nets $block]}] nets lost their routes"
}
puts "$label: $swapped cells swapped ($hold_swaps hold swaps), worst setup\
  [format %.1f [worst_slack_at max slow]] ps at the slow corner, worst hold\
  [format %.1f [worst_slack_at min fast]] ps at the fast corner"
report_tns -digits 1

write_db $::env(ECO_OUT)
puts "$label: wrote $::env(ECO_OUT)"

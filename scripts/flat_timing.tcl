# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $reports
set started [clock seconds]

# Give an infinite slack, which means that no path was timed, as none
proc ps {seconds} {
  if {abs($seconds) >= 1e29} {
    return none
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc progress {message} {
  puts "flat-timing: $message ([expr {[clock seconds] - $::started}] s)"
}

# Read the kit's Liberty for this corner, the releases that the platform lists
# The SEQ files come from a build copy in which the clock gates' falling arc has no condition.
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_lib/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $::env(FLAT_SEQ_LIB)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit_lib/fakeregfile_128x64.lib

# Link the levels
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
progress "linked $top"

# Read each level's parasitics
foreach {instance spef} $::env(FLAT_SPEF) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
report_parasitic_annotation
progress "parasitics read"

# Read the mode's constraints
# The port budgets take the clock tree's mean arrival, so the tree counts as built before the SDC.
# A netlist from before the clock tree is timed with ideal clocks instead (FLAT_CLOCKS=ideal),
# because its clock net is one unbuffered net with a slew of several nanoseconds.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  puts "flat-timing: FAIL, $::env(FLAT_SDC) cannot be read: $message"
  exit 1
}
foreach clock [all_clocks] {
  if {$propagated && ![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Derate the register file at the top
# The slice's constraints derate its SRAMs by 10%, because they have a typical view only. The top's
# constraints time the slices by their views and leave that out, so it is set again here.
if {$top eq "transit_engine"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Report the worst slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
progress "timed $mode at $corner"

# List the five worst paths and write them out in full
# Each search serves both the list and the report file, because a search is slow at the top.
proc worst_paths {title file side args} {
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  set query [list -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack {*}$args]
  set ends [lrange [sta::find_timing_paths_cmd report_checks query] 0 4]
  sta::redirect_file_begin $::reports/$file.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end
  puts "flat-timing: five worst $title"
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts [format "  %8s ps  %s -> %s" [ps [$end slack]] $start $finish]
  }
  if {[llength $ends] == 0} {
    puts "  none"
    return "no path"
  }
  return "[ps [[lindex $ends 0] slack]] ps"
}

worst_paths "setup paths" setup max
worst_paths "hold paths" hold min

# Report the paths that cross a slice boundary
set crossing ""
if {$top eq "transit_engine"} {
  set inputs [get_pins -quiet u_slice*/* -filter "direction == input"]
  set outputs [get_pins -quiet u_slice*/* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "flat-timing: FAIL, no slice boundary pins found"
    exit 1
  }
  set into_setup [worst_paths "setup paths into the slices" setup_into_slices max -through $inputs]
  set out_setup [worst_paths "setup paths out of the slices" setup_out_of_slices max -through $outputs]
  set into_hold [worst_paths "hold paths into the slices" hold_into_slices min -through $inputs]
  set out_hold [worst_paths "hold paths out of the slices" hold_out_of_slices min -through $outputs]
  set crossing "; across the slice boundary setup $into_setup in, $out_setup out, hold $into_hold in, $out_hold out"
}

progress "reports written"
puts [format "flat-timing: %s %s %s: setup %s ps (TNS %s ps), hold %s ps (TNS %s ps)%s" $top $mode $corner \
  [ps $setup] [ps $setup_total] [ps $hold] [ps $hold_total] $crossing]

# Post clock tree repair

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl

# True when the net is fed from the clock port through buffers alone, with no clock gate
proc on_free_tree { net port_net } {
  for { set depth 0 } { $depth < 24 } { incr depth } {
    if { $net == $port_net } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![[$inst getMaster] isBlock] && [string match "BUF*" [[$inst getMaster] getName]] } {
      set net [input_net $inst]
    } else {
      return 0
    }
  }
  return 0
}

# Split long clock leaves
# The trees behind the queue slots' clock gates stop at 15 sinks a leaf whatever their spread,
# and a leaf of 10 flops over 81 um reached 61 ps of clock slew at TT, over the 60 ps limit.
# A leaf wider than 50 um gives its far half to a second buffer of its own size.
set dbu [$block getDbUnitsPerMicron]
set split_limit [expr { 50.0 * $dbu }]
set split_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      lappend sinks [concat $iterm [[$iterm getInst] getLocation]]
    }
  }
  if { [llength $sinks] < 4 || [llength $sinks] != [llength [$net getITerms]] - 1 } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width + $height <= $split_limit } {
    continue
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sinks] / 2 }]
  set near [lrange $sinks 0 [expr { $half - 1 }]]
  set far [lrange $sinks $half end]
  set driver_inst [$driver getInst]
  set driver_position [lindex [$driver_inst getLocation] [expr { $axis - 1 }]]
  set near_mean [expr { [tcl::mathop::+ {*}[lmap sink $near { lindex $sink $axis }]] / double([llength $near]) }]
  set far_mean [expr { [tcl::mathop::+ {*}[lmap sink $far { lindex $sink $axis }]] / double([llength $far]) }]
  if { abs($near_mean - $driver_position) > abs($far_mean - $driver_position) } {
    set far $near
  }

  set name "[$driver_inst getName]_split"
  set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set split_net [odb::dbNet_create $block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $driver_inst]
  [$buffer findITerm Y] connect $split_net
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $split_net
  }
  set x [expr { round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / double([llength $far])) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / double([llength $far])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr split_nets
  puts "Clock tree: [$net getName] spans [format %.1f [expr { ($width + $height) / $dbu }]] um,\
    [llength $far] of [llength $sinks] flops moved to $name"
}
puts "Clock tree: $split_nets leaves split"

# Leaf buffers of the free register tree, with their locations
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match "BUF*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [output_net $inst]
  if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      set feeds_register 1
      break
    }
  }
  if { $feeds_register && [on_free_tree [input_net $inst] $clock_port_net] } {
    lappend leaves [concat $inst [$inst getLocation]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 921 "no leaf buffer of the register tree was found"
}
puts "Clock tree: [llength $leaves] leaf buffers on the ungated register tree"

# Hang the register files on the register tree
# The two clock pins of a macro take 50 fF at its far end from the flops, and a tree net that
# drove them directly, or through one buffer, slowed its own flops by up to 40 ps. So each macro
# gets a tap buffer beside the branch buffer two levels above its nearest leaf, fed from the same
# net, and a strong buffer beside its clock pins at the end of the long wire. The two buffers and
# the wire take about as long as the two branch levels, and the tree's own nets keep their load.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name latencies means
set tap_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set nearest {}
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $leaf_inst]
    }
  }
  set leaf_inst [lindex $nearest 1]

  set branch_inst $leaf_inst
  for { set level 0 } { $level < 2 } { incr level } {
    set upper [[[input_net $branch_inst] getFirstOutput] getInst]
    if { ![string match "BUF*" [[$upper getMaster] getName]] } {
      break
    }
    set branch_inst $upper
  }
  set tap_net [input_net $branch_inst]

  set name "clkbuf_macro_[string map {. _ / _} [$inst getName]]"
  set tap [odb::dbInst_create $block $tap_buffer ${name}_tap]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set wire_net [odb::dbNet_create $block "${name}_tap_clk"]
  set macro_net [odb::dbNet_create $block "${name}_clk"]
  $wire_net setSigType CLOCK
  $macro_net setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $wire_net
  [$buffer findITerm A] connect $wire_net
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  $tap setLocation {*}[$branch_inst getLocation]
  $tap setPlacementStatus PLACED
  $buffer setLocation [expr { $pin_x - [$macro_buffer getWidth] / 2 }] \
    [expr { $pin_y - [$macro_buffer getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  lappend macro_pins "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"
  puts "Clock tree: [$inst getName] clocked by $name from [$tap_net getName]"
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach pin_name $macro_pins {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  set report {}
  dict for {corner time} [dict get $arrival clk] {
    lappend report "[format %+.1f [expr { ($time - [dict get $means $corner]) * 1e12 }]] ps at $corner"
  }
  puts "Clock tree: $pin_name [join $report {, }] from the mean"
}

# Move outlying port registers onto a leaf near the mean
# A port register on the ungated tree that is clocked more than 20 ps from the mean at any corner
# moves to the nearest leaf whose own registers lie within 8 ps of the mean at every corner.
lassign [::clock_arrival::measure clk] clock_name latencies means
proc offset { corners means } {
  set worst 0.0
  dict for {corner time} $corners {
    set off [expr { ($time - [dict get $means $corner]) * 1e12 }]
    if { abs($off) > abs($worst) } {
      set worst $off
    }
  }
  return $worst
}

set register_offset {}
dict for {pin corners} $latencies {
  dict set register_offset [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] \
    [offset $corners $means]
}
dict for {corner mean} $means {
  puts "Clock tree: mean register clock arrival [format %.1f [expr { $mean * 1e12 }]] ps at $corner"
}

set good_leaves {}
foreach leaf $leaves {
  lassign $leaf leaf_inst x y
  set worst 0.0
  foreach iterm [[output_net $leaf_inst] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [is_register $load] } {
      set off [dict get $register_offset [string map {\\ {}} [$load getName]]]
      set worst [expr { max($worst, abs($off)) }]
    }
  }
  if { $worst <= 8.0 } {
    lappend good_leaves $leaf
  }
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en} } {
    continue
  }
  set output [expr { [$bterm getIoType] eq "OUTPUT" }]
  set frontier [list [$bterm getNet]]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ($output && ![$iterm isOutputSignal]) || (!$output && ![$iterm isInputSignal]) } {
          continue
        }
        if { [is_register $inst] } {
          dict set port_registers [$inst getName] $inst
          continue
        }
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        foreach other [$inst getITerms] {
          if { $output ? [$other isInputSignal] : [$other isOutputSignal] } {
            if { [$other getNet] != "NULL" && [$other getNet] != $net } {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
}

set moved 0
set worst_port 0.0
dict for {name inst} $port_registers {
  set off [dict get $register_offset [string map {\\ {}} $name]]
  set worst_port [expr { max($worst_port, abs($off)) }]
  if { abs($off) <= 20.0 } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set current [$clock_pin getNet]
  set driver [$current getFirstOutput]
  if { $driver == "NULL" || ![on_free_tree $current $clock_port_net] } {
    puts "Clock tree: port register $name is [format %+.1f $off] ps from the mean behind a clock gate"
    continue
  }
  lassign [$inst getLocation] reg_x reg_y
  set nearest {}
  foreach leaf $good_leaves {
    lassign $leaf leaf_inst x y
    set distance [expr { abs($x - $reg_x) + abs($y - $reg_y) }]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $leaf_inst]
    }
  }
  if { $nearest == {} } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [output_net [lindex $nearest 1]]
  incr moved
}
puts "Clock tree: [dict size $port_registers] port registers, worst [format %.1f $worst_port] ps\
  from the mean, $moved moved"

# Order each scan chain by clock leaf
order_scan_chains $block

# Read the constraints again once the tree exists
# Port budgets count from the registers' mean clock arrival, which only a built tree gives.
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Repair slew with scan_en free
# Placement repaired the nets while the functional constraints held scan_en at 0, and
# extraction then found its tree at 335 ps against the 320 ps limit.
repair_design_helper

# Repair setup and hold
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

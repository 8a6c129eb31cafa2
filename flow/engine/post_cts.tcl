# Transit engine post clock tree repair

# Read the slices' insertion delay
# Each slice view gives its internal clock tree as min and max clock tree path arcs on clk, and the
# slice's registers sit at the middle of the two.
proc slice_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set values {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 970 "$lib_file has no ${side}_clock_tree_path arc on clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set insertion [dict create \
  slow [slice_insertion $::env(SLICE_VIEWS)/transit_slice_SS.lib] \
  fast [slice_insertion $::env(SLICE_VIEWS)/transit_slice_FF.lib]]

# Read the constraints again once the tree exists
# Port budgets count from the registers' mean clock arrival, which only a built tree gives.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)

# Size the row gates for their rows
# Each of the bucket shadow's 256 row gates drives its row of seven flops without a tree, since a
# tree behind the gates overflowed global routing. ICGx1 gave those rows a clock slew near 300 ps
# at TT, so each gate takes the smallest size whose gated clock slews under 45 ps at the slow
# corner with the placed wires. This waits for the built tree, because before it the gates' own
# clock input slews like the whole unbuffered clock net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc gated_clock_slew {inst} {
  return [get_property [get_pins [get_full_name $inst]/GCLK] slew_max_rise]
}
# In top route 3 most gates took ICGx5, the largest size then listed, and 47 rows still slewed
# up to 86.5 ps at TT once routed, so the larger gates of the family follow.
set gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set sized [dict create]
foreach inst [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *] {
  if {[gated_clock_slew $inst] < 45} {
    continue
  }
  foreach size $gate_sizes {
    replace_cell $inst [lindex [get_lib_cells */$size] 0]
    if {[gated_clock_slew $inst] < 45} {
      break
    }
  }
  dict incr sized $size
}
puts "Clock tree: row gates sized up: [expr {[dict size $sized] ? $sized : {none}}]"

# Add a clock buffer fed from a net, and return the net it drives
proc clock_buffer {master_name name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Put delay buffers in front of a clock buffer
proc delay_input {inst count prefix} {
  set iterm [$inst findITerm A]
  for {set step 0} {$step < $count} {incr step} {
    set name ${prefix}_[llength [[ord::get_db_block] getInsts]]
    set net [clock_buffer BUFx4_ASAP7_75t_R $name [$iterm getNet] {*}[$inst getLocation]]
    $iterm disconnect
    $iterm connect $net
  }
}

# Measure each slice's registers against the register mean
# The offset is the mean of the slow and fast corners, because the slices' inner trees and the
# top's tree scale apart between corners and one balance has to serve both.
proc slice_offsets {insertion} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name latencies means
  set offsets {}
  for {set index 0} {$index < 8} {incr index} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins u_slice$index/clk] vertices] 0] rise]
    set sum 0.0
    foreach corner {slow fast} {
      set sum [expr {$sum + [dict get $arrival clk $corner] * 1e12 + [dict get $insertion $corner] \
        - [dict get $means $corner] * 1e12}]
    }
    lappend offsets [expr {$sum / 2}]
  }
  return $offsets
}

# Hang the slices on a branch of their own
# A root buffer beside the clock pin feeds one buffer per column under the south slice, and that
# feeds a leaf buffer beside each slice's clock pin. The runs to the columns take a repeater every
# 75 um, because with one repeater halfway the run to column 3 slewed 640 ps at global routing.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_net [[$block findBTerm clk] getNet]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set root_x [$pin_box xMin]
set slice_net [clock_buffer BUFx16f_ASAP7_75t_R clkbuf_slice_root $port_net $root_x $row_height]
set leaf_buffers {}
for {set column 0} {$column < 4} {incr column} {
  set south [$block findInst u_slice[expr {2 * $column}]]
  set clock_x [[[$south findITerm clk] getBBox] xMin]
  set y [expr {[[$south getBBox] yMin] - 4 * $row_height}]
  set feed $slice_net
  set span [expr {abs($clock_x - $root_x) + $y - $row_height}]
  set hops [expr {int(ceil($span / (75.0 * [$block getDbUnitsPerMicron])))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set feed [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_slice_repeater${column}_$hop $feed \
      [expr {$root_x + ($clock_x - $root_x) * $hop / $hops}] [expr {$row_height + ($y - $row_height) * $hop / $hops}]]
  }
  set column_net [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_slice_column$column $feed $clock_x $y]
  foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set slice [$block findInst u_slice$index]
    set clock_pin [$slice findITerm clk]
    set pin_y [[$clock_pin getBBox] yMin]
    set slice_box [$slice getBBox]
    if {$pin_y - [$slice_box yMin] < [$slice_box yMax] - $pin_y} {
      set leaf_y [expr {[$slice_box yMin] - 2 * $row_height}]
    } else {
      set leaf_y [expr {[$slice_box yMax] + $row_height}]
    }
    set leaf_net [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_slice_leaf$index $column_net \
      [[$clock_pin getBBox] xMin] $leaf_y]
    $clock_pin connect $leaf_net
    lappend leaf_buffers [$block findInst clkbuf_slice_leaf$index]
  }
}
set offsets [slice_offsets $insertion]
puts "Clock tree: slices [lmap offset $offsets {format %+.1f $offset}] ps from the register mean"

# Delay the register tree while a slice is late
# The register tree moves behind a buffer of its own, and delay buffers go in front of it one at
# a time until the latest slice is within 10 ps.
if {[tcl::mathfunc::max {*}$offsets] > 10.0} {
  set register_net [clock_buffer BUFx16f_ASAP7_75t_R clkbuf_register_root $port_net $root_x [expr {2 * $row_height}]]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $register_net
  }
  set register_root [$block findInst clkbuf_register_root]
  set offsets [slice_offsets $insertion]
  for {set step 0} {$step < 40 && [tcl::mathfunc::max {*}$offsets] > 10.0} {incr step} {
    delay_input $register_root 1 clkbuf_register_delay
    set offsets [slice_offsets $insertion]
  }
  puts "Clock tree: after $step register delay buffers, slices [lmap offset $offsets {format %+.1f $offset}] ps"
}

# Delay each early slice
# Each round adds one delay buffer in front of every leaf that is still more than 10 ps early.
for {set step 0} {$step < 40} {incr step} {
  set early 0
  foreach inst $leaf_buffers offset $offsets {
    if {$offset < -10.0} {
      delay_input $inst 1 clkbuf_slice_delay
      incr early
    }
  }
  if {$early == 0} {
    break
  }
  set offsets [slice_offsets $insertion]
}
puts "Clock tree: after $step rounds of slice delay buffers, slices [lmap offset $offsets {format %+.1f $offset}] ps"

# Report the slice clock balance
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name latencies means
dict for {corner mean} $means {
  puts [format "Clock tree: mean register clock arrival %.1f ps at %s" [expr {$mean * 1e12}] $corner]
}
for {set index 0} {$index < 8} {incr index} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins u_slice$index/clk] vertices] 0] rise]
  set report {}
  dict for {corner time} [dict get $arrival clk] {
    set offset [expr {$time * 1e12 + [dict get $insertion $corner] - [dict get $means $corner] * 1e12}]
    lappend report [format "pin %.1f ps, registers %+.1f ps from the mean at %s" [expr {$time * 1e12}] $offset $corner]
  }
  puts "Clock tree: u_slice$index [join $report {; }]"
}

# Order the top's scan chains by clock leaf
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
order_scan_chains $block

# Read the constraints again for the final tree
read_sdc $::env(ENGINE_SDC_FILE)
estimate_parasitics -placement

# Keep hold buffers off the crossings
# A pclk flop that feeds a synchronizer also feeds its own enable mux, and the 300 ps hold
# uncertainty of pclk puts a string of hold buffers on its output net, which then lies in the
# crossing's bounded path too. Every net from such a flop or held word to the core side is marked
# dont_touch, so that hold buffers go on the far side of the split.
proc crossing_nets {pin} {
  set nets {}
  set net [$pin getNet]
  while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

# Follow a held word's output through buffers and inverters
proc held_nets {inst} {
  set nets {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isSequential]} {
        continue
      }
      set inputs 0
      foreach pin [$load getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          incr inputs
        }
      }
      if {$inputs == 1} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return $nets
}

set protected {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  if {[string match "*u_*sync/stage1*" $name]} {
    set nets [crossing_nets [$inst findITerm D]]
  } elseif {[string match "u_apb_frontend/held_*" $name] && [[$inst getMaster] isSequential]} {
    set nets [held_nets $inst]
  }
  foreach net $nets {
    if {[lsearch -exact $protected $net] < 0} {
      lappend protected $net
    }
  }
}
# Give the scan inputs on those nets a buffer of their own
# The timer checks hold at a scan input in the functional mode too, with the 300 ps of pclk, and
# the buffer moves that repair off the crossing net.
set scan_taps 0
foreach net $protected {
  set scan_inputs {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs $iterm
    }
  }
  foreach iterm $scan_inputs {
    set name scan_tap_$scan_taps
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    $tap setLocation {*}[[$iterm getInst] getLocation]
    $tap setPlacementStatus PLACED
    incr scan_taps
  }
}

foreach net $protected {
  $net setDoNotTouch 1
}
puts "Clock tree: [llength $protected] crossing nets kept free of hold buffers, $scan_taps scan inputs moved behind a buffer"
estimate_parasitics -placement

# Repair the nets over a slew threshold
# The placement's repair ran before the chains were ordered by clock leaf and before the scan
# inputs above took their buffers. After them the clocked top had 34 pins over the library's
# 320 ps (a read-index flop driving 251 um at 1,018 ps, scan inputs driving about 220 um from their
# ports) besides 780 slice input pins over the 80 ps that the slice views hold their inputs to. A
# repair of every miss met the slice pins' limit too, with 824 buffers, and overflowed M6 at global
# route (top slew trial 1), so only the nets with a pin over ENGINE_CTS_SLEW_REPAIR ps (0 for off)
# are repaired here, to that slew as the design's limit for this repair, with every other net
# held; the library's 320 ps is then the design's limit again. Top route 8 was built without it;
# top slew trial 2 judged 320 ps at global route, and trial 3 256 ps, which takes in the version
# counters' read-select tree (an INVx1 at 316 ps on placement estimates, route 8's worst setup
# path once routed).
source $::env(PROJECT_ROOT)/flow/engine/slew_report.tcl
set threshold $::env(ENGINE_CTS_SLEW_REPAIR)
if { ![string is double -strict $threshold] || $threshold < 0 || $threshold > 320 } {
  utl::error FLW 944 "ENGINE_CTS_SLEW_REPAIR is $threshold, not 0 or a slew in ps up to 320"
}
if { $threshold > 0 } {
  set_max_transition $threshold [current_design]
  set slow_nets [dict create]
  foreach violator [engine_slew_violators] {
    lassign $violator pin limit slew
    if { $slew > $threshold } {
      set name [engine_slew_net $pin]
      if { $name eq "" || [$block findNet $name] eq "NULL" } {
        utl::error FLW 945 "slew repair: no net found for $pin"
      }
      dict set slow_nets $name 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if { ![dict exists $slow_nets [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "Clock tree: slew repair on the [dict size $slow_nets] nets with a pin over $threshold ps, [llength $held] nets held"
  repair_design -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  set_max_transition 320 [current_design]
  estimate_parasitics -placement
}

# Free the delay cells for hold repair
# The platform's list bars every xp cell and with them the HB delay cells, so hold repair strung
# BUFx2 cells instead, about ten on every path that needs the 300 ps of pclk.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells

# Repair setup and hold
repair_timing_helper

# Repair hold in scan shift
# The functional constraints hold scan_en low, so the chain links get their hold repair here, with
# the crossing nets released so that buffers can sit at the scan inputs that need them.
foreach net $protected {
  $net setDoNotTouch 0
}
read_sdc $::env(ENGINE_SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $protected {
  $net setDoNotTouch 1
}
set_dont_use $delay_cells
read_sdc $::env(ENGINE_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose

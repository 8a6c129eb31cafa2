# Slice floorplan and scan check

set results $::env(SLICE_RESULTS)
set config flow/slice/config.mk
if { [info exists ::env(SLICE_CONFIG)] } {
  set config $::env(SLICE_CONFIG)
}

# Targets
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 1.8
set aspect_tolerance 0.05
set target_channel 8.0
set channel_tolerance 0.5
set keepout 1.0
set north_gap 2.16
set chain_count 4
set slvt_limit 35.0
set top_layer M6
set pin_layers {M5}
set macro_plan {
  {u_transit0 MY} {u_transit1 R0} {u_transit2 MY} {u_transit3 R0}
  {u_bucket R0} {u_spill0 MY} {u_spill1 R0}
}
set channel_pairs {{u_transit0 u_transit1} {u_transit2 u_transit3} {u_spill0 u_spill1}}
set port_order {
  req_valid req_data res_valid res_data
  bcast_version bcast_oldest bcast_bucket_valid bcast_bucket_index bcast_bucket_current
  bcast_bucket_previous bcast_bucket_stamp bcast_stat_select bcast_inject bcast_scrub_enable
  event_valid event_version scrub_done scrub_version scrub_oldest init_done stat_data
  clk rst scan_en scan_in scan_out
}

set failures 0
proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um { value } {
  return [format %.3f [expr { $value / 1000.0 }]]
}

# Read the floorplan and the placed database
foreach name {2_floorplan.odb 3_place.odb} {
  if { ![file exists $results/$name] } {
    puts "FAIL  $results/$name is missing"
    exit 1
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
read_db $results/3_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if { $dbu != 1000 } {
  puts "FAIL  database units are $dbu a micron, 1000 expected"
  exit 1
}
if { [info exists ::env(SLICE_MUTATION)] } {
  puts "Applying $::env(SLICE_MUTATION)"
  source $::env(SLICE_MUTATION)
}

# Read the flow settings
set settings {}
set stream [open $config]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream
proc setting { key } {
  global settings
  if { ![dict exists $settings $key] } {
    return ""
  }
  return [dict get $settings $key]
}

puts "Checking utilization and outline"

# Starting utilization over the floorplan's core, taps and endcaps aside
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if { [string match "TAPCELL*" [$master getName]] } {
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set core [$floorplan getCoreArea]
set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
check { abs($utilization - $target_utilization) <= $utilization_tolerance } \
  "starting utilization [format %.1f $utilization]% (target $target_utilization +/- $utilization_tolerance)"
check { [setting SLICE_UTILIZATION] == $target_utilization } \
  "flow sizes the core for [setting SLICE_UTILIZATION]%"

# Aspect ratio of core and die
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr { double([$core dx]) / [$core dy] }]
check { abs($aspect - $target_aspect) <= $aspect_tolerance } \
  "core [um [$core dx]] x [um [$core dy]] um, aspect [format %.3f $aspect] (target $target_aspect +/- $aspect_tolerance)"
puts "      die [um [$die dx]] x [um [$die dy]] um"

puts "Checking macros"

# Find the macros by name
set macros {}
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
check { $macro_count == [llength $macro_plan] } "$macro_count macros, [llength $macro_plan] planned"
foreach entry $macro_plan {
  lassign $entry name orientation
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*${name}*u_macro" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    check 0 "[llength $found] macros match ${name}/u_macro"
    continue
  }
  dict set macros $name [lindex $found 0]
}

# Orientation, order, north edge and grid
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set previous_x -1
foreach entry $macro_plan {
  lassign $entry name orientation
  if { ![dict exists $macros $name] } {
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  check { [$inst getOrient] eq $orientation } "$name is [$inst getOrient], planned $orientation"
  check { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } "$name is fixed ([$inst getPlacementStatus])"
  check { [$box xMin] > $previous_x } "$name lies east of the macro before it"
  set previous_x [$box xMin]
  check { [$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] <= $north_gap * $dbu } \
    "$name ends [um [expr { [$core yMax] - [$box yMax] }]] um below the north edge"
  check { ([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0 } \
    "$name at [um [$box xMin]] [um [$box yMin]] is on the placement grid"
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [lsearch -exact -integer -sorted $m4_tracks [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]] < 0 } {
      incr off_track
    }
  }
  check { $off_track == 0 } "$name has $off_track pins off the M4 tracks"
}

# Pin edges face a shared channel
proc pin_side { inst } {
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box xMax] < $middle } {
      incr west
    } else {
      incr east
    }
  }
  if { $west > 0 && $east == 0 } {
    return west
  } elseif { $east > 0 && $west == 0 } {
    return east
  }
  return mixed
}

foreach pair $channel_pairs {
  lassign $pair west_name east_name
  if { ![dict exists $macros $west_name] || ![dict exists $macros $east_name] } {
    continue
  }
  set west [dict get $macros $west_name]
  set east [dict get $macros $east_name]
  check { [pin_side $west] eq "east" && [pin_side $east] eq "west" } \
    "$west_name pins face [pin_side $west], $east_name pins face [pin_side $east]"
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set width [expr { ($x1 - $x0) / double($dbu) }]
  check { abs($width - $target_channel) <= $channel_tolerance } \
    "channel $west_name|$east_name is [format %.3f $width] um (target $target_channel +/- $channel_tolerance)"
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if { [$blockage isSoft] && [$blockage_box xMin] <= $x0 && [$blockage_box xMax] >= $x1 } {
      set covered 1
    }
  }
  check { $covered } "channel $west_name|$east_name has a soft placement blockage"
}

puts "Checking keep-outs"

# No row and no cell within the keep-out of a macro
set keepout_dbu [expr { round($keepout * $dbu) }]
set keepouts {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend keepouts [list $name [expr { [$box xMin] - $keepout_dbu }] [expr { [$box yMin] - $keepout_dbu }] \
    [expr { [$box xMax] + $keepout_dbu }] [expr { [$box yMax] + $keepout_dbu }]]
}
proc inside_keepout { box keepouts } {
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      return $name
    }
  }
  return ""
}
set rows_inside 0
foreach row [$block getRows] {
  if { [inside_keepout [$row getBBox] $keepouts] ne "" } {
    incr rows_inside
  }
}
check { $rows_inside == 0 } "$rows_inside rows within $keepout um of a macro"
set cells_inside 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  if { [inside_keepout [$inst getBBox] $keepouts] ne "" } {
    incr cells_inside
  }
}
check { $cells_inside == 0 } "$cells_inside cells within $keepout um of a macro"

puts "Checking pins"

# Every signal port on the south edge, on an allowed layer
set signal_pins {}
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    puts "      [$bterm getName] has [llength $pins] pins"
    incr misplaced
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if { [$box yMin] != [$die yMin] || $layer ni $pin_layers } {
    puts "      [$bterm getName] is on $layer at [um [$box xMin]] [um [$box yMin]]"
    incr misplaced
    continue
  }
  lappend signal_pins [list [$box xMin] [$bterm getName]]
}
check { $misplaced == 0 } "$misplaced ports off the south edge or off [join $pin_layers /]"

# West to east in the interface order, each bus from bit 0
set expected {}
foreach port $port_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name eq $port } {
      lappend bits [list -1 $name]
    } elseif { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $port } {
      lappend bits [list $bit $name]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend expected [lindex $bit 1]
  }
}
set placed_order [lmap item [lsort -integer -index 0 $signal_pins] { lindex $item 1 }]
set first_wrong -1
for { set i 0 } { $i < max([llength $expected], [llength $placed_order]) } { incr i } {
  if { [lindex $expected $i] ne [lindex $placed_order $i] } {
    set first_wrong $i
    break
  }
}
if { $first_wrong < 0 } {
  check 1 "[llength $placed_order] ports west to east in the interface order"
} else {
  check 0 "port order differs at position $first_wrong:\
    [lindex $placed_order $first_wrong] where [lindex $expected $first_wrong] belongs"
}

puts "Checking routing layers"

# Signals end on M6, and so do the supply pins
check { [setting MAX_ROUTING_LAYER] eq $top_layer } "flow routes signals up to [setting MAX_ROUTING_LAYER]"
check { [setting MIN_ROUTING_LAYER] in {M1 M2} } "flow routes signals from [setting MIN_ROUTING_LAYER]"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if { $layer == "NULL" } {
        continue
      }
      if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
check { $above == 0 } "$above supply shapes above $top_layer"
set supply_pin_layers [lsort -unique $supply_pin_layers]
check { $supply_pin_layers eq $top_layer } "supply pins on [join $supply_pin_layers /]"

puts "Checking scan"

proc is_buffer { inst } {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc is_flop { master } {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Loads of a net through buffers: scan inputs of flops and scan output ports
proc scan_loads { net } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# Driver of a net through buffers
proc source_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set flops {}
set plain 0
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match "TAPCELL*" [$master getName]] } {
    continue
  }
  incr logic_cells
  if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
    incr slvt
  }
  if { [is_flop $master] } {
    if { [string match "SDFH*" [$master getName]] } {
      lappend flops $inst
    } else {
      incr plain
    }
  }
}
set floorplan_flops 0
foreach inst [$floorplan getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    incr floorplan_flops
  }
}
puts "      $floorplan_flops scan flops at the floorplan, [llength $flops] after placement"
check { $plain == 0 && [llength $flops] > 0 } "$plain flops without scan, [llength $flops] scan flops"

set unenabled 0
foreach inst $flops {
  if { [source_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
    incr unenabled
  }
}
check { $unenabled == 0 } "$unenabled scan flops whose SE is not driven from scan_en"

# Walk each chain from its scan input to its scan output
set on_chain {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    check 0 "scan_in\[$chain\] is missing"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set last ""
  set ending ""
  while { 1 } {
    if { [llength $loads] != 1 } {
      set ending "a fork into [llength $loads] loads after [expr { $last eq {} ? {the port} : [$last getName] }]"
      break
    }
    lassign [lindex $loads 0] kind target
    if { $kind eq "port" } {
      set ending $target
      break
    }
    if { [dict exists $on_chain [$target getName]] } {
      set ending "a loop at [$target getName]"
      break
    }
    dict set on_chain [$target getName] $chain
    incr length
    set last $target
    set loads [scan_loads [[$target findITerm QN] getNet]]
  }
  check { $ending eq "scan_out\[$chain\]" && $length > 0 } "chain $chain: $length flops, ends at $ending"
  if { $last ne "" } {
    check { ![string match "*sync*stage1*" [$last getName]] } \
      "chain $chain does not end on a synchronizer's first stage ([$last getName])"
  }
}
check { [dict size $on_chain] == [llength $flops] } \
  "[dict size $on_chain] of [llength $flops] scan flops are on the $chain_count chains"

puts "Checking threshold voltages"

# SLVT share of the logic cells
set slvt_share [expr { $logic_cells ? 100.0 * $slvt / $logic_cells : 100.0 }]
check { $slvt_share < $slvt_limit } "SLVT is [format %.1f $slvt_share]% of $logic_cells cells (limit $slvt_limit%)"

if { $failures > 0 } {
  puts "CHECK FAIL: $failures failed"
  exit 1
}
puts "CHECK PASS"
exit 0

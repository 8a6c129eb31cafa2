# Top scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driven_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Order flops in columns of equal width, alternating south and north
proc serpentine {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    lappend keyed [list [expr {$x / $column_width}] $y $inst]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set members [lsearch -all -inline -integer -index 0 $keyed $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Move a synchronizer's first stage off the end of a chain
proc safe_end {order} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match "*u_*sync*stage1*" [[lindex $order $end] getName]]} {
    incr end -1
  }
  return [concat [lreplace $order $end $end] [list [lindex $order $end]]]
}

# Connect one chain between its ports
proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set core [$block getCoreArea]

  # Buffer the chain input
  set input_net [$scan_in getNet]
  set loads [$input_net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer_master} {
    set previous [driven_net [[lindex $loads 0] getInst]]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    lassign [flop_centre [lindex $order 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 940 "scan_in\[$chain\] already drives [llength $loads] pins"
  }

  # Thread the flops
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [driven_net $inst]
  }

  # Drive the chain output in place of its tie
  set output_net [$scan_out getNet]
  set driver [[$output_net getFirstOutput] getInst]
  set driver_name [[$driver getMaster] getName]
  if {[$driver getMaster] eq $buffer_master || [string match "BUF*" $driver_name]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[$tie_net getFirstOutput] getInst]
      if {[string match "TIELO*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } elseif {[string match "TIELO*" $driver_name]} {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [flop_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 941 "scan_out\[$chain\] is driven by $driver_name"
  }
  puts "Scan stitching: chain $chain has [llength $order] flops, from [[lindex $order 0] getName]\
    to [[lindex $order end] getName]"
}

# Collect the top's scan flops by clock
proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [domain_flops clk]
set apb_flops [domain_flops pclk]
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr plain
  }
}
if {$plain != [llength $core_flops] + [llength $apb_flops]} {
  utl::error FLW 942 "$plain scan flops, of which [llength $core_flops] on clk and [llength $apb_flops] on pclk"
}
puts "Scan stitching: [llength $core_flops] core flops, [llength $apb_flops] APB flops"

# Split the core flops at the median x into chains 8 and 9
# Each chain stays in one clock domain, so no lockup latch is needed.
set keyed [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [flop_centre $inst] 0] $inst}]]
set half [expr {[llength $keyed] / 2}]
set column_width [expr {round(4.32 * $dbu)}]
stitch_chain 8 [safe_end [serpentine [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}] $column_width]]
stitch_chain 9 [safe_end [serpentine [lmap item [lrange $keyed $half end] {lindex $item 1}] $column_width]]
stitch_chain 10 [safe_end [serpentine $apb_flops $column_width]]
puts "Scan stitching: done"

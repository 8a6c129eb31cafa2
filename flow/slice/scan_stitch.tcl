# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set strip_height [expr { round(2.16 * $dbu) }]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 911 "[$inst getName] has no output"
}

# Order one column of flops in strips, alternating direction, south to north or back
proc serpentine { flops strip_height upward } {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set strip [expr { $y / $strip_height }]
    lappend keyed [list $strip $x $inst]
  }
  set order {}
  set strips [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if { !$upward } {
    set strips [lreverse $strips]
  }
  set forward 1
  foreach strip $strips {
    set row [lsearch -all -inline -integer -index 0 $keyed $strip]
    set row [lsort -integer -index 1 [expr { $forward ? "-increasing" : "-decreasing" }] $row]
    foreach item $row {
      lappend order [lindex $item 2]
    }
    set forward [expr { !$forward }]
  }
  return $order
}

proc is_first_sync_stage { inst } {
  return [string match "*sync*stage1*" [$inst getName]]
}

# Collect the scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    lassign [center $inst] x y
    lappend flops [list $x $inst]
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 912 "only [llength $flops] scan flops to stitch"
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
puts "Scan stitching: [llength $flops] flops in $chain_count chains"

# Cut the die into bands of equal count, and run each chain up the band's west half
# and back down its east half, so that both of its ends lie near the south edge.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * [llength $flops] / $chain_count }]
  set last [expr { ($chain + 1) * [llength $flops] / $chain_count - 1 }]
  set band [lrange $flops $first $last]
  set half [expr { [llength $band] / 2 }]
  set order [concat \
    [serpentine [lrange $band 0 [expr { $half - 1 }]] $strip_height 1] \
    [serpentine [lrange $band $half end] $strip_height 0]]

  # A chain must not end on the first stage of a synchronizer
  set end [expr { [llength $order] - 1 }]
  while { $end > 0 && [is_first_sync_stage [lindex $order $end]] } {
    incr end -1
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Buffer the scan input port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq [$buffer_master getName] } {
    set previous_net [output_net [[lindex $loads 0] getInst]]
  } elseif { [llength $loads] == 0 } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous_net
    set pin_box [$scan_in getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 913 "scan_in\[$chain\] already drives [llength $loads] pins"
  }

  # Thread the flops
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
  }

  # Drive the scan output port through a buffer in place of its tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  if { $driver == "NULL" } {
    utl::error FLW 914 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if { [$driver_inst getMaster] == $buffer_master } {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $previous_net
    set tie [$tie_net getFirstOutput]
    if { [llength [$tie_net getITerms]] == 1 && [string match "TIELO*" [[[$tie getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } elseif { [string match "TIELO*" [[$driver_inst getMaster] getName]] } {
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 915 "scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName]"
  }
  puts "Scan stitching: chain $chain has [llength $order] flops, from [[lindex $order 0] getName]\
    to [[lindex $order end] getName]"
}
puts "Scan stitching: done"

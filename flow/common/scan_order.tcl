# Scan chain order by clock leaf

proc is_register { inst } {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_source { inst } {
  set net [[$inst findITerm SI] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return {}
    }
    set driver_inst [$driver getInst]
    if { [is_register $driver_inst] } {
      return [list flop $driver_inst]
    }
    if { ![string match "BUF*" [[$driver_inst getMaster] getName]] } {
      return {}
    }
    set net [input_net $driver_inst]
  }
  return {}
}

proc remove_unloaded_buffers { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![string match "BUF*" [[$inst getMaster] getName]] } {
      return
    }
    set upstream [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Find the input of the farthest buffer on the scan output's own path
proc chain_tail { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    return {}
  }
  set net [$bterm getNet]
  set tail {}
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [is_register $inst] || ![string match "BUF*" [[$inst getMaster] getName]] } {
      break
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } {
      break
    }
  }
  return $tail
}

# Record the net on every input pin other than the scan inputs
proc input_connections { block } {
  set connections {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] != "NULL" } {
        dict set connections "[$inst getName] [[$iterm getMTerm] getName]" [[$iterm getNet] getName]
      }
    }
  }
  return $connections
}

# Order each scan chain by clock leaf
# The chains were stitched by location before the tree existed, so neighbours often sat on
# different leaves and the shift paths took most of the hold buffers. Each chain keeps its flops
# and its ends, and the flops of one leaf become neighbours, in their old order.
proc order_scan_chains { block } {
  set before [input_connections $block]
  set successor {}
  set chain_heads {}
  foreach inst [$block getInsts] {
    if { ![is_register $inst] } {
      continue
    }
    lassign [scan_source $inst] kind source
    if { $kind eq "flop" } {
      dict set successor [$source getName] $inst
    } elseif { $kind eq "port" && [string match "scan_in*" $source] } {
      dict set chain_heads $source $inst
    } else {
      utl::error FLW 922 "scan input of [$inst getName] does not trace to a flop or a scan input"
    }
  }

  dict for {port head} $chain_heads {
    set order [list $head]
    while { [dict exists $successor [[lindex $order end] getName]] } {
      lappend order [dict get $successor [[lindex $order end] getName]]
    }

    # Rank each leaf by the mean position of its flops
    set positions {}
    set index 0
    foreach inst $order {
      dict lappend positions [[[$inst findITerm CLK] getNet] getName] $index
      incr index
    }
    set keyed {}
    set index 0
    foreach inst $order {
      set members [dict get $positions [[[$inst findITerm CLK] getNet] getName]]
      set rank [expr { [tcl::mathop::+ {*}$members] / double([llength $members]) }]
      lappend keyed [list $rank $index $inst]
      incr index
    }
    set new_order [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    # Keep the chain from ending on a synchronizer's first stage
    set end [expr { [llength $new_order] - 1 }]
    while { $end > 0 && [string match "*sync*stage1*" [[lindex $new_order $end] getName]] } {
      incr end -1
    }
    set new_order [concat [lreplace $new_order $end $end] [list [lindex $new_order $end]]]

    # Find the chain's ends
    # The tail is the input of the farthest buffer that feeds only the scan output. Repair may
    # have put repeaters on the old last flop's output that also drive functional loads, and
    # those must stay where they are.
    set head_net [[$head findITerm SI] getNet]
    set tail [chain_tail $block [string map {scan_in scan_out} $port]]
    if { $tail == {} } {
      utl::error FLW 923 "the chain from $port has no buffer in front of its scan output"
    }

    # Restitch the scan inputs and move the tail
    set changes_before 0
    set changes_after 0
    for { set i 1 } { $i < [llength $order] } { incr i } {
      if { [[[lindex $order $i] findITerm CLK] getNet] != [[[lindex $order [expr { $i - 1 }]] findITerm CLK] getNet] } {
        incr changes_before
      }
      if { [[[lindex $new_order $i] findITerm CLK] getNet] != [[[lindex $new_order [expr { $i - 1 }]] findITerm CLK] getNet] } {
        incr changes_after
      }
    }
    set stale {}
    set previous_net $head_net
    foreach inst $new_order {
      set scan_pin [$inst findITerm SI]
      set old_net [$scan_pin getNet]
      if { $old_net != $previous_net } {
        $scan_pin disconnect
        $scan_pin connect $previous_net
        lappend stale [$old_net getName]
      }
      set previous_net [[$inst findITerm QN] getNet]
    }
    if { [$tail getNet] != $previous_net } {
      lappend stale [[$tail getNet] getName]
      $tail disconnect
      $tail connect $previous_net
    }
    foreach name [lsort -unique $stale] {
      set net [$block findNet $name]
      if { $net != "NULL" } {
        remove_unloaded_buffers $net
      }
    }
    puts "Scan chains: $port has [llength $new_order] flops, leaf changes $changes_before before and\
      $changes_after after, last [[lindex $new_order end] getName]"
  }

  # Plant a fault when the check itself is tested
  if { [info exists ::env(SCAN_ORDER_FAULT)] } {
    source $::env(SCAN_ORDER_FAULT)
  }

  # Check that only scan inputs and the chain tails moved
  set tails {}
  dict for {port head} $chain_heads {
    set tail [chain_tail $block [string map {scan_in scan_out} $port]]
    lappend tails "[[$tail getInst] getName] [[$tail getMTerm] getName]"
  }
  set after [input_connections $block]
  set changed 0
  dict for {pin net} $before {
    if { [dict exists $after $pin] && [dict get $after $pin] ne $net && [lsearch -exact $tails $pin] < 0 } {
      puts "Scan chains: $pin moved from $net to [dict get $after $pin]"
      incr changed
    }
  }
  if { $changed } {
    utl::error FLW 925 "the chain order moved $changed functional input pins"
  }
  puts "Scan chains: no functional input moved"
}

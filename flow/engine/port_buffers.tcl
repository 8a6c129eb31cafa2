# Port buffers in the band

# Buffer the ports with the flow's own cell choice
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Add each buffer under a band box to that band's group
# Global placement keeps ungrouped cells out of the band, which would move the buffers of pins under the
# band tens of microns from their pins.
set joined 0
set buffers 0
foreach inst [lrange [$block getInsts] $before end] {
  incr buffers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      continue
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && [$inst getGroup] eq "NULL"} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
        }
      }
    }
  }
}
puts "Port buffers: $joined of $buffers joined the band groups"

# Slice power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the slice's supply pins; the top lands on them from M7.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Feed the macro clock buffers
# Each register file's clock buffer sits on the row ends beside its pins, up to 4.5 um from the
# nearest strap, and the 18 nm rails between dropped 2 mV. One more strap pair runs under it.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set x [expr { [$box xMax] + round(1.4 * $dbu) }]
  } else {
    set x [expr { [$box xMin] - round(1.7 * $dbu) }]
  }
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr { ($x - $core_x) / double($dbu) }] -number_of_straps 1
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Register file grid
# Each register file draws about 7 mW, which one core M5 strap pair at 5.4 um cannot carry
# within the drop budget. Its grid has its own M5 straps at a quarter of that pitch, which drop
# onto its M4 supply stripes and rise to the core's M6 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

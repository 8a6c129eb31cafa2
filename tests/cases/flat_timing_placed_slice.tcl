# Placed slice netlist and parasitics

# Read the cells, the register file and the placed slice
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_lib/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib.gz
  }
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit_lib/fakeregfile_128x64.lib
read_db $::env(FAULT_SOURCE_DB)
puts "placed-slice: read $::env(FAULT_SOURCE_DB)"

# Write the netlist without tap cells, and the parasitics estimated from placement
# Flat timing reads these in place of the routed netlist and SPEF, which a clone in CI does not
# have.
file mkdir [file dirname $::env(FAULT_NETLIST)] [file dirname $::env(FAULT_SPEF)]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap term [$master getMTerms] {$term getSigType}]
    set signals [lsearch -all -not -regexp $types {POWER|GROUND}]
    if {[llength $signals] == 0 && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FAULT_NETLIST)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FAULT_SPEF)
puts "placed-slice: wrote $::env(FAULT_NETLIST) and $::env(FAULT_SPEF)"

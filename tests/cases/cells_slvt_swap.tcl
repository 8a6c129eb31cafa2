# Deliberate test fault: SLVT slice database

# Swap two of every three RVT and LVT cells of a copy of the slice to their SLVT twins, so
# that the SLVT share is far over its limit, and write the copy for the cell check.
set source $::env(FAULT_SOURCE_DB)
set target $::env(FAULT_TARGET_DB)
read_db $source
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr seen
  if {$seen % 3 == 0} {
    continue
  }
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && $twin ne ""} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped of $seen RVT and LVT cells to SLVT"
file mkdir [file dirname $target]
write_db $target

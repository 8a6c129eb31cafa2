# Transit engine layout picture

read_db $::env(IMAGE_DB)

# Drop the supply straps and pins from this session
# The batch renderer shows every layer, and the M7 to M9 straps would hide the cells and slices.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Write a pixel for every 0.2 um, since the renderer skips cells smaller than a pixel
# IMAGE_AREA (x0 y0 x1 y1 in um) draws a part of the die only.
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  save_image -resolution 0.2 -area $::env(IMAGE_AREA) $::env(IMAGE_PNG)
} else {
  save_image -resolution 0.2 $::env(IMAGE_PNG)
}
if {![file exists $::env(IMAGE_PNG)]} {
  utl::error FLW 960 "no picture written to $::env(IMAGE_PNG)"
}
puts "Layout picture: $::env(IMAGE_PNG)"

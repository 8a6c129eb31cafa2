# Transit engine power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M8 and M9 are the supply pins and carry no signals, so both are near planes of narrow straps.
# Straps under 0.5 um wide keep the 0.04 um spacing of narrow metal. The M5 and M6 straps exist
# only where no slice blocks them, which is the strip, the channels and the margins.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 0.46 -spacing 0.62 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid top -layer M9 -width 0.46 -spacing 0.62 -pitch 2.16 -offset 0.6

# Connect the layers
# The default V6 and V8 arrays break the cut spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice grid
# Each slice's supply pins are its M6 straps, in VSS and VDD pairs every 5.4 um. The M8 pairs lie
# over them, so that every M7 strap takes the current straight up through stacked vias. A comb of
# eight M7 pairs runs over the slice's centre, where the drop analysis puts its current, and
# pairs every 10.8 um cover the rest.
# The core grid keeps 0.2 um clear of each slice's west and east edges, and pdngen ends its M8
# straps 0.24 um from them. Without the halo pdngen ended the core's M8 straps 0.031 um from the
# slice grid's M8 pairs where a V8 landing widened a strap end at the west edge of u_slice2, which
# broke the M8 spacing and the V8 enclosure rules (top routes 3 and 4). Where such an M8 end falls
# a few tens of nanometres inside an M9 strap, pdngen puts a via whose cuts are wider than the
# overlap (V8.AUX.1: with a halo of 0.5 um east of u_slice2 and u_slice3 in top route 5, with
# 0.2 um west of u_slice0 and u_slice1); no halo keeps all eight ends clear of the M9 straps, whose
# pitch is 1.08 um, so flow/engine/grid_via_cleanup.tcl removes those vias before detailed
# routing. Both grids still meet on M9.
define_pdn_grid -macro -cells transit_slice -name slice -voltage_domains CORE -halo {0.2 0 0.2 0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 62.839 \
  -number_of_straps 8 -starts_with POWER
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.6 \
  -number_of_straps 6 -starts_with POWER
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 74.0 \
  -number_of_straps 6 -starts_with POWER
add_pdn_stripe -grid slice -layer M8 -width 0.46 -spacing 0.08 -pitch 1.08 -offset 1.523 \
  -starts_with GROUND
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch {0.114 0.114}

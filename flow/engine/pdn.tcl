# Transit engine power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M8 and M9 are the supply pins. The M5 and M6 straps exist only where no slice blocks them,
# which is the strip, the channels and the margins.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 32.0 -offset 8.0

# Connect the layers
# The default V6 and V8 arrays break the cut spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop onto the slices
# Each slice's supply pins are its M6 straps, which the top's M7 straps cross.
define_pdn_grid -macro -cells transit_slice -name slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

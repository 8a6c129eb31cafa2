# Transit slice flow constraints

source [file join [file dirname [info script]] transit_slice.sdc]

# Free the scan enable
# The flow times one mode only, so it lets scan_en toggle where sign-off holds it per mode, and
# repair then also sees the hold of the shift paths. A shift cycle lasts five core cycles, so
# setup from scan_en is given five cycles, as in the shift mode.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]

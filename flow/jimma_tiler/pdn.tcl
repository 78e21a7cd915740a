# jimma_tiler power grid

# The top's own rows get M1 and M2 rails with M5 and M6 straps, as in the
# slice. M7 straps run north to south over the whole die, the slices
# included, and join each slice's M6 supply pins. They are also the top's
# supply pins. The buffer macros have their supplies on M4 and join the M5
# straps that cross them.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between M6 and M7 at the default pitch stand 34 nm apart, closer than
# the 45 nm that the rules allow, so their cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells tiler_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

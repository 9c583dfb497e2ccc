read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# block grid
# M8 and M9 repeat the chip grid at its 10 um pitch, so one analysis covers the path from
# the bumps down to the cells, and M9 carries the block's supply pins.
define_pdn_grid -name block -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Default via arrays break the deck's cut spacing above M6, so V6 and V8 get wider cut
# pitches.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macro pins
# The block's M5 straps run across every macro and land on its M4 supply rails.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 and M9 carry no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)

# Power grid
# M1 and M2 rails, an M5 and M6 mesh that crosses the macros' M4 supply pins, M7
# and M8 straps, and the block's supply pins on the M8 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins {M8}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 and V7, so their
# cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.12 0.12}

# Macros
# The core grid's M5 stripes run over the macros, whose obstructions end at M4,
# and drop vias onto their M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

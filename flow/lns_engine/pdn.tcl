# lns_engine power grid: spine rails and straps, M7 over the slices, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
# Vias between M6 and M7, and between M8 and M9, get a cut pitch of their own,
# because the default arrays break the cut spacing rules of V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
# M8 and M9 carry only supply, so their straps stand one M7 pitch apart. At
# 40 um, each M8 strap between two M9 straps carried 18 mA to the slices below
# and alone dropped about 1.5% of the supply.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices bring their supply pins up on M6, joined by the M7 straps above them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {lns_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Pool SRAM supply pins are M4 bars, reached from the spine's M5 straps.
define_pdn_grid -name pool -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo $macro_halo
add_pdn_connect -grid pool -layers {M4 M5}

pdngen

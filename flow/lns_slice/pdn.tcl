# lns_slice power grid, M1 rails to M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps stand 5.4 um apart. At 10.8 um, which spared M4 tracks under the
# shallower band, the static drop reached 1.6% at the channel floors, where
# the channel buffers crowd, against the slice's 1% share.
# The offset leaves at most 4.4 um of rail beyond the last strap at the row
# ends of every channel between SRAM columns. At 0.3 um the rails of the
# channel at x = 71.9 to 87.1 um ended 30 nm into a strap, took no via
# there, and were fed from 5.4 um away (VSS drop 1.09% at its east end).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.796
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, reached from the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

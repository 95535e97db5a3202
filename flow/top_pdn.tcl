# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails under the rows, M5 straps over the logic and the SRAMs, M6 and M7
# over everything. The M7 straps are the block's supply pins. The tiles use
# M5 themselves, so their abstracts cut the top's M5 straps over them.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts are 32 nm wide and need 45 nm of spacing, which the default
# array of vias between the M6 and M7 straps breaks: 80 nm of cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# Tiles: their M5 straps are their supply pins. Over them the M6 straps
# stand at half the top's pitch, which doubles the vias down to those pins.
# At the top's pitch the static drop at the tiles' middles was 1.70% on VDD
# (run top-signoff-c).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sqrd_tile
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: M4 supply stripes, crossed by M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

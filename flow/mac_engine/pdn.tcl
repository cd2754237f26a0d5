# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 with M5 and M6 straps for the standard cells, as in the
# tile. M7 straps run over the tiles to their M6 supply pins, and an M8 and M9
# mesh carries the supply from the bump pads.
# The M9 straps alternate between the rails every 2.5 um, 1.5 um wide with the
# 1 um that the deck asks between long edges. Each rail repeats every 5 um, a
# tenth of the bump pitch, and the straps are centred on the pad columns at
# x = 25 + 50i, so every 16 um pad of either rail lies over three straps of
# its own rail and, between them, straps of the other. A pad is therefore
# drawn on the Pad layer and joins its own rail's straps through V9 cuts
# alone, since a pad drawn on M9 would short the rails. M8 has the same pitch
# and width. With one 2 um strap per rail
# every 10.8 um, pads fell on one or two straps, and the SRAM column's ground
# dropped 2.56%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.17 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.17 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6 to M7 cuts stand closer than the via spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default M8 to M9 cut arrays break the cut spacing rule in the stream-out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# TILES
# The tile's supply pins are M6 straps, joined by the core's M7 straps above.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mac_tile -halo 1.08
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins are M4 rails across their width, joined by the core's
# M5 straps that run over them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.08
add_pdn_connect -grid srams -layers {M4 M5}

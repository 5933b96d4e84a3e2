# Top power grid: rails and straps for the top's own rows, M7 straps over
# the whole die that drop onto the tiles' M6 straps, an M8 and M9 mesh, and
# M5 straps across the SRAMs' M4 supply stripes

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 straps feed the top's rows; the grid leaves them out over the
# tiles, which use both layers. The M7 straps cross every M6 strap of a tile,
# which are the tile's supply pins. M8 and M9 carry power only, and the M9
# straps are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_RAIL_STRAP_PITCH) -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_STRAP_PITCH) -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(TOP_STRAP_PITCH) -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(TOP_MESH_PITCH) -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(TOP_MESH_PITCH) -offset 4.0

# Vias between M6 and M7 and between M8 and M9 keep the wider cut pitches
# that the ASAP7 rule deck asks for; pdngen's default arrays stand too close.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
define_pdn_grid -macro -name tiles -cells dfe_lane -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Upright or mirrored, an SRAM's M4 supply stripes run east and west, so the
# grid's M5 straps cross all of them.
define_pdn_grid -macro -name srams -cells fakeram_256x128 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

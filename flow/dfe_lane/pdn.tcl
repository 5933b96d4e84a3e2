# Tile power grid: M1 and M2 rails, M5 and M6 straps, the M6 straps as the
# tile's supply pins

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The top drops its M7 straps onto the M6 straps, so the tile is fed from
# every M6 strap. With straps every 5.4 um on M5 and M6, no cell is more
# than 2.7 um of M1 and M2 rail from a via stack, which keeps the tile's
# static drop well inside its 1% share.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_M5_STRAP_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TILE_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}


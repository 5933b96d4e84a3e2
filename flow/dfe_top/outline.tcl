# Top outline from the tile's and the SRAM's sizes

set db [ord::get_db]
set tile [$db findMaster dfe_lane]
set sram [$db findMaster fakeram_256x128]
if {$tile eq "NULL" || $sram eq "NULL"} {
    error "outline: the LEF of dfe_lane or fakeram_256x128 is missing"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Grids
# Tiles stand on multiples of 0.432 um in x, where the site (0.054) and the
# M5 tracks (0.048) meet, so the tiles' pins lie on the top's tracks. In y
# every band edge is a multiple of 2.16 um, where the rows (0.27) and the M4
# tracks (0.048) meet.
set x_grid 0.432
set y_grid 2.16
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Width: the west margin with the ring root, eight tiles with plain channels
# between them, and the east margin with the ring's return
set tile_pitch [snap_up [expr {$tile_width + $::env(TOP_CHANNEL)}] $x_grid]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $::env(TOP_CHANNEL_MAX)} {
    error [format "outline: channels of %.3f um are over the %.1f um allowed" $channel $::env(TOP_CHANNEL_MAX)]
}
set west [snap_up $::env(TOP_WEST_MARGIN) $x_grid]
set row_width [expr {7 * $tile_pitch + $tile_width}]
set die_width [snap_up [expr {$west + $row_width + $::env(TOP_EAST_MARGIN)}] $x_grid]

# Height, from the south: the edge margin, the feeder strip, the tile row,
# the channel under the SRAMs, the SRAMs, the output strip and the margin
set margin $y_grid
set tile_y [expr {$margin + [snap_up $::env(TOP_FEEDER_STRIP) $y_grid]}]
set sram_y [snap_up [expr {$tile_y + $tile_height + $::env(TOP_SRAM_CHANNEL)}] $y_grid]
set output_y [snap_up [expr {$sram_y + $sram_height}] $y_grid]
set die_height [expr {$output_y + [snap_up $::env(TOP_OUTPUT_STRIP) $y_grid] + $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Band positions for floorplan.tcl
set ::env(TOP_TILE_X) $west
set ::env(TOP_TILE_PITCH) $tile_pitch
set ::env(TOP_TILE_Y) $tile_y
set ::env(TOP_SRAM_Y) $sram_y
set ::env(TOP_OUTPUT_Y) $output_y

set report [list \
    [format "tile               %.3f x %.3f um" $tile_width $tile_height] \
    [format "tile pitch         %.3f um, channels %.3f um" $tile_pitch $channel] \
    [format "tile row           x %.3f to %.3f, y %.3f to %.3f" $west [expr {$west + $row_width}] $tile_y [expr {$tile_y + $tile_height}]] \
    [format "SRAM band          y %.3f to %.3f" $sram_y [expr {$sram_y + $sram_height}]] \
    [format "output strip       y %.3f to %.3f" $output_y [expr {$die_height - $margin}]] \
    [format "die                %.3f x %.3f um" $die_width $die_height]]
puts "Top outline\n  [join $report "\n  "]"
set channel_file [open $::env(REPORTS_DIR)/outline.txt w]
puts $channel_file [join $report "\n"]
close $channel_file

# Tile outline from the scan netlist's cell area

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area as it will be once every plain flop is a scan flop
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $inst]
    if {$twin ne "NULL"} {
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core of the area expected at the end, at the utilization, 1.6 times as
# tall as wide, on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set layout_area [expr {$cell_area * $::env(TILE_LAYOUT_GROWTH)}]
set core_area [expr {$layout_area / ($::env(TILE_UTILIZATION) / 100.0)}]
set width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($width * $::env(TILE_ASPECT) / $row_height) * $row_height}]

set margin $::env(TILE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set report [list \
    [format "scan cell area     %.2f um2 (%d flops as scan flops)" $cell_area $flops] \
    [format "core               %.3f x %.3f um, %.2f um2" $width $height [expr {$width * $height}]] \
    [format "die                %s" $::env(DIE_AREA)] \
    [format "expected at the end %.2f um2" $layout_area] \
    [format "utilization        %.2f%% of the scan netlist, %.2f%% expected at the end" \
        [expr {100.0 * $cell_area / ($width * $height)}] [expr {100.0 * $layout_area / ($width * $height)}]] \
    [format "height over width  %.4f" [expr {$height / $width}]]]
puts "Tile outline\n  [join $report "\n  "]"
set channel [open $::env(REPORTS_DIR)/outline.txt w]
puts $channel [join $report "\n"]
close $channel

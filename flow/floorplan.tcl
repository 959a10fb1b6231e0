set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The floorplan step already resizes for timing, so the barred cells are set first.
set_dont_use $::env(DONT_USE_CELLS)

# AREA AFTER SCAN
# Every flop becomes its scan twin after this step, so it is counted at the twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regsub {^DFFHQNx(\d)} [$master getName] {SDFHx\1} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {$::env(CORE_WIDTH) != "" && $::env(CORE_HEIGHT) != ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
} else {
  set width [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
  set height [expr {$width * $::env(FLOORPLAN_ASPECT)}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN)
set core_llx [expr {ceil($margin / $site_width) * $site_width}]
set core_lly [expr {ceil($margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $width}]
set core_ury [expr {$core_lly + $height}]
set die_urx [expr {$core_urx + $core_llx}]
set die_ury [expr {$core_ury + $core_lly}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_urx $die_ury]

puts [format "Floorplan: cells after scan %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%% full)" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

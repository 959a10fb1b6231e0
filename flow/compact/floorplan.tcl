# OUTLINE OF THE COMPACT DERIVATIVE
# The outline is given in whole sites and rows (CORE_SITES by CORE_ROWS), not in um, so no rounding can
# grow it, and the step stops when the die would exceed DIE_AREA_LIMIT (um2) or leave the DIE_ASPECT
# window (height over width, "min max"). The margin is a whole number of sites and of rows.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
# In database units, so that sites and rows multiply exactly.
set site_width [$site getWidth]
set row_height [$site getHeight]

foreach name {CORE_SITES CORE_ROWS CORE_MARGIN DIE_AREA_LIMIT DIE_ASPECT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "floorplan: $name is not set" }
}
set sites $::env(CORE_SITES)
set rows $::env(CORE_ROWS)
set margin_sites [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($site_width) - 1e-9))}]
set margin_rows [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($row_height) - 1e-9))}]

set core_llx [expr {$margin_sites * $site_width}]
set core_lly [expr {$margin_rows * $row_height}]
set core_urx [expr {$core_llx + $sites * $site_width}]
set core_ury [expr {$core_lly + $rows * $row_height}]
set die_urx [expr {$core_urx + $core_llx}]
set die_ury [expr {$core_ury + $core_lly}]

set die_width [expr {double($die_urx) / $dbu}]
set die_height [expr {double($die_ury) / $dbu}]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_height / $die_width}]
lassign $::env(DIE_ASPECT) aspect_min aspect_max
set outline [format "%d sites by %d rows, die %.3f x %.3f um = %.1f um2, height over width %.4f" \
  $sites $rows $die_width $die_height $die_area $aspect]
if {$die_area > $::env(DIE_AREA_LIMIT)} {
  error "floorplan: $outline exceeds the die area limit of $::env(DIE_AREA_LIMIT) um2"
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error "floorplan: $outline is outside the height over width window $aspect_min to $aspect_max"
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($core_llx) / $dbu}] [expr {double($core_lly) / $dbu}] \
  [expr {double($core_urx) / $dbu}] [expr {double($core_ury) / $dbu}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

set core_area [expr {double($sites) * $site_width * $rows * $row_height / $dbu / $dbu}]
puts [format "Floorplan: %s; cells after scan %.1f um2, macros %.1f um2, core %.1f um2 (%.1f%% full)" \
  $outline $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

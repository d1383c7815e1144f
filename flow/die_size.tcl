# CORE SIZE
# The free core (core less the macro footprints) holds the synthesized cells at the
# target utilization, and the core is a rectangle at the plan's aspect ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set free_area [expr { $cell_area / $::env(TARGET_UTILIZATION) }]
set core_area [expr { $free_area + $macro_area }]
set core_width [expr { sqrt($core_area * $::env(CORE_ASPECT)) }]
set core_height [expr { $core_width / $::env(CORE_ASPECT) }]

# Snap to the site and row grid
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

set margin $::env(CORE_EDGE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

utl::info FLW 910 [format "Cells %.0f um2, free core %.0f um2, macros %.0f um2." $cell_area $free_area $macro_area]
utl::info FLW 911 [format "Core %.2f x %.2f um (%.3f mm2), die %s." $core_width $core_height \
  [expr { $core_width * $core_height / 1e6 }] $::env(DIE_AREA)]

source $::env(FLOW_DIR)/padding.tcl

# HIGH-FANOUT NETS
# Buffer trees by gain before placement, so that the placer spreads them. Left to
# repair_design after placement, the 10,000-load scan enable, reset and select nets
# become chains of 20 and more buffers and take 40 minutes.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -pre_placement -verbose

# SAMPLE RING FENCE
# Run 06 left the ring's logic in the north-east corner beside its readers, so that every
# access to the six ring macros crossed the die. The ring's cells are held to a strip along
# the middle of channel A, between the macro rows whose pins face it. At twice their area
# at the placement density (run 08) the ring's cells gathered in the middle and left both
# ends of the strip empty, closed to other cells, so the strip now has 30% to spare.
source $::env(FLOW_DIR)/floorplan_plan.tcl
proc fence_ring { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [plan_regions $block]
  lassign [dict get $regions channel_a] x1 y1 x2 y2
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [string match "u_ring/*" [$inst getName]] } {
      lappend members $inst
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set need [expr { 1.3 * $area / $::env(PLACE_DENSITY) / ($x2 - $x1) }]
  set height [expr { min($y2 - $y1, int(ceil($need / $row_height)) * $row_height) }]
  set low [expr { $y1 + (($y2 - $y1 - $height) / 2) / $row_height * $row_height }]
  set region [odb::dbRegion_create $block ring_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $low $x2 [expr { $low + $height }]
  set group [odb::dbGroup_create $region ring_fence]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 930 [format "Ring fence: %d cells, %.0f um2, strip (%.2f, %.2f) to (%.2f, %.2f)." \
    [llength $members] [expr { $area / $dbu / $dbu }] [expr { double($x1) / $dbu }] \
    [expr { double($low) / $dbu }] [expr { double($x2) / $dbu }] [expr { double($low + $height) / $dbu }]]
}
fence_ring

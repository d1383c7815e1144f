source $::env(FLOW_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
plan_make $block
set regions [plan_regions $block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]

# Pins in the given order along one edge, a fixed number of tracks apart, centred in a span
proc place_edge { block names edge layer low high pitch_tracks } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_object [[$block getTech] findLayer $layer]
  set grid [$block findTrackGrid $layer_object]
  if { $edge in {west east} } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    if { $track >= $low && $track <= $high } {
      lappend usable $track
    }
  }
  set needed [expr { ([llength $names] - 1) * $pitch_tracks + 1 }]
  if { $needed > [llength $usable] } {
    utl::error FLW 930 "[llength $names] pins do not fit on the $edge edge between [expr { $low / $dbu }] and [expr { $high / $dbu }] um."
  }
  set first [expr { ([llength $usable] - $needed) / 2 }]
  set width [expr { 2.0 * [$layer_object getWidth] / $dbu }]
  foreach name $names {
    set track [lindex $usable $first]
    switch $edge {
      west { set location [list [expr { [$die xMin] / $dbu }] [expr { $track / $dbu }]]; set size [list 1.0 $width] }
      east { set location [list [expr { [$die xMax] / $dbu }] [expr { $track / $dbu }]]; set size [list 1.0 $width] }
      south { set location [list [expr { $track / $dbu }] [expr { [$die yMin] / $dbu }]]; set size [list $width 1.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr first $pitch_tracks
  }
}

proc bus { name high } {
  set bits {}
  for { set bit $high } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# WEST EDGE: INTAKE
# The first sample of a beat feeds the coarse lane in channel B, the second only the ring in channel A
# The channel B mouth and the passage below it share these pins
lassign [dict get $regions channel_b] x1 y1 x2 y2
lassign [dict get $regions passage] passage_x1 passage_y1 passage_x2 passage_y2
set pins_b [concat in_valid in_ready [bus in_tag 4]]
for { set bit 15 } { $bit >= 0 } { incr bit -1 } {
  lappend pins_b "in_data\[$bit\]"
}
place_edge $block $pins_b west met3 $passage_y1 $y2 4
lassign [dict get $regions channel_a] x1 y1 x2 y2
set pins_a {}
for { set bit 31 } { $bit >= 16 } { incr bit -1 } {
  lappend pins_a "in_data\[$bit\]"
}
place_edge $block $pins_a west met3 $y1 $y2 4

# EAST EDGE: DESCRIPTORS
# Beside the descriptor output in the upper half of the joint estimator's region, below the flag search
lassign [dict get $regions joint] x1 y1 x2 y2
place_edge $block [concat desc_valid desc_ready [bus desc_data 63]] east met3 [expr { ($y1 + $y2) / 2 }] $y2 4

# SOUTH EDGE: REGISTER PORT, RESETS, CLOCKS AND TEST
# clk_core enters in the gap between ring1 and ring2, under the trunk up that gap
lassign [dict get $regions gap_east] x1 y1 x2 y2
set middle [expr { ($x1 + $x2) / 2 }]
place_edge $block clk_core south met2 [expr { $middle - 2000 }] [expr { $middle + 2000 }] 1
lassign [dict get $regions east] x1 y1 x2 y2
set south [concat rst_core_n rst_cfg_n clk_cfg cfg_req cfg_we [bus cfg_addr 7] [bus cfg_wdata 31] \
  cfg_ack [bus cfg_rdata 31] scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
place_edge $block $south south met2 $x1 $x2 4

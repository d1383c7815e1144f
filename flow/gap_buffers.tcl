# MIDDLE ROW CROSSINGS
# A net with its driver on one side of the middle macro row and loads on the other has only
# the west passage, the two gaps and the east column to cross by, since the SRAMs block met1 to
# met3 and leave no met4 track free. The global router does not detour such nets that far: it
# routes them over the SRAM and reports each as 40 to 60 cells of overflow (trial 49). Each
# such net gets a buffer in the crossing that costs it the least wire, and the buffer drives
# the loads on the far side, so that both halves of the net reach the buffer through the mouth
# of the crossing. The buffers are kept from later repair, which would remove them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

set middle {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {ring[3-5]/macro$} [$inst getName]] } {
    lappend middle [$inst getBBox]
  }
}
set middle [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $middle]
set row_low [[lindex $middle 0] yMin]
set row_high [[lindex $middle 0] yMax]
set row_east [[lindex $middle end] xMax]

# Crossings west to east, each as its x range and the number of nets it takes. A net track
# in four is kept for the crossing's own wiring, and half of the rest is given to crossings.
set met2_pitch [[[$block getTech] findLayer met2] getPitch]
set met4_pitch [[[$block getTech] findLayer met4] getPitch]
set tracks_per_dbu [expr { 0.8 / $met2_pitch + 0.675 / $met4_pitch }]
set crossings [list [list [$core xMin] [[lindex $middle 0] xMin]]]
set share 0.5
for { set index 1 } { $index < [llength $middle] } { incr index } {
  lappend crossings [list [[lindex $middle [expr { $index - 1 }]] xMax] [[lindex $middle $index] xMin]]
}
lappend crossings [list $row_east [expr { $row_east + 200 * $dbu }]]
set room {}
set taken {}
foreach crossing $crossings {
  lassign $crossing low high
  lappend room [expr { int($share * ($high - $low) * $tracks_per_dbu) }]
  lappend taken 0
}

# CELLS OVER THE MIDDLE ROW
# repair_design places its wire buffers on the straight line between driver and loads, often
# over an SRAM, and the legalizer then takes each to the nearer channel. Each goes now to the
# side where more of its nets' pins lie, so that the nets below see the side it will have.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $row_low || $y >= $row_high || $x < [[lindex $middle 0] xMin] || $x >= $row_east } {
    continue
  }
  set over 0
  foreach macro $middle {
    if { $x + [$master getWidth] > [$macro xMin] && $x < [$macro xMax] } {
      set over 1
    }
  }
  if { !$over } {
    continue
  }
  set north 0
  set south 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_y [lindex [[$other getInst] getLocation] 1]
      if { $other_y >= $row_high } {
        incr north
      } elseif { $other_y < $row_low } {
        incr south
      }
    }
  }
  if { $south > $north || ($south == $north && $y - $row_low < $row_high - $y) } {
    $inst setLocation $x [expr { $row_low - $row_height }]
  } else {
    $inst setLocation $x $row_high
  }
  incr moved
}

# NETS THAT CROSS
set crossing_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set terms [$net getITerms]
  if { [llength $terms] > 64 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  foreach term $terms {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver eq "" || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set driver_box [$driver getBBox]
  set driver_y [$driver_box yMin]
  set driver_side [expr { $driver_y >= $row_high ? "north" : ($driver_y < $row_low ? "south" : "middle") }]
  if { $driver_side eq "middle" || [$driver_box xMin] >= $row_east } {
    continue
  }
  set far {}
  foreach term $terms {
    if { $term eq $driver } {
      continue
    }
    set box [$term getBBox]
    set y [$box yMin]
    set side [expr { $y >= $row_high ? "north" : ($y < $row_low ? "south" : "middle") }]
    if { $side ne "middle" && $side ne $driver_side && [$box xMin] < $row_east } {
      lappend far $term
    }
  }
  if { [llength $far] > 0 } {
    lappend crossing_nets [list $net $driver $far]
  }
}

# BUFFERS
# Each net takes the crossing with room left that adds the least wire.
set count 0
set buffers {}
set stack {}
foreach crossing $crossings {
  lappend stack 0
}
foreach item $crossing_nets {
  lassign $item net driver far
  set driver_x [[$driver getBBox] xMin]
  set far_x 0.0
  foreach term $far {
    set far_x [expr { $far_x + [[$term getBBox] xMin] }]
  }
  set far_x [expr { $far_x / [llength $far] }]

  set best -1
  set best_cost inf
  for { set index 0 } { $index < [llength $crossings] } { incr index } {
    if { [lindex $taken $index] >= [lindex $room $index] } {
      continue
    }
    lassign [lindex $crossings $index] low high
    set centre [expr { ($low + $high) / 2 }]
    set cost [expr { abs($driver_x - $centre) + abs($far_x - $centre) }]
    if { $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
  }
  if { $best < 0 } {
    utl::warn FLW 981 "No crossing has room for [$net getName]."
    continue
  }
  lset taken $best [expr { [lindex $taken $best] + 1 }]

  # The gaps between the middle row's SRAMs have no rows, so a buffer for a gap stands at its
  # mouth on the driver's side. In the passage and the column they stand two rows apart from
  # the row's middle outwards.
  lassign [lindex $crossings $best] low high
  set slot [lindex $stack $best]
  lset stack $best [expr { $slot + 1 }]
  set x [expr { ($low + $high) / 2 - [$buffer_master getWidth] / 2 }]
  set x [expr { $x / $site_width * $site_width }]
  if { $best == 0 || $best == [llength $crossings] - 1 } {
    set offset [expr { (($slot + 1) / 2) * 2 * $row_height * ($slot % 2 ? 1 : -1) }]
    set y [expr { ($row_low + $row_high) / 2 + $offset }]
  } elseif { [[$driver getBBox] yMin] >= $row_high } {
    set y $row_high
  } else {
    set y [expr { $row_low - $row_height }]
  }

  set buffer [odb::dbInst_create $block $buffer_master "gap_buffer_$count"]
  set output [odb::dbNet_create $block "gap_net_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach term $far {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lappend buffers $buffer
  incr count
}
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}

set used {}
for { set index 0 } { $index < [llength $crossings] } { incr index } {
  lappend used "[lindex $taken $index]/[lindex $room $index]"
}
utl::info FLW 980 "Middle row crossings: $moved cells moved off the SRAMs, $count nets buffered in the crossings west to east ([join $used {, }])."

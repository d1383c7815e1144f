# CLOCK NETS ACROSS THE MIDDLE ROW
# The tree builder places its buffers without regard to the macro rows, so some clock nets run
# from channel A to registers north of the middle row. Routed, they go round an SRAM through a
# gap or the east column, up to 2.5 times their bounding box (run 46: 2,129 um for 856 um, 0.74 ns
# of slew at ss), while the placement estimate that the port-register balancing reads takes
# the straight way. Each such net gets a clock buffer at the far mouth of the crossing that
# adds the least wire, driving the loads beyond the row, so that both halves follow the way
# the route will take and the estimate sees it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set crossing_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

set middle {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {ring[3-5]/macro$} [$inst getName]] } {
    lappend middle [$inst getBBox]
  }
}
set middle [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $middle]
set row_low [[lindex $middle 0] yMin]
set row_high [[lindex $middle 0] yMax]
set row_west [[lindex $middle 0] xMin]
set row_east [[lindex $middle end] xMax]

# Crossing centres, west to east: the west passage, the two gaps and the east column. The east
# crossing stands 40 um from ring5, clear of the 30 um keep-out at its north-east corner, where
# run 49's buffer added shorts.
set crossings [list [expr { ([$core xMin] + $row_west) / 2 }]]
for { set index 1 } { $index < [llength $middle] } { incr index } {
  lappend crossings [expr { ([[lindex $middle [expr { $index - 1 }]] xMax] + [[lindex $middle $index] xMin]) / 2 }]
}
lappend crossings [expr { $row_east + 40 * $dbu }]

proc crossing_side { y low high } {
  if { $y >= $high } {
    return north
  } elseif { $y < $low } {
    return south
  }
  return middle
}

# NETS AND BUFFERS
set crossing_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver eq "" } {
    continue
  }
  set driver_box [$driver getBBox]
  set driver_x [$driver_box xCenter]
  set driver_side [crossing_side [$driver_box yCenter] $row_low $row_high]
  if { $driver_side eq "middle" || $driver_x >= $row_east } {
    continue
  }
  set far {}
  set far_x 0
  foreach term [$net getITerms] {
    if { $term eq $driver } {
      continue
    }
    set box [$term getBBox]
    set side [crossing_side [$box yCenter] $row_low $row_high]
    if { $side ne "middle" && $side ne $driver_side && [$box xCenter] < $row_east } {
      lappend far $term
      incr far_x [$box xCenter]
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set far_x [expr { $far_x / [llength $far] }]
  set best ""
  foreach crossing $crossings {
    set cost [expr { abs($driver_x - $crossing) + abs($far_x - $crossing) }]
    if { $best eq "" || $cost < [lindex $best 1] } {
      set best [list $crossing $cost]
    }
  }
  lappend crossing_nets [list $net $driver_side $far [lindex $best 0]]
}

set added 0
foreach item $crossing_nets {
  lassign $item net driver_side far crossing
  set index 0
  while { [$block findInst "clkcross_$index"] ne "NULL" || [$block findNet "clkcross_${index}_clock"] ne "NULL" } {
    incr index
  }
  set name "clkcross_$index"
  set inst [odb::dbInst_create $block $crossing_master $name]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  set y [expr { $driver_side eq "south" ? $row_high : $row_low - $row_height }]
  $inst setLocation [expr { $crossing - [$crossing_master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  foreach mterm [$crossing_master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$inst getITerm $mterm] connect $net
    } else {
      [$inst getITerm $mterm] connect $output
    }
  }
  foreach term $far {
    $term disconnect
    $term connect $output
  }
  incr added
  utl::info FLW 945 [format "%s: %d loads beyond the middle row behind %s at x %.1f um" [$net getName] \
    [llength $far] $name [expr { double($crossing) / $dbu }]]
}
utl::info FLW 946 "Clock nets across the middle row: $added buffered at their crossings."

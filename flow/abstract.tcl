read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# STOCK ABSTRACT
# The stock writer covers every occupied layer with one die-sized obstruction, over the pins
# and the reserved tracks too. Its pins and the layers below met1 are kept, and the routing
# layers are obstructed again below.
set stock $::env(RESULTS_DIR)/${design}_stock.lef
write_abstract_lef -bloat_occupied_layers $stock

# ROUTING LAYERS
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high } {
    lappend layers [$layer getName]
    dict set keepouts [$layer getName] {}
  }
}

# PIN KEEP-OUTS
# Every pin shape, signal and supply, is left open with the layer's minimum spacing around it,
# so that the chip router can reach it and no obstruction touches it.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getName] ni $layers } {
        continue
      }
      set space [$layer getSpacing]
      dict lappend keepouts [$layer getName] [list [expr { [$box xMin] - $space }] [expr { [$box yMin] - $space }] \
        [expr { [$box xMax] + $space }] [expr { [$box yMax] + $space }]]
    }
  }
}

# RESERVED TRACKS
# Each reserved track is left open outside the macro footprints, a minimum-width wire wide
# and a minimum spacing on either side, so that a chip wire on the track is legal against
# the obstructions beside it. Where a macro's pin stands beside the track at the macro's
# edge, the opening ends one pin clearance before that edge, as the flow's obstruction does
# (yield_reserved_spans), since the block's wires reach the pin there.
source $::env(YIELD_RULES_TCL)
set reserved [$tech findLayer $::env(RESERVED_TRACK_LAYER)]
set half [expr { [$reserved getWidth] / 2 }]
set band [expr { $half + [$reserved getSpacing] }]
set track_count [llength [yield_reserved_track_positions]]
foreach span [yield_reserved_spans] {
  lassign $span x low high
  dict lappend keepouts [$reserved getName] [list [expr { $x - $band }] $low [expr { $x + $band }] $high]
}

# OBSTRUCTIONS
# The die less the keep-outs, cut into vertical slabs at every keep-out edge. Neighbouring
# slabs with the same gaps are joined into one rectangle.
proc cover_die { die boxes } {
  set die_x1 [$die xMin]
  set die_y1 [$die yMin]
  set die_x2 [$die xMax]
  set die_y2 [$die yMax]
  set edges [list $die_x1 $die_x2]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend edges [expr { max($die_x1, min($die_x2, $x1)) }] [expr { max($die_x1, min($die_x2, $x2)) }]
  }
  set edges [lsort -integer -unique $edges]
  set boxes [lsort -integer -index 0 $boxes]
  set next 0
  set active {}
  set rects {}
  set pending {}
  set pending_x $die_x1
  for { set index 0 } { $index < [llength $edges] - 1 } { incr index } {
    set x [lindex $edges $index]
    while { $next < [llength $boxes] && [lindex $boxes $next 0] <= $x } {
      lappend active [lindex $boxes $next]
      incr next
    }
    set kept {}
    set blocked {}
    foreach box $active {
      if { [lindex $box 2] > $x } {
        lappend kept $box
        lappend blocked [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set active $kept

    set gaps {}
    set y $die_y1
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span span_low span_high
      if { $span_low > $y } {
        lappend gaps [list $y [expr { min($span_low, $die_y2) }]]
      }
      set y [expr { max($y, $span_high) }]
      if { $y >= $die_y2 } {
        break
      }
    }
    if { $y < $die_y2 } {
      lappend gaps [list $y $die_y2]
    }

    if { $gaps ne $pending } {
      foreach gap $pending {
        lappend rects [list $pending_x [lindex $gap 0] $x [lindex $gap 1]]
      }
      set pending $gaps
      set pending_x $x
    }
  }
  foreach gap $pending {
    lappend rects [list $pending_x [lindex $gap 0] $die_x2 [lindex $gap 1]]
  }
  return $rects
}

proc microns { value dbu } {
  return [regsub {\.?0+$} [format "%.3f" [expr { double($value) / $dbu }]] ""]
}

# WRITE
# The stock file's pins and other layers stand; its obstructions on the routing layers are
# replaced by the cover.
set input [open $stock]
set lines [split [read $input] "\n"]
close $input
set start [lsearch -exact $lines "  OBS"]
if { $start < 0 } {
  utl::error FLW 960 "No OBS section in $stock."
}
set output [open $::env(ABSTRACT_LEF) w]
puts $output [join [lrange $lines 0 [expr { $start - 1 }]] "\n"]
puts $output "  OBS"
set skip 0
foreach line [lrange $lines [expr { $start + 1 }] end] {
  if { [regexp {^\s*LAYER (\S+) ;} $line -> name] } {
    set skip [expr { $name in $layers }]
  }
  if { [regexp {^\s*END\s*$} $line] } {
    break
  }
  if { !$skip } {
    puts $output $line
  }
}
set total 0
foreach name $layers {
  set rects [cover_die $die [dict get $keepouts $name]]
  puts $output "    LAYER $name ;"
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    puts $output "     RECT  [microns $x1 $dbu] [microns $y1 $dbu] [microns $x2 $dbu] [microns $y2 $dbu] ;"
  }
  utl::info FLW 961 "$name: [llength $rects] obstructions, [llength [dict get $keepouts $name]] keep-outs."
  incr total [llength $rects]
}
puts $output "  END"
puts $output "END $design"
puts $output "END LIBRARY"
close $output
utl::info FLW 962 "Abstract $::env(ABSTRACT_LEF): $track_count reserved $::env(RESERVED_TRACK_LAYER) tracks left open, $total obstructions."

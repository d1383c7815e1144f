# PLACEMENT PADDING
# One site on each side of every scan flop, clock gate and cell with five or more signal
# pins. The padding is held by the detailed placer per master and is lost between steps,
# so every step that places or legalizes calls this first.
proc yield_padded_masters {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isCore] } {
        continue
      }
      set name [$master getName]
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {SIGNAL CLOCK} } {
          incr signals
        }
      }
      if { $signals >= 5 || [regexp {__(sdf|sedf|sdlclkp|dlclkp)} $name] } {
        lappend padded $master
      }
    }
  }
  return $padded
}

proc yield_padding {} {
  foreach master [yield_padded_masters] {
    set_placement_padding -masters [$master getName] -left 1 -right 1
  }
  # Tie cells abutting some gates break npc.2
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# RESERVED TRACKS
# Every fourth track of the layer, outside the macro footprints, is a routing obstruction
# over the full die height. The chip's sample buses use these tracks.
proc yield_reserved_track_positions {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $::env(RESERVED_TRACK_LAYER)]
  set grid [$block findTrackGrid $layer]
  set positions {}
  set index 0
  foreach x [$grid getGridX] {
    if { $index % $::env(RESERVED_TRACK_PERIOD) == $::env(RESERVED_TRACK_PERIOD) - 1 } {
      lappend positions $x
    }
    incr index
  }
  return $positions
}

proc yield_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $::env(RESERVED_TRACK_LAYER)]
  set half [expr { [$layer getWidth] / 2 }]
  set die [$block getDieArea]

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }

  set count 0
  foreach x [yield_reserved_track_positions] {
    set spans {}
    foreach box $macros {
      if { [$box xMin] < $x + $half && [$box xMax] > $x - $half } {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if { $low > $y } {
        odb::dbObstruction_create $block $layer [expr { $x - $half }] $y [expr { $x + $half }] $low
        incr count
      }
      set y [expr { max($y, $high) }]
    }
    if { $y < [$die yMax] } {
      odb::dbObstruction_create $block $layer [expr { $x - $half }] $y [expr { $x + $half }] [$die yMax]
      incr count
    }
  }
  utl::info FLW 901 "Reserved tracks: $count obstructions on $::env(RESERVED_TRACK_LAYER)."
}

# CLOCK TRUNKS
# The global router holds every clock net to met3 and met4, which covers the trunks; the
# via stacks down to the leaf pins remain.
proc yield_clock_layers {} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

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

# A track that runs into a macro ends at its edge, unless one of the macro's met4 pins stands on
# that edge within the layer's spacing of the track: a wire on the track would break spacing with
# that pin or short to it, so the track ends one pin clearance (RESERVED_TRACK_PIN_CLEARANCE)
# before the edge, and the block reaches the pin there with a via to met3 beside the track. Run 46
# left 222 router faults at such pins, against obstructions that ran up to the macro edge.
# scripts/reserved_tracks.py reads the same stretches for the checks.
proc yield_macro_edge_pins { inst layer } {
  set outline [$inst getBBox]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] ne $layer } {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        switch $orient {
          R0 { set box [list [expr { $ox + $x1 }] [expr { $oy + $y1 }] [expr { $ox + $x2 }] [expr { $oy + $y2 }]] }
          MX { set box [list [expr { $ox + $x1 }] [expr { $oy - $y2 }] [expr { $ox + $x2 }] [expr { $oy - $y1 }]] }
          MY { set box [list [expr { $ox - $x2 }] [expr { $oy + $y1 }] [expr { $ox - $x1 }] [expr { $oy + $y2 }]] }
          R180 { set box [list [expr { $ox - $x2 }] [expr { $oy - $y2 }] [expr { $ox - $x1 }] [expr { $oy - $y1 }]] }
          default { utl::error FLW 906 "Macro [$inst getName] has orientation $orient." }
        }
        lassign $box bx1 by1 bx2 by2
        if { $by1 == [$outline yMin] } {
          lappend pins [list $bx1 $bx2 $by1]
        }
        if { $by2 == [$outline yMax] } {
          lappend pins [list $bx1 $bx2 $by2]
        }
      }
    }
  }
  return $pins
}

proc yield_near_pin { pins edge x half spacing } {
  foreach pin $pins {
    lassign $pin x1 x2 y
    if { $y == $edge && $x1 < $x + $half + $spacing && $x2 > $x - $half - $spacing } {
      return 1
    }
  }
  return 0
}

# Reserved stretches, {x low high} each, in database units
proc yield_reserved_spans {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $::env(RESERVED_TRACK_LAYER)]
  set half [expr { [$layer getWidth] / 2 }]
  set spacing [$layer getSpacing]
  set clearance [expr { round($::env(RESERVED_TRACK_PIN_CLEARANCE) * [$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [yield_macro_edge_pins $inst $layer]]
    }
  }

  set spans {}
  set ::yield_reserved_pulled 0
  foreach x [yield_reserved_track_positions] {
    set crossing {}
    foreach macro $macros {
      if { [lindex $macro 0] < $x + $half && [lindex $macro 2] > $x - $half } {
        lappend crossing $macro
      }
    }
    set low [$die yMin]
    set below ""
    foreach macro [lsort -integer -index 1 $crossing] {
      lassign $macro mx1 my1 mx2 my2 pins
      if { $my1 > $low } {
        set start $low
        if { $below ne "" && [yield_near_pin [lindex $below 4] [lindex $below 3] $x $half $spacing] } {
          set start [expr { $low + $clearance }]
          incr ::yield_reserved_pulled
        }
        set end $my1
        if { [yield_near_pin $pins $my1 $x $half $spacing] } {
          set end [expr { $my1 - $clearance }]
          incr ::yield_reserved_pulled
        }
        if { $end > $start } {
          lappend spans [list $x $start $end]
        }
      }
      if { $my2 >= $low } {
        set low $my2
        set below $macro
      }
    }
    if { $low < [$die yMax] } {
      set start $low
      if { $below ne "" && [yield_near_pin [lindex $below 4] [lindex $below 3] $x $half $spacing] } {
        set start [expr { $low + $clearance }]
        incr ::yield_reserved_pulled
      }
      lappend spans [list $x $start [$die yMax]]
    }
  }
  return $spans
}

proc yield_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $::env(RESERVED_TRACK_LAYER)]
  set half [expr { [$layer getWidth] / 2 }]
  set count 0
  foreach span [yield_reserved_spans] {
    lassign $span x low high
    odb::dbObstruction_create $block $layer [expr { $x - $half }] $low [expr { $x + $half }] $high
    incr count
  }
  utl::info FLW 901 "Reserved tracks: $count obstructions on $::env(RESERVED_TRACK_LAYER), $::yield_reserved_pulled ends one pin clearance from a macro edge."
}

# CLOCK TRUNKS
# The global router holds every clock net to met3 and met4, which covers the trunks; the
# via stacks down to the leaf pins remain.
proc yield_clock_layers {} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

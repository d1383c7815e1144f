# SRAM SUPPLY
# Each SRAM ring is joined by the core's met4 straps, carried over the port-0 edge onto
# the ring's met3 segments between the signal pins. The run-time LEF holds the GDS's own
# met4 in the band along that edge, so a strap there is checked against real metal.
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via [$tech findVia M3M4_PR]
set clearance [$met4 getSpacing]
set band [expr { round(6.12 * $dbu) }]
set reach [expr { 40 * $dbu }]
set cut_pitch [expr { round(0.4 * $dbu) }]
set cut_margin [expr { round(0.3 * $dbu) }]

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set mirrored [expr { [$inst getOrient] eq "MX" }]
  if { $mirrored } {
    set edge [$box yMax]
    set inward -1
  } else {
    set edge [$box yMin]
    set inward 1
  }

  # Macro metal within reach of the band, in die coordinates and widened by the spacing
  set blockers {}
  set rings {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set local [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { [$mterm getSigType] in {POWER GROUND} && $layer eq $met3 && [$shape yMin] < $band } {
          dict set rings [$mterm getSigType] $local
        }
        if { $layer eq $met4 && [$shape yMin] < $band + $clearance } {
          lappend blockers $local
        }
      }
    }
  }
  foreach shape [$master getObstructions] {
    if { [$shape getTechLayer] eq $met4 && [$shape yMin] < $band + $clearance } {
      lappend blockers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set die_blockers {}
  foreach local $blockers {
    lassign $local lx1 ly1 lx2 ly2
    lappend die_blockers [list [expr { $x0 + $lx1 - $clearance }] [expr { $edge + $inward * $ly1 }] \
      [expr { $x0 + $lx2 + $clearance }] [expr { $edge + $inward * $ly2 }]]
  }
  set die_blockers [lmap b $die_blockers {
    lassign $b a1 b1 a2 b2
    list $a1 [expr { min($b1, $b2) - $clearance }] $a2 [expr { max($b1, $b2) + $clearance }]
  }]

  foreach {type net_name} {POWER VDD GROUND VSS} {
    set net [$block findNet $net_name]
    lassign [dict get $rings $type] rx1 ring_low rx2 ring_high
    set joined 0
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap_wire [$net getSWires] {
      foreach sbox [$strap_wire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] ne $met4 } {
          continue
        }
        set sx1 [$sbox xMin]
        set sx2 [$sbox xMax]
        if { $sx2 - $sx1 >= [$sbox yMax] - [$sbox yMin] || $sx1 < [$box xMin] || $sx2 > [$box xMax] } {
          continue
        }
        # Straps that end within reach of the edge, outside or already over it
        set target [expr { $band - $clearance }]
        if { $inward == 1 } {
          set end [$sbox yMax]
          if { $end < $edge - $reach || $end > $edge + $target } { continue }
          set piece [list $sx1 [expr { min($end, $edge) }] $sx2 [expr { $edge + $target }]]
        } else {
          set end [$sbox yMin]
          if { $end > $edge + $reach || $end < $edge - $target } { continue }
          set piece [list $sx1 [expr { $edge - $target }] $sx2 [expr { max($end, $edge) }]]
        }
        set clear 1
        foreach blocker $die_blockers {
          if { [overlaps $piece $blocker] } {
            set clear 0
            break
          }
        }
        if { !$clear } {
          continue
        }
        odb::dbSBox_create $swire $met4 {*}$piece STRIPE

        # Via array where the strap lies over the ring
        set low [expr { $edge + $inward * $ring_low }]
        set high [expr { $edge + $inward * min($ring_high, $target) }]
        if { $low > $high } {
          lassign [list $low $high] high low
        }
        for { set y [expr { $low + $cut_margin }] } { $y <= $high - $cut_margin } { incr y $cut_pitch } {
          for { set x [expr { $sx1 + $cut_margin }] } { $x <= $sx2 - $cut_margin } { incr x $cut_pitch } {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
        }
        incr joined
      }
    }
    if { $joined == 0 } {
      utl::error FLW 940 "[$inst getName]: no $net_name strap reaches the ring over the port-0 edge."
    }
    utl::info FLW 941 "[$inst getName]: $joined $net_name straps joined to the ring."
  }
}

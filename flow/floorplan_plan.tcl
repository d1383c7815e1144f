# FLOORPLAN PLAN
# Three rows of three SRAMs against the west edge of the core. The south row is
# mirrored so that every port 0 faces channel A or channel B. The plan is worked out
# once, from the netlist after synthesis, and kept on the block as properties so
# that pins, macros, fences and checks agree.

proc plan_masters_padded {} {
  source $::env(YIELD_RULES_TCL)
  set names {}
  foreach master [yield_padded_masters] {
    dict set names [$master getName] 1
  }
  return $names
}

# Standard-cell area of the instances whose names match any of the patterns, with the
# one-site padding on each side of a padded master
proc plan_area { block patterns {padded {}} } {
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set width [$master getWidth]
        if { [dict exists $padded [$master getName]] } {
          incr width [expr { 2 * $site_width }]
        }
        set area [expr { $area + double($width) * [$master getHeight] / $dbu / $dbu }]
        break
      }
    }
  }
  return $area
}

proc plan_macros { block } {
  set macro {}
  foreach inst [$block getInsts] {
    if {
      [[$inst getMaster] isBlock] &&
      [regexp {(?:^|/)(ring[0-5]|coarse[01]|queue)/macro$} [$inst getName] -> wrapper]
    } {
      dict set macro $wrapper $inst
    }
  }
  foreach name {ring0 ring1 ring2 ring3 ring4 ring5 coarse0 coarse1 queue} {
    if { ![dict exists $macro $name] } {
      utl::error FLW 920 "No SRAM found for $name."
    }
  }
  return $macro
}

proc plan_property { block name {value ""} } {
  set property [odb::dbIntProperty_find $block $name]
  if { $value ne "" } {
    if { $property eq "NULL" } {
      odb::dbIntProperty_create $block $name $value
    } else {
      $property setValue $value
    }
    return $value
  }
  if { $property eq "NULL" } {
    utl::error FLW 924 "Floorplan plan property $name is missing."
  }
  return [$property getValue]
}

# Nets between two sets of units, high-fanout nets aside (they are buffered by tree later)
proc plan_nets_between { block first second } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set terms [$net getITerms]
    if { [llength $terms] > 64 } {
      continue
    }
    set in_first 0
    set in_second 0
    foreach term $terms {
      set unit [lindex [split [[$term getInst] getName] /] 0]
      if { $unit in $first } {
        set in_first 1
      }
      if { $unit in $second } {
        set in_second 1
      }
    }
    incr count [expr { $in_first && $in_second }]
  }
  return $count
}

# Lowest x at or above low at which a macro's port-0 pins keep clear of the reserved met4
# tracks. The SRAM pins are not on a regular pitch, so no position clears all of them; the
# one that overlaps the fewest is taken, and it repeats every reserved-track period.
proc plan_macro_x { block master low } {
  source $::env(YIELD_RULES_TCL)
  set dbu [$block getDbUnitsPerMicron]
  set reserved [yield_reserved_track_positions]
  set period [expr { [lindex $reserved 1] - [lindex $reserved 0] }]
  set phase [expr { [lindex $reserved 0] % $period }]
  set track_half [expr { [[[$block getTech] findLayer $::env(RESERVED_TRACK_LAYER)] getWidth] / 2 }]

  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] eq $::env(RESERVED_TRACK_LAYER) && [$shape yMin] == 0 } {
          lappend centres [list [expr { ([$shape xMin] + [$shape xMax]) / 2 }] \
            [expr { ([$shape xMax] - [$shape xMin]) / 2 }]]
        }
      }
    }
  }

  set step [expr { 5 * $dbu / 1000 }]
  set best_x $low
  set best_count inf
  for { set x $low } { $x < $low + $period } { incr x $step } {
    set count 0
    foreach centre $centres {
      lassign $centre offset half
      set distance [expr { ($x + $offset - $phase) % $period }]
      set distance [expr { min($distance, $period - $distance) }]
      if { $distance < $half + $track_half } {
        incr count
      }
    }
    if { $count < $best_count } {
      set best_count $count
      set best_x $x
    }
  }
  return [list $best_x $best_count]
}

# The flag search and its last-burst table hold the pocket, channel B's east end and the column
# beside them, from the north edge down to the middle row's top. The joint estimator and the
# descriptor output take the column below, and the fine correlator the column between them and
# the ring's block as well as channel A. The two are arithmetic of the same kind,
# so the split between them gives both one density (at most the plan's): with the joint
# estimator sized alone at 60%, its fence ran at 57% against the fine correlator's 50%, and 969
# of trial 54's 2,886 detailed-route violations lay in it, nearly all on its own nets.
# low is the ring block's top, and room_fine the fine correlator's room outside the column.
proc plan_north { block area_joint area_fine column_west height_a low room_fine } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macro [plan_macros $block]
  set macro_height [[[dict get $macro ring0] getMaster] getHeight]
  set flag_low [expr { [$core yMin] + 2 * $macro_height + $height_a }]
  set width [expr { [$core xMax] - $column_west }]

  set shared [expr { double($room_fine) + double($width) * ($flag_low - $low) }]
  set density [expr { min($::env(PLAN_DENSITY), ($area_joint + $area_fine) * $dbu * $dbu / $shared) }]
  set joint_height [expr { $area_joint / $density * $dbu * $dbu / $width }]
  set split [expr { $flag_low - int(ceil($joint_height / $row_height)) * $row_height }]
  return [list $flag_low [expr { max($split, $low) }] $density]
}

# The last-burst table takes the flag fence's north part over its whole width, and the rest of the flag
# search the south part, along the joint estimator's fence, with which it shares most of its nets. Both
# stay single rectangles. They split the region by their padded areas, so that both run at one density.
# With the table sized alone at the plan's density, the search's part ran at 61% once the table's words
# grew to 98 bits, and the global route overflowed by 1,986 there after its repair (run 62).
proc plan_table { block flag table_area flag_area } {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $flag x1 y1 x2 y2
  set height [expr { double($y2 - $y1) * $table_area / ($table_area + $flag_area) }]
  set split [expr { $y2 - int(round($height / $row_height)) * $row_height }]
  return [list [list $x1 $split $x2 $y2] [list $x1 $y1 $x2 $split]]
}

# Height of the ring's block in the east column and the fine correlator's room outside the column
proc plan_ring_height { block ring_length height_a strip column_west } {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr { double($ring_length) * ($height_a - 2 * $strip) / ([$core xMax] - $column_west) }]
  return [expr { int(ceil($height / $row_height)) * $row_height }]
}

proc plan_room_fine { block height_a strip intake_strip regs_height } {
  set core [$block getCoreArea]
  set macro [plan_macros $block]
  set macro_width [[[dict get $macro ring0] getMaster] getWidth]
  set macro_height [[[dict get $macro ring0] getMaster] getHeight]
  set south_east [expr { [plan_property $block plan_x_ring2] + $macro_width }]
  set column_west [expr { max($south_east, [plan_property $block plan_x_ring5] + $macro_width) }]
  return [expr { double($column_west - [$core xMin] - $intake_strip) * ($height_a - 2 * $strip) \
    + double($column_west - $south_east) * ($macro_height - $regs_height) }]
}

# Region sizes from the synthesized, padded area of the units each region holds
proc plan_make { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macro [plan_macros $block]
  set padded [plan_masters_padded]
  set density $::env(PLAN_DENSITY)

  set wide [[dict get $macro ring0] getMaster]
  set narrow [[dict get $macro queue] getMaster]
  set macro_width [$wide getWidth]
  set macro_height [$wide getHeight]
  set queue_width [$narrow getWidth]
  set queue_height [$narrow getHeight]
  set gap [expr { round($::env(COLUMN_GAP) * $dbu / $site_width) * $site_width }]
  set x0 [$core xMin]
  set x1 [$core xMax]
  set y0 [$core yMin]
  set y1 [$core yMax]

  # West passage, from the nets between the channel B units and the intake and ring.
  # Vertical capacity is met2 and the three met4 tracks in four that are not reserved, at
  # the global router's adjustments, and the passage is sized for half of it.
  set tech [$block getTech]
  set met2 [$tech findLayer met2]
  set met4 [$tech findLayer met4]
  set capacity [expr { 0.8 * $dbu / [$met2 getPitch] + 0.9 * 0.75 * $dbu / [$met4 getPitch] }]
  set passage_nets [plan_nets_between $block {u_coarse u_queue} {u_intake u_ring}]
  set passage [expr { round(2.0 * $passage_nets / $capacity * $dbu) }]
  set passage [expr { max($passage, 2 * $gap) }]

  # Macro x positions, each column west to east with at least a gap between macros
  set place {}
  foreach {row names} {south {ring0 ring1 ring2} middle {ring3 ring4 ring5} north {coarse0 coarse1 queue}} {
    set low [expr { $row eq "middle" ? $x0 + $passage : $x0 }]
    set column 0
    foreach name $names {
      set master [[dict get $macro $name] getMaster]
      if { $row eq "north" && $column > 0 } {
        # The north row keeps the south row's columns
        set low [expr { max($low, [dict get $place [lindex {ring0 ring1 ring2} $column]]) }]
      }
      lassign [plan_macro_x $block $master $low] x overlaps
      dict set place $name $x
      utl::info FLW 926 [format "%-8s x %.3f um, %d port-0 pins on reserved tracks" $name \
        [expr { double($x) / $dbu }] $overlaps]
      set low [expr { $x + [$master getWidth] + $gap }]
      incr column
    }
  }

  # East column, west edge at the widest row
  set column_west [expr { max([dict get $place ring2] + $macro_width, [dict get $place ring5] + $macro_width) }]
  set queue_east [expr { [dict get $place queue] + $queue_width }]
  set east_width [expr { $x1 - $column_west }]
  set channels [expr { $y1 - $y0 - 2 * $macro_height - max($macro_height, $queue_height) }]
  if { $east_width < 14 * $dbu || $channels < 28 * $dbu } {
    utl::error FLW 921 "Core too small for the macro grid."
  }

  # Channel B holds the coarse lane and the queue's logic over its whole length. It must
  # also carry the nets that run along it to the east column and between the coarse lane
  # and the queue, on met1 and met3 at the global router's adjustments, half used.
  set area_b [plan_area $block {u_coarse/* u_queue/*} $padded]
  set height_b [expr { $area_b / $density * $dbu * $dbu / ($column_west - $x0) }]
  set met1 [$tech findLayer met1]
  set met3 [$tech findLayer met3]
  set along_b [expr { [plan_nets_between $block {u_coarse u_queue} {u_fine u_joint u_flag u_desc u_regs}] \
    + [plan_nets_between $block {u_coarse} {u_queue}] }]
  set across [expr { 0.75 * $dbu / [$met1 getPitch] + 0.9 * $dbu / [$met3 getPitch] }]
  set height_b [expr { max($height_b, 2.0 * $along_b / $across * $dbu) }]
  set height_b [expr { int(ceil($height_b / $row_height)) * $row_height }]
  set height_b [expr { min(max($height_b, 14 * $dbu), $channels - 14 * $dbu) }]
  set height_a [expr { ($channels - $height_b) / $row_height * $row_height }]
  set height_b [expr { $channels - $height_a }]

  # Strips along the ring macros' port-0 edges hold their wrappers and read select stages
  set area_pins [plan_area $block {u_ring/ring*} $padded]
  set strip [expr { $area_pins / 6 / $density * $dbu * $dbu / $macro_width * 2 }]
  set strip [expr { int(ceil($strip / $row_height)) * $row_height }]
  set strip [expr { max($strip, 14 * $dbu / $row_height * $row_height + $row_height) }]

  # The ring's access stage, counts and grants take the south of the east column above the register
  # file, where channel A's east mouth meets the column that leads up to the flag search and channel B.
  # The fence has the area that a stretch of channel A of this length would have.
  set area_ring [plan_area $block {u_ring/*} $padded]
  set area_ring [expr { $area_ring - $area_pins }]
  set intake_strip [expr { 40 * $dbu / $site_width * $site_width }]
  set ring_length [expr { $area_ring / $::env(PLAN_RING_DENSITY) * $dbu * $dbu / ($height_a - 2 * $strip) }]
  set ring_length [expr { int(ceil($ring_length / $site_width)) * $site_width }]

  # Register file and bridge at the south end of the east column, by their pins
  set area_regs [plan_area $block {u_regs/* u_bridge/* u_cfg_reset/* u_core_reset/*} $padded]
  set regs_height [expr { $area_regs / $density * $dbu * $dbu / ($x1 - [dict get $place ring2] - $macro_width) }]
  set regs_height [expr { int(ceil($regs_height / $row_height)) * $row_height }]
  set regs_height [expr { max($regs_height, 14 * $dbu / $row_height * $row_height + $row_height) }]

  # Flag search across the pocket and the column at the north row's height, the joint
  # estimator and the descriptor output in the column below it
  set area_flag [plan_area $block {u_flag/*} $padded]
  set area_joint [plan_area $block {u_joint/* u_desc/*} $padded]
  set area_fine [plan_area $block {u_fine/*} $padded]
  foreach name [dict keys $place] {
    plan_property $block plan_x_$name [dict get $place $name]
  }
  set ring_height [plan_ring_height $block $ring_length $height_a $strip $column_west]
  set room_outside [plan_room_fine $block $height_a $strip $intake_strip $regs_height]
  lassign [plan_north $block $area_joint $area_fine $column_west $height_a \
    [expr { $y0 + $regs_height + $ring_height }] $room_outside] flag_low split shared_density

  # The fine correlator takes channel A and the column between the ring's block and the joint estimator
  set room_fine [expr { ($room_outside + double($x1 - $column_west) * ($split - $y0 - $regs_height - $ring_height)) / $dbu / $dbu }]
  set room_flag [expr { double($x1 - $queue_east) * ($y1 - $flag_low) / $dbu / $dbu }]

  plan_property $block plan_gap $gap
  plan_property $block plan_channel_a $height_a
  plan_property $block plan_channel_b $height_b
  plan_property $block plan_passage $passage
  plan_property $block plan_strip $strip
  plan_property $block plan_intake_strip $intake_strip
  plan_property $block plan_ring_length $ring_length
  plan_property $block plan_regs_height $regs_height
  plan_property $block plan_split $split
  plan_property $block plan_flag_low $flag_low
  foreach name [dict keys $place] {
    plan_property $block plan_x_$name [dict get $place $name]
  }

  set um [expr { double($dbu) }]
  utl::info FLW 922 [format "Channel A %.2f um, channel B %.2f um (%d nets along it), passage %.2f um (%d nets), east column %.2f um wide." \
    [expr { $height_a / $um }] [expr { $height_b / $um }] $along_b [expr { $passage / $um }] $passage_nets [expr { $east_width / $um }]]
  utl::info FLW 923 [format "Channel B %.0f um2 padded at %.0f%%. Ring %.0f um2 in %.2f um of the east column, pin strips %.2f um." \
    $area_b [expr { 100.0 * $area_b / (($column_west - $x0) / $um * $height_b / $um) }] $area_ring \
    [expr { double($ring_length) * ($height_a - 2 * $strip) / $east_width / $um }] [expr { $strip / $um }]]
  utl::info FLW 927 [format "Flag search %.0f um2 padded (%.0f%%), joint estimator and output %.0f um2 from y %.2f um, fine correlator %.0f um2 in %.0f um2 (%.0f%%), registers %.2f um." \
    $area_flag [expr { 100.0 * $area_flag / $room_flag }] $area_joint [expr { $split / $um }] \
    $area_fine $room_fine [expr { 100.0 * $area_fine / $room_fine }] [expr { $regs_height / $um }]]
}

# Fence sizes again from the padded area of the cells that each fence finally holds
proc plan_resize { block areas } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macro [plan_macros $block]
  set density $::env(PLAN_DENSITY)
  set height_a [plan_property $block plan_channel_a]
  set strip [plan_property $block plan_strip]
  set queue [dict get $macro queue]
  set queue_height [[$queue getMaster] getHeight]
  set macro_width [[[dict get $macro ring0] getMaster] getWidth]
  set column_west [expr { max([plan_property $block plan_x_ring2], [plan_property $block plan_x_ring5]) + $macro_width }]
  set south_east [expr { [plan_property $block plan_x_ring2] + $macro_width }]
  set queue_east [expr { [plan_property $block plan_x_queue] + [[$queue getMaster] getWidth] }]
  set east_width [expr { [$core xMax] - $column_west }]

  set ring_length [expr { [dict get $areas ring] / $::env(PLAN_RING_DENSITY) * $dbu * $dbu / ($height_a - 2 * $strip) }]
  plan_property $block plan_ring_length [expr { int(ceil($ring_length / $site_width)) * $site_width }]

  set regs_height [expr { [dict get $areas regs] / $density * $dbu * $dbu / ([$core xMax] - $south_east) }]
  set regs_height [expr { max(int(ceil($regs_height / $row_height)) * $row_height, 6 * $row_height) }]
  plan_property $block plan_regs_height $regs_height

  set padded [plan_masters_padded]
  set intake_strip [plan_property $block plan_intake_strip]
  set ring_height [plan_ring_height $block [plan_property $block plan_ring_length] $height_a $strip $column_west]
  set room_outside [plan_room_fine $block $height_a $strip $intake_strip $regs_height]
  lassign [plan_north $block [dict get $areas joint] [plan_area $block {u_fine/*} $padded] $column_west $height_a \
    [expr { [$core yMin] + $regs_height + $ring_height }] $room_outside] flag_low split shared_density
  utl::info FLW 928 [format "Joint estimator and fine correlator at %.0f%% padded, the joint estimator from y %.2f um." \
    [expr { 100.0 * $shared_density }] [expr { double($split) / $dbu }]]
  plan_property $block plan_flag_low $flag_low
  plan_property $block plan_split $split
}

# The middle row's y extent and the openings across it, west to east: the west passage, the
# gaps between its macros and the east column
proc plan_middle_row { block } {
  set core [$block getCoreArea]
  set macro [plan_macros $block]
  set boxes [lmap name {ring3 ring4 ring5} { [dict get $macro $name] getBBox }]
  set openings [list [$core xMin] [[lindex $boxes 0] xMin]]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend openings [$west xMax] [$east xMin]
  }
  lappend openings [[lindex $boxes end] xMax] [$core xMax]
  return [dict create low [[lindex $boxes 0] yMin] high [[lindex $boxes 0] yMax] openings $openings]
}

# Region boxes in database units and macro places
proc plan_regions { block } {
  set core [$block getCoreArea]
  set macro [plan_macros $block]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set wide [[dict get $macro ring0] getMaster]
  set narrow [[dict get $macro queue] getMaster]
  set macro_width [$wide getWidth]
  set macro_height [$wide getHeight]
  set queue_height [$narrow getHeight]
  set height_a [plan_property $block plan_channel_a]
  set height_b [plan_property $block plan_channel_b]
  set passage [plan_property $block plan_passage]
  set strip [plan_property $block plan_strip]
  set intake_strip [plan_property $block plan_intake_strip]
  set ring_length [plan_property $block plan_ring_length]
  set regs_height [plan_property $block plan_regs_height]
  set split [plan_property $block plan_split]
  set flag_low [plan_property $block plan_flag_low]
  foreach name {ring0 ring1 ring2 ring3 ring4 ring5 coarse0 coarse1 queue} {
    dict set place $name [plan_property $block plan_x_$name]
  }

  # The middle row sits on the global router's grid (gcells of 15 met2 pitches from the die's
  # origin), its south edge 2.2 um above a grid line. Run 60, with its north edge 1.48 um into a
  # gcell, overflowed by 278 along it. In trial 80 at this offset neither edge overflowed.
  set gcell [expr { 15 * [[[$block getTech] findLayer met2] getPitch] }]
  set offset [expr { round($::env(GCELL_EDGE_OFFSET) * [$block getDbUnitsPerMicron]) }]
  set a_low [expr { $y0 + $macro_height }]
  set a_high [expr { $a_low + $height_a }]
  set a_high [expr { $a_high - ($a_high - $offset) % $gcell }]
  set b_low [expr { $a_high + $macro_height }]
  set b_high [expr { $y1 - $macro_height }]
  set south_east [expr { [dict get $place ring2] + $macro_width }]
  set column_west [expr { max($south_east, [dict get $place ring5] + $macro_width) }]
  set queue_east [expr { [dict get $place queue] + [$narrow getWidth] }]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ring_height [expr { double($ring_length) * ($height_a - 2 * $strip) / ($x1 - $column_west) }]
  set ring_height [expr { int(ceil($ring_height / $row_height)) * $row_height }]

  # The placer holds a fence to the bounding box of its boxes, and inside it sees no macro, so
  # every fence is one rectangle clear of the SRAMs. The fine correlator and the SRAM wrappers
  # are left free: the fences leave them channel A east of the ring and the south of the column.
  return [dict create \
    channel_a [list $x0 $a_low $column_west $a_high] \
    channel_b [list $x0 $b_low $column_west $b_high] \
    passage [list $x0 $a_high [dict get $place ring3] $b_low] \
    east [list $column_west $y0 $x1 $y1] \
    pocket [list $queue_east [expr { $y1 - $queue_height }] $column_west $y1] \
    intake [list $x0 [expr { $a_low + $strip }] [expr { $x0 + $intake_strip }] $b_high] \
    ring [list $column_west [expr { $y0 + $regs_height }] $x1 [expr { $y0 + $regs_height + $ring_height }]] \
    coarse [list [expr { $x0 + $intake_strip }] $b_low [dict get $place queue] $b_high] \
    queue [list [dict get $place queue] $b_low $queue_east [expr { $y1 - $queue_height }]] \
    regs [list $south_east $y0 $x1 [expr { $y0 + $regs_height }]] \
    joint [list $column_west $split $x1 $flag_low] \
    flag [list $queue_east $flag_low $x1 $y1] \
    fine [list \
      [list [expr { $x0 + $intake_strip }] $a_low $column_west $a_high] \
      [list $column_west [expr { $y0 + $regs_height + $ring_height }] $x1 $split] \
      [list $south_east [expr { $y0 + $regs_height }] $column_west $a_low]] \
    gap_west [list [expr { [dict get $place ring0] + $macro_width }] $y0 [dict get $place ring1] $a_low] \
    gap_east [list [expr { [dict get $place ring1] + $macro_width }] $y0 [dict get $place ring2] $a_low] \
    place $place \
    rows [dict create south [list $y0 MX] middle [list $a_high R0] north [list $y1 R0]]]
}

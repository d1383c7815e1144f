# HIGH-FANOUT TREES
# Every signal net of more than 128 loads gets a buffer tree built from the global placement.
# Each level splits its loads along the wider side until a group holds at most 24,
# and a buffer stands at the centre of each group. Buffered before placement, such a tree
# groups its loads at random, so that each subnet spans its whole unit (run 35: 1,849 of the
# 3,767 mm of half-perimeter wire after the tree lay on buffer-driven nets). Left to
# repair_design after placement, a net of thousands of loads becomes a chain of buffers (run 02).
set block [ord::get_db_block]
set ::middle_row [plan_middle_row $block]
set tree_group 24
set tree_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set tree_trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set ::tree_count 0

proc tree_item { term } {
  set box [[$term getInst] getBBox]
  return [list $term [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Items are {iterm x y}; the result is a list of groups. A group with loads both south and
# north of the middle row's macros is split at the row first, whatever its size, so that no
# buffer drives loads across an SRAM (loads in the west passage and the east column do not
# count). Split at the median, such a group got its buffer in channel B and most of its loads
# in channel A, across ring5 (run 57).
proc tree_split { items limit } {
  set low [dict get $::middle_row low]
  set high [dict get $::middle_row high]
  set west [lindex [dict get $::middle_row openings] 1]
  set east [lindex [dict get $::middle_row openings] end-1]
  set south {}
  set north {}
  set below 0
  set above 0
  foreach item $items {
    set y [lindex $item 2]
    if { $y < ($low + $high) / 2 } {
      lappend south $item
    } else {
      lappend north $item
    }
    if { [lindex $item 1] >= $west && [lindex $item 1] < $east } {
      incr below [expr { $y < $low }]
      incr above [expr { $y > $high }]
    }
  }
  if { $below > 0 && $above > 0 } {
    return [concat [tree_split $south $limit] [tree_split $north $limit]]
  }
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]

  # Cut where the groups fall evenly, so that a part of any size gets the fewest buffers
  set groups [expr { ([llength $sorted] + $limit - 1) / $limit }]
  set half [expr { $groups / 2 * [llength $sorted] / $groups }]
  return [concat [tree_split [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [tree_split [lrange $sorted $half end] $limit]]
}

# A buffer at the centre of the group, fed from the source net, driving the group
proc tree_buffer { block master source group } {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  set x [expr { int($x / [llength $group] - [$master getWidth] / 2) }]
  set y [expr { int($y / [llength $group] - [$master getHeight] / 2) }]
  incr ::tree_count
  set inst [odb::dbInst_create $block $master "tree_buffer_$::tree_count"]
  set net [odb::dbNet_create $block "tree_net_$::tree_count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      $term connect $net
    } else {
      $term connect $source
    }
  }
  foreach item $group {
    set term [lindex $item 0]
    $term disconnect
    $term connect $net
  }
  return $inst
}

# Clock nets are left to the tree builder
set roots {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set loads {}
  set clock 0
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lappend loads $term
      if { [[$term getMTerm] getName] in {CLK clk0 clk1} } {
        set clock 1
      }
    }
  }
  if { !$clock && [llength $loads] > 128 } {
    lappend roots $net $loads
  }
}

foreach {net loads} $roots {
  set items [lmap term $loads { tree_item $term }]
  set levels 0
  set buffers 0
  while { [llength $items] > $tree_group } {
    set master [expr { $levels == 0 ? $tree_leaf_master : $tree_trunk_master }]
    set next {}
    foreach group [tree_split $items $tree_group] {
      set inst [tree_buffer $block $master $net $group]
      lappend next [tree_item [$inst findITerm A]]
      incr buffers
    }
    set items $next
    incr levels
  }
  utl::info FLW 932 [format "%s: %d loads, %d buffers in %d levels." [$net getName] [llength $loads] $buffers $levels]
}
global_connect

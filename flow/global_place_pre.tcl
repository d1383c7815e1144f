source $::env(FLOW_DIR)/padding.tcl

# HIGH-FANOUT NETS
# Buffer trees for nets of more than 128 loads are built after global placement
# (global_place_post.tcl), and repair_design buffers the rest after placement.
set_dont_use $::env(DONT_USE_CELLS)

# FENCES
# Every unit is held to the region that the plan gives it, so that no unit has cells on
# both sides of the middle macro row and the only nets between the channels are the
# intake's and the ring's, through the west passage. Placed freely or with only some units
# fenced, the array spilled into channel B and about 300 nets crossed the middle row over
# the SRAMs (runs 30 to 33d). The fences serve global placement only and are removed before
# legalization.
source $::env(FLOW_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [plan_regions $block]

proc fence { block name members boxes } {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set total 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set total [expr { $total + double($x2 - $x1) * ($y2 - $y1) }]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  utl::info FLW 930 [format "Fence %s: %d cells of %.0f um2 in %d boxes of %.0f um2 (%.0f%%)." $name \
    [llength $members] [expr { $area / $dbu / $dbu }] [llength $boxes] [expr { $total / $dbu / $dbu }] \
    [expr { 100.0 * $area / $total }]]
  return $group
}

# Members by instance name. The ring's wrappers and read select stages stay free, so that
# they sit at their macros' pins, and so does the fine correlator.
set patterns {
  free {u_ring/ring[0-5]/* u_ring/stage_* u_fine/*}
  intake {u_intake/*}
  ring {u_ring/*}
  coarse {u_coarse/*}
  queue {u_queue/*}
  regs {u_regs/* u_bridge/* u_cfg_reset/* u_core_reset/*}
  joint {u_joint/* u_desc/*}
  flag {u_flag/*}
}
set members {}
foreach {name unit_patterns} $patterns {
  dict set members $name {}
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  foreach {fence_name unit_patterns} $patterns {
    set matched 0
    foreach pattern $unit_patterns {
      if { [string match $pattern $name] } {
        set matched 1
        break
      }
    }
    if { $matched } {
      dict lappend members $fence_name $inst
      break
    }
  }
}

# READ SELECT STAGES
# The logic that feeds only the free read select stages goes with them, so that each stage's
# select sits at its own macro and not in the ring's block at the west end.
set free_names {}
foreach inst [dict get $members free] {
  dict set free_names [$inst getName] 1
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set kept {}
  foreach inst [dict get $members ring] {
    set loads 0
    set free_loads 0
    foreach term [$inst getITerms] {
      if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if { [$load getInst] eq $inst || [$load isOutputSignal] } {
          continue
        }
        incr loads
        if { [dict exists $free_names [[$load getInst] getName]] } {
          incr free_loads
        }
      }
    }
    if { $loads > 0 && $free_loads == $loads } {
      dict lappend members free $inst
      dict set free_names [$inst getName] 1
    } else {
      lappend kept $inst
    }
  }
  dict set members ring $kept
}

# CELLS OUTSIDE THE UNITS
# The port buffers belong to no unit. Each goes with the most of its loads.
set group_of {}
foreach {name unit_patterns} $patterns {
  foreach inst [dict get $members $name] {
    dict set group_of [$inst getName] $name
  }
}
for { set pass 0 } { $pass < 12 } { incr pass } {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] || [dict exists $group_of $name] || [string first / $name] >= 0 } {
      continue
    }
    set votes {}
    foreach term [$inst getITerms] {
      if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if { [dict exists $group_of $load_name] } {
          dict incr votes [dict get $group_of $load_name]
        }
      }
    }
    if { [dict size $votes] == 0 } {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set group_of $name $best
    dict lappend members $best $inst
    incr joined
  }
  if { $joined == 0 } {
    break
  }
}

# MIDDLE ROW CROSSINGS
# Cells on the narrow side of a bus between the channels join the joint fence, in the east
# column where those nets pass the middle row: the flag search's read data select (it reads the
# ring's 32-bit read data), the fine correlator's result registers (they feed the flag search's
# four entries) and its candidate registers (they read the queue). Left to the flag and queue
# fences or free, they sat straight above or below the cells at the bus's other end, across
# ring5, since the placer does not see the macros (run 57). The flag search's entry registers
# stay in its fence: in the joint fence their four outputs crowded its top at ring5's corner.
proc crossing_cell { inst unit direction sources } {
  if { ![string match "$unit/*" [$inst getName]] } {
    return 0
  }
  foreach term [$inst getITerms] {
    if { [$term getNet] eq "NULL" } {
      continue
    }
    if { $direction eq "reads" && ![$term isInputSignal] || $direction eq "drives" && ![$term isOutputSignal] } {
      continue
    }
    foreach other [[$term getNet] getITerms] {
      if { $direction eq "reads" && ![$other isOutputSignal] || $direction eq "drives" && ![$other isInputSignal] } {
        continue
      }
      if { [lindex [split [[$other getInst] getName] /] 0] in $sources } {
        return 1
      }
    }
  }
  return 0
}

foreach {group unit direction sources} {flag u_flag reads u_ring free u_fine drives u_flag free u_fine reads u_queue} {
  set kept {}
  set moved 0
  foreach inst [dict get $members $group] {
    if { [crossing_cell $inst $unit $direction $sources] } {
      dict lappend members joint $inst
      incr moved
    } else {
      lappend kept $inst
    }
  }
  dict set members $group $kept
  utl::info FLW 934 "$moved cells of $unit ($direction $sources) join the joint fence."
}

# LAST-BURST TABLE
# The table's word flops, their clock gates and its read select (the mux cells fed from the words,
# level by level) get a fence of their own. Mixed with the rest of the search in the flag fence,
# they packed its north-east corner, which then carried three quarters of the global route's
# overflow on the table's word nets, gated clocks and select trees.
set table {}
set rest {}
foreach inst [dict get $members flag] {
  if { [string match u_flag/g_table* [$inst getName]] } {
    lappend table $inst
  } else {
    dict set rest [$inst getName] $inst
  }
}
set level $table
while { [llength $level] > 0 } {
  set next {}
  foreach inst $level {
    foreach term [$inst getITerms] {
      if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        set reader [$load getInst]
        if {
          [dict exists $rest [$reader getName]] && [string match *__mux* [[$reader getMaster] getName]] &&
          [string match A* [[$load getMTerm] getName]]
        } {
          lappend next $reader
          dict unset rest [$reader getName]
        }
      }
    }
  }
  lappend table {*}$next
  set level $next
}
dict set members flag [dict values $rest]
dict set members table $table

# FENCE SIZES
# Again from the padded area of what each fence now holds
set padded [plan_masters_padded]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set areas {}
foreach name [dict keys $members] {
  set area 0.0
  foreach inst [dict get $members $name] {
    set master [$inst getMaster]
    set width [$master getWidth]
    if { [dict exists $padded [$master getName]] } {
      incr width [expr { 2 * $site_width }]
    }
    set area [expr { $area + double($width) * [$master getHeight] / $dbu / $dbu }]
  }
  dict set areas $name $area
}
plan_resize $block $areas
set regions [plan_regions $block]

lassign [plan_table $block [dict get $regions flag] [dict get $areas table] [dict get $areas flag]] table_box flag_box
dict set regions table $table_box
dict set regions flag $flag_box
foreach name {intake ring coarse queue regs joint table flag} {
  fence $block $name [dict get $members $name] [list [dict get $regions $name]]
}

# RING5 CORNER KEEP-OUTS
# The nets between the east column and channel B all turn round ring5's north-east corner. Run 48
# left 178 of its 300 router faults within 25 um of that corner, among cells at about 75% density.
# Those between the east column and channel A turn round its south-east corner, where global
# placement packed the joint fence's corner to 81% and run 61 left 255 of its 346 router faults.
# A soft placement blockage of 30 um on the open sides of each corner leaves the corner to the
# wires. A hard one fails the legalizer's row check on the taps inside it (DPL-0004).
set keepout [expr { 30 * $dbu }]
set corner_macro [$block findInst u_ring/ring5/macro]
if { $corner_macro ne "NULL" } {
  set outline [$corner_macro getBBox]
  set corner_x [$outline xMax]
  foreach {side corner_y toward} [list north [$outline yMax] 1 south [$outline yMin] -1] {
    # one blockage beyond the corner's row edge, one beside the macro's east edge
    set beyond [list [expr { $corner_x - $keepout }] $corner_y [expr { $corner_x + $keepout }] [expr { $corner_y + $toward * $keepout }]]
    set beside [list $corner_x [expr { $corner_y - $toward * $keepout }] [expr { $corner_x + $keepout }] $corner_y]
    foreach box [list $beyond $beside] {
      lassign $box x1 y1 x2 y2
      set box [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
      set present 0
      foreach blockage [$block getBlockages] {
        set existing [$blockage getBBox]
        if { [list [$existing xMin] [$existing yMin] [$existing xMax] [$existing yMax]] eq $box } {
          set present 1
        }
      }
      if { !$present } {
        [odb::dbBlockage_create $block {*}$box] setSoft
      }
    }
    utl::info FLW 933 [format "Soft placement blockage of %.0f um round ring5's %s-east corner at (%.2f, %.2f) um." \
      [expr { $keepout / $dbu }] $side [expr { double($corner_x) / $dbu }] [expr { double($corner_y) / $dbu }]]
  }
}

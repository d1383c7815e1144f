# SCAN STITCH
# Nine chains, ordered by location after global placement: eight share the clk_core
# flops and one takes the clk_cfg flops. Each chain starts at the flop nearest its
# scan_in pin and then always takes the nearest remaining flop, by the way round the
# middle macro row (row_detour).
set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_location { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Distance between a flop south of the middle row and one north of it. The SRAMs leave no
# vertical track, so a link that the straight way would take over a macro goes round through
# the nearest opening: the west passage, a gap between macros or the east column.
proc row_detour { x1 y1 x2 y2 } {
  set low [expr { min($x1, $x2) }]
  set high [expr { max($x1, $x2) }]
  set best inf
  foreach {west east} [dict get $::middle_row openings] {
    if { $west < $high && $east > $low } {
      return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
    }
    set x [expr { $east <= $low ? $east : $west }]
    set best [expr { min($best, abs($x1 - $x) + abs($x2 - $x)) }]
  }
  return [expr { $best + abs($y1 - $y2) }]
}

# -1 south of the middle row, 1 north of it, 0 level with it (passage, gaps, east column)
proc row_side { y } {
  if { $y < [dict get $::middle_row low] } {
    return -1
  }
  if { $y > [dict get $::middle_row high] } {
    return 1
  }
  return 0
}

proc nearest_order { flops start } {
  set order {}
  set points {}
  foreach inst $flops {
    lassign [location $inst] px py
    lappend points [list $inst $px $py [row_side $py]]
  }
  lassign $start x y
  set side [row_side $y]
  while { [llength $points] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      lassign $point inst px py pside
      set distance [expr { abs($px - $x) + abs($py - $y) }]
      if { $distance < $best_distance && $side * $pside < 0 } {
        set distance [row_detour $x $y $px $py]
      }
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] inst x y side
    lappend order $inst
    set points [lreplace $points $best $best]
  }
  return $order
}

proc output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The buffer that placement put at a port, on the port's side of the net
proc port_buffer { net side } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { ($side eq "input" && $pin eq "A") || ($side eq "output" && $pin eq "X") } {
      return $inst
    }
  }
  return ""
}

# A tie net left without loads goes, with its tie cell when that drives nothing else
proc remove_tie { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# A port buffer of our own where placement added none, placed at the port
proc add_port_buffer { block bterm inside_net outside_net name } {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $inside_net
  [$buffer findITerm X] connect $outside_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set ::middle_row [plan_middle_row $block]

# Flops by clock
set domains [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $source] } {
    utl::error FLW 960 "Scan flop [$inst getName] is clocked from '$source'."
  }
  dict lappend domains $source $inst
}

# Equal shares of clk_core, split by x so that each chain stays in one part of the die
set core_flops [lsort -command {apply {{a b} {
  expr { [lindex [location $a] 0] - [lindex [location $b] 0] }
}}} [dict get $domains clk_core]]
set count [llength $core_flops]
set chains {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS_CORE) } { incr chain } {
  set first [expr { $chain * $count / $::env(SCAN_CHAINS_CORE) }]
  set last [expr { ($chain + 1) * $count / $::env(SCAN_CHAINS_CORE) - 1 }]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [dict get $domains clk_cfg]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set order [nearest_order $flops [pin_location $scan_in]]

  # Start behind the port's input buffer, if placement added one
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set port_buffer [port_buffer $net input]
  if { $port_buffer ne "" } {
    set net [[$port_buffer findITerm X] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
      [$port_buffer findITerm X] connect $net
    }
  } else {
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    add_port_buffer $block $scan_in $net $buffered "scan_in_buffer_$chain"
    set net $buffered
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low: hand the port, or its output buffer, to the last flop
  set out_net [$scan_out getNet]
  set port_buffer [port_buffer $out_net output]
  if { $port_buffer ne "" } {
    set input [$port_buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $out_net
    if { $tie_net ne "NULL" } {
      $scan_out disconnect
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    add_port_buffer $block $scan_out $net $port_net "scan_out_buffer_$chain"
  }
  remove_tie $tie_net
  utl::info FLW 961 "Scan chain $chain: [llength $order] flops."
  incr chain
}
close $report
global_connect

# PROPAGATED CLOCKS
set start [clock seconds]
source $::env(FLOW_DIR)/padding.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# Both corners are loaded, so the late arrival is the slow corner's and the early one the fast
# corner's. Each carries the SDC's 5% derate, which the midpoint of the sign-off check takes out.
proc port_clock_offsets { clock port_pins } {
  set late_sum 0.0
  set early_sum 0.0
  set count 0
  set arrivals {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if { [$master isBlock] || [regexp {dlclkp} [$master getName]] } {
        continue
      }
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if { $late eq "" || $early eq "" } {
        continue
      }
      set late_sum [expr { $late_sum + $late }]
      set early_sum [expr { $early_sum + $early }]
      incr count
      set name [get_full_name $pin]
      if { [dict exists $port_pins $name] } {
        dict set arrivals $name [list $pin $edge $late $early]
      }
    }
  }
  set late_mean [expr { $count ? $late_sum / $count : 0.0 }]
  set early_mean [expr { $count ? $early_sum / $count : 0.0 }]
  set offsets {}
  foreach name [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $name] pin edge late early
    dict set offsets $name [list $pin $edge [expr { $late - $late_mean }] [expr { $early - $early_mean }]]
  }
  return [list $late_mean $offsets]
}

# Worst offset at each corner and the count over the limit
proc port_clock_worst { offsets limit } {
  set slow 0.0
  set fast 0.0
  set over 0
  dict for {name item} $offsets {
    set late [expr { abs([lindex $item 2]) / 1.05 }]
    set early [expr { abs([lindex $item 3]) / 0.95 }]
    set slow [expr { max($slow, $late) }]
    set fast [expr { max($fast, $early) }]
    if { $late > $limit || $early > $limit } {
      incr over
    }
  }
  return [list $slow $fast $over]
}

# Only the clock nets are estimated again, because a full estimate takes about 15 s. The timer
# is not told of a single-net estimate and recomputes only what a connection touched, so every
# delay is invalidated after cells have moved.
proc port_clock_estimate { {moved 0} } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
  if { $moved } {
    sta::delays_invalid
  }
}

# CLOCK PATH
# Driver pins up the clock path of a register pin. The chain stops after the first cell that is
# not a buffer (a clock gate or inverter), so every net in it carries the register's own clock.
proc port_clock_drivers { pin } {
  set drivers {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if { [get_property $candidate direction] eq "output" } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    lappend drivers $driver
    set cell [lindex [get_lib_cells -of_objects [$driver instance]] 0]
    if { $cell eq "" || ![$cell is_buffer] } {
      break
    }
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
  return $drivers
}

# Output pin of a cell
proc port_clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# NEW BUFFERS
# Fed from the net of the pin source, with the loads moved to its output. It stands at the centre
# of its loads, or beside the source's cell when placed is "source".
proc port_clock_buffer { master source loads name placed } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  # Verilog keeps instances and nets in one name space
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  if { $placed eq "source" || [llength $loads] == 0 } {
    $inst setLocation {*}[[$source getInst] getLocation]
  } else {
    set x 0
    set y 0
    foreach load $loads {
      set box [$load getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set count [llength $loads]
    $inst setLocation [expr { $x / $count - [$master getWidth] / 2 }] [expr { $y / $count }]
  }
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$inst getITerm $mterm] connect [$source getNet]
    } else {
      [$inst getITerm $mterm] connect $net
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $inst
}

# First free instance name with the prefix
proc port_clock_name { prefix } {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_${index}_clock"] ne "NULL" } {
    incr index
  }
  return "${prefix}_$index"
}

# Delay chain in front of loads, count buffers longer or one shorter
proc port_clock_chain { loads buffers count } {
  if { $count < 0 && [llength $buffers] } {
    set last [lindex $buffers end]
    set net [[port_clock_output $last] getNet]
    foreach load $loads {
      $load disconnect
      $load connect [[$last findITerm A] getNet]
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    incr ::port_clock_added -1
    return [lrange $buffers 0 end-1]
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[expr { [llength $loads] > 4 ? 8 : 2 }]]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    lappend buffers [port_clock_buffer $master [lindex $loads 0] $loads [port_clock_name clkdly_port] loads]
    incr ::port_clock_added
  }
  return $buffers
}

# Mean shortfall and mean gain of a chain's registers
proc port_clock_shortfall { names offsets before } {
  set shortfall 0.0
  set gain 0.0
  foreach name $names {
    set offset [lindex [dict get $offsets $name] 2]
    set shortfall [expr { $shortfall - $offset / [llength $names] }]
    set gain [expr { $gain + ($offset - [lindex [dict get $before $name] 2]) / [llength $names] }]
  }
  return [list $shortfall $gain]
}

# Tap level and new buffers that predict an arrival nearest the mean for a pin at location whose
# clock path has the given drivers, or "" where none beats offset
proc port_clock_best { drivers location arrival mean edge reach offset } {
  lassign $location x y
  set best ""
  set best_offset $offset
  for {set buffers 0} {$buffers < 3 && $buffers < [llength $drivers]} {incr buffers} {
    set cost [expr { $arrival - [get_property [lindex $drivers $buffers] arrival_max_$edge] }]
    for {set level [expr { $buffers + 1 }]} {$level < [llength $drivers]} {incr level} {
      set driver [lindex $drivers $level]
      if { $buffers == 0 } {
        lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
        if { abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
          continue
        }
      }
      set predicted [expr { [get_property $driver arrival_max_$edge] + $cost - $mean }]
      if { abs($predicted) < abs($best_offset) } {
        set best [list $level $buffers]
        set best_offset $predicted
      }
    }
  }
  return [list $best $best_offset]
}

# PORT REGISTERS
# Capture registers of timed input paths and launch registers in the fan-in of the outputs.
# Bounded set_max_delay paths (resets and test controls) do not count.
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] {
  if { [$end is_path_delay] || ![$end is_check] } {
    continue
  }
  dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if { [get_property $pin is_register_clock] } {
    dict set port_pins [get_full_name $pin] 1
  }
}

# LIMIT
# 3% of the period or 500 ps with macros, 2% or 300 ps without, whichever is larger. Registers
# further than two fifths of the limit from the mean are moved, to leave room for the routed tree.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set with_macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set with_macros 1
    break
  }
}

set ::port_clock_added 0
set removed 0
set before {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit [expr { max(($with_macros ? 0.03 : 0.02) * [get_property $clock period], $with_macros ? 0.5 : 0.3) }]
  set bound [expr { 0.4 * $limit }]
  lassign [port_clock_offsets $clock $port_pins] mean offsets
  lassign [port_clock_worst $offsets $limit] slow_before fast_before
  set late_count 0
  set early_count 0
  dict for {name item} $offsets {
    set offset [lindex $item 2]
    if { $offset > $bound } {
      incr late_count
    } elseif { $offset < -$bound } {
      incr early_count
    }
  }
  if { $late_count + $early_count == 0 } {
    utl::info FLW 970 [format "%s: %d port registers within %.3f ns (slow) and %.3f ns (fast) of the mean, limit %.3f ns" \
      $clock_name [dict size $offsets] $slow_before $fast_before $limit]
    continue
  }
  dict set before $clock_name [list $slow_before $fast_before $limit]

  # LATE REGISTERS
  # A late register moves to a net higher up its own branch, behind no, one or two new buffers,
  # whichever its present path below the leaf, parent or grandparent predicts nearest the mean.
  # The first new buffer stands beside the tap, and a register joins a tap net directly only
  # within 100 um of its driver, because a long stub slows every other sink of the tap net.
  # Where the branch ends at a clock gate whose own input is late, and the best tap of the branch
  # still leaves the register over half the limit, the gate's clock pin moves instead, with every
  # register behind it (run 50: u_ring/g_stream[29].beats_q[4], 0.73 ns late on its stream gate's
  # output net). A gate such as an array row's carries a whole unit, so it is not moved for less.
  set reach [expr { 100 * $micron }]
  set taps {}
  set gates {}
  dict for {name item} $offsets {
    lassign $item pin edge offset
    if { $offset <= $bound } {
      continue
    }
    set drivers [port_clock_drivers $pin]
    if { [llength $drivers] == 0 } {
      continue
    }
    set register [sta::sta_to_db_pin $pin]
    set gate [[lindex $drivers end] instance]
    set gate_name [[sta::sta_to_db_inst $gate] getName]
    set gated [regexp {dlclkp} [get_name [get_lib_cells -of_objects $gate]]]
    if { $gated && [dict exists $gates $gate_name] } {
      set tap [dict get $gates $gate_name]
      dict set taps $tap extra [concat [dict get $taps $tap extra] [list $name]]
      continue
    }
    set arrival [expr { $mean + $offset }]
    lassign [port_clock_best $drivers [[$register getInst] getLocation] $arrival $mean $edge $reach $offset] \
      best best_offset
    if { $gated && abs($best_offset) > $limit / 2 } {
      set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      set gate_drivers [port_clock_drivers $gate_clock]
      lassign [port_clock_best $gate_drivers [[sta::sta_to_db_inst $gate] getLocation] $arrival $mean $edge $reach \
        $best_offset] gate_best gate_offset
      if { $gate_best ne "" } {
        set best $gate_best
        set best_offset $gate_offset
        set drivers $gate_drivers
        set register [sta::sta_to_db_pin $gate_clock]
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best level buffers
    set tap "[get_full_name [lindex $drivers $level]] $buffers"
    if { ![dict exists $taps $tap] } {
      set first [expr { max($buffers, 1) }]
      set ladder {}
      foreach driver [lrange $drivers $first end] {
        lappend ladder [sta::sta_to_db_pin $driver]
      }
      dict set taps $tap ladder $ladder
      dict set taps $tap step [expr { $level - $first }]
      dict set taps $tap buffers $buffers
      dict set taps $tap loads {}
      dict set taps $tap extra {}
    }
    if { [regexp {dlclkp} [[[$register getInst] getMaster] getName]] } {
      dict set gates [[$register getInst] getName] $tap
    }
    set tap_loads [dict get $taps $tap loads]
    lappend tap_loads [list $register [sta::sta_to_db_pin [lindex $drivers 0]] $name]
    dict set taps $tap loads $tap_loads
  }

  # Groups of up to 32 in 200 um boxes (the SDC's fanout limit)
  set leaves {}
  set trunks {}
  foreach tap [lsort [dict keys $taps]] {
    set ladder [dict get $taps $tap ladder]
    set step [dict get $taps $tap step]
    set buffers [dict get $taps $tap buffers]
    set source [lindex $ladder $step]
    set items {}
    set members {}
    foreach item [dict get $taps $tap loads] {
      lassign $item load leaf name
      lappend members $name
      dict set leaves [[$leaf getInst] getName] $leaf
      set box [$load getBBox]
      lappend items [list [$box yCenter] [$box xCenter] [[$load getInst] getName] $load $leaf]
    }
    set groups {}
    foreach item [lsort -integer -index 0 [lsort -index 2 $items]] {
      lassign $item y x name load
      set placed 0
      for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group] x0 y0 loads
        if { [llength $loads] < 32 && abs($x - $x0) <= 100 * $micron && $y - $y0 <= 200 * $micron } {
          lset groups $group [list $x0 $y0 [concat $loads [list $load]]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list $load]]
      }
    }
    set members [concat $members [dict get $taps $tap extra]]
    set leaf_master [[[lindex $items 0 4] getInst] getMaster]
    set heads {}
    set moving {}
    if { $buffers == 2 } {
      set trunk [port_clock_buffer $leaf_master $source {} [port_clock_name clkbuf_port] source]
      incr ::port_clock_added
      lappend heads [$trunk findITerm A]
      lappend moving $trunk
      set source [port_clock_output $trunk]
    }
    foreach group $groups {
      set loads [lindex $group 2]
      if { $buffers == 0 } {
        foreach load $loads {
          $load disconnect
          $load connect [$source getNet]
          lappend heads $load
        }
        continue
      }
      set placed [expr { $buffers == 1 ? "source" : "loads" }]
      set inst [port_clock_buffer $leaf_master $source $loads [port_clock_name clkbuf_port] $placed]
      incr ::port_clock_added
      if { $buffers == 1 } {
        lappend heads [$inst findITerm A]
        lappend moving $inst
      }
    }
    lappend trunks [list $heads $moving $ladder $step $members]
  }
  port_clock_estimate

  # TAP REFINEMENT
  # Each tap moves one level a round while its registers' mean offset is over half the bound, and
  # ends on the level that came nearest. A moved buffer's output is joined to its net again, so
  # that the timer recomputes the net from the new place.
  lassign [port_clock_offsets $clock $port_pins] mean offsets
  set tried {}
  for {set round 0} {$round < 4} {incr round} {
    set explored 0
    for {set index 0} {$index < [llength $trunks]} {incr index} {
      lassign [lindex $trunks $index] heads moving ladder step members
      if { [dict exists $tried $index done] } {
        continue
      }
      set offset 0.0
      foreach name $members {
        set offset [expr { $offset + [lindex [dict get $offsets $name] 2] / [llength $members] }]
      }
      dict set tried $index $step $offset
      set next $step
      if { $offset > $bound / 2 && $step + 1 < [llength $ladder] && ![dict exists $tried $index [expr { $step + 1 }]] } {
        incr next
        set explored 1
      } elseif { $offset < -$bound / 2 && $step > 0 && ![dict exists $tried $index [expr { $step - 1 }]] } {
        incr next -1
        set explored 1
      } else {
        dict for {level measured} [dict get $tried $index] {
          if { abs($measured) < abs([dict get $tried $index $next]) } {
            set next $level
          }
        }
        dict set tried $index done 1
      }
      if { $next == $step } {
        continue
      }
      set source [lindex $ladder $next]
      foreach head $heads {
        $head disconnect
        $head connect [$source getNet]
      }
      foreach inst $moving {
        $inst setLocation {*}[[$source getInst] getLocation]
        set output [port_clock_output $inst]
        set net [$output getNet]
        $output disconnect
        $output connect $net
      }
      lset trunks $index [list $heads $moving $ladder $next $members]
    }
    if { !$explored } {
      break
    }
    port_clock_estimate
    lassign [port_clock_offsets $clock $port_pins] mean offsets
  }

  # Leaves left with dummy loads only
  dict for {name leaf} $leaves {
    set net [$leaf getNet]
    set dummies {}
    set real 0
    foreach iterm [$net getITerms] {
      if { $iterm eq $leaf } {
        continue
      }
      set load [$iterm getInst]
      set output [port_clock_output $load]
      if { [regexp {clk(buf|inv)} [[$load getMaster] getName]] && ($output eq "" || [$output getNet] eq "NULL") } {
        lappend dummies $load
      } else {
        set real 1
      }
    }
    if { !$real } {
      foreach load $dummies {
        odb::dbInst_destroy $load
        incr removed
      }
      odb::dbInst_destroy [$leaf getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  port_clock_estimate
  lassign [port_clock_offsets $clock $port_pins] mean offsets

  # EARLY REGISTERS
  # Registers behind a gate have no later net to move to, so they get a chain of delay buffers.
  # A clkbuf_2 adds about 0.2 ns at the slow corner and 0.07 ns at the fast one, close to the
  # tree's own ratio. Early registers are taken from half the bound, because a chain can be
  # trimmed more finely than a tap. The chains are legalized and measured before the last buffer
  # is added or taken off, because buffers stacked on one spot time faster than once spread.
  set chains {}
  foreach name [dict keys $offsets] {
    lassign [dict get $offsets $name] pin edge offset
    if { $offset >= -$bound / 2 } {
      continue
    }
    set key [[[sta::sta_to_db_pin $pin] getNet] getName]
    set placed 0
    if { [dict exists $chains $key] } {
      set groups [dict get $chains $key]
      for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group] first members
        if { abs($offset - $first) <= $bound } {
          lset groups $group [list $first [concat $members [list $name]]]
          set placed 1
          break
        }
      }
      dict set chains $key $groups
    }
    if { !$placed } {
      dict lappend chains $key [list $offset [list $name]]
    }
  }
  if { [dict size $chains] == 0 } {
    continue
  }

  # First buffer of each chain
  set pending {}
  dict for {key groups} $chains {
    foreach group $groups {
      set names [lindex $group 1]
      set loads {}
      foreach name $names {
        lappend loads [sta::sta_to_db_pin [lindex [dict get $offsets $name] 0]]
      }
      lappend pending [list $names $loads [port_clock_chain $loads {} 1]]
    }
  }
  port_clock_estimate
  set previous $offsets
  lassign [port_clock_offsets $clock $port_pins] mean offsets
  # Buffers for the shortfall
  set gains {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] names loads buffers
    lassign [port_clock_shortfall $names $offsets $previous] shortfall gain
    dict set gains $index $gain
    if { $gain > 0 } {
      lset pending $index 2 [port_clock_chain $loads $buffers [expr { int(round($shortfall / $gain)) }]]
    }
  }
  # Last buffer after legalizing
  detailed_placement
  port_clock_estimate 1
  lassign [port_clock_offsets $clock $port_pins] mean offsets
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] names loads buffers
    set shortfall [lindex [port_clock_shortfall $names $offsets $offsets] 0]
    set gain [dict get $gains $index]
    if { $gain <= 0 } {
      continue
    }
    if { $shortfall > 0.5 * $gain } {
      port_clock_chain $loads $buffers 1
    } elseif { $shortfall < -0.5 * $gain && [llength $buffers] > 1 } {
      port_clock_chain $loads $buffers -1
    }
  }
}

# LEGALIZE AND REPORT
detailed_placement
port_clock_estimate 1
dict for {clock_name figures} $before {
  lassign $figures slow_before fast_before limit
  lassign [port_clock_offsets [get_clocks $clock_name] $port_pins] mean offsets
  lassign [port_clock_worst $offsets $limit] slow_after fast_after over
  utl::info FLW 970 [format "%s: %d port registers, worst %.3f ns (slow) and %.3f ns (fast) from the mean before, %.3f ns and %.3f ns after, limit %.3f ns" \
    $clock_name [dict size $offsets] $slow_before $fast_before $slow_after $fast_after $limit]
  if { $over } {
    utl::warn FLW 971 "$clock_name: $over port registers still over the limit."
  }
}
utl::info FLW 972 [format "Port register clocks: %d buffers added, %d cells removed, %d s." \
  $::port_clock_added $removed [expr { [clock seconds] - $start }]]

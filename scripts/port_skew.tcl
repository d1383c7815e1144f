# DESIGN AND ONE CORNER
# One corner per session, because with several libraries loaded the arrivals of the
# corners mix in one figure.
if { [llength $::env(SKEW_LIB_FILES)] == 0 } {
  puts "PORT SKEW ERROR: no Liberty files given"
  exit 2
}
foreach file [concat $::env(SKEW_ODB) $::env(SKEW_LIB_FILES) $::env(SKEW_SDC)] {
  if { ![file readable $file] } {
    puts "PORT SKEW ERROR: cannot read $file"
    exit 2
  }
}
read_db $::env(SKEW_ODB)
foreach lib $::env(SKEW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database is extracted from its wires; placement estimates would hide the detours
# of a real route (0.211 ns estimated against 1.028 ns extracted on run 34).
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
# The corner's own rules and the kit's resistance per cut, as the block is signed off. With the
# platform's typical rules at both corners the mean clk_core arrival read 2.50 ns at the slow
# corner against sign-off's 4.94 ns (run 43).
if { $routed } {
  foreach file [list $::env(SKEW_RCX_RULES)] {
    if { ![file readable $file] } {
      puts "PORT SKEW ERROR: cannot read $file"
      exit 2
    }
  }
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(SKEW_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
}
# Extraction alone does not annotate the timer, so its SPEF is read back. Without that the
# arrivals had no wire delay (run 43).
proc skew_parasitics {} {
  if { $::routed } {
    extract_parasitics -ext_model_file $::env(SKEW_RCX_RULES)
    set folder [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }]
    set spef [file join $folder [format "port_skew_%s_%d.spef" $::env(SKEW_CORNER) [pid]]]
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    estimate_parasitics -placement
  }
}
puts "PORT SKEW parasitics: [expr { $routed ? {extracted from the routed wires} : {estimated from placement} }]"
skew_parasitics

# CONSTRAINTS
# Functional mode. The clock tree exists, so the port delays take their reference pins.
set clock_tree_built 1
set sdc_mode func
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
# The SDC sets the port loads after the first estimate, so estimate again.
skew_parasitics

# LIMIT
# Within 2% of the period or 300 ps of the mean arrival, whichever is larger, and 3% or
# 500 ps in a design with macros.
set with_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set with_macros 1
    break
  }
}
set share [expr { $with_macros ? 0.03 : 0.02 }]
set least [expr { $with_macros ? 0.5 : 0.3 }]

# PORT REGISTERS
# Capture registers of timed paths from the inputs (bounded set_max_delay paths such as
# the resets are left out), and launch registers in the fan-in of the outputs.
set port_pins {}
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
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

# ARRIVALS
# A register's arrival is its active edge midway between the early and the late path.
# Macros and clock gates are left out of the mean, as in the SDC's own reference.
set corner $::env(SKEW_CORNER)
set failures 0
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr { max($share * $period, $least) }]
  set arrivals {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if { [$master isBlock] || [regexp {dlclkp} [$master getName]] } {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if { $early eq "" || $late eq "" } {
        continue
      }
      dict set arrivals [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
      dict set instance_of [get_full_name $pin] [[sta::sta_to_db_inst [$pin instance]] getName]
    }
  }
  if { [dict size $arrivals] == 0 } {
    puts "$name: no register reached"
    incr failures
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]

  set offsets {}
  dict for {pin arrival} $arrivals {
    if { [dict exists $port_pins $pin] } {
      lappend offsets [list [expr { abs($arrival - $mean) }] $pin $arrival]
    }
  }
  set offsets [lsort -real -decreasing -index 0 $offsets]
  # Every port register with its signed offset, for the check's own failure test
  if { [info exists ::env(SKEW_LIST)] && $::env(SKEW_LIST) ne "" } {
    set list [open $::env(SKEW_LIST) a]
    foreach item $offsets {
      lassign $item offset pin arrival
      puts $list [format "%s %s %.4f %.4f" $name [dict get $instance_of $pin] [expr { $arrival - $mean }] $limit]
    }
    close $list
  }
  set over 0
  foreach item $offsets {
    if { [lindex $item 0] > $limit } {
      incr over
    }
  }
  set spread [expr { [llength $offsets] ? [lindex $offsets 0 0] : 0.0 }]
  set line [format "%s at %s: %d registers, mean arrival %.3f ns" $name $corner [dict size $arrivals] $mean]
  if { [info commands mean_clock_arrival] ne "" } {
    append line [format " (SDC reference %.3f ns)" [mean_clock_arrival $name]]
  }
  puts $line
  puts [format "  %d port registers, worst %.3f ns from the mean, limit %.3f ns, %d over" \
    [llength $offsets] $spread $limit $over]
  foreach item [lrange $offsets 0 4] {
    lassign $item offset pin arrival
    puts [format "    %-60s %.3f ns (%+.3f)" $pin $arrival [expr { $arrival - $mean }]]
  }
  incr failures $over
  incr measured [llength $offsets]
}

if { $measured == 0 } {
  puts "PORT SKEW ERROR: no port register found"
  exit 2
}
if { $failures } {
  puts "PORT SKEW FAIL at $corner: $failures of $measured port registers over the limit"
  exit 1
}
puts "PORT SKEW PASS at $corner"

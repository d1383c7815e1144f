# ECO ON THE ROUTED DATABASE
# A stage of its own between the detailed route and the fill cells (make route), in two rounds.
# Each round reads a routed database (ECO_IN), repairs on the routed wires' own extraction, and
# routes again only the nets that the repair changed (ECO_OUT).
#   1. The routed wires' extraction at each corner (ECO_SPEF_SLOW with the kit's maximum rules,
#      ECO_SPEF_FAST with its minimum ones, written by flow/eco_extract.tcl in sessions of their
#      own, since extraction rewrites the wires in a form that the detailed router refuses); the
#      nets that the repair changes are estimated from the incremental global route.
#   2. ECO_REPAIR timing (the first round): repair_design, then repair_timing for setup and for
#      hold, at both corners. ECO_REPAIR hold (the second round, on the first round's route):
#      hold only, because the first round's route moves hold paths by up to 0.2 ns (run 43).
#   3. Cells that the repair neither added nor resized are LOCKED while the legalizer places the
#      new and resized ones, and PLACED again after it, so that no routed cell moves.
#   4. Each net whose pins changed, whose cells were resized or moved, or that is new loses its
#      wires; the incremental global route gives it guides, and the detailed router, which keeps
#      every other net's wires in its first passes, routes it and then repairs the last
#      violations for ECO_ROUTE_END_ITERATION passes at most.
#   5. The second round starts by judging the first on its own extraction (ECO_BASELINE): if the
#      first round left any class worse, the second round runs on the router's database instead.
#      A round whose route ends with more violations than it began with is not written either.
# On trial 54's routed database, the repair took setup from -4.51 to -0.15 ns and hold from
# -0.061 to +0.075 ns at the global route's parasitics (trial 55), and most setup misses came
# from slow edges on detoured wires, which is why repair_design runs first. A second round that
# repaired setup again made it worse (trial 57), so the second round repairs hold only. Antenna
# diodes from the routed wires' own check (808 nets, 2,844 diodes on run 43's database) made the
# router take 950 nets again, and it left 1,817 violations where 333 had stood (trial 60).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/detail_place_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_report { stage } {
  puts "$stage:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}

# 1. The routed wires' extraction of each corner, made by flow/eco_extract.tcl in sessions of their own
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
eco_report "Before the ECO (routed wires extracted)"

# FIGURES OF THE INPUT
proc route_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 996 "ECO: no router report $report."
  }
  set count 0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $stream
  return $count
}
set input_route [route_violations $::env(REPORTS_DIR)/$::env(ECO_IN_DRC)]
set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] route $input_route]
puts "ECO input figures: $figures"
if { [info exists ::env(ECO_FIGURES)] } {
  set stream [open $::env(ECO_FIGURES) w]
  puts $stream $figures
  close $stream
}

# ACCEPTANCE OF THE PREVIOUS ROUND
# A round is kept only if it leaves no class worse than it found it: no new or deeper setup or
# hold miss, and no more slew, capacitance or router violations. On run 47 the first round's
# reroute took setup from +0.024 to -2.992 ns and the router from 663 to 960 violations.
if { [info exists ::env(ECO_BASELINE)] } {
  set stream [open $::env(ECO_BASELINE)]
  set baseline [read $stream]
  close $stream
  set worse {}
  foreach key {setup hold} {
    set before [dict get $baseline $key]
    set after [dict get $figures $key]
    if { $after < min($before, 0.0) } {
      lappend worse [format "%s slack %.3f -> %.3f ns" $key $before $after]
    }
  }
  foreach key {slew capacitance route} {
    set before [dict get $baseline $key]
    set after [dict get $figures $key]
    if { $after > $before } {
      lappend worse "$key violations $before -> $after"
    }
  }
  if { [llength $worse] > 0 } {
    set stream [open $::env(ECO_REJECTED) w]
    puts $stream [join $worse \n]
    close $stream
    utl::warn FLW 997 "ECO: the previous round is not kept ([join $worse {, }])."
    exit
  }
  utl::info FLW 998 "ECO: the previous round is kept."
}

# The state before the repair: each cell's master and place, and each net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
  set loc [$inst getLocation]
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}

# 2. Repair
set repair $::env(ECO_REPAIR)
if { $repair ni {timing hold} } {
  utl::error FLW 995 "ECO: ECO_REPAIR is $repair, not timing or hold."
}
global_route -start_incremental
if { $repair eq "timing" } {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "After the repair (changed nets at the resizer's estimate)"

# 3. Legalization of the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name] } {
    continue
  }
  if { [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 990 "ECO: [llength $locked] unchanged cells locked for legalization."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# 4. The changed nets lose their wires
set changed {}
set new_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set why ""
  if { ![dict exists $before_cells $name] } {
    set why new
    incr new_cells
  } else {
    lassign [dict get $before_cells $name] master x y orient
    set loc [$inst getLocation]
    if { $master ne [[$inst getMaster] getName] } {
      set why resized
      incr resized
    } elseif { $x != [lindex $loc 0] || $y != [lindex $loc 1] || $orient ne [$inst getOrient] } {
      set why moved
      incr moved
    }
  }
  if { $why eq "" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] } {
    dict set changed $name $net
  }
}
# Nets whose pins stopped an earlier attempt of this round (DRT-1231) lose their wires too
if { [info exists ::env(ECO_UNREACHABLE)] && [file exists $::env(ECO_UNREACHABLE)] } {
  set stream [open $::env(ECO_UNREACHABLE)]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set changed $name $net
    }
  }
  close $stream
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 991 "ECO: $new_cells new, $resized resized and $moved moved cells; [dict size $changed] nets changed, $destroyed of them lost their wires."
if { $moved > 0 } {
  utl::warn FLW 992 "ECO: $moved cells that the repair did not change were moved by the legalizer."
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_NAME).rpt

# 5. The changed nets are routed, and the last violations repaired
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$::env(ECO_NAME).rpt \
  -output_maze $::env(RESULTS_DIR)/maze_$::env(ECO_NAME).log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1

# A route that stops, or that ends with more violations than it started from, is not written,
# and the Makefile passes the input on.
proc eco_route_rejected { text } {
  if { [info exists ::env(ECO_ROUTE_REJECTED)] } {
    set stream [open $::env(ECO_ROUTE_REJECTED) w]
    puts $stream $text
    close $stream
  }
}

# The router can stop on a pin of an unchanged net that it finds no access point for (DRT-1231;
# run 52 stopped on the dummy clock load clkload288/A, run 53 on a ring register's RESET_B). The
# error names the pin only in the log, so the route's output is captured. The pin's net is added
# to ECO_UNREACHABLE and the Makefile runs the round again, which then takes that net's wires off
# as well. Routing again in the same session rerouted the whole block (trial 75).
proc eco_unreachable_net { text } {
  if { ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]
       && ![regexp {No access point for (\S+)/([^/\s]+) } $text -> inst_name pin_name] } {
    return "NULL"
  }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst eq "NULL" } {
    return "NULL"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}
utl::teeStringBegin
set failed [catch { log_cmd detailed_route {*}$route_args } message]
set route_output [utl::teeStringEnd]
if { $failed } {
  set net [eco_unreachable_net $route_output]
  if { $net ne "NULL" && [info exists ::env(ECO_UNREACHABLE)] } {
    set stream [open $::env(ECO_UNREACHABLE) a]
    puts $stream [$net getName]
    close $stream
    utl::warn FLW 986 "ECO: the route stopped ($message); net [$net getName] is listed to lose its wires when the round runs again."
    eco_route_rejected "unreachable [$net getName]"
  } else {
    utl::warn FLW 989 "ECO: the route stopped ($message); the round is not kept."
    eco_route_rejected "route stopped: $message"
  }
  exit
}
if { ![design_is_routed] } {
  utl::error FLW 993 "ECO: the design has unrouted nets after the ECO's route."
}

set output_route [route_violations $::env(REPORTS_DIR)/5_route_drc_$::env(ECO_NAME).rpt]
if { $output_route > $input_route } {
  utl::warn FLW 999 "ECO: the route ended with $output_route violations against $input_route before; the round is not kept."
  eco_route_rejected "route violations $input_route -> $output_route"
  exit
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

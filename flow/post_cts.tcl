# SRAM CLOCK PINS
# Each macro joins the clock net of the nearest register in its own wrapper.
set block [ord::get_db_block]
foreach pin $::sram_clock_pins {
  set macro [$pin getInst]
  set wrapper [string range [$macro getName] 0 [expr { [string last / [$macro getName]] }]]
  set box [$pin getBBox]
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if { ![string match "${wrapper}*" [$inst getName]] || [$inst getMaster] eq [$macro getMaster] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    set location [$inst getLocation]
    set distance [expr { abs([lindex $location 0] - [$box xCenter]) + abs([lindex $location 1] - [$box yCenter]) }]
    if { $distance < $best_distance } {
      set best $clock
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "No register of [$macro getName]'s wrapper to share a clock net with."
  }
  $pin connect [$best getNet]
  utl::info FLW 942 [format "%s clock on %s (%.1f um away)" [$macro getName] [[$best getNet] getName] \
    [expr { $best_distance / 1000.0 }]]
}

source $::env(FLOW_DIR)/clock_crossings.tcl
source $::env(FLOW_DIR)/port_clock.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only
# now. Read the constraints again before repairing timing.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose

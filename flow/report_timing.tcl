# TIMING OF A STAGE
# One corner a session, in the functional mode. TIMING_PARASITICS is placement,
# global_routing or a SPEF file; a database with a clock tree is timed with propagated clocks.
set corner [expr { [info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow" }]
set parasitics [expr { [info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement" }]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMING_ODB)
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "clkbuf_*" [$inst getName]] } {
    set tree 1
    break
  }
}
if { $tree } {
  set ::clock_tree_built 1
}

# The port delays count from the mean clock arrival, which the constraints take when they are
# read, so the wires are estimated first.
set ::env(CORNERS) $corner
source $::env(LAYER_PARASITICS_FILE)
if { $parasitics eq "placement" || $parasitics eq "global_routing" } {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set sdc_mode func
source $::env(PROJECT_DIR)/constraints/ais_detector.sdc
if { $tree } {
  set_propagated_clock [all_clocks]
}
puts "corner $corner, parasitics $parasitics, clock tree $tree"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 4 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
if { $tree } {
  report_clock_skew
}

# ECO ON THE ROUTED DATABASE
# The violations that the route leaves in timing and in slew and capacitance are repaired on the
# routed database, in the router's own session, so that the router routes again only what the
# repair changed. The routed database before the ECO is kept as 5_2_route_dr.odb. The parasitics
# are the global route's estimate: the detailed router kept to its guides, and the sign-off run
# extracts the final wires itself. ECO=0 leaves the routed database as it is.
if { [info exists ::env(ECO)] && $::env(ECO) == 0 } {
  utl::warn FLW 973 "ECO skipped (ECO=0)."
  return
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_dr.odb
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/detail_place_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

proc eco_report { stage } {
  puts "$stage:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
eco_report "Before the ECO"

# Electrical repair first, since a slow edge on a detoured wire sets most of the setup misses
# that the route leaves (trial 55, on trial 54's route: setup -4.51 ns before repair_design, -0.97 ns after it).
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
eco_report "After the ECO"

# The router's second call routes the nets that the repair changed, and the last violations again,
# for ECO_ROUTE_END_ITERATION passes at most
set eco_args $::all_args
set at [lsearch -exact $eco_args -droute_end_iter]
if { $at >= 0 } {
  lset eco_args [expr { $at + 1 }] $::env(ECO_ROUTE_END_ITERATION)
} else {
  lappend eco_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$eco_args

source $::env(FLOW_DIR)/padding.tcl

# OVERFLOW GUARD
# Global routing keeps its result with overflow so that trials can be read, but detailed routing
# on an overflowing route runs for hours and ends dirty. It starts only from a clean global route,
# unless ROUTE_OVERFLOW_ACCEPTED is 1: that route is taken to the GDS and the sign-off run for
# their failures, and its congestion report stays beside it.
set report $::env(REPORTS_DIR)/congestion.rpt
if { [file exists $report] && [file size $report] > 0 } {
  if { [info exists ::env(ROUTE_OVERFLOW_ACCEPTED)] && $::env(ROUTE_OVERFLOW_ACCEPTED) == 1 } {
    utl::warn FLW 951 "Global routing left overflow ($report); detailed routing starts as ROUTE_OVERFLOW_ACCEPTED asks."
  } else {
    utl::error FLW 950 "Global routing left overflow ($report); detailed routing is not started."
  }
}

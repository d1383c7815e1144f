source $::env(FLOW_DIR)/padding.tcl

# OVERFLOW GUARD
# Global routing keeps its result with overflow so that trials can be read, but detailed routing
# on an overflowing route runs for hours and ends dirty. It starts only from a clean global route.
set report $::env(REPORTS_DIR)/congestion.rpt
if { [file exists $report] && [file size $report] > 0 } {
  utl::error FLW 950 "Global routing left overflow ($report); detailed routing is not started."
}

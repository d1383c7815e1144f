source $::env(FLOW_DIR)/padding.tcl

# An earlier run's congestion report would stop detailed routing after a clean route
file delete -force $::env(REPORTS_DIR)/congestion.rpt

# LAYER ADJUSTMENTS
# met1 and met2 keep a fifth of their tracks for pin access. Held back by 0.45 and 0.35, they
# overflowed by 5% in run 09. met4 already loses every fourth track to the reserved tracks.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# OVERFLOW ACCEPTED
# The stock script's incremental routes after repair stop on any overflow (GRT-0116). A route
# taken on with its overflow (ROUTE_OVERFLOW_ACCEPTED) lets them finish with it, as the first
# route does.
if { [info exists ::env(ROUTE_OVERFLOW_ACCEPTED)] && $::env(ROUTE_OVERFLOW_ACCEPTED) == 1 } {
  if { [info commands global_route_strict] eq "" } {
    rename global_route global_route_strict
  }
  proc global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list global_route_strict {*}$args]
  }
}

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

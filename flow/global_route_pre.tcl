source $::env(FLOW_DIR)/padding.tcl

# LAYER ADJUSTMENTS
# Lower layers are held back for pin access, which keeps detailed routing short. met4
# already loses every fourth track to the reserved-track obstructions.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

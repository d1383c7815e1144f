source $::env(FLOW_DIR)/floorplan_plan.tcl
source $::env(FLOW_DIR)/hfn_trees.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# SETUP REPAIR AFTER PLACEMENT
# What placement leaves are weak drivers on multiplier and adder nets spread over a channel
# (run 13), which sizing and buffering mend. The tree step repairs again with real clocks.
estimate_parasitics -placement
repair_timing -setup -verbose

# Buffers for the nets that cross the middle row, off unless GAP_BUFFERS is 1 (trials 52 and 53)
if { [info exists ::env(GAP_BUFFERS)] && $::env(GAP_BUFFERS) == 1 } {
  source $::env(FLOW_DIR)/gap_buffers.tcl
}

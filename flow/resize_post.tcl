# SETUP REPAIR AFTER PLACEMENT
# What placement leaves are weak drivers on multiplier and adder nets spread over a channel
# (run 13), which sizing and buffering mend. The tree step repairs again with real clocks.
estimate_parasitics -placement
repair_timing -setup -verbose

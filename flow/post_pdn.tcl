source $::env(FLOW_DIR)/sram_straps.tcl

# RESERVED TRACKS
# Made after the grid, which would otherwise drop every strap near them. The straps
# already sit between the reserved tracks.
source $::env(YIELD_RULES_TCL)
yield_reserved_tracks

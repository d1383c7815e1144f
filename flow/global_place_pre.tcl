source $::env(FLOW_DIR)/padding.tcl

# HIGH-FANOUT NETS
# Buffer trees by gain before placement, so that the placer spreads them. Left to
# repair_design after placement, the 10,000-load scan enable, reset and select nets
# become chains of 20 and more buffers and take 40 minutes.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -pre_placement -verbose

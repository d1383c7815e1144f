source $::env(YIELD_RULES_TCL)
yield_padding

# LAST-BURST TABLE
# The flag search's table words (32 x 89 scan flops behind their clock gates) gather at their read
# select in the fence's north-east corner at 75 to 85% of the bins, against 53% for the fence, and
# the global route overflowed there on the words, their gated clocks and the select's buffer
# trees (run 58: 3,033 in all). A second site on each side spreads them into the fence's free rows.
set table_flops [get_cells -quiet -hierarchical {u_flag/g_table*word_q*}]
if { [llength $table_flops] > 0 } {
  set_placement_padding -instances $table_flops -left 2 -right 2
}

# LEGALIZATION WINDOW
# The flag search's fence runs at about 68% in the placer's padded view, above the plan's 60%,
# because the unit kept its function over its budget. After the tree and each repair, the
# legalizer then had to move a few of its flops further than its default window of 500 sites
# and 100 rows (trial 38, DPL-0034 on 89 table flops), so the window is widened.
if { [info commands detailed_placement_stock] eq "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {600 600}
    }
    uplevel 1 [list detailed_placement_stock {*}$args]
  }
}

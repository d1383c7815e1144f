source $::env(YIELD_RULES_TCL)
yield_padding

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

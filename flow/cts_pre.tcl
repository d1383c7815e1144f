source $::env(FLOW_DIR)/padding.tcl

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and balances it coarsely against the
# registers. The SRAM clock pins are taken off the net here and joined after the tree to
# the leaf net of their own wrapper's input registers, so that a macro and the registers
# that drive it see one arrival.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk0]
  set net [$pin getNet]
  if { $net ne "NULL" } {
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 940 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."

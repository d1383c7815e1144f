# SYNTHESIS
# The stock script, with yosys's synth kept from merging flip-flops into the read ports of the
# ROMs that it infers from constant tables (synth -nordff). Merged, an address register left the
# table's input and came back as registers on its output with generated names: u_joint's
# step_fold[0] to [5] became _15853_ to _15857_ and three step_value bits, and eight registers
# of u_ring came out unnamed, so the RTL comparison found 68 RTL registers
# and 16 netlist registers without a partner and 218 registers differing (run 46). With the
# registers left in place, the synthesized netlist of the same RTL has no netlist register
# without a partner and 95 differing (trial 67); those come through 52 RTL register bits of u_fine
# and u_coarse that have no partner in the netlist.
# The stock script calls synth three times, the first without SYNTH_ARGS, so the option is added
# to every call here.
proc synth { args } {
  yosys synth {*}$args -nordff
}
source $::env(SCRIPTS_DIR)/synth.tcl

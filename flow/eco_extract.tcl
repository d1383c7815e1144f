# EXTRACTION FOR THE ECO
# The routed wires of the detailed router's database (ECO_IN), extracted for one corner (ECO_CORNER)
# with OpenRCX and that corner's rules (ECO_RCX_RULES_SLOW or _FAST) into ECO_SPEF, in a session of its own that writes no
# database: extraction rewrites each net's wire in order from its pins, with short diagonal steps where
# a pin meets the wire, and the detailed router refuses such wires (DRT-1010 on 79 nets, run 42's
# first ECO). The slow corner takes the kit's maximum rules and the fast corner its minimum ones, with
# the kit's resistance per cut (ECO_CUT_RESISTANCE), as the block is signed off. With the platform's
# typical rules the ECO saw setup met and 162 slew misses where sign-off then read setup at -0.93 ns
# and 1,894 slew misses at the slow corner (run 42).
set rules $::env(ECO_RCX_RULES_[string toupper $::env(ECO_CORNER)])
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_SPEF)
utl::info FLW 994 "ECO: routed wires of $::env(ECO_IN) extracted with $rules into $::env(ECO_SPEF); no database written."

# EXTRACTION FOR THE ECO
# The routed wires of the detailed router's database (ECO_IN), extracted with OpenRCX and the
# platform's rules into ECO_SPEF, in a session of its own that writes no database: extraction
# rewrites each net's wire in order from its pins, with short diagonal steps where a pin meets the
# wire, and the detailed router refuses such wires (DRT-1010 on 79 nets, run 42's first ECO).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
utl::info FLW 994 "ECO: routed wires of $::env(ECO_IN) extracted into $::env(ECO_SPEF); no database written."

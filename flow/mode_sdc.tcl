# RESOLVED CONSTRAINTS OF ONE MODE
# The hand-off SDC of one sign-off mode (MODE, func or shift), written from the final database with
# the constraints that sign-off reads for that mode. Port budgets count from the register nearest the
# mean clock arrival (at_mean_arrival), so the slow and fast extractions of the sign-off run are both
# loaded and the chosen register is the nearest at both corners.
foreach spef [list $::env(MODE_SPEF_SLOW) $::env(MODE_SPEF_FAST)] {
  if { ![file exists $spef] } {
    utl::error FLW 984 "No extraction for the $::env(MODE) constraints: $spef."
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_ODB)
cd $::env(PROJECT_DIR)
read_spef -corner slow $::env(MODE_SPEF_SLOW)
read_spef -corner fast $::env(MODE_SPEF_FAST)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
write_sdc -no_timestamp $::env(MODE_SDC)
utl::info FLW 985 "Constraints of mode $::env(MODE) written to $::env(MODE_SDC)."

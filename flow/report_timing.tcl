# PLACED TIMING
# Slow corner only, in the functional mode, with placement parasitics and ideal clocks.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set sdc_mode func
source $::env(PROJECT_DIR)/constraints/ais_detector.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 6 -fields {fanout cap slew} -digits 3

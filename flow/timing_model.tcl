# TIMING MODEL OF ONE CORNER
# The hand-off Liberty model of one corner (CORNERS holds one name), written from the final database
# with the sign-off run's extraction of that corner (MODEL_SPEF) and the functional mode's constraints
# (constraints/func.sdc), so that its port arcs rest on the wires the block is signed off with. The stock
# writer reads the flow's own extraction. write_timing_model leaves out set_timing_derate: on run 38's
# database the slow model's arcs equalled OpenSTA's underated delays with the sign-off extraction, so the
# chip applies its own derates (integration notes, timing models). The source latency is left out, as
# write_timing_model counts it into the arcs. One corner a session, since with several corners loaded
# the fast model would get the slow corner's delays.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 980 "One corner a session: CORNERS is '$::env(CORNERS)'."
}
set model_corner $::env(CORNERS)
if { ![file exists $::env(MODEL_SPEF)] } {
  utl::error FLW 981 "No extraction for the $model_corner model: $::env(MODEL_SPEF)."
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODEL_ODB)
cd $::env(PROJECT_DIR)
# The chip drives every input itself, the clock pins too, so the constraints' driving cell is left
# out: write_timing_model counts it into every arc, and the chip's own driver at the clock pin then
# came on top of it (0.77 to 1.09 ns on the clk_core arcs at the slow corner, run 38).
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell { args } {
  utl::info FLW 983 "Left out of the timing model: set_driving_cell $args"
}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
read_spef $::env(MODEL_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
write_timing_model -scene $model_corner $::env(MODEL_LIB)
utl::info FLW 982 "Timing model $::env(MODEL_LIB) from $::env(MODEL_SPEF) and constraints/func.sdc (no derates, no driving cell)."

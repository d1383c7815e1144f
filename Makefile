FLOW_HOME ?= /opt/orfs/flow
# Thread counts are fixed by stage, because placement and routing repeat exactly only at a given count
PLACE_CORES = 4
ROUTE_CORES = 8
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/sky130hd/ais_detector/base
PLATFORM_COPY = $(WORK_HOME)/platform/sky130hd
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(PLACE_CORES)
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(ROUTE_CORES)

.PHONY: platform synth floorplan place ci-place cts route final views signoff check-floorplan check-floorplan-bad check-placement timing-placed timing image picture congestion-picture cell-count early clean-flow ci

# INPUT DATES
# A fresh checkout dates every file anew. Inputs whose content the build has already seen get
# their earlier dates back, so that a stage is redone only when its inputs' content changes.
RESTAMP := $(shell python3 flow/restamp.py $(WORK_HOME)/input_stamps.json >&2)

# PLATFORM COPY
$(PLATFORM_COPY)/config.mk: flow/make_platform.py flow/yield_rules.tcl scripts/reserved_tracks.py
	python3 flow/make_platform.py $(PLATFORM_COPY)

platform: $(PLATFORM_COPY)/config.mk

# FLOW STAGES
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

ci-place: platform
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan ODB=$(RESULTS)/3_3_place_gp.odb

cts: platform
	$(ORFS) cts

# The ECO is a stage of its own between the detailed route and the fill cells, in two rounds: the
# router's database is kept as 5_2_route_dr.odb, its wires are extracted in a session of their own
# (flow/eco_extract.tcl), the first round (flow/eco.tcl, ECO_REPAIR=timing) writes
# 5_2_route_eco1.odb, whose wires are extracted again, and the second round (hold only) writes
# 5_2_route.odb, which the fill cells read. The second round first judges the first on its
# extraction and runs on the router's database instead if the first left any class worse; a
# round whose route ends worse than it began is not written, and its input is passed on. It is
# redone when the route or its own scripts change; ECO=0 passes the router's database on unchanged.
ROUTE_DR = $(RESULTS)/5_2_route_dr.odb
ROUTE_ECO1 = $(RESULTS)/5_2_route_eco1.odb
ECO_STAMP = $(RESULTS)/5_2_route_eco.$(if $(filter 0,$(ECO)),skipped,done)
ECO_SCRIPTS = flow/eco.tcl flow/padding.tcl flow/detail_place_pre.tcl flow/config.mk
ECO1_REJECTED = $(RESULTS)/5_2_route_eco1.rejected
ECO2_REJECTED = $(RESULTS)/5_2_route_eco2.rejected
ECO2_UNREACHABLE = $(RESULTS)/5_2_route_eco2.unreachable
# A round whose route stops on a pin without access (DRT-1231) runs again with that pin's net
# among those that lose their wires, up to three attempts.
ECO_ATTEMPTS = 1 2 3

route: cts
	$(ORFS_ROUTE) $(RESULTS)/5_1_grt.odb
	$(MAKE) $(ECO_STAMP)
	$(ORFS_ROUTE) route

$(RESULTS)/5_1_grt.odb:
	$(ORFS_ROUTE) $@

$(ROUTE_DR): $(RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

$(RESULTS)/5_2_route_dr_%.spef: $(ROUTE_DR) flow/eco_extract.tcl flow/config.mk
	ECO_IN=5_2_route_dr.odb ECO_SPEF=$@ ECO_CORNER=$* \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract_$*

$(ROUTE_ECO1): $(ROUTE_DR) $(RESULTS)/5_2_route_dr_slow.spef $(RESULTS)/5_2_route_dr_fast.spef $(ECO_SCRIPTS)
	rm -f $@ $(ECO1_REJECTED) $(RESULTS)/5_2_route_eco1.unreachable
	for attempt in $(ECO_ATTEMPTS); do \
	  rm -f $(ECO1_REJECTED); \
	  ECO_IN=5_2_route_dr.odb ECO_IN_DRC=5_route_drc.rpt ECO_FIGURES=$(RESULTS)/5_2_route_dr.figures \
	  ECO_ROUTE_REJECTED=$(ECO1_REJECTED) ECO_UNREACHABLE=$(RESULTS)/5_2_route_eco1.unreachable \
	  ECO_SPEF_SLOW=$(RESULTS)/5_2_route_dr_slow.spef ECO_SPEF_FAST=$(RESULTS)/5_2_route_dr_fast.spef \
	  ECO_REPAIR=timing ECO_NAME=eco1 ECO_OUT=5_2_route_eco1.odb \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco1_$$attempt || exit 1; \
	  grep -qs '^unreachable' $(ECO1_REJECTED) || break; \
	done
	test -f $@ || cp $(ROUTE_DR) $@

$(RESULTS)/5_2_route_eco1_%.spef: $(ROUTE_ECO1) flow/eco_extract.tcl flow/config.mk
	ECO_IN=5_2_route_eco1.odb ECO_SPEF=$@ ECO_CORNER=$* \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco1_extract_$*

$(RESULTS)/5_2_route_eco.done: $(ROUTE_ECO1) $(RESULTS)/5_2_route_eco1_slow.spef $(RESULTS)/5_2_route_eco1_fast.spef $(ECO_SCRIPTS)
	rm -f $(RESULTS)/5_2_route_eco.skipped $(RESULTS)/5_2_route.odb $(ECO2_UNREACHABLE)
	if [ ! -f $(ECO1_REJECTED) ]; then \
	  for attempt in $(ECO_ATTEMPTS); do \
	    rm -f $(ECO2_REJECTED); \
	    ECO_IN=5_2_route_eco1.odb ECO_IN_DRC=5_route_drc_eco1.rpt ECO_FIGURES=$(RESULTS)/5_2_route_eco1.figures \
	    ECO_BASELINE=$(RESULTS)/5_2_route_dr.figures ECO_REJECTED=$(ECO1_REJECTED) \
	    ECO_ROUTE_REJECTED=$(ECO2_REJECTED) ECO_UNREACHABLE=$(ECO2_UNREACHABLE) \
	    ECO_SPEF_SLOW=$(RESULTS)/5_2_route_eco1_slow.spef ECO_SPEF_FAST=$(RESULTS)/5_2_route_eco1_fast.spef \
	    ECO_REPAIR=hold ECO_NAME=eco2 ECO_OUT=5_2_route.odb \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco2_$$attempt || exit 1; \
	    grep -qs '^unreachable' $(ECO2_REJECTED) || break; \
	  done; \
	fi
	if [ -f $(ECO1_REJECTED) ]; then \
	  rm -f $(ECO2_UNREACHABLE); \
	  for attempt in $(ECO_ATTEMPTS); do \
	    rm -f $(ECO2_REJECTED); \
	    ECO_IN=5_2_route_dr.odb ECO_IN_DRC=5_route_drc.rpt \
	    ECO_ROUTE_REJECTED=$(ECO2_REJECTED) ECO_UNREACHABLE=$(ECO2_UNREACHABLE) \
	    ECO_SPEF_SLOW=$(RESULTS)/5_2_route_dr_slow.spef ECO_SPEF_FAST=$(RESULTS)/5_2_route_dr_fast.spef \
	    ECO_REPAIR=hold ECO_NAME=eco2 ECO_OUT=5_2_route.odb \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco2_dr_$$attempt || exit 1; \
	    grep -qs '^unreachable' $(ECO2_REJECTED) || break; \
	  done; \
	  test -f $(RESULTS)/5_2_route.odb || cp $(ROUTE_DR) $(RESULTS)/5_2_route.odb; \
	else \
	  test -f $(RESULTS)/5_2_route.odb || cp $(ROUTE_ECO1) $(RESULTS)/5_2_route.odb; \
	fi
	touch $@

$(RESULTS)/5_2_route_eco.skipped: $(ROUTE_DR)
	rm -f $(RESULTS)/5_2_route_eco.done
	cp $(ROUTE_DR) $(RESULTS)/5_2_route.odb
	touch $@

# The GDS merge reads every LEF beside the final DEF, so an abstract of an earlier database left
# there by make views stops it (a duplicate MACRO ais_detector): it is removed first.
final: route
	rm -f $(RESULTS)/ais_detector.lef $(RESULTS)/ais_detector_stock.lef
	$(ORFS_ROUTE) finish

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, because with both corners
# loaded the fast model takes the slow clock-to-output and hides hold at the top. The stock
# abstract obstructs all of met1 to met4, reserved tracks and pins included, so the LEF comes
# from the project's own step. The abstract and the pin order are checked as they are built.
VIEWS = $(CURDIR)/build/views
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_WORK = $(WORK_HOME)/handoff
.PHONY: abstract pin-order check-abstract check-abstract-bad check-pin-order check-pin-order-bad liberty-compare

views: final
	mkdir -p $(VIEWS)
	$(ORFS_ROUTE) do-generate_abstract CORNERS=slow
	cp $(RESULTS)/ais_detector_slow.lib $(VIEWS)/
	$(ORFS_ROUTE) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/ais_detector_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(VIEWS)/
	$(MAKE) abstract pin-order check-abstract check-pin-order

abstract:
	mkdir -p $(VIEWS)
	ABSTRACT_ODB=$(HANDOFF_ODB) ABSTRACT_LEF=$(VIEWS)/ais_detector.lef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract

pin-order:
	mkdir -p $(VIEWS)
	openroad -exit -no_init -python scripts/handoff_pins.py --odb $(HANDOFF_ODB) --out $(VIEWS)/ais_detector_pins.txt

# HAND-OFF CHECKS
# The abstract is judged against the database's track grid and macros, the pin order file
# against the abstract's pins. Each -bad target plants one fault in a copy and must see its
# check fail on it (exit status 1); a check that cannot run does not count.
CHECK_ABSTRACT = openroad -exit -no_init -python scripts/check_abstract.py --odb $(HANDOFF_ODB) \
	--config flow/config.mk --platform $(PLATFORM_COPY)
OBSTRUCTED_SPANS = sed -n 's/^  obstructed *\([0-9]*\) spans.*/\1/p' $(1)

check-abstract:
	$(CHECK_ABSTRACT) --lef $(VIEWS)/ais_detector.lef

check-abstract-bad:
	mkdir -p $(HANDOFF_WORK)
	openroad -exit -no_init -python scripts/break_handoff.py obstruct-track --lef $(VIEWS)/ais_detector.lef \
	  --odb $(HANDOFF_ODB) --out $(HANDOFF_WORK)/abstract_bad.lef
	-$(CHECK_ABSTRACT) --lef $(VIEWS)/ais_detector.lef > $(HANDOFF_WORK)/abstract_clean.log
	$(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/abstract_bad.lef > $(HANDOFF_WORK)/abstract_bad.log; test $$? -eq 1
	grep -A3 '^RESERVED TRACKS' $(HANDOFF_WORK)/abstract_bad.log
	clean=$$($(call OBSTRUCTED_SPANS,$(HANDOFF_WORK)/abstract_clean.log)); \
	  bad=$$($(call OBSTRUCTED_SPANS,$(HANDOFF_WORK)/abstract_bad.log)); \
	  test -n "$$clean" && test -n "$$bad" && test $$bad -gt $$clean

check-pin-order:
	python3 scripts/check_pin_order.py --pins $(VIEWS)/ais_detector_pins.txt --lef $(VIEWS)/ais_detector.lef

check-pin-order-bad:
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/break_handoff.py swap-pins --pins $(VIEWS)/ais_detector_pins.txt --out $(HANDOFF_WORK)/pins_bad.txt
	python3 scripts/check_pin_order.py --pins $(HANDOFF_WORK)/pins_bad.txt --lef $(VIEWS)/ais_detector.lef; test $$? -eq 1

# LIBERTY AGAINST THE ROUTED BLOCK
# A report, not a check. The port arcs of each corner's model beside OpenSTA on the routed
# database with that corner's sign-off SPEF, and with the flow's own SPEF where it exists,
# which is the one the models were written with.
LIBERTY_SPEF_SLOW ?= $(VIEWS)/ss_100C_1v60.spef
LIBERTY_SPEF_FAST ?= $(VIEWS)/ff_n40C_1v95.spef
LIBERTY_FLOW_ODB ?= $(HANDOFF_ODB)
LIBERTY_FLOW_SPEF ?= $(RESULTS)/6_final.spef
CORNER_LIBS = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

liberty-compare:
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_liberty.py --odb $(HANDOFF_ODB) --sdc $(VIEWS)/ais_detector_func.sdc --views $(VIEWS) --work $(HANDOFF_WORK) \
	  --corner slow $(LIBERTY_SPEF_SLOW) "$(call CORNER_LIBS,SLOW)" --corner fast $(LIBERTY_SPEF_FAST) "$(call CORNER_LIBS,FAST)" \
	  $(if $(wildcard $(LIBERTY_FLOW_SPEF)),--flow-odb $(LIBERTY_FLOW_ODB) --flow-spef $(LIBERTY_FLOW_SPEF)) \
	  > $(HANDOFF_WORK)/liberty_compare.txt; status=$$?; cat $(HANDOFF_WORK)/liberty_compare.txt; exit $$status

# SIGN-OFF
# From a clean checkout to GDS and the views, then the sign-off run and the project's own
# checks. The hand-off SPEF is the sign-off run's extraction of each corner.
# Every check runs even after another has failed, and the target fails if any did. SIGNOFF_ARGS
# passes options such as --record to the sign-off command.
FINAL_ODB = $(RESULTS)/6_final.odb
PROJECT_CHECKS = yield-report yield-report-bad scan-shift scan-shift-bad reset-sim reset-sim-bad port-skew port-skew-bad
SIGNOFF_ARGS ?=
signoff: views
	status=0; \
	  $(MAKE) check-floorplan ODB=$(FINAL_ODB) || status=1; \
	  for check in $(PROJECT_CHECKS); do $(MAKE) $$check || { echo "PROJECT CHECK FAILED: $$check"; status=1; }; done; \
	  signoff run signoff/ais_detector.toml $(SIGNOFF_ARGS) || status=1; \
	  cp build/signoff/ais_detector/parasitics/*.spef $(VIEWS)/ || status=1; \
	  $(MAKE) timing-models || status=1; \
	  $(MAKE) mode-sdc || status=1; \
	  exit $$status

# TIMING MODELS FROM THE SIGN-OFF EXTRACTION
# make views writes first models from the flow's own extraction. Once the sign-off run has
# extracted each corner, they are written again from that extraction and the functional mode's
# constraints (flow/timing_model.tcl), one corner a session.
.PHONY: timing-models
timing-models: platform
	for pair in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  corner=$${pair%%:*}; spef=$(VIEWS)/$${pair##*:}.spef; \
	  MODEL_ODB=$(FINAL_ODB) MODEL_SPEF=$$spef MODEL_LIB=$(VIEWS)/ais_detector_$$corner.lib \
	    $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$$corner || exit 1; \
	done

# CONSTRAINTS OF THE SIGN-OFF MODES
# One resolved SDC for each mode that sign-off judges, written from the final database with
# that mode's constraints and the sign-off run's slow and fast extractions (flow/mode_sdc.tcl).
.PHONY: mode-sdc
mode-sdc: platform
	for mode in func shift; do \
	  MODE=$$mode MODE_ODB=$(FINAL_ODB) MODE_SPEF_SLOW=$(VIEWS)/ss_100C_1v60.spef MODE_SPEF_FAST=$(VIEWS)/ff_n40C_1v95.spef \
	    MODE_SDC=$(VIEWS)/ais_detector_$$mode.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=mode_sdc_$$mode || exit 1; \
	done

# NET NAMES
# Databases made before commit 033b68f name each port-clock buffer and its output net alike, which
# Verilog forbids. This renames the nets of the final database in place, geometry untouched.
.PHONY: eco-net-names
eco-net-names:
	mkdir -p $(WORK_HOME)/eco
	ECO_ODB=$(RESULTS)/6_final.odb ECO_OUT=$(WORK_HOME)/eco/6_final openroad -exit -no_init scripts/eco_net_names.tcl
	cp $(WORK_HOME)/eco/6_final.odb $(RESULTS)/6_final.odb
	cp $(WORK_HOME)/eco/6_final.v $(RESULTS)/6_final.v

# CHECKS
ODB ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py --odb $(ODB) --config flow/config.mk --platform $(PLATFORM_COPY)

check-placement:
	openroad -exit -no_init -python scripts/check_floorplan.py --legal --odb $(RESULTS)/3_5_place_dp.odb --config flow/config.mk --platform $(PLATFORM_COPY)

# Timing of a stage's database at one corner (TIMING_CORNER slow or fast, TIMING_PARASITICS
# placement, global_routing or a SPEF)
TIMING_ODB ?= $(RESULTS)/3_5_place_dp.odb
timing-placed:
	TIMING_ODB=$(RESULTS)/3_5_place_dp.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl

timing:
	TIMING_ODB=$(TIMING_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl

# Placement picture
image:
	echo 'read_db $(ODB)' > $(WORK_HOME)/write_def.tcl
	echo 'write_def $(WORK_HOME)/image.def' >> $(WORK_HOME)/write_def.tcl
	openroad -exit -no_init $(WORK_HOME)/write_def.tcl
	klayout -zz -r flow/placement_image.py -rd layout=$(WORK_HOME)/image.def \
	  -rd lefs="$(PLATFORM_COPY)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_COPY)/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(PLATFORM_COPY)/sram/*.lef)" \
	  -rd png=$(WORK_HOME)/placement.png

# Synthesized cells by unit
cell-count:
	openroad -exit -no_init -python scripts/count_units.py $(RESULTS)/1_synth.odb

# Placement picture coloured by unit
PICTURE ?= $(WORK_HOME)/placement.png
picture:
	openroad -exit -no_init -python flow/unit_boxes.py $(ODB) $(WORK_HOME)/unit_boxes.csv
	klayout -zz -r flow/placement_picture.py -rd boxes=$(WORK_HOME)/unit_boxes.csv -rd png=$(PICTURE)

# Global-route overflow map from the congestion report, over the macros
CONGESTION_REPORT ?= $(WORK_HOME)/reports/sky130hd/ais_detector/base/congestion.rpt
congestion-picture:
	openroad -exit -no_init -python flow/unit_boxes.py $(ODB) $(WORK_HOME)/unit_boxes.csv
	klayout -zz -r flow/congestion_picture.py -rd report=$(CONGESTION_REPORT) -rd boxes=$(WORK_HOME)/unit_boxes.csv \
	  -rd png=$(WORK_HOME)/congestion.png

early:
	signoff run signoff/ais_detector.toml --early $(ODB)

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports

# The check must fail on a database broken in known ways
BAD_ODB = $(WORK_HOME)/bad_floorplan.odb
check-floorplan-bad:
	openroad -exit -no_init -python scripts/break_floorplan.py --odb $(ODB) --out $(BAD_ODB)
	! openroad -exit -no_init -python scripts/check_floorplan.py --odb $(BAD_ODB) --config flow/config.mk --platform $(PLATFORM_COPY)

# CONTINUOUS INTEGRATION
# Function checks, the flow through global placement with its floorplan and scan check, the check's
# own failure on a broken copy, the scan shift and four-state reset simulations of the placed netlist
# with their planted faults, and the early sign-off of the placed database.
# The function checks and the flow share nothing, so they run side by side. The flow's own make is
# not safe under a parallel make (2_1_floorplan.sdc had no rule under -j2), so the two run as shell jobs.
# The checks get a clean make environment: started from a nested make, the bench's Verilator build
# stopped at once with no output.
.PHONY: ci-function ci-flow
CI_FUNCTION = signoff run signoff/ais_detector.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
ci: platform
	mkdir -p build
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(CI_FUNCTION) > build/ci_function.log 2>&1 & function=$$!; \
	  $(MAKE) ci-flow; flow=$$?; \
	  wait $$function; checks=$$?; \
	  cat build/ci_function.log; \
	  test $$flow -eq 0 && test $$checks -eq 0

ci-function:
	$(CI_FUNCTION)

ci-flow: platform
	$(MAKE) ci-place
	$(MAKE) check-floorplan-bad
	$(MAKE) scan-shift scan-shift-bad reset-sim reset-sim-bad GATE_DB=$(RESULTS)/3_3_place_gp.odb
	signoff run signoff/ais_detector.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early

# YIELD RULES AND PORT SKEW
# The yield report and the port skew check read the final routed database; the skew check
# extracts its wires and runs one corner per session. Each has a -bad target that must see its check fail on a copy
# with planted faults, rule by rule, where the clean database does not.
.PHONY: yield-report yield-report-bad port-skew port-skew-bad
CHECK_HOME ?= $(WORK_HOME)/checks
YIELD_REPORT = openroad -exit -no_init -python scripts/yield_report.py
yield-report yield-report-bad: ODB = $(RESULTS)/6_final.odb
port-skew port-skew-bad: ODB = $(FINAL_ODB)

yield-report:
	$(YIELD_REPORT) --odb $(ODB)

yield-report-bad:
	mkdir -p $(CHECK_HOME)
	openroad -exit -no_init -python scripts/plant_violation.py --odb $(ODB) --out $(CHECK_HOME)/yield_bad.odb
	-$(YIELD_REPORT) --odb $(ODB) --summary $(CHECK_HOME)/yield_clean.txt > $(CHECK_HOME)/yield_clean.log
	$(YIELD_REPORT) --odb $(CHECK_HOME)/yield_bad.odb --summary $(CHECK_HOME)/yield_bad.txt; test $$? -eq 1
	awk 'NR == FNR { clean[$$1] = $$2; next } $$2 <= clean[$$1] { print "not caught:", $$1; missed = 1 } END { exit missed }' \
	  $(CHECK_HOME)/yield_clean.txt $(CHECK_HOME)/yield_bad.txt

# SKEW_ODB, CORNER (slow or fast), and the corner's Liberty and extraction rules from the flow's settings
FLOW_SETTING = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
PORT_SKEW = SKEW_ODB=$(1) SKEW_CORNER=$(2) SKEW_SDC=constraints/ais_detector.sdc PLATFORM_DIR=$(PLATFORM_COPY) \
	SKEW_LIB_FILES="$(call FLOW_SETTING,$(3)_LIB_FILES)" SKEW_RCX_RULES="$(call FLOW_SETTING,ECO_RCX_RULES_$(3))" \
	SKEW_CUT_RESISTANCE="$(call FLOW_SETTING,ECO_CUT_RESISTANCE)" \
	openroad -exit -no_init scripts/port_skew.tcl
SKEW_OVER = sed -n 's/^PORT SKEW FAIL.*: \([0-9]*\) of .*/\1/p' $(1) | grep . || echo 0

port-skew:
	$(call PORT_SKEW,$(ODB),slow,SLOW); slow=$$?; $(call PORT_SKEW,$(ODB),fast,FAST) && test $$slow -eq 0

# The port register with the latest clock among those within the limit at the slow corner on the
# clean database is clocked through four delay cells, and must then be counted over the limit at both
# corners. A fixed register would miss where it is already over the limit (run 37: the one behind
# in_valid was among the 77, so the planted copy read 77 too).
SKEW_TARGET = awk '{ offset = $$3 < 0 ? -$$3 : $$3 } offset <= $$4 && (target == "" || $$3 > latest) { latest = $$3; target = $$2 } \
	END { if (target == "") exit 1; print target }' $(1)
port-skew-bad:
	mkdir -p $(CHECK_HOME)
	rm -f $(CHECK_HOME)/skew_clean_slow.txt
	-SKEW_LIST=$(CHECK_HOME)/skew_clean_slow.txt $(call PORT_SKEW,$(ODB),slow,SLOW) > $(CHECK_HOME)/skew_clean_slow.log
	-$(call PORT_SKEW,$(ODB),fast,FAST) > $(CHECK_HOME)/skew_clean_fast.log
	register=$$($(call SKEW_TARGET,$(CHECK_HOME)/skew_clean_slow.txt)) && echo "delayed port register: $$register" && \
	  openroad -exit -no_init -python scripts/plant_violation.py --odb $(ODB) --out $(CHECK_HOME)/skew_bad.odb \
	    --clock-delay-register "$$register" --stages 4
	$(call PORT_SKEW,$(CHECK_HOME)/skew_bad.odb,slow,SLOW) > $(CHECK_HOME)/skew_bad_slow.log; test $$? -eq 1
	$(call PORT_SKEW,$(CHECK_HOME)/skew_bad.odb,fast,FAST) > $(CHECK_HOME)/skew_bad_fast.log; test $$? -eq 1
	for corner in slow fast; do \
	  clean=$$($(call SKEW_OVER,$(CHECK_HOME)/skew_clean_$$corner.log)); \
	  bad=$$($(call SKEW_OVER,$(CHECK_HOME)/skew_bad_$$corner.log)); \
	  grep '^PORT SKEW' $(CHECK_HOME)/skew_bad_$$corner.log; \
	  test $$bad -gt $$clean || exit 1; \
	done

# GATE-LEVEL SIMULATIONS
# Scan shift through every chain and the four-state reset check, in Icarus with the kit's cell
# and SRAM models. GATE_DB is a database or a netlist. An empty SCAN_CHAINS traces the chains in
# the netlist instead of reading the flow's chain list.
GATE_DB ?= $(RESULTS)/6_final.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SIM_GATE = $(CURDIR)/build/sim_gate

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad

scan-shift:
	python3 scripts/scan_shift.py --design $(GATE_DB) --chains "$(SCAN_CHAINS)" --work $(SIM_GATE)/scan

reset-sim:
	python3 scripts/reset_x.py --design $(GATE_DB) --work $(SIM_GATE)/reset

# Each simulation must report the fault planted in a copy of the netlist (exit status 1);
# a run that cannot start or ends without a verdict does not count.
scan-shift-bad:
	python3 scripts/scan_shift.py --design $(GATE_DB) --chains "$(SCAN_CHAINS)" --work $(SIM_GATE)/scan_good --prepare
	python3 scripts/break_netlist.py scan-swap --chain 1 2 --netlist $(SIM_GATE)/scan_good/netlist.v \
	  --chains $(SIM_GATE)/scan_good/chains.txt --out $(SIM_GATE)/scan_swap/netlist.v
	python3 scripts/scan_shift.py --design $(SIM_GATE)/scan_swap/netlist.v --chains $(SIM_GATE)/scan_good/chains.txt \
	  --work $(SIM_GATE)/scan_swap; test $$? -eq 1
	python3 scripts/break_netlist.py scan-tie --chain 5 --netlist $(SIM_GATE)/scan_good/netlist.v \
	  --chains $(SIM_GATE)/scan_good/chains.txt --out $(SIM_GATE)/scan_tie/netlist.v
	python3 scripts/scan_shift.py --design $(SIM_GATE)/scan_tie/netlist.v --chains $(SIM_GATE)/scan_good/chains.txt \
	  --work $(SIM_GATE)/scan_tie; test $$? -eq 1

reset-sim-bad:
	python3 scripts/reset_x.py --design $(GATE_DB) --work $(SIM_GATE)/reset_good
	python3 scripts/break_netlist.py reset-open --port cfg_ack --netlist $(SIM_GATE)/reset_good/netlist.v \
	  --out $(SIM_GATE)/reset_ack/netlist.v
	python3 scripts/reset_x.py --design $(SIM_GATE)/reset_ack/netlist.v --work $(SIM_GATE)/reset_ack; test $$? -eq 1
	python3 scripts/break_netlist.py reset-open --register '^u_desc/fill\[' --netlist $(SIM_GATE)/reset_good/netlist.v \
	  --out $(SIM_GATE)/reset_fill/netlist.v
	python3 scripts/reset_x.py --design $(SIM_GATE)/reset_fill/netlist.v --work $(SIM_GATE)/reset_fill; test $$? -eq 1

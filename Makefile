FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/sky130hd/ais_detector/base
PLATFORM_COPY = $(WORK_HOME)/platform/sky130hd
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: platform synth floorplan place ci-place cts route final views check-floorplan check-floorplan-bad check-placement timing-placed image early clean-flow ci

# PLATFORM COPY
$(PLATFORM_COPY)/config.mk: flow/make_platform.py flow/yield_rules.tcl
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

route: platform
	$(ORFS) route

final: platform
	$(ORFS) finish

views: final
	$(ORFS) generate_abstract

# CHECKS
ODB ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py --odb $(ODB) --config flow/config.mk --platform $(PLATFORM_COPY)

check-placement:
	openroad -exit -no_init -python scripts/check_floorplan.py --legal --odb $(RESULTS)/3_5_place_dp.odb --config flow/config.mk --platform $(PLATFORM_COPY)

# Timing of the placed design at the slow corner, functional mode
timing-placed:
	TIMING_ODB=$(RESULTS)/3_5_place_dp.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl

# Placement picture
image:
	echo 'read_db $(ODB)' > $(WORK_HOME)/write_def.tcl
	echo 'write_def $(WORK_HOME)/image.def' >> $(WORK_HOME)/write_def.tcl
	openroad -exit -no_init $(WORK_HOME)/write_def.tcl
	klayout -zz -r flow/placement_image.py -rd layout=$(WORK_HOME)/image.def \
	  -rd lefs="$(PLATFORM_COPY)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_COPY)/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(PLATFORM_COPY)/sram/*.lef)" \
	  -rd png=$(WORK_HOME)/placement.png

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
# own failure on a broken copy, and the early sign-off of the placed database.
ci: platform
	signoff run signoff/ais_detector.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) ci-place
	$(MAKE) check-floorplan-bad
	signoff run signoff/ais_detector.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early

# icb_engine physical flow

ICB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ICB_WORK := $(ICB_ROOT)/build/flow
ICB_RESULTS := $(ICB_WORK)/results/ihp-sg13g2/icb_engine/base
ICB_REPORTS := $(ICB_WORK)/reports/ihp-sg13g2/icb_engine/base
ICB_LOGS := $(ICB_WORK)/logs/ihp-sg13g2/icb_engine/base
ICB_PLATFORM_CONFIG := $(ICB_WORK)/platform/ihp-sg13g2/config.mk
NUM_CORES ?= 8

# RTL list from the design description
ICB_VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join('$(ICB_ROOT)/' + f for f in json.load(open('$(ICB_ROOT)/design.json'))['files']))")
ICB_MISSING_FILES = $(filter-out $(wildcard $(ICB_VERILOG_FILES)),$(ICB_VERILOG_FILES))
export ICB_VERILOG_FILES

ICB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ICB_ROOT)/flow/config.mk WORK_HOME=$(ICB_WORK) \
	NUM_CORES=$(NUM_CORES) TMPDIR=/tmp

.PHONY: platform icb-rtl-present synth synth-units floorplan place flow-ci check-placed check-floorplan

platform: $(ICB_PLATFORM_CONFIG)

$(ICB_PLATFORM_CONFIG): $(ICB_ROOT)/flow/setup_platform.sh
	$(ICB_ROOT)/flow/setup_platform.sh

icb-rtl-present:
	@if [ -n "$(strip $(ICB_MISSING_FILES))" ]; then \
		echo "flow: RTL files missing: $(ICB_MISSING_FILES)"; exit 1; fi

synth: platform icb-rtl-present
	$(ICB_ORFS) synth
	$(MAKE) --no-print-directory -f $(ICB_ROOT)/flow/flow.mk synth-units

# Cells per top-level instance, from a synthesis that keeps those boundaries
synth-units: $(ICB_REPORTS)/synth_units.txt

$(ICB_REPORTS)/synth_units.txt: $(ICB_RESULTS)/1_2_yosys.v $(ICB_ROOT)/flow/synth_units.tcl
	mkdir -p $(ICB_REPORTS) $(ICB_LOGS)
	cd $(ICB_ROOT) && TMPDIR=/tmp ICB_RESULTS=$(ICB_RESULTS) ICB_REPORTS=$(ICB_REPORTS) \
		ICB_LIB=$(ICB_WORK)/platform/ihp-sg13g2/lib ICB_PLATFORM_DIR=$(ICB_WORK)/platform/ihp-sg13g2 \
		ICB_FLOW_HOME=$(FLOW_HOME) yosys -q -c flow/synth_units.tcl -l $(ICB_LOGS)/1_9_synth_units.log
	python3 $(ICB_ROOT)/flow/synth_units.py $(ICB_REPORTS)/synth_units_stat.json > $(ICB_REPORTS)/synth_units.txt
	cat $(ICB_REPORTS)/synth_units.txt

# ORFS does not track its hook scripts, so results older than them are removed
ICB_FLOORPLAN_SCRIPTS = $(addprefix $(ICB_ROOT)/flow/,config.mk outline.tcl floorplan.tcl scan_swap.tcl \
	macros.tcl make_tracks.tcl fastroute.tcl pdn.tcl pdn_check.tcl)
ICB_PLACE_SCRIPTS = $(addprefix $(ICB_ROOT)/flow/,scan_stitch.tcl io_pins.tcl connect.tcl)

# The floorplan hook places the macros, so the macro placer is skipped
floorplan: synth
	for script in $(ICB_FLOORPLAN_SCRIPTS); do \
		if [ $$script -nt $(ICB_RESULTS)/2_1_floorplan.odb ]; then rm -f $(ICB_RESULTS)/[23]_*; fi; done
	for script in $(ICB_PLACE_SCRIPTS); do \
		if [ $$script -nt $(ICB_RESULTS)/3_1_place_gp_skip_io.odb ]; then rm -f $(ICB_RESULTS)/3_*; fi; done
	$(ICB_ORFS) $(ICB_RESULTS)/2_1_floorplan.odb
	# Put back the constraints as written. The scan swap replaces every flop
	# instance, so the SDC that the floorplan step writes has lost the
	# endpoints of the crossing bounds and keeps them as bounds on whole clocks.
	cp $(ICB_ROOT)/flow/icb_engine.sdc $(ICB_RESULTS)/2_1_floorplan.sdc
	if [ ! $(ICB_RESULTS)/2_2_floorplan_macro.odb -nt $(ICB_RESULTS)/2_1_floorplan.odb ]; then \
		cp $(ICB_RESULTS)/2_1_floorplan.odb $(ICB_RESULTS)/2_2_floorplan_macro.odb; fi
	$(ICB_ORFS) floorplan

place: floorplan
	$(ICB_ORFS) place
	$(MAKE) --no-print-directory -f $(ICB_ROOT)/flow/flow.mk ICB_CHECK_ODB=$(ICB_RESULTS)/3_place.odb check-placed check-floorplan

# CI: through global placement and its legalization, then the checks. The
# global placement alone still overlaps the macro halos.
flow-ci: floorplan
	$(ICB_ORFS) $(ICB_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -f $(ICB_ROOT)/flow/flow.mk ICB_CHECK_ODB=$(ICB_RESULTS)/3_place.odb check-placed check-floorplan

ICB_CHECK_ODB ?= $(ICB_RESULTS)/3_place.odb

check-placed:
	cd $(ICB_ROOT) && ICB_PLATFORM=$(ICB_WORK)/platform/ihp-sg13g2 ICB_ODB=$(ICB_CHECK_ODB) \
		ICB_SDC=$(ICB_ROOT)/flow/icb_engine.sdc \
		openroad -no_init -no_splash -threads 4 -exit flow/check_placed.tcl

check-floorplan:
	cd $(ICB_ROOT) && python3 flow/check_floorplan.py --floorplan $(ICB_RESULTS)/2_floorplan.odb \
		--placed $(ICB_CHECK_ODB) --config flow/config.mk

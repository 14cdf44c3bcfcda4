# icb_engine physical flow

SHELL := /bin/bash

ICB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ICB_WORK := $(ICB_ROOT)/build/flow
ICB_VARIANT ?= base
ICB_RESULTS := $(ICB_WORK)/results/ihp-sg13g2/icb_engine/$(ICB_VARIANT)
ICB_REPORTS := $(ICB_WORK)/reports/ihp-sg13g2/icb_engine/$(ICB_VARIANT)
ICB_LOGS := $(ICB_WORK)/logs/ihp-sg13g2/icb_engine/$(ICB_VARIANT)
ICB_PLATFORM_CONFIG := $(ICB_WORK)/platform/ihp-sg13g2/config.mk
NUM_CORES ?= 8

# RTL list from the design description
ICB_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ICB_ROOT)/design.json'))['files']))")
ICB_MISSING_FILES = $(filter-out $(wildcard $(addprefix $(ICB_ROOT)/,$(ICB_SOURCES))),$(addprefix $(ICB_ROOT)/,$(ICB_SOURCES)))

# The flow reads copies that change only with their content, because it
# decides by file dates
ICB_SRC := $(ICB_WORK)/src
ICB_VERILOG_FILES ?= $(addprefix $(ICB_SRC)/,$(ICB_SOURCES))
export ICB_VERILOG_FILES

ICB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ICB_ROOT)/flow/config.mk WORK_HOME=$(ICB_WORK) \
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ICB_VARIANT) TMPDIR=/tmp $(ICB_SETTINGS)
ICB_STAMP = $(ICB_ROOT)/flow/stamp.sh
ICB_STAMPS = $(ICB_WORK)/stamps/$(ICB_VARIANT)

.PHONY: platform icb-sources synth synth-units floorplan place cts grt route finish clock-report eco flow-ci flow-ci-place \
	check-placed check-floorplan eco-pins

# The copy is made again only when the set-up script's content changes,
# because a new copy dates every library and would restart the whole flow
platform:
	$(ICB_STAMP) $(ICB_WORK)/stamps/platform.sum "$(ICB_PLATFORM_CONFIG)" $(ICB_ROOT)/flow/setup_platform.sh
	[ -f $(ICB_PLATFORM_CONFIG) ] || $(ICB_ROOT)/flow/setup_platform.sh

icb-sources:
	@if [ -n "$(strip $(ICB_MISSING_FILES))" ]; then \
		echo "flow: RTL files missing: $(ICB_MISSING_FILES)"; exit 1; fi
	mkdir -p $(ICB_SRC)
	cd $(ICB_ROOT) && rsync -c -R $(ICB_SOURCES) flow/icb_engine.sdc $(ICB_SRC)/

# Each stage's results go when the content of its settings or hooks changes
ICB_SYNTH_INPUTS = $(addprefix $(ICB_ROOT)/flow/,setup_platform.sh config.mk)
ICB_FLOORPLAN_INPUTS = $(addprefix $(ICB_ROOT)/flow/,config.mk outline.tcl floorplan.tcl scan_swap.tcl \
	macros.tcl make_tracks.tcl fastroute.tcl pdn.tcl pdn_check.tcl)
ICB_PLACE_INPUTS = $(addprefix $(ICB_ROOT)/flow/,scan_stitch.tcl io_pins.tcl connect.tcl tie_share.tcl pass_kept.tcl pass_stages.tcl pass_common.tcl spare_cells.tcl)
ICB_CTS_INPUTS = $(addprefix $(ICB_ROOT)/flow/,backend.mk cts_wires.tcl cts_repair.tcl cts_balance.tcl clock_arrival.tcl)
ICB_ROUTE_INPUTS = $(addprefix $(ICB_ROOT)/flow/,backend.mk macro_diodes.tcl fastroute.tcl)

synth: platform icb-sources
	$(ICB_STAMP) $(ICB_STAMPS)/synth.sum "$(ICB_RESULTS)/[1-6]_*" $(ICB_SYNTH_INPUTS)
	$(ICB_ORFS) synth

# Cells per top-level instance, from a synthesis that keeps those boundaries
synth-units: $(ICB_REPORTS)/synth_units.txt

$(ICB_REPORTS)/synth_units.txt: $(ICB_RESULTS)/1_2_yosys.v $(ICB_ROOT)/flow/synth_units.tcl
	mkdir -p $(ICB_REPORTS) $(ICB_LOGS)
	cd $(ICB_ROOT) && TMPDIR=/tmp ICB_RESULTS=$(ICB_RESULTS) ICB_REPORTS=$(ICB_REPORTS) \
		ICB_LIB=$(ICB_WORK)/platform/ihp-sg13g2/lib ICB_PLATFORM_DIR=$(ICB_WORK)/platform/ihp-sg13g2 \
		ICB_FLOW_HOME=$(FLOW_HOME) yosys -q -c flow/synth_units.tcl -l $(ICB_LOGS)/1_9_synth_units.log
	python3 $(ICB_ROOT)/flow/synth_units.py $(ICB_REPORTS)/synth_units_stat.json > $(ICB_REPORTS)/synth_units.txt
	cat $(ICB_REPORTS)/synth_units.txt

# The floorplan hook places the macros, so the macro placer is skipped
floorplan: synth
	$(ICB_STAMP) $(ICB_STAMPS)/floorplan.sum "$(ICB_RESULTS)/[2-6]_*" $(ICB_FLOORPLAN_INPUTS)
	$(ICB_STAMP) $(ICB_STAMPS)/place.sum "$(ICB_RESULTS)/[3-6]_*" $(ICB_PLACE_INPUTS)
	$(ICB_ORFS) $(ICB_RESULTS)/2_1_floorplan.odb
	# Put back the constraints as written. The scan swap replaces every flop
	# instance, so the SDC that the floorplan step writes has lost the
	# endpoints of the crossing bounds and keeps them as bounds on whole clocks.
	cmp -s $(ICB_SRC)/flow/icb_engine.sdc $(ICB_RESULTS)/2_1_floorplan.sdc || \
		cp $(ICB_SRC)/flow/icb_engine.sdc $(ICB_RESULTS)/2_1_floorplan.sdc
	if [ ! $(ICB_RESULTS)/2_2_floorplan_macro.odb -nt $(ICB_RESULTS)/2_1_floorplan.odb ]; then \
		cp $(ICB_RESULTS)/2_1_floorplan.odb $(ICB_RESULTS)/2_2_floorplan_macro.odb; fi
	$(ICB_ORFS) floorplan

place: floorplan synth-units
	$(ICB_ORFS) place
	$(MAKE) --no-print-directory -f $(ICB_ROOT)/flow/flow.mk ICB_CHECK_ODB=$(ICB_RESULTS)/3_place.odb check-placed check-floorplan

cts: place
	$(ICB_STAMP) $(ICB_STAMPS)/cts.sum "$(ICB_RESULTS)/[4-6]_*" $(ICB_CTS_INPUTS)
	$(ICB_ORFS) cts

# Global route alone, to judge a change before detailed routing
grt: cts
	$(ICB_STAMP) $(ICB_STAMPS)/route.sum "$(ICB_RESULTS)/[56]_*" $(ICB_ROUTE_INPUTS)
	$(ICB_ORFS) $(ICB_RESULTS)/5_1_grt.odb

route: cts
	$(ICB_STAMP) $(ICB_STAMPS)/route.sum "$(ICB_RESULTS)/[56]_*" $(ICB_ROUTE_INPUTS)
	$(ICB_ORFS) route

# ECO on the routed database: slew, capacitance and hold are repaired on
# the wires that sign-off extracts from a first final database, the
# touched nets are routed again, and the layout is finished anew. A second
# round upsizes the drivers of macro pins that are still over the flow's
# limit. Each round starts again from its input when its script changes.
ICB_ECO_SPEF = $(ICB_WORK)/eco-parasitics/$(ICB_VARIANT)/parasitics
ICB_ECO_EXTRACT = $(ICB_ORFS) finish && \
	cd $(ICB_ROOT) && signoff run signoff/icb_engine.toml -D variant=$(ICB_VARIANT) --only parasitics \
		--out $(ICB_WORK)/eco-parasitics/$(ICB_VARIANT)
ICB_ECO_ENV = ICB_ECO_SPEF="$(ICB_ECO_SPEF)/slow_1p08V_125C.spef $(ICB_ECO_SPEF)/fast_1p32V_m40C.spef" \
	ICB_ECO_HOLD_MARGIN=0.05
eco: route
	$(ICB_STAMP) $(ICB_STAMPS)/eco.sum "$(ICB_RESULTS)/5_4_* $(ICB_RESULTS)/5_5_* $(ICB_RESULTS)/6_*" \
		$(addprefix $(ICB_ROOT)/flow/,eco.tcl eco_common.tcl)
	if [ ! -f $(ICB_RESULTS)/5_4_eco.odb ]; then \
		cp $(ICB_RESULTS)/5_3_fillcell.odb $(ICB_RESULTS)/5_route.odb && \
		$(ICB_ECO_EXTRACT) && \
		$(ICB_ECO_ENV) $(ICB_ORFS) run RUN_SCRIPT=$(ICB_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; fi

eco-pins: eco
	$(ICB_STAMP) $(ICB_STAMPS)/eco-pins.sum "$(ICB_RESULTS)/5_5_* $(ICB_RESULTS)/6_*" \
		$(addprefix $(ICB_ROOT)/flow/,eco_pins.tcl eco_common.tcl)
	if [ ! -f $(ICB_RESULTS)/5_5_pins.odb ]; then \
		cp $(ICB_RESULTS)/5_4_eco.odb $(ICB_RESULTS)/5_route.odb && \
		$(ICB_ECO_EXTRACT) && \
		$(ICB_ECO_ENV) $(ICB_ORFS) run RUN_SCRIPT=$(ICB_ROOT)/flow/eco_pins.tcl RUN_LOG_NAME_STEM=5_5_pins && \
		cp $(ICB_RESULTS)/5_5_pins.odb $(ICB_RESULTS)/5_route.odb; fi

finish: eco-pins
	$(ICB_ORFS) finish
	mkdir -p $(ICB_WORK)/power_sources
	openroad -python -no_init -no_splash -exit $(ICB_ROOT)/flow/power_sources.py \
		$(ICB_RESULTS)/6_final.odb $(ICB_WORK)/power_sources/$(ICB_VARIANT).toml

# Clock skew, insertion delay and macro lead on the built tree, with the
# wires of ICB_CLOCK_SPEF_DIR where it is given
ICB_SKEW_LIMIT ?= 0.35
ICB_CLOCK_ODB ?= $(ICB_RESULTS)/4_cts.odb
clock-report:
	mkdir -p $(ICB_REPORTS)
	cd $(ICB_ROOT) && ICB_PLATFORM=$(ICB_WORK)/platform/ihp-sg13g2 ICB_ODB=$(ICB_CLOCK_ODB) \
		ICB_SDC=$(ICB_ROOT)/flow/icb_engine.sdc ICB_SKEW_LIMIT=$(ICB_SKEW_LIMIT) $(if $(ICB_CLOCK_SPEF_DIR),ICB_SPEF_DIR=$(ICB_CLOCK_SPEF_DIR)) \
		openroad -no_init -no_splash -threads 4 -exit flow/clock_report.tcl | tee $(ICB_REPORTS)/clock_report.txt; \
		exit $${PIPESTATUS[0]}

# CI: a quicker placement in a variant of its own, without the
# timing-driven and routability-driven passes and without repair, through
# legalization, then the checks. The global placement alone still overlaps
# the macro halos.
flow-ci:
	$(MAKE) --no-print-directory -f $(ICB_ROOT)/flow/flow.mk ICB_VARIANT=ci \
		ICB_SETTINGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0" flow-ci-place

flow-ci-place: floorplan
	$(ICB_ORFS) $(ICB_RESULTS)/3_3_place_gp.odb
	cp $(ICB_RESULTS)/3_3_place_gp.odb $(ICB_RESULTS)/3_4_place_resized.odb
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

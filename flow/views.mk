# Hand-off views of the final layout

ICB_VIEWS := $(ICB_ROOT)/build/views/$(ICB_VARIANT)
ICB_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ICB_VIEW_MODES := func shift
ICB_VIEW_THREADS ?= 4

ICB_VIEW_LEF := $(ICB_VIEWS)/icb_engine.lef
ICB_VIEW_NETLISTS := $(ICB_VIEWS)/icb_engine.v $(ICB_VIEWS)/icb_engine.pg.v
ICB_VIEW_LIBS := $(foreach corner,$(ICB_VIEW_CORNERS),$(ICB_VIEWS)/icb_engine_$(corner).lib)
ICB_VIEW_SPEFS := $(foreach corner,$(ICB_VIEW_CORNERS),$(ICB_VIEWS)/icb_engine_$(corner).spef)
ICB_VIEW_SDCS := $(foreach mode,$(ICB_VIEW_MODES),$(ICB_VIEWS)/icb_engine_$(mode).sdc)
ICB_VIEW_CHECKS := $(foreach view,$(ICB_VIEW_LEF) $(ICB_VIEW_LIBS) $(ICB_VIEW_SDCS),$(ICB_VIEWS)/logs/$(notdir $(view)).check)
ICB_VIEW_COMMON := $(ICB_ROOT)/flow/views_common.tcl

# Run each session from the root with its log. A read-back keeps its log
# only when it passed, so a failed one runs again.
ICB_VIEW_RUN = cd $(ICB_ROOT) && ICB_PLATFORM=$(ICB_WORK)/platform/ihp-sg13g2 ICB_RESULTS=$(ICB_RESULTS) \
	ICB_VIEWS=$(ICB_VIEWS) ICB_SDC=$(ICB_ROOT)/flow/icb_engine.sdc
ICB_VIEW_OPTIONS = -no_init -no_splash -threads $(ICB_VIEW_THREADS) -exit

.PHONY: views views-commit

views: platform $(ICB_VIEWS)/icb_engine.gds $(ICB_VIEW_NETLISTS) $(ICB_VIEW_LEF) $(ICB_VIEW_SPEFS) \
		$(ICB_VIEW_LIBS) $(ICB_VIEW_SDCS) $(ICB_VIEW_CHECKS)
	@echo "views: $(ICB_VIEWS) is complete"

# Copy the abstract and the timing models into the repository
views-commit: views
	cp $(ICB_VIEW_LEF) $(ICB_VIEW_LIBS) $(ICB_ROOT)/views/

# In an empty build folder the final layout is built first
$(ICB_RESULTS)/6_final.gds $(ICB_RESULTS)/6_final.odb: | finish

$(ICB_VIEWS)/icb_engine.gds: $(ICB_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(ICB_VIEW_NETLISTS) $(ICB_VIEW_LEF) &: $(ICB_RESULTS)/6_final.odb $(ICB_ROOT)/flow/views.tcl $(ICB_VIEW_COMMON)
	mkdir -p $(ICB_VIEWS)/logs
	$(ICB_VIEW_RUN) openroad $(ICB_VIEW_OPTIONS) flow/views.tcl 2>&1 | tee $(ICB_VIEWS)/logs/views.log; \
		exit $${PIPESTATUS[0]}

# Parasitics as sign-off extracts them, one SPEF for each corner
$(ICB_VIEW_SPEFS) &: $(ICB_RESULTS)/6_final.odb
	mkdir -p $(ICB_VIEWS)/logs
	cd $(ICB_ROOT) && signoff run signoff/icb_engine.toml -D variant=$(ICB_VARIANT) -j $(ICB_VIEW_THREADS) \
		--only parasitics --out $(ICB_VIEWS)/signoff 2>&1 | tee $(ICB_VIEWS)/logs/parasitics.log; \
		exit $${PIPESTATUS[0]}
	$(foreach corner,$(ICB_VIEW_CORNERS),mv $(ICB_VIEWS)/signoff/parasitics/$(corner).spef $(ICB_VIEWS)/icb_engine_$(corner).spef;)

$(ICB_VIEWS)/icb_engine_%.lib: $(ICB_VIEWS)/icb_engine_%.spef $(ICB_VIEWS)/icb_engine.v $(ICB_ROOT)/flow/icb_engine.sdc \
		$(ICB_ROOT)/flow/views_liberty.tcl $(ICB_VIEW_COMMON)
	$(ICB_VIEW_RUN) ICB_VIEW_CORNER=$* openroad $(ICB_VIEW_OPTIONS) flow/views_liberty.tcl 2>&1 \
		| tee $(ICB_VIEWS)/logs/liberty_$*.log; exit $${PIPESTATUS[0]}

$(ICB_VIEWS)/icb_engine_%.sdc: $(ICB_VIEW_SPEFS) $(ICB_VIEWS)/icb_engine.v $(ICB_ROOT)/flow/icb_engine.sdc \
		$(ICB_ROOT)/flow/views_sdc.tcl $(ICB_VIEW_COMMON)
	$(ICB_VIEW_RUN) ICB_VIEW_MODE=$* openroad $(ICB_VIEW_OPTIONS) flow/views_sdc.tcl 2>&1 \
		| tee $(ICB_VIEWS)/logs/sdc_$*.log; exit $${PIPESTATUS[0]}

# Read-backs: the abstract in OpenROAD, the timing views in OpenSTA
$(ICB_VIEWS)/logs/%.lef.check: $(ICB_VIEWS)/%.lef $(ICB_ROOT)/flow/views_check.tcl $(ICB_VIEW_COMMON)
	$(ICB_VIEW_RUN) ICB_VIEW=$< openroad $(ICB_VIEW_OPTIONS) flow/views_check.tcl 2>&1 | tee $@.part; \
		exit $${PIPESTATUS[0]}
	mv $@.part $@

$(ICB_VIEWS)/logs/icb_engine_%.lib.check: $(ICB_VIEWS)/icb_engine_%.lib $(ICB_VIEWS)/icb_engine_%.spef \
		$(ICB_ROOT)/flow/views_check.tcl $(ICB_VIEW_COMMON)
	$(ICB_VIEW_RUN) ICB_VIEW=$< sta $(ICB_VIEW_OPTIONS) flow/views_check.tcl 2>&1 | tee $@.part; \
		exit $${PIPESTATUS[0]}
	mv $@.part $@

$(ICB_VIEWS)/logs/%.sdc.check: $(ICB_VIEWS)/%.sdc $(ICB_ROOT)/flow/views_check.tcl $(ICB_VIEW_COMMON)
	$(ICB_VIEW_RUN) ICB_VIEW=$< sta $(ICB_VIEW_OPTIONS) flow/views_check.tcl 2>&1 | tee $@.part; \
		exit $${PIPESTATUS[0]}
	mv $@.part $@

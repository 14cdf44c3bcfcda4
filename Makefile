# icb_engine build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/icb_engine.toml

.PHONY: all cases model-selftest bench early signoff ci clean checks-synth checks-placed checks-final checks-antenna checks-bad checks prove-mutants

all: finish

# Reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py

model-selftest:
	$(PYTHON) model/icb_model.py selftest

# Testbench on the RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# Physical flow (platform, synth, floorplan, place, ...)
-include flow/flow.mk

# Hand-off views
-include flow/views.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/ihp-sg13g2/icb_engine/base/3_place.odb --out build/signoff-early

# Own checks on the synthesized netlist, the placed design and the final layout
CHECK_VARIANT ?= base
CHECK_RESULTS = build/flow/results/ihp-sg13g2/icb_engine/$(CHECK_VARIANT)

checks-synth:
	bash checks/reset_xsim.sh $(CHECK_RESULTS)/1_2_yosys.v
	$(PYTHON) checks/buffer_read.py $(CHECK_RESULTS)/1_2_yosys.v
	$(PYTHON) checks/withdrawn.py --netlist $(CHECK_RESULTS)/1_2_yosys.v

checks-placed:
	$(PYTHON) checks/outline.py --floorplan $(CHECK_RESULTS)/2_1_floorplan.odb --placed $(CHECK_RESULTS)/3_place.odb
	bash checks/scan_shift.sh $(CHECK_RESULTS)/3_place.odb

checks-final:
	$(PYTHON) checks/withdrawn.py --netlist $(CHECK_RESULTS)/6_final.v \
		--def $(CHECK_RESULTS)/6_final.def --gds $(CHECK_RESULTS)/6_final.gds
	$(PYTHON) checks/outline.py --floorplan $(CHECK_RESULTS)/2_1_floorplan.odb --placed $(CHECK_RESULTS)/6_final.odb
	bash checks/scan_shift.sh $(CHECK_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f flow/flow.mk ICB_VARIANT=$(CHECK_VARIANT) ICB_CLOCK_ODB=$(CURDIR)/$(CHECK_RESULTS)/6_final.odb \
		ICB_CLOCK_SPEF_DIR=$(CURDIR)/build/views/$(CHECK_VARIANT) clock-report

# Strict antenna check of the final GDS (about 40 minutes)
checks-antenna:
	bash checks/antenna_strict.sh --threads 4 $(CHECK_RESULTS)/6_final.gds icb_engine

# Each check must fail on its bad input
checks-bad:
	$(PYTHON) tests/cases/checks/expect_fail.py --netlist $(CHECK_RESULTS)/1_2_yosys.v --odb $(CHECK_RESULTS)/3_place.odb

checks: checks-synth checks-placed checks-final checks-antenna checks-bad

# Formal proofs of the surviving mutants, then the same proofs on bad inputs
prove-mutants:
	bash tests/prove_mutants.sh
	bash tests/prove_mutants.sh --bad

# Whole sign-off
# Run the project's checks and the sign-off command even where one of them
# fails. After a change that moves the figures, give SIGNOFF_ARGS=--record
# to renew runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: finish views
	status=0; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff* build/views

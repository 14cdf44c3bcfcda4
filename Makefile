# icb_engine build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/icb_engine.toml

.PHONY: all cases model-selftest bench early signoff ci clean

all: place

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

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/ihp-sg13g2/icb_engine/base/3_place.odb --out build/signoff-early

# Whole sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff*

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/wola_chip.toml
BUILD := build

.PHONY: all test cases model-test afe-views bench mutants mutant-proofs early signoff clean

all: test

# reference model and its vectors
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# converter views
AFE_VIEWS := views/afe/afe.lef views/afe/afe_slow.lib views/afe/afe_typ.lib views/afe/afe_fast.lib
afe-views:
	cd views/afe && $(PYTHON) make_lef.py afe.lef
	cd views/afe && for corner in slow typ fast; do $(PYTHON) make_lib.py $$corner afe_$$corner.lib; done

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# a surviving mutant of the butterfly's saturation test, proved to change no output; bit 15 does
# change the test, so the same proof must fail there
SATURATE_PROOF = read_verilog -sv tests/saturate_bit_proof.sv; chparam -set BIT $(1) saturate_bit_proof; prep -top saturate_bit_proof; sat -prove same 1 -verify
mutant-proofs:
	yosys -q -p '$(call SATURATE_PROOF,7)'
	! yosys -q -p '$(call SATURATE_PROOF,15)' > /dev/null 2>&1

test: model-test
	$(PYTHON) tests/analog_spef_test.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk

# constraints and taps on the placed chip
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# every check of the routed chip, then the project's own; all run, and any failure fails the target
# (SIGNOFF_ARGS=--record renews runs/signoff.csv from this run)
SIGNOFF_OUT := $(BUILD)/signoff/wola_chip
SIGNOFF_ARGS ?=
signoff: sealed-gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in check-floorplan xcheck scan-shift idle-power ir-limits capture-timing analog-spef; do \
	  $(MAKE) --no-print-directory $$check SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow

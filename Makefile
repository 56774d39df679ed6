SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/wola_chip.toml
BUILD := build

.PHONY: all test cases model-test cmul-test afe-views pad-table results bench mutants mutant-proofs mutant-proof-drain early signoff clean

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

# pad order document, from the pad table that the pad ring and the floorplan check read
pad-table:
	$(PYTHON) scripts/pad_table.py flow/pads.tsv doc/pads.rst

# function checks on the RTL
cmul-test:
	verilator --binary -j 2 -Wall -Wno-DECLFILENAME --top-module cmul_tb -Mdir $(BUILD)/cmul_test \
	  tests/cmul_tb.sv rtl/booth_sum.sv rtl/cmul.sv
	$(BUILD)/cmul_test/Vcmul_tb

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# a surviving mutant of the butterfly's saturation test, proved to change no output; bit 15 does
# change the test, so the same proof must fail there
SATURATE_PROOF = read_verilog -sv tests/mutant_proofs/saturate_bit_proof.sv; chparam -set BIT $(1) saturate_bit_proof; prep -top saturate_bit_proof; sat -prove same 1 -verify
mutant-proofs:
	yosys -q -p '$(call SATURATE_PROOF,7)'
	! yosys -q -p '$(call SATURATE_PROOF,15)' > /dev/null 2>&1

# a surviving mutant of the sequencer, the Drain case match of the block exponent stuck at 1,
# proved to change no output of the sequencer (abc pdr, about ten minutes, so outside make test)
PROOF_WORK = $(BUILD)/mutant_proofs/drain_exponent
mutant-proof-drain:
	mkdir -p $(PROOF_WORK)
	$(PYTHON) tests/mutant_proofs/drain_exponent.py rtl/sequencer.sv $(PROOF_WORK)/gold.sv $(PROOF_WORK)/mutated.sv
	cp tests/mutant_proofs/drain_exponent_miter.sv tests/mutant_proofs/drain_exponent.sby $(PROOF_WORK)/
	cd $(PROOF_WORK) && sby -f drain_exponent.sby
	grep -q "DONE (PASS" $(PROOF_WORK)/drain_exponent/logfile.txt

test: model-test cmul-test mutant-proofs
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

# results document from a whole sign-off and the project's checks on the same database
# (make results RUN=route-6 COMMIT=a1f0ef4)
results:
	test -n "$(RUN)" -a -n "$(COMMIT)"
	mkdir -p $(BUILD)/checks
	$(MAKE) --no-print-directory ir-limits SIGNOFF_OUT=$(SIGNOFF_OUT) > $(BUILD)/checks/ir_limits.log
	$(PYTHON) scripts/results.py --signoff $(SIGNOFF_OUT) --ir-limits $(BUILD)/checks/ir_limits.log \
	  --idle-power $(BUILD)/checks/idle_power/power.log --run $(RUN) --commit $(COMMIT) --out doc/results.rst

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/wola_chip.toml
BUILD := build

.PHONY: all test cases model-test cmul-test afe-views pad-table results bench mutants mutant-proofs mutant-proof-drain mutant-proof-cmul-load mutant-proof-bank-read-hit mutant-proof-gain-write-through mutant-proof-access-reset-open mutant-proof-status-mem-req early signoff clean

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

# a surviving mutant of the butterfly, the load of a multiplier unit stuck at 1, proved by
# k-induction to change no output of the butterfly, for unit 1 (the register that sign-off's
# netlist mutates) and unit 0 (the one that its name gives); stuck at 0 it does, and the same
# miter must find that
CMUL_LOAD_WORK = $(BUILD)/mutant_proofs/cmul_load
mutant-proof-cmul-load:
	for unit in 1 0; do \
	  work=$(CMUL_LOAD_WORK)/unit$$unit; \
	  mkdir -p $$work && \
	  $(PYTHON) tests/mutant_proofs/cmul_load.py rtl/butterfly.sv rtl/cmul.sv $$unit 1 $$work/gold.sv $$work/mutated.sv && \
	  $(PYTHON) tests/mutant_proofs/cmul_load.py rtl/butterfly.sv rtl/cmul.sv $$unit 0 $$work/gold.sv $$work/mutated_bad.sv && \
	  cp tests/mutant_proofs/cmul_load_miter.sv tests/mutant_proofs/cmul_load.sby $$work/ && \
	  (cd $$work && sby -f cmul_load.sby proof) && \
	  grep -q "DONE (PASS" $$work/cmul_load_proof/logfile.txt && \
	  (cd $$work && (sby -f cmul_load.sby bad > /dev/null || true)) && \
	  grep -q "DONE (FAIL" $$work/cmul_load_bad/logfile.txt || exit 1; \
	done

# a surviving mutant of bank port 2, the rotation match of its read hit stuck at 1, proved
# to change no bank read data that the butterfly or the MAC loads (abc pdr); stuck at 0 it
# does, and the same miter must find that
BANK_READ_WORK = $(BUILD)/mutant_proofs/bank_read_hit
BANK_READ_SOURCES = rtl/sequencer.sv rtl/agu.sv rtl/butterfly.sv rtl/cmul.sv rtl/booth_sum.sv rtl/mac.sv rtl/bank_port.sv
mutant-proof-bank-read-hit:
	mkdir -p $(BANK_READ_WORK)
	$(PYTHON) tests/mutant_proofs/bank_read_hit.py 1 $(BANK_READ_SOURCES) $(BANK_READ_WORK)/units.sv $(BANK_READ_WORK)/gold.sv $(BANK_READ_WORK)/mutated.sv
	$(PYTHON) tests/mutant_proofs/bank_read_hit.py 0 $(BANK_READ_SOURCES) $(BANK_READ_WORK)/units.sv $(BANK_READ_WORK)/gold.sv $(BANK_READ_WORK)/mutated_bad.sv
	cp tests/mutant_proofs/bank_read_hit_miter.sv tests/mutant_proofs/bank_read_hit.sby $(BANK_READ_WORK)/
	cd $(BANK_READ_WORK) && sby -f bank_read_hit.sby proof
	grep -q "DONE (PASS" $(BANK_READ_WORK)/bank_read_hit_proof/logfile.txt
	cd $(BANK_READ_WORK) && (sby -f bank_read_hit.sby bad > /dev/null || true)
	grep -q "DONE (FAIL" $(BANK_READ_WORK)/bank_read_hit_bad/logfile.txt

# a surviving mutant of the gain memory wrapper, A_REN high through host writes, proved to
# change no gain read data that the MAC or the host bridge takes (abc pdr); with A_REN
# held low it does, and the same miter must find that
GAIN_WRITE_WORK = $(BUILD)/mutant_proofs/gain_write_through
GAIN_WRITE_SOURCES = rtl/sequencer.sv rtl/agu.sv rtl/mac.sv rtl/host_bridge.sv rtl/mem_port.sv rtl/sync_2ff.sv \
  rtl/clock_gate.sv rtl/sram_1p_256x16.sv
mutant-proof-gain-write-through:
	mkdir -p $(GAIN_WRITE_WORK)
	$(PYTHON) tests/mutant_proofs/gain_write_through.py 0 $(GAIN_WRITE_SOURCES) $(GAIN_WRITE_WORK)/units.sv $(GAIN_WRITE_WORK)/gold.sv $(GAIN_WRITE_WORK)/mutated.sv
	$(PYTHON) tests/mutant_proofs/gain_write_through.py 1 $(GAIN_WRITE_SOURCES) $(GAIN_WRITE_WORK)/units.sv $(GAIN_WRITE_WORK)/gold.sv $(GAIN_WRITE_WORK)/mutated_bad.sv
	cp tests/mutant_proofs/gain_write_through_miter.sv tests/mutant_proofs/gain_write_through.sby $(GAIN_WRITE_WORK)/
	cd $(GAIN_WRITE_WORK) && sby -f gain_write_through.sby proof
	grep -q "DONE (PASS" $(GAIN_WRITE_WORK)/gain_write_through_proof/logfile.txt
	cd $(GAIN_WRITE_WORK) && (sby -f gain_write_through.sby bad > /dev/null || true)
	grep -q "DONE (FAIL" $(GAIN_WRITE_WORK)/gain_write_through_bad/logfile.txt

# the memory port's access gate without reset_open_q in its enable, proved on the port alone
# with every input free to change none of its outputs (abc pdr); without read_q != 4'd0 it
# does, and the same miter must find that
ACCESS_GATE_WORK = $(BUILD)/mutant_proofs/access_reset_open
mutant-proof-access-reset-open:
	mkdir -p $(ACCESS_GATE_WORK)
	$(PYTHON) tests/mutant_proofs/access_reset_open.py reset_open rtl/mem_port.sv rtl/clock_gate.sv $(ACCESS_GATE_WORK)/gold.sv $(ACCESS_GATE_WORK)/mutated.sv
	$(PYTHON) tests/mutant_proofs/access_reset_open.py read rtl/mem_port.sv rtl/clock_gate.sv $(ACCESS_GATE_WORK)/gold.sv $(ACCESS_GATE_WORK)/mutated_bad.sv
	cp tests/mutant_proofs/access_reset_open_miter.sv tests/mutant_proofs/access_reset_open.sby $(ACCESS_GATE_WORK)/
	cd $(ACCESS_GATE_WORK) && sby -f access_reset_open.sby proof
	grep -q "DONE (PASS" $(ACCESS_GATE_WORK)/access_reset_open_proof/logfile.txt
	cd $(ACCESS_GATE_WORK) && (sby -f access_reset_open.sby bad > /dev/null || true)
	grep -q "DONE (FAIL" $(ACCESS_GATE_WORK)/access_reset_open_bad/logfile.txt

# the host bridge's status gate without mem_req_q in its enable, which holds a granted write
# request until the next status event, so the same word is written again every cycle and the
# datapath and MAC clocks get extra edges while the sequencer is halted. Seven proofs cover
# it. The spi slave raises requests eight SCLK edges apart at least. With that, the host
# bridge and memory port change nothing that leaves them but the memory enables and
# host_open, repeat only the last write and hold host_open longer only while the sequencer is
# halted. While halted, the sequencer and the address generator hold no request, and the
# butterfly, the MAC and the bank write registers are idle (abc pdr). With that, extra
# clk_seq edges change nothing that leaves the sequencer and the address generator
# (k-induction). Extra clk_dp edges change no bank write and no bank word where the
# butterfly or the MAC loads it, though a stale read request may be served at another edge
# (abc pdr). Extra edges change no output of the butterfly and none of the MAC (k-induction).
# Each has a run that must fail: a read frame's word one edge after its address, no en_host
# in the status gate's enable, no owed drops in the sequencer's, a MAC whose flush keeps its
# slot tags (idle and bank proofs), a butterfly whose twiddle register loads on a stale tag,
# and a MAC whose accumulators load on a stale first tag.
STATUS_GATE_WORK = $(BUILD)/mutant_proofs/status_mem_req
STATUS_GATE_SOURCES = rtl/sequencer.sv rtl/agu.sv rtl/host_bridge.sv rtl/mem_port.sv rtl/sync_2ff.sv rtl/clock_gate.sv \
  rtl/mac.sv rtl/butterfly.sv rtl/cmul.sv rtl/booth_sum.sv rtl/bank_port.sv rtl/spi_slave.sv
STATUS_GATE_FILES = $(addprefix $(STATUS_GATE_WORK)/,units.sv units_bad.sv datapath_cut.sv datapath_cut_bad.sv \
  datapath_cut_twiddle.sv datapath_cut_accumulate.sv spi_slave_bad.sv gold.sv)
STATUS_GATE_PROOFS = spi_request_gap status_mem_req sequencer_edges datapath_idle bank_reads butterfly_edges mac_edges
mutant-proof-status-mem-req:
	mkdir -p $(STATUS_GATE_WORK)
	$(PYTHON) tests/mutant_proofs/status_mem_req.py mem_req $(STATUS_GATE_SOURCES) $(STATUS_GATE_FILES) $(STATUS_GATE_WORK)/mutated.sv
	$(PYTHON) tests/mutant_proofs/status_mem_req.py en_host $(STATUS_GATE_SOURCES) $(STATUS_GATE_FILES) $(STATUS_GATE_WORK)/mutated_bad.sv
	cp $(foreach proof,$(STATUS_GATE_PROOFS),tests/mutant_proofs/$(proof)_miter.sv tests/mutant_proofs/$(proof).sby) \
	  $(STATUS_GATE_WORK)/
	cp rtl/spi_slave.sv rtl/sync_2ff.sv $(STATUS_GATE_WORK)/
	for proof in $(STATUS_GATE_PROOFS); do \
	  (cd $(STATUS_GATE_WORK) && sby -f $$proof.sby proof) && \
	  grep -q "DONE (PASS" $(STATUS_GATE_WORK)/$${proof}_proof/logfile.txt && \
	  (cd $(STATUS_GATE_WORK) && (sby -f $$proof.sby bad > /dev/null || true)) && \
	  grep -q "DONE (FAIL" $(STATUS_GATE_WORK)/$${proof}_bad/logfile.txt || exit 1; \
	done

test: model-test cmul-test mutant-proofs mutant-proof-cmul-load mutant-proof-bank-read-hit mutant-proof-gain-write-through \
  mutant-proof-access-reset-open
	$(PYTHON) tests/analog_spef_test.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test
	$(MAKE) --no-print-directory sram-pin-check SIGNOFF_OUT=$(BUILD)/signoff/test

include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/protection.mk

# constraints and taps on the placed chip
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# every check of the routed chip, then the project's own; all run, and any failure fails the target
# (SIGNOFF_ARGS=--record renews runs/signoff.csv from this run). The layout's antenna check runs
# beside the others, since it takes over half an hour on one thread.
SIGNOFF_OUT := $(BUILD)/signoff/wola_chip
SIGNOFF_ARGS ?=
signoff: sealed-gds
	mkdir -p $(BUILD)/checks
	status=0; \
	$(MAKE) --no-print-directory antenna-gds > $(BUILD)/checks/antenna_gds.log 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in check-floorplan xcheck sram-pin-check scan-shift idle-power ir-limits capture-timing analog-spef pad-protection \
	  antenna-gds-bad; do \
	  $(MAKE) --no-print-directory $$check SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	done; \
	wait $$antenna || status=1; \
	cat $(BUILD)/checks/antenna_gds.log; \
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

CHECKS_WORK ?= $(or $(BUILD),build)/checks
NETLIST ?= $(or $(RELEASE_RESULTS),build/flow/results/ihp-sg13g2/wola_chip/eco)/6_final.v

.PHONY: xcheck scan-shift sram-pin-check

# four-state reset check, on the RTL and on a netlist
xcheck:
	CHECKS_WORK=$(CHECKS_WORK) scripts/xcheck.sh rtl
	CHECKS_WORK=$(CHECKS_WORK) scripts/xcheck.sh netlist $(NETLIST)

# SRAM pins only at clk edges: the bench with a monitor bound to sign-off's SRAM models, in the
# runs with resets between edges (sign-off's own bench admits no bind)
SRAM_PIN_MODELS ?= $(or $(SIGNOFF_OUT),build/signoff/wola_chip)/bench/models.sv
SRAM_PIN_RUNS ?= midreset keep
sram-pin-check:
	CHECKS_WORK=$(CHECKS_WORK) scripts/sram_pin_check.sh $(SRAM_PIN_MODELS) $(SRAM_PIN_RUNS)

# flush of the four scan chains
scan-shift:
	CHECKS_WORK=$(CHECKS_WORK) PYTHON=$(or $(PYTHON),python3) scripts/scan_shift.sh $(NETLIST)

# hand-off views read back: layout, abstract and timing models in one session, then
# the netlist with each corner's parasitics and each mode's constraints
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_MODES ?= func shift capture
.PHONY: handoff-check
handoff-check:
	mkdir -p $(CHECKS_WORK)/handoff
	status=0; \
	log=$(CHECKS_WORK)/handoff/views.log; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODES="$(HANDOFF_MODES)" TECH_LEF=$(TECH_LEF) \
	  openroad -no_init -threads 1 -exit scripts/handoff_check.tcl >$$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|HANDOFF)' $$log; \
	grep -q '^HANDOFF VIEWS PASSED' $$log || { status=1; echo "HANDOFF VIEWS FAIL: see $$log"; }; \
	for corner in slow typ fast; do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(CHECKS_WORK)/handoff/$$corner.$$mode.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode AFE_VIEWS=views/afe \
	      sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl >$$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|note|HANDOFF)' $$log; \
	    grep -q '^HANDOFF TIMING PASSED' $$log || { status=1; echo "HANDOFF TIMING FAIL: $$corner $$mode, see $$log"; }; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF CHECK PASSED"; else echo "HANDOFF CHECK FAILED"; fi; \
	exit $$status

# The timing read-back on a copy of the views whose shift-mode constraints drop the
# bound on rst_n. The microphone capture registers' data then has a source that is
# neither bounded nor the held converter. The target passes only if the read-back
# fails on those 32 registers.
HANDOFF_BAD = $(CHECKS_WORK)/handoff_bad
.PHONY: handoff-check-bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_BAD)/views/; done
	rm $(HANDOFF_BAD)/views/wola_chip_shift.sdc
	grep -v 'set_max_delay.*-from \[get_ports rst_n\]' $(HANDOFF_DIR)/wola_chip_shift.sdc > $(HANDOFF_BAD)/views/wola_chip_shift.sdc
	! cmp -s $(HANDOFF_DIR)/wola_chip_shift.sdc $(HANDOFF_BAD)/views/wola_chip_shift.sdc
	HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_CORNER=fast HANDOFF_MODE=shift AFE_VIEWS=views/afe \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(HANDOFF_BAD)/fast.shift.log 2>&1; \
	status=$$?; grep -E '^(FAIL|HANDOFF)' $(HANDOFF_BAD)/fast.shift.log | cut -c1-240; \
	if [ $$status -ne 0 ] && grep -q '^FAIL check_setup/shift/fast: .*unconstrained endpoints: 32 .*mic0_negq' $(HANDOFF_BAD)/fast.shift.log; then \
	  echo "handoff-check-bad: the read-back failed on the 32 microphone capture registers, as it must"; \
	else \
	  echo "handoff-check-bad: the read-back did not fail on the microphone capture registers"; exit 1; \
	fi

# bench on scratch copies, each with one edit of tests/scratch_edits.tsv (SCRATCH_ARGS="-j 2 NAME")
.PHONY: scratch-runs
scratch-runs:
	$(or $(PYTHON),python3) scripts/scratch_runs.py --work $(or $(BUILD),build)/scratch $(SCRATCH_ARGS)

# antenna rules on the sealed layout, with the gates and wires inside every cell and block, each
# gate protected only from the metal that joins it to a diffusion (scripts/antenna_gds.py)
ANTENNA_GDS ?= $(RELEASE_GDS)
.PHONY: antenna-gds antenna-gds-bad
antenna-gds:
	$(or $(PYTHON),python3) scripts/antenna_gds.py $(ANTENNA_GDS) wola_chip $(CHECKS_WORK)/antenna_gds --threads 4

# The same check on three gates on long wires (scripts/antenna_bad_gds.py). The target passes only
# if the check marks the gate with no diffusion and the one whose diffusion joins above its wire,
# and not the one whose diffusion joins at Metal1.
antenna-gds-bad:
	mkdir -p $(CHECKS_WORK)/antenna_gds_bad
	$(PYTHON_EXE) scripts/antenna_bad_gds.py $(CHECKS_WORK)/antenna_gds_bad/antenna_bad.gds
	$(or $(PYTHON),python3) scripts/antenna_gds.py $(CHECKS_WORK)/antenna_gds_bad/antenna_bad.gds antenna_bad \
	  $(CHECKS_WORK)/antenna_gds_bad --threads 2 \
	  --expect-fail 0.75,0.25 --expect-fail 800.75,0.25 --expect-pass 400.75,0.25

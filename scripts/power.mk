CHECKS_WORK ?= $(or $(BUILD),build)/checks
NETLIST ?= $(or $(RELEASE_RESULTS),build/flow/results/ihp-sg13g2/wola_chip/eco)/6_final.v
FINAL_DEF ?= $(or $(RELEASE_RESULTS),build/flow/results/ihp-sg13g2/wola_chip/eco)/6_final.def
SIGNOFF_OUT ?= $(or $(BUILD),build)/signoff/wola_chip
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
CAPTURE_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CAPTURE_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
IR_TABLES ?= $(SIGNOFF_OUT)/ir
CAPTURE_SDC ?= constraints/capture.sdc
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
IR_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: idle-power ir-limits capture-timing analog-spef path-report

# standard-cell power of the idle stretch against full load, each split by clock branch and by unit
idle-power:
	CHECKS_WORK=$(CHECKS_WORK) PYTHON=$(or $(PYTHON),python3) scripts/idle_power.sh $(NETLIST) $(POWER_SPEF)

# static drop per rail and current density, from the power grid's tables
ir-limits:
	$(or $(PYTHON),python3) scripts/ir_limits.py --ir $(IR_TABLES) --def $(FINAL_DEF) --lef $(TECH_LEF) \
	  --liberty $(IR_LIBERTY) --limits signoff/wola_chip.limits.toml

# scan capture, one corner a session
capture-timing:
	mkdir -p $(CHECKS_WORK)/capture_timing
	status=0; \
	for run in "slow $(CAPTURE_SPEF_SLOW)" "fast $(CAPTURE_SPEF_FAST)"; do \
	  set -- $$run; \
	  log=$(CHECKS_WORK)/capture_timing/$$1.log; \
	  CAPTURE_CORNER=$$1 CAPTURE_NETLIST=$(NETLIST) CAPTURE_SPEF=$$2 CAPTURE_SDC=$(CAPTURE_SDC) \
	    sta -no_init -no_splash -exit scripts/capture_timing.tcl >$$log 2>&1 || status=1; \
	  grep -E '^(note|worst):' $$log; \
	  grep -E '^CAPTURE TIMING (PASS|FAIL)' $$log || echo "CAPTURE TIMING FAIL: the $$1 session stopped ($$log)"; \
	  grep -q '^CAPTURE TIMING PASS' $$log || status=1; \
	done; \
	exit $$status

# the analog terminal nets in sign-off's extracted networks, standing in for
# sign-off's parasitics item on those nets (its extraction drops the bond pad pins)
analog-spef:
	$(or $(PYTHON),python3) scripts/analog_spef.py --netlist $(SIGNOFF_OUT)/layout/final.v \
	  $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# clock arrival at tdm_dout's launch register and the hold paths into the history SRAM, in each
# mode at each corner, for the run records (outside make signoff)
path-report:
	mkdir -p $(CHECKS_WORK)/path_report
	status=0; \
	for corner in slow typ fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef); \
	  for mode in func shift capture; do \
	    log=$(CHECKS_WORK)/path_report/$${corner}_$$mode.log; \
	    PATH_CORNER=$$corner PATH_NETLIST=$(NETLIST) PATH_SPEF=$$spef PATH_SDC=constraints/$$mode.sdc \
	      sta -no_init -no_splash -exit scripts/path_report.tcl >$$log 2>&1 || status=1; \
	    grep -q '^PATH REPORT DONE' $$log || { echo "path report failed: $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status


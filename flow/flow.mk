WOLA_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
WOLA_ROOT_DIR := $(patsubst %/,%,$(dir $(WOLA_FLOW_DIR)))
FLOW_WORK ?= $(WOLA_ROOT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wola_chip/$(FLOW_VARIANT)
ECO_VARIANT = eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wola_chip/$(ECO_VARIANT)
# what make signoff and make handoff take: the post-route ECO's kept round
RELEASE_VARIANT = $(ECO_VARIANT)
RELEASE_RESULTS = $(FINAL_RESULTS)
RELEASE_GDS = $(RELEASE_RESULTS)/6_final_sealed.gds

FLOW_CORES ?= 8
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(WOLA_FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place cts grt route finish check-floorplan check-floorplan-bad ci-place place-image datapath-image bank-row-image spare-image
synth floorplan place:
	$(ORFS) $@

# the tree, then hold repair of shift mode in a session of its own
cts:
	$(ORFS) cts
	if [ ! -e $(FLOW_RESULTS)/4_2_shift_hold.odb -o $(FLOW_RESULTS)/4_1_cts.odb -nt $(FLOW_RESULTS)/4_2_shift_hold.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	    SHIFT_SDC=$(WOLA_ROOT_DIR)/constraints/shift.sdc && \
	  cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb; \
	fi

grt route finish: cts
	$(ORFS) $@

check-floorplan: place
	$(or $(PYTHON),python3) $(WOLA_ROOT_DIR)/scripts/pad_table.py --check $(WOLA_FLOW_DIR)/pads.tsv $(WOLA_ROOT_DIR)/doc/pads.rst
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(WOLA_FLOW_DIR)/config.mk \
	  LIMITS=$(WOLA_ROOT_DIR)/signoff/wola_chip.limits.toml \
	  openroad -no_init -exit $(WOLA_ROOT_DIR)/scripts/check_floorplan.tcl

# The same check on a copy of the placed database without the TDM port's
# spare cells. The target passes only if the check fails on that cluster.
BAD_PLACE = $(FLOW_WORK)/checks/bad_spares
check-floorplan-bad: place
	mkdir -p $(BAD_PLACE)
	printf '%s\n' 'read_db $(FLOW_RESULTS)/3_place.odb' 'set block [ord::get_db_block]' \
	  'foreach net [$$block getNets] { if { [string match spare_tdm_* [$$net getName]] } { $$net setDoNotTouch 0 } }' \
	  'set doomed {}' \
	  'foreach inst [$$block getInsts] { if { [string match spare_tdm_* [$$inst getName]] } { lappend doomed $$inst } }' \
	  'foreach inst $$doomed { $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst }' \
	  'puts "deleted [llength $$doomed] cells of the tdm cluster"' \
	  'write_db $(BAD_PLACE)/3_place.odb' > $(BAD_PLACE)/delete_cluster.tcl
	openroad -no_init -threads 4 -exit $(BAD_PLACE)/delete_cluster.tcl > $(BAD_PLACE)/delete_cluster.log 2>&1
	CHECK_ODB=$(BAD_PLACE)/3_place.odb FLOW_CONFIG=$(WOLA_FLOW_DIR)/config.mk \
	  LIMITS=$(WOLA_ROOT_DIR)/signoff/wola_chip.limits.toml \
	  openroad -no_init -threads 4 -exit $(WOLA_ROOT_DIR)/scripts/check_floorplan.tcl > $(BAD_PLACE)/check.log 2>&1; \
	status=$$?; grep -E '^FAIL|CHECK' $(BAD_PLACE)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL spare cluster tdm: no spare cells' $(BAD_PLACE)/check.log; then \
	  echo "check-floorplan-bad: the check failed on the database without the TDM spares, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on the database without the TDM spares"; exit 1; \
	fi

place-image: place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_RESULTS)/3_place.png \
	  openroad -no_init -gui -exit $(WOLA_FLOW_DIR)/save_image.tcl

# the lower bank row with the butterfly channel above it, tree cells highlighted
bank-row-image: place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_RESULTS)/3_place_bank_row.png \
	  openroad -no_init -gui -exit $(WOLA_FLOW_DIR)/bank_row_image.tcl

# the spare cells, each cluster in a colour of its own
spare-image: place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_RESULTS)/3_place_spares.png \
	  openroad -no_init -gui -exit $(WOLA_FLOW_DIR)/spare_image.tcl

# the placed datapath: each complex multiplier and the rest of the butterfly
datapath-image: place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_RESULTS)/3_place_datapath.png \
	  openroad -no_init -gui -exit $(WOLA_FLOW_DIR)/datapath_image.tcl

# constraints of every mode and the supplies, on the placed design
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/wola_chip/$(FLOW_VARIANT)
MODE_SDCS = $(wildcard $(WOLA_ROOT_DIR)/constraints/*.sdc)
ci-place: place
	status=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode CHECK_SDC=$$sdc \
	    SIGNOFF_CONFIG=$(WOLA_ROOT_DIR)/signoff/wola_chip_common.toml || status=1; \
	  grep -q "^CI CHECKS PASSED" $(FLOW_LOGS)/ci_$$mode.log || status=1; \
	done; \
	exit $$status

# sealed and filled layout: the kit's seal ring and TopMetal fill, the
# project's Metal1 to Metal5 fill, then Activ and GatPoly fill outside every
# cell, all in the top cell except the fill over the converter's outline,
# which moves to a cell of its own; a band round that outline holds no fill
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KIT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
FILL_WORK = $(FLOW_WORK)/objects/ihp-sg13g2/wola_chip/$(ECO_VARIANT)/fill
SEAL_SIDE = $(shell awk '/^CORE_SIDE/ { core = $$3 } /^PAD_SPACE/ { pads = $$3 } END { print core + 2 * pads }' $(WOLA_FLOW_DIR)/config.mk)
SEALED_GDS = $(FINAL_RESULTS)/6_final_sealed.gds

.PHONY: sealed-gds handoff eco
sealed-gds: $(SEALED_GDS)
eco: $(FINAL_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory -C $(WOLA_ROOT_DIR) finish

# Post-route ECO, in rounds of a variant each: slew, capacitance, hold and
# setup repair on the routed database with its extracted parasitics, an
# incremental route of the nets it touched, then extraction and timing of the
# result. A second round runs only where the first leaves violations, and is
# kept only if it lowers the summed negative slack, or leaves it and lowers
# the slew and capacitance violations; timing comes first, since route-8's
# second round met setup (-0.319 ns before) with five more slew violations
# and an earlier rule kept the first. The flow's own final report and GDS
# steps then run on the kept round.
#
# With both corners in one session the timer gives a generated clock the
# slow corner's latency up to its divider at the fast corner too, which only
# the checks that such a clock launches or captures see. Those are repaired
# first with one corner loaded, setup at the slow corner and hold at the
# fast, and the two-corner session leaves them out. The round check times
# one corner a session, as sign-off does, and takes the worse corner's
# figures.
ECO_ROUNDS = $(FLOW_WORK)/results/ihp-sg13g2/wola_chip/$(ECO_VARIANT)_round
ECO_VIOLATIONS = awk '($$1 ~ /_wns$$/ && $$2 < 0) || ($$1 ~ /^(slew|capacitance)$$/ && $$2 > 0) { found = 1 } END { exit !found }'
ECO_SCORE = awk '$$1 ~ /_tns$$/ { tns += $$2 } $$1 ~ /^(slew|capacitance)$$/ { count += $$2 } END { printf "%.3f %d\n", tns, count }'
ECO_JOIN = awk '$$1 ~ /_(wns|tns)$$/ && (!($$1 in worst) || $$2 < worst[$$1]) { worst[$$1] = $$2 } \
  $$1 == "violation" && !(($$2, $$3) in seen) { seen[$$2, $$3] = 1; count[$$2]++ } \
  END { split("setup_wns setup_tns hold_wns hold_tns", keys, " "); \
        for (i = 1; i <= 4; i++) { if (!(keys[i] in worst)) exit 1; print keys[i], worst[keys[i]] } \
        print "slew", count["slew"] + 0; print "capacitance", count["capacitance"] + 0 }'

.PHONY: eco-round
eco-round:
	mkdir -p $(ECO_ROUNDS)_$(ROUND)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_round_$(ROUND) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_extract ECO_ODB=$(ECO_INPUT) ECO_STEM=eco_before
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_round_$(ROUND) CORNERS=slow run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_divided_setup ECO_STAGE=divided_setup ECO_ODB=$(ECO_INPUT) \
	  ECO_CONSTRAINTS=$(WOLA_ROOT_DIR)/constraints
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_round_$(ROUND) CORNERS=fast run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_divided_hold ECO_STAGE=divided_hold \
	  ECO_ODB=$(ECO_ROUNDS)_$(ROUND)/6_0_eco_divided_setup.odb ECO_CONSTRAINTS=$(WOLA_ROOT_DIR)/constraints
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_round_$(ROUND) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(ECO_ROUNDS)_$(ROUND)/6_0_eco_divided_hold.odb ECO_CONSTRAINTS=$(WOLA_ROOT_DIR)/constraints
	test -e $(ECO_ROUNDS)_$(ROUND)/6_1_fill.odb
	test -s $(ECO_ROUNDS)_$(ROUND)/eco_cells.txt
	rm -f $(ECO_ROUNDS)_$(ROUND)/eco_summary*.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_round_$(ROUND) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_2_eco_check ECO_ODB=$(ECO_ROUNDS)_$(ROUND)/6_1_fill.odb ECO_STEM=eco_after
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)_round_$(ROUND) CORNERS=$$corner run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_2_eco_check_$$corner ECO_ODB=$(ECO_ROUNDS)_$(ROUND)/6_1_fill.odb ECO_STEM=eco_after \
	    ECO_SUMMARY=$(ECO_ROUNDS)_$(ROUND)/eco_summary_$$corner.txt ECO_CONSTRAINTS=$(WOLA_ROOT_DIR)/constraints || exit 1; \
	  test -s $(ECO_ROUNDS)_$(ROUND)/eco_summary_$$corner.txt || exit 1; \
	done
	$(ECO_JOIN) $(ECO_ROUNDS)_$(ROUND)/eco_summary_slow.txt $(ECO_ROUNDS)_$(ROUND)/eco_summary_fast.txt \
	  > $(ECO_ROUNDS)_$(ROUND)/eco_summary.txt
	cat $(ECO_ROUNDS)_$(ROUND)/eco_summary.txt $(ECO_ROUNDS)_$(ROUND)/eco_cells.txt

$(FINAL_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(WOLA_FLOW_DIR)/eco.tcl $(WOLA_FLOW_DIR)/eco_extract.tcl \
  $(WOLA_FLOW_DIR)/block_diodes.tcl $(WOLA_FLOW_DIR)/clock_leaves.tcl $(WOLA_FLOW_DIR)/analog_wires.tcl $(MODE_SDCS)
	$(MAKE) --no-print-directory -C $(WOLA_ROOT_DIR) eco-round ROUND=1 ECO_INPUT=$(FLOW_RESULTS)/6_final.odb
	kept=1; \
	if $(ECO_VIOLATIONS) $(ECO_ROUNDS)_1/eco_summary.txt; then \
	  $(MAKE) --no-print-directory -C $(WOLA_ROOT_DIR) eco-round ROUND=2 ECO_INPUT=$(ECO_ROUNDS)_1/6_1_fill.odb || exit 1; \
	  read tns1 count1 < <($(ECO_SCORE) $(ECO_ROUNDS)_1/eco_summary.txt); \
	  read tns2 count2 < <($(ECO_SCORE) $(ECO_ROUNDS)_2/eco_summary.txt); \
	  if awk -v a=$$tns1 -v b=$$tns2 -v m=$$count1 -v n=$$count2 'BEGIN { exit !(b > a || (b == a && n < m)) }'; then \
	    kept=2; \
	  else \
	    echo "ECO: round 2 (TNS $$tns2 ns, $$count2 electrical) made nothing better than round 1 (TNS $$tns1 ns, $$count1), round 1 kept"; \
	  fi; \
	fi; \
	echo "ECO: round $$kept kept"; \
	mkdir -p $(FINAL_RESULTS) && cp $(ECO_ROUNDS)_$$kept/6_1_fill.odb $(ECO_ROUNDS)_$$kept/eco_summary.txt \
	  $(ECO_ROUNDS)_$$kept/eco_cells.txt $(FINAL_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# seal and fill of a finished GDS ($(1)) into $(2), in the work folder $(3)
define seal_and_fill
mkdir -p $(3)
$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(SEAL_SIDE) -rd height=$(SEAL_SIDE) \
  -rd input=$(1) -rd output=$(3)/sealed.gds
$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(3)/top_filled.gds \
  -rd no_activ -rd no_metal $(3)/sealed.gds
klayout -b -r $(WOLA_FLOW_DIR)/metal_fill.py -rd chip=$(3)/top_filled.gds -rd out=$(3)/metal_filled.gds \
  -rd lef=$(WOLA_ROOT_DIR)/views/afe/afe.lef
klayout -b -r $(WOLA_FLOW_DIR)/device_fill.py -rd mode=outline -rd chip=$(3)/sealed.gds \
  -rd out=$(3)/outline.gds
$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(3)/outline_filled.gds \
  -rd no_metal -rd no_topmetal $(3)/outline.gds
klayout -b -r $(WOLA_FLOW_DIR)/device_fill.py -rd mode=merge -rd chip=$(3)/metal_filled.gds \
  -rd fill=$(3)/outline_filled.gds -rd out=$(3)/filled.gds
klayout -b -r $(WOLA_FLOW_DIR)/converter_fill.py -rd chip=$(3)/filled.gds -rd out=$(2) \
  -rd lef=$(WOLA_ROOT_DIR)/views/afe/afe.lef
endef

$(SEALED_GDS): $(FINAL_RESULTS)/6_final.gds $(WOLA_FLOW_DIR)/device_fill.py $(WOLA_FLOW_DIR)/metal_fill.py \
  $(WOLA_FLOW_DIR)/converter_fill.py
	$(call seal_and_fill,$<,$@,$(FILL_WORK))

# hand-off views: layout, abstract, netlist, and timing and parasitics at each
# corner, with the constraints of each mode as the project keeps them
HANDOFF = $(WOLA_ROOT_DIR)/build/handoff
handoff: $(RELEASE_GDS)
	mkdir -p $(HANDOFF)
	cp $(RELEASE_GDS) $(HANDOFF)/wola_chip.gds
	for corner in typ slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(WOLA_ROOT_DIR)/constraints/func.sdc || exit 1; \
	done
	for mode in func shift capture; do \
	  cp $(WOLA_ROOT_DIR)/constraints/$$mode.sdc $(HANDOFF)/wola_chip_$$mode.sdc; \
	done


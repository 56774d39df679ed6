WOLA_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
WOLA_ROOT_DIR := $(patsubst %/,%,$(dir $(WOLA_FLOW_DIR)))
FLOW_WORK ?= $(WOLA_ROOT_DIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wola_chip/$(FLOW_VARIANT)
ECO_VARIANT = eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wola_chip/$(ECO_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(WOLA_FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8

.PHONY: synth floorplan place cts grt route finish check-floorplan ci-place place-image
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
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(WOLA_FLOW_DIR)/config.mk \
	  LIMITS=$(WOLA_ROOT_DIR)/signoff/wola_chip.limits.toml \
	  openroad -no_init -exit $(WOLA_ROOT_DIR)/scripts/check_floorplan.tcl

place-image: place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_RESULTS)/3_place.png \
	  openroad -no_init -gui -exit $(WOLA_FLOW_DIR)/save_image.tcl

# constraints of every mode and the supplies, on the placed design
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/wola_chip/$(FLOW_VARIANT)
MODE_SDCS = $(wildcard $(WOLA_ROOT_DIR)/constraints/*.sdc)
ci-place: place
	status=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode CHECK_SDC=$$sdc \
	    SIGNOFF_CONFIG=$(WOLA_ROOT_DIR)/signoff/wola_chip.toml || status=1; \
	  grep -q "^CI CHECKS PASSED" $(FLOW_LOGS)/ci_$$mode.log || status=1; \
	done; \
	exit $$status

# sealed and filled layout: the kit's seal ring and TopMetal fill, the
# project's Metal1 to Metal5 fill, then Activ and GatPoly fill outside every
# cell, all in the top cell except the fill over the converter's outline,
# which moves to a cell of its own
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

# Post-route ECO, a variant of its own: slew, capacitance, hold and setup
# repair on the finished base database with its extracted parasitics, an
# incremental route of the nets it touched, then the flow's own final report
# and GDS steps on the result.
$(FINAL_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(WOLA_FLOW_DIR)/eco.tcl $(WOLA_FLOW_DIR)/eco_extract.tcl \
  $(WOLA_FLOW_DIR)/analog_wires.tcl $(MODE_SDCS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	  ECO_BASE=$(FLOW_RESULTS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE=$(FLOW_RESULTS) ECO_CONSTRAINTS=$(WOLA_ROOT_DIR)/constraints
	test -e $(FINAL_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(SEALED_GDS): $(FINAL_RESULTS)/6_final.gds $(WOLA_FLOW_DIR)/device_fill.py $(WOLA_FLOW_DIR)/metal_fill.py \
  $(WOLA_FLOW_DIR)/converter_fill.py
	mkdir -p $(FILL_WORK)
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(SEAL_SIDE) -rd height=$(SEAL_SIDE) \
	  -rd input=$< -rd output=$(FILL_WORK)/sealed.gds
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FILL_WORK)/top_filled.gds \
	  -rd no_activ -rd no_metal $(FILL_WORK)/sealed.gds
	klayout -b -r $(WOLA_FLOW_DIR)/metal_fill.py -rd chip=$(FILL_WORK)/top_filled.gds -rd out=$(FILL_WORK)/metal_filled.gds \
	  -rd lef=$(WOLA_ROOT_DIR)/views/afe/afe.lef
	klayout -b -r $(WOLA_FLOW_DIR)/device_fill.py -rd mode=outline -rd chip=$(FILL_WORK)/sealed.gds \
	  -rd out=$(FILL_WORK)/outline.gds
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FILL_WORK)/outline_filled.gds \
	  -rd no_metal -rd no_topmetal $(FILL_WORK)/outline.gds
	klayout -b -r $(WOLA_FLOW_DIR)/device_fill.py -rd mode=merge -rd chip=$(FILL_WORK)/metal_filled.gds \
	  -rd fill=$(FILL_WORK)/outline_filled.gds -rd out=$(FILL_WORK)/filled.gds
	klayout -b -r $(WOLA_FLOW_DIR)/converter_fill.py -rd chip=$(FILL_WORK)/filled.gds -rd out=$@ \
	  -rd lef=$(WOLA_ROOT_DIR)/views/afe/afe.lef

# hand-off views: layout, abstract, netlist and constraints, and timing and
# parasitics at each corner
HANDOFF = $(WOLA_ROOT_DIR)/build/handoff
handoff: $(SEALED_GDS)
	mkdir -p $(HANDOFF)
	cp $(SEALED_GDS) $(HANDOFF)/wola_chip.gds
	for corner in typ slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(WOLA_ROOT_DIR)/constraints/func.sdc || exit 1; \
	done

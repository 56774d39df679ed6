# Release 1.3 is a metal-only ECO on release 1.2's final database: the four
# microphone inputs reach the converter through each pad's padres. Its RTL is
# rtl/ with eco/padres.patch applied, in a copy of its own, so the flow above
# still rebuilds release 1.2's database from rtl/ unchanged.
ECO_DIR = $(WOLA_ROOT_DIR)/build/eco
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_VARIANT = eco_rtl
ECO_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/wola_chip/$(ECO_SYNTH_VARIANT)/1_2_yosys.v
PADRES_FILL_WORK = $(FLOW_WORK)/objects/ihp-sg13g2/wola_chip/$(RELEASE_VARIANT)/fill

# release 1.2's 6_final.odb, as this flow rebuilds it at FLOW_CORES = 8
RELEASE_12_ODB = $(FINAL_RESULTS)/6_final.odb
RELEASE_12_SHA1 = edc8bd95ad9f6a9861c51229d1b66dd0de07a01d

.PHONY: eco-rtl eco-synth padres-eco
eco-rtl: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
padres-eco: $(RELEASE_GDS)

$(ECO_DESIGN): $(wildcard $(WOLA_ROOT_DIR)/rtl/*.sv) $(WOLA_ROOT_DIR)/eco/padres.patch $(WOLA_ROOT_DIR)/design.json
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r $(WOLA_ROOT_DIR)/rtl $(ECO_DIR)/rtl
	patch -d $(ECO_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < $(WOLA_ROOT_DIR)/eco/padres.patch
	sed 's#"rtl/#"build/eco/rtl/#' $(WOLA_ROOT_DIR)/design.json > $@.tmp
	test $$(grep -c '"build/eco/rtl/' $@.tmp) = $$(grep -c '"rtl/' $(WOLA_ROOT_DIR)/design.json)
	mv $@.tmp $@

$(ECO_SYNTH): $(ECO_DESIGN)
	$(ORFS) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) \
	  VERILOG_FILES="$$($(or $(PYTHON),python3) -c 'import json, sys; print(" ".join("$(WOLA_ROOT_DIR)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $<)" \
	  synth

# The base must be release 1.2's database to the byte, or this is not a
# metal-only change of that release.
$(RELEASE_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_final.gds $(WOLA_FLOW_DIR)/padres_eco.tcl
	sha1sum $(RELEASE_12_ODB)
	echo "$(RELEASE_12_SHA1)  $(RELEASE_12_ODB)" | sha1sum --check --status || \
	  { echo "padres: $(RELEASE_12_ODB) is not release 1.2's final database"; exit 1; }
	mkdir -p $(RELEASE_RESULTS)
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) run RUN_SCRIPT=$(WOLA_FLOW_DIR)/padres_eco.tcl RUN_LOG_NAME_STEM=6_0_padres \
	  ECO_ODB=$(RELEASE_12_ODB)
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-gds

$(RELEASE_GDS): $(RELEASE_RESULTS)/6_final.gds $(WOLA_FLOW_DIR)/device_fill.py $(WOLA_FLOW_DIR)/metal_fill.py \
  $(WOLA_FLOW_DIR)/converter_fill.py
	$(call seal_and_fill,$<,$@,$(PADRES_FILL_WORK))

# the four reconnected pads, Metal2 and Metal3 only
.PHONY: padres-image
padres-image: $(RELEASE_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(RELEASE_RESULTS)/6_final.odb IMAGE_PNG=$(RELEASE_RESULTS)/padres_close_up.png \
	  openroad -no_init -gui -exit $(WOLA_FLOW_DIR)/padres_image.tcl

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
WOLA_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = wola_chip
export DESIGN_NICKNAME = wola_chip

# macro views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
AFE_VIEWS ?= $(WOLA_ROOT)/views/afe
AFE_LEF ?= $(AFE_VIEWS)/afe.lef
AFE_SLOW_LIB ?= $(AFE_VIEWS)/afe_slow.lib
AFE_TYP_LIB ?= $(AFE_VIEWS)/afe_typ.lib
AFE_FAST_LIB ?= $(AFE_VIEWS)/afe_fast.lib

# pads from the kit, whose Liberty also has the analog pad; bond pads from the platform
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(AFE_LEF) \
  $(IO_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
  $(IO_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(AFE_SLOW_LIB) $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(AFE_TYP_LIB) $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(AFE_FAST_LIB) $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# The converter is a black box with no layout of its own. The platform sets
# this list after the design does, so the design's entry is an override.
override export GDS_ALLOW_EMPTY = afe|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis, from the RTL list that sign-off reads
export VERILOG_FILES ?= $(addprefix $(WOLA_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json; print(" ".join(json.load(open("$(WOLA_ROOT)/design.json"))["files"]))'))
export SDC_FILE ?= $(WOLA_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# ABC would take the input pads for buffers
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog

# floorplan: core side from the measured cell area at 53% utilization, and
# 362.88 um on each side for the seal ring, bond pads, pads and core ring
CORE_SIDE = 1770.24
PAD_SPACE = 362.88
DIE_SIDE := $(shell awk 'BEGIN { print $(CORE_SIDE) + 2 * $(PAD_SPACE) }')
CORE_END := $(shell awk 'BEGIN { print $(PAD_SPACE) + $(CORE_SIDE) }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(PAD_SPACE) $(PAD_SPACE) $(CORE_END) $(CORE_END)
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export PAD_TABLE = $(FLOW_DIR)/pads.tsv
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl

# placement, timing-driven: with wirelength alone the placer spread each
# complex multiplier's operand registers and partial products, and global
# route read -3.19 ns before repair on them; timing-driven at a density of
# 0.65 read -1.27 ns there, and -0.03 ns after repair
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# repair_design stops a fifth short of the Liberty slew and load limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree: the kit's fanout limit of 8 binds the leaves too
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Hold is repaired with 0.1 ns to spare: with 0.05 ns, routing took a
# window SRAM's data input from +0.05 ns at global route to -0.04 ns
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# A few overflows left after the rounds of congestion repair are cleared by
# detailed routing rather than failing the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# plain fill cells after routing, since decap cells break M1.b here
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final database
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_setup.tcl

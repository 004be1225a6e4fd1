PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
LANE_VIEWS ?= $(PROJECT_DIR)/build/ppu_lane/abstract

export PLATFORM = asap7
export DESIGN_NAME = volcano_ppu
export DESIGN_NICKNAME = volcano_ppu

# SYNTHESIS
# The lanes are hardened, and ppu_lane comes from the lane's Liberty alone. With its RTL read as
# well, the slang front end found no valid top.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ppu_pkg.sv $(PROJECT_DIR)/rtl/clock_gate.sv \
  $(filter-out $(PROJECT_DIR)/rtl/ppu_pkg.sv $(PROJECT_DIR)/rtl/ppu_lane.sv, \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/ppu_*.sv))) $(PROJECT_DIR)/rtl/volcano_ppu.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/volcano_ppu.flow.sdc

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(LANE_VIEWS)/ppu_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/ppu_lane_slow.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/ppu_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/ppu_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/ppu_lane_typical.lib

# FLOORPLAN
# Four columns of 241.5 um lanes with 10 um channels between them, two rows of 172.5 um about a
# 40 um spine: 996.2 x 385.1 um. The core leaves 1.08 um around that, since the floorplan snaps
# its edges inwards and place_macro snaps the lanes to tracks, and the die a margin of 4.32 um
# (16 rows) for the pins: 1006.968 x 395.86 um, 398,619 um2.
export TOP_LANE_CHANNEL = 10
export TOP_SPINE = 40
export DIE_AREA = 0 0 1006.968 395.86
export CORE_AREA = 4.32 4.32 1002.648 391.54

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_lanes.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAPCELL_ROW_MIN_WIDTH = 6
# Rows at the top end of the middle channel, for the clock trunk's first buffer (um).
export TOP_CLOCK_WINDOW = 16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pins.tcl

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_detail_place.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

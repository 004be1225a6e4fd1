PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = ppu_lane
export DESIGN_NICKNAME = ppu_lane

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ppu_pkg.sv \
  $(PROJECT_DIR)/rtl/clock_gate.sv \
  $(PROJECT_DIR)/rtl/sram_tile.sv \
  $(PROJECT_DIR)/rtl/sram_point.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/lane_*.sv)) \
  $(PROJECT_DIR)/rtl/ppu_lane.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/ppu_lane.flow.sdc

# Mapped at the slow corner with fast flavours allowed, and without the kit's adder cells, which
# left wide arithmetic far short of the period. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The fakeram views are typical only and stand in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The routed lane of commit dbf830a holds 7,415 um2 of standard cells beside 13,853 um2 of macros
# (runs/lane_signoff.rst). At the planned final utilization of 52% that needs 40,900 um2 of core:
# 239.4 x 170.4 um, inside a die of 241.542 x 172.53 um (1.40 to 1, 41,673 um2, 4,473 sites by
# 639 rows), its long south edge on the spine. The core is inset by four rows so that the M5
# straps stop short of the pins on the die edge.
export DIE_AREA = 0 0 241.542 172.53
export CORE_AREA = 1.08 1.08 240.462 171.45
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export LANE_BANK_CHANNEL = 20
# The two rows of tile banks stand apart by this much (M4 tracks), so that the read_data[0] pin at
# the lower corner of an upper bank, on M4, keeps its spacing from the bank below and has room to
# leave; abutted rows gave 4 M4 spacing markers at that corner on the routed lane of dbf830a.
export LANE_BANK_ROW_GAP = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl

export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export LANE_SPINE_EDGE = south
export LANE_CHAIN_IN_EDGE = west
export LANE_CHAIN_OUT_EDGE = east

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_detail_place.tcl

# ECO ON THE ROUTED LEVELS
# After the route stage, flow/scripts/eco.tcl repairs slew, capacitance, setup and hold with the
# level's own extracted parasitics and routes only the nets that it changed, so that the finish
# stage can read its 6_1_fill.odb. It works in the build that ECO_LANE_BUILD or ECO_TOP_BUILD names:
# the flow's own by default, or a copy of a routed build (results/asap7/NAME/base/5_route.odb and
# 5_route.sdc).
ECO_LANE_BUILD ?= $(LANE_BUILD)
ECO_TOP_BUILD ?= $(TOP_BUILD)
ECO_LANE_VIEWS ?= $(CURDIR)/$(LANE_VIEWS)
ECO_THREADS ?= $(NUM_CORES)
ECO_DR_PASSES ?= 6

ECO_SCRIPTS = flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_procs.tcl flow/scripts/hold_cells.tcl
ECO_SETTINGS = ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 \
  ECO_DR_TILE=14 ECO_DR_PASSES=$(ECO_DR_PASSES) NUM_CORES=$(ECO_THREADS)
eco_run = run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(ECO_SETTINGS)

# The parasitics that the repair reads: the level's own extraction by default, or sign-off's.
eco_spef = $(abspath $(1))/objects/asap7/$(2)/base/eco_before.spef
ECO_LANE_SPEF ?= $(call eco_spef,$(ECO_LANE_BUILD),ppu_lane)
ECO_TOP_SPEF ?= $(call eco_spef,$(ECO_TOP_BUILD),volcano_ppu)

# The top frees the hold cells HB1xp67 to HB4xp67 for hold repair, as its global-route repair does,
# and first resizes the hold cells on its fill-bus inputs (eco_top_fill_bus.tcl).
ECO_TOP_SETTINGS = ECO_HOLD_CELLS=1 ECO_EDITS_TCL=$(CURDIR)/flow/scripts/eco_top_fill_bus.tcl \
  LANE_VIEWS=$(ECO_LANE_VIEWS)

.PHONY: lane-eco lane-eco-final top-eco top-eco-final

# The flow's own build waits for its route stage; a copy needs only its routed database.
eco_input = $(if $(filter $(1),$(2)),$(1)/route.done,$(2)/results/asap7/$(3)/base/5_route.odb)

$(ECO_LANE_BUILD)/eco.hash: HASHED = $(LANE_CONFIG) $(LANE_BACKEND) $(LANE_ROUTE) $(ECO_SCRIPTS)
$(ECO_TOP_BUILD)/eco.hash: HASHED = $(TOP_CONFIG) $(TOP_BACKEND) $(ECO_SCRIPTS) \
  flow/scripts/eco_top_fill_bus.tcl

# Extraction and repair, then routing, which takes most of the memory.
$(ECO_LANE_BUILD)/eco_repair.done: $(ECO_LANE_BUILD)/eco.hash \
  $(call eco_input,$(LANE_BUILD),$(ECO_LANE_BUILD),ppu_lane)
	$(if $(filter $(ECO_LANE_SPEF),$(call eco_spef,$(ECO_LANE_BUILD),ppu_lane)), \
	  $(LANE_BACK_ORFS) WORK_HOME=$(abspath $(ECO_LANE_BUILD)) $(call eco_run,eco_extract,5_4_eco_extract) \
	  ECO_EXTRACT_ODB=5_route.odb ECO_EXTRACT_SPEF=$(ECO_LANE_SPEF))
	$(LANE_BACK_ORFS) WORK_HOME=$(abspath $(ECO_LANE_BUILD)) $(call eco_run,eco,5_4_eco) \
	  ECO_SPEF=$(ECO_LANE_SPEF)
	touch $@

$(ECO_LANE_BUILD)/eco.done: $(ECO_LANE_BUILD)/eco_repair.done
	$(LANE_BACK_ORFS) WORK_HOME=$(abspath $(ECO_LANE_BUILD)) $(call eco_run,eco_route,5_5_eco_route)
	touch $@

$(ECO_TOP_BUILD)/eco_repair.done: $(ECO_TOP_BUILD)/eco.hash \
  $(call eco_input,$(TOP_BUILD),$(ECO_TOP_BUILD),volcano_ppu)
	$(if $(filter $(ECO_TOP_SPEF),$(call eco_spef,$(ECO_TOP_BUILD),volcano_ppu)), \
	  $(TOP_BACK_ORFS) WORK_HOME=$(abspath $(ECO_TOP_BUILD)) $(ECO_TOP_SETTINGS) \
	  $(call eco_run,eco_extract,5_4_eco_extract) ECO_EXTRACT_ODB=5_route.odb ECO_EXTRACT_SPEF=$(ECO_TOP_SPEF))
	$(TOP_BACK_ORFS) WORK_HOME=$(abspath $(ECO_TOP_BUILD)) $(ECO_TOP_SETTINGS) $(call eco_run,eco,5_4_eco) \
	  ECO_SPEF=$(ECO_TOP_SPEF)
	touch $@

$(ECO_TOP_BUILD)/eco.done: $(ECO_TOP_BUILD)/eco_repair.done
	$(TOP_BACK_ORFS) WORK_HOME=$(abspath $(ECO_TOP_BUILD)) $(ECO_TOP_SETTINGS) \
	  $(call eco_run,eco_route,5_5_eco_route)
	touch $@

# The finish stage on the ECO's database: the final report, its SPEF and netlist, and the GDS. The
# flow's do-finish would copy 5_route.odb over 6_1_fill.odb, so only its later steps run.
$(ECO_LANE_BUILD)/eco_final.done: $(ECO_LANE_BUILD)/eco.done
	$(LANE_BACK_ORFS) WORK_HOME=$(abspath $(ECO_LANE_BUILD)) do-6_final.sdc do-6_report
	$(LANE_BACK_ORFS) WORK_HOME=$(abspath $(ECO_LANE_BUILD)) $(GDS_EMPTY) do-gds
	touch $@

$(ECO_TOP_BUILD)/eco_final.done: $(ECO_TOP_BUILD)/eco.done
	$(TOP_BACK_ORFS) WORK_HOME=$(abspath $(ECO_TOP_BUILD)) LANE_VIEWS=$(ECO_LANE_VIEWS) \
	  do-6_final.sdc do-6_report
	$(TOP_BACK_ORFS) WORK_HOME=$(abspath $(ECO_TOP_BUILD)) LANE_VIEWS=$(ECO_LANE_VIEWS) $(GDS_EMPTY) do-gds
	touch $@

lane-eco: $(ECO_LANE_BUILD)/eco.done
lane-eco-final: $(ECO_LANE_BUILD)/eco_final.done
top-eco: $(ECO_TOP_BUILD)/eco.done
top-eco-final: $(ECO_TOP_BUILD)/eco_final.done

# METAL-FREE ECO
# flow/scripts/eco_vt.tcl moves cells to another threshold flavour of the same layout, on the
# level's own extraction of 6_1_fill.odb, and writes 6_1_fill.odb again; no wire changes, so the
# finish stage's report and GDS follow without routing. The extraction runs in a session of its
# own. $(1) is the flow's make command for the level, $(2) its build folder, $(3) its settings.
# The lane mends hold only (5 ps margin, 15 ps of setup kept). The top also mends setup to 10 ps
# and slew, keeping 10 ps of hold: its own extraction read setup 7 ps better and hold 6 ps worse
# than sign-off's on the fourth routed top.
ECO_VT_SCRIPTS = flow/scripts/eco_vt.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_procs.tcl
ECO_VT_LANE = ECO_VT_HOLD_MARGIN=5 ECO_VT_SETUP_KEEP=15 ECO_VT_HOLD_KEEP=10 ECO_VT_ROUNDS=20
ECO_VT_TOP = $(ECO_VT_LANE) ECO_VT_FAST=1 ECO_VT_SETUP_MARGIN=10
eco_vt = $(1) WORK_HOME=$(abspath $(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt_extract ECO_EXTRACT_ODB=6_1_fill.odb \
	  ECO_EXTRACT_SPEF=$(abspath $(2))/objects/eco_vt.spef && \
	$(1) WORK_HOME=$(abspath $(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_vt ECO_VT_ODB=6_1_fill.odb ECO_VT_SDC=6_1_fill.sdc ECO_VT_OUT=6_1_fill \
	  ECO_SPEF=$(abspath $(2))/objects/eco_vt.spef $(3)

# Trials on a copy of a routed level (results/asap7/NAME/base/6_1_fill.odb, .sdc and 5_route.sdc).
ECO_VT_LANE_BUILD ?= build/h_vt
ECO_VT_TOP_BUILD ?= build/h_vt_top
.PHONY: lane-eco-vt-trial top-eco-vt-trial
lane-eco-vt-trial:
	$(call eco_vt,$(LANE_BACK_ORFS) NUM_CORES=4,$(ECO_VT_LANE_BUILD),$(ECO_VT_LANE))
top-eco-vt-trial:
	$(call eco_vt,$(TOP_BACK_ORFS) NUM_CORES=4,$(ECO_VT_TOP_BUILD),$(ECO_VT_TOP))

# ROUTED HOLD ECO
# flow/scripts/eco_hold.tcl puts delay cells before the capturing pins that still miss hold after
# the metal-free ECO, with the level's own extraction of 6_1_fill.odb (taken before the threshold
# swaps, which change no wire) and the SDC $(3), legalises them, routes only the nets that they
# change and writes 6_1_fill.odb again when the routing is clean; with no pin under the margin it
# leaves the database as it is. $(1) is the flow's make command for the level, $(2) its build
# folder. It reads the SDC as sign-off does, on the same kind of extraction: on the routed trial
# top it read the worst hold path at -10.93 ps, as sign-off did. The top's finish stage calls it.
# The router reads the clock tree's non-default rules as over 100 spacing markers on a reloaded
# routed top, so the stage drops those rules for its own routing (runs/eco_hold.rst). Hold paths
# that a lane launches are held to ECO_HOLD_LANE_MARGIN, since flat timing reads them worse than
# this stage does with the lanes as views: u_lane4/res_data[198] into the merge's capture register
# read +14.5 ps here and +0.15 ps flat at SS in the first top with the tree routed first.
ECO_HOLD_SCRIPTS = flow/scripts/eco_hold.tcl flow/scripts/eco_procs.tcl
ECO_HOLD_SETTINGS = ECO_HOLD_MARGIN=3 ECO_HOLD_LANE_MARGIN=15 ECO_HOLD_SETUP_KEEP=15 ECO_HOLD_SETUP_MARGIN=5 ECO_HOLD_KEEP=10 \
  ECO_DR_TILE=14 ECO_DR_PASSES=8 \
  ECO_HOLD_CELLS='BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R'
# The router's result depends on its thread count, so the stage runs at a fixed ECO_HOLD_THREADS,
# the flow's eight.
ECO_HOLD_THREADS = 8
eco_hold = $(1) WORK_HOME=$(abspath $(2)) NUM_CORES=$(ECO_HOLD_THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_hold ECO_HOLD_ODB=6_1_fill.odb ECO_HOLD_SDC=$(3) \
	  ECO_HOLD_OUT=6_1_fill ECO_SPEF=$(abspath $(2))/objects/eco_vt.spef $(ECO_HOLD_SETTINGS)

# A trial on a copy of a routed top (results/asap7/volcano_ppu/base/6_1_fill.odb after the
# metal-free ECO, objects/eco_vt.spef).
ECO_HOLD_TOP_BUILD ?= build/h_hold_top
.PHONY: top-eco-hold-trial
top-eco-hold-trial:
	$(call eco_hold,$(TOP_BACK_ORFS),$(ECO_HOLD_TOP_BUILD),$(CURDIR)/constraints/volcano_ppu.func.sdc)

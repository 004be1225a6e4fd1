FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR = /tmp

# The platform sets DONT_USE_CELLS unconditionally, so the whole list goes on the command line.
# DFFHQx4 is added because synthesis picks it for every register and it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-check-fails lane-image lane-abstract
.PHONY: lane-cts lane-grt lane-route lane-final lane-final-image
.PHONY: top-synth top-floorplan top-place top-check top-image top-scan-case-fails ci-flow test clean FORCE
.PHONY: all top-cts top-grt top-route top-final top-final-image signoff

# Both levels to GDS with their hand-off views.
all: lane-final lane-abstract top-final views

# HASH STAMPS
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a
# stage is redone when an input's content changes and never for its date alone.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASHED); echo '$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# LANE
LANE_BUILD = build/ppu_lane
LANE_RESULTS = $(LANE_BUILD)/results/asap7/ppu_lane/base
LANE_REPORTS = $(LANE_BUILD)/reports/asap7/ppu_lane/base
LANE_CONFIG = flow/ppu_lane/config.mk
LANE_RTL = rtl/ppu_pkg.sv rtl/clock_gate.sv rtl/sram_tile.sv rtl/sram_point.sv \
  $(sort $(wildcard rtl/lane_*.sv)) rtl/ppu_lane.sv
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_BUILD) \
  VERILOG_FILES='$(addprefix $(CURDIR)/,$(LANE_RTL))'

$(LANE_BUILD)/synth.hash: HASHED = $(LANE_RTL) $(LANE_CONFIG) constraints/ppu_lane.flow.sdc
$(LANE_BUILD)/floorplan.hash: HASHED = $(LANE_CONFIG) $(addprefix flow/scripts/, \
  scan_swap.tcl lane_macros.tcl tapcell.tcl lane_pdn.tcl lane_pins.tcl edge_pins.tcl)
$(LANE_BUILD)/place.hash: HASHED = $(LANE_CONFIG) $(addprefix flow/scripts/, \
  scan_stitch.tcl pre_detail_place.tcl)

$(LANE_BUILD)/synth.done: $(LANE_BUILD)/synth.hash
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "cells$$|Chip area" $(LANE_REPORTS)/synth_stat.txt
	touch $@

# The stages after synthesis read its netlist, so they are redone when the netlist's content
# changes, not for any RTL change: a simulation-only check leaves the netlist as it was.
$(LANE_BUILD)/synth.out: $(LANE_BUILD)/synth.done
	@sha256sum $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: netlist changed"; fi

$(LANE_BUILD)/floorplan.done: $(LANE_BUILD)/floorplan.hash $(LANE_BUILD)/synth.out
	$(LANE_ORFS) do-floorplan
	touch $@

$(LANE_BUILD)/place.done: $(LANE_BUILD)/place.hash $(LANE_BUILD)/floorplan.done
	$(LANE_ORFS) do-place
	touch $@

# LANE CLOCK TREE AND ROUTING
# These stages read flow/ppu_lane/route.mk, which includes backend.mk (the clock tree's settings)
# and config.mk, so that each stage is redone only when the settings it reads change.
LANE_BACKEND = flow/ppu_lane/backend.mk
LANE_ROUTE = flow/ppu_lane/route.mk
LANE_BACK_ORFS = $(LANE_ORFS) DESIGN_CONFIG=$(CURDIR)/$(LANE_ROUTE)

$(LANE_BUILD)/cts.hash: HASHED = $(LANE_CONFIG) $(LANE_BACKEND) flow/scripts/lane_cts_pre.tcl \
  flow/scripts/lane_cts_post.tcl constraints/ppu_lane.flow.sdc
$(LANE_BUILD)/grt.hash: HASHED = $(LANE_CONFIG) $(LANE_BACKEND) $(LANE_ROUTE) \
  flow/scripts/grt_repair.tcl flow/scripts/lane_grt_layers.tcl
$(LANE_BUILD)/route.hash: HASHED = $(LANE_CONFIG) $(LANE_BACKEND) $(LANE_ROUTE)
$(LANE_BUILD)/final.hash: HASHED = $(LANE_CONFIG) $(LANE_BACKEND) $(LANE_ROUTE) flow/scripts/top_layer_rc.tcl \
  $(ECO_VT_SCRIPTS)

$(LANE_BUILD)/cts.done: $(LANE_BUILD)/cts.hash $(LANE_BUILD)/check.done
	$(LANE_BACK_ORFS) do-cts
	touch $@

$(LANE_BUILD)/grt.done: $(LANE_BUILD)/grt.hash $(LANE_BUILD)/cts.done
	$(LANE_BACK_ORFS) do-grt
	touch $@

$(LANE_BUILD)/route.done: $(LANE_BUILD)/route.hash $(LANE_BUILD)/grt.done
	$(LANE_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The fakeram macros come with no layout, so their cells stay empty in the GDS.
GDS_EMPTY = GDS_ALLOW_EMPTY='fakeram.*'

# The finish stage with the metal-free hold ECO (mk/eco.mk) between the fill and the final report.
$(LANE_BUILD)/final.done: $(LANE_BUILD)/final.hash $(LANE_BUILD)/route.done
	$(LANE_BACK_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(call eco_vt,$(LANE_BACK_ORFS),$(LANE_BUILD),$(ECO_VT_LANE))
	$(LANE_BACK_ORFS) do-6_final.sdc do-6_report elapsed
	$(LANE_BACK_ORFS) $(GDS_EMPTY) do-gds
	touch $@

# Picture of the routed lane from its GDS, for the run records.
GDS_IMAGE = klayout -zz -r flow/scripts/gds_image.py -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

lane-final-image: $(LANE_BUILD)/final.done
	$(GDS_IMAGE) -rd gds=$(LANE_RESULTS)/6_final.gds -rd png=$(LANE_REPORTS)/6_final.png \
	  -rd width=1600 -rd height=1160

lane-cts: $(LANE_BUILD)/cts.done
lane-grt: $(LANE_BUILD)/grt.done
lane-route: $(LANE_BUILD)/route.done
lane-final: $(LANE_BUILD)/final.done

# LANE CHECKS
# The placed lane against the floorplan and scan plan, its placement and supply, and each of its
# SDC files against the placed netlist. Placement is not done until they pass.
CHECK_PLACEMENT = RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placement.tcl CHECK_ODB=3_place.odb
CHECK_CONSTRAINTS = RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl CHECK_ODB=3_place.odb

$(LANE_BUILD)/check.hash: HASHED = $(LANE_CONFIG) scripts/check_floorplan.tcl \
  flow/scripts/check_placement.tcl flow/scripts/check_constraints.tcl constraints/ppu_lane.*.sdc

$(LANE_BUILD)/check.done: $(LANE_BUILD)/check.hash $(LANE_BUILD)/place.done
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_STAGE=place
	$(LANE_ORFS) run $(CHECK_PLACEMENT) RUN_LOG_NAME_STEM=check_placement
	$(foreach mode,func shift flow,$(LANE_ORFS) run $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=check_$(mode) \
	  CHECK_SDC=$(CURDIR)/constraints/ppu_lane.$(mode).sdc &&) true
	touch $@

lane-synth: $(LANE_BUILD)/synth.done
lane-floorplan: $(LANE_BUILD)/floorplan.done
lane-place: $(LANE_BUILD)/check.done
lane-check: $(LANE_BUILD)/check.done

# The floorplan check must catch a chain input on the wrong edge. The grid and pin step is rerun
# on a copy of the lane with that setting, and the check has to fail for that reason.
WRONG_BUILD = build/ppu_lane_wrong_side
WRONG_RESULTS = $(WRONG_BUILD)/results/asap7/ppu_lane/base

lane-check-fails: lane-floorplan
	rm -rf $(WRONG_BUILD)
	mkdir -p $(WRONG_RESULTS)
	cp $(LANE_RESULTS)/2_3_floorplan_tapcell.odb $(LANE_RESULTS)/2_1_floorplan.sdc $(WRONG_RESULTS)
	$(LANE_ORFS) WORK_HOME=$(CURDIR)/$(WRONG_BUILD) LANE_CHAIN_IN_EDGE=north do-2_4_floorplan_pdn do-2_floorplan
	! $(LANE_ORFS) WORK_HOME=$(CURDIR)/$(WRONG_BUILD) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=floorplan
	grep -q "FAIL: pin cfg_in_valid is not on the west edge" $(WRONG_BUILD)/logs/asap7/ppu_lane/base/check_floorplan.log
	@echo "floorplan check caught the chain input on the north edge"

# PICTURES
lane-image: $(LANE_BUILD)/place.done
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placement_image.tcl RUN_LOG_NAME_STEM=image_floorplan \
	  IMAGE_ODB=$(CURDIR)/$(LANE_RESULTS)/2_floorplan.odb IMAGE_FILE=$(CURDIR)/$(LANE_REPORTS)/2_floorplan.png
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placement_image.tcl RUN_LOG_NAME_STEM=image_place \
	  IMAGE_ODB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/$(LANE_REPORTS)/3_place.png

# LANE VIEWS
# LEF and Liberty of the placed lane for the top, each corner in a session of its own, from the
# functional SDC without its driving cells.
LANE_VIEWS = $(LANE_BUILD)/abstract

$(LANE_BUILD)/abstract.hash: HASHED = constraints/ppu_lane.func.sdc flow/scripts/lane_abstract.tcl

$(LANE_BUILD)/abstract.done: $(LANE_BUILD)/abstract.hash $(LANE_BUILD)/final.done
	mkdir -p $(LANE_VIEWS)
	grep -v set_driving_cell constraints/ppu_lane.func.sdc > $(LANE_VIEWS)/ppu_lane.abstract.sdc
	$(foreach corner,slow typical fast,$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) \
	  ABSTRACT_SDC=$(CURDIR)/$(LANE_VIEWS)/ppu_lane.abstract.sdc &&) true
	touch $@

lane-abstract: $(LANE_BUILD)/abstract.done

# TOP
TOP_BUILD = build/volcano_ppu
TOP_RESULTS = $(TOP_BUILD)/results/asap7/volcano_ppu/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/volcano_ppu/base
TOP_CONFIG = flow/volcano_ppu/config.mk
TOP_RTL = rtl/ppu_pkg.sv rtl/clock_gate.sv \
  $(filter-out rtl/ppu_pkg.sv rtl/ppu_lane.sv,$(sort $(wildcard rtl/ppu_*.sv))) rtl/volcano_ppu.sv
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  VERILOG_FILES='$(addprefix $(CURDIR)/,$(TOP_RTL))' LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS)

$(TOP_BUILD)/synth.hash: HASHED = $(TOP_RTL) $(TOP_CONFIG) constraints/volcano_ppu.flow.sdc
# The floorplan places the lanes from their LEF, and the tree step balances to their views'
# latency, so a new lane's views redo those stages even where the top's netlist stays the same.
$(TOP_BUILD)/floorplan.hash: HASHED = $(TOP_CONFIG) $(addprefix flow/scripts/, \
  top_lanes.tcl tapcell.tcl top_pdn.tcl top_pins.tcl edge_pins.tcl scan_swap.tcl) $(LANE_VIEWS)/ppu_lane.lef
$(TOP_BUILD)/place.hash: HASHED = $(TOP_CONFIG) flow/scripts/pre_detail_place.tcl \
  flow/scripts/top_scan_stitch.tcl flow/scripts/top_scan_en_tree.tcl

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.hash $(LANE_BUILD)/abstract.done
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "cells$$|Chip area" $(TOP_REPORTS)/synth_stat.txt
	touch $@

$(TOP_BUILD)/synth.out: $(TOP_BUILD)/synth.done
	@sha256sum $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: netlist changed"; fi

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.hash $(TOP_BUILD)/synth.out
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.hash $(TOP_BUILD)/floorplan.done
	$(TOP_ORFS) do-place
	touch $@

$(TOP_BUILD)/check.hash: HASHED = $(TOP_CONFIG) flow/scripts/check_placement.tcl \
  flow/scripts/check_constraints.tcl flow/scripts/check_scan_case.tcl constraints/volcano_ppu.*.sdc

# The functional SDC's exception on the scan inputs is proved on the placed top (check_scan_case).
CHECK_SCAN_CASE = RUN_SCRIPT=$(CURDIR)/flow/scripts/check_scan_case.tcl CHECK_ODB=3_place.odb

$(TOP_BUILD)/check.done: $(TOP_BUILD)/check.hash $(TOP_BUILD)/place.done
	$(TOP_ORFS) run $(CHECK_PLACEMENT) RUN_LOG_NAME_STEM=check_placement
	$(foreach mode,func shift flow,$(TOP_ORFS) run $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=check_$(mode) \
	  CHECK_SDC=$(CURDIR)/constraints/volcano_ppu.$(mode).sdc &&) true
	$(TOP_ORFS) run $(CHECK_SCAN_CASE) RUN_LOG_NAME_STEM=check_scan_case \
	  CHECK_SDC=$(CURDIR)/constraints/volcano_ppu.func.sdc
	touch $@

# FAILING INPUT
# The same proof on the functional SDC without its case analysis on scan_en must fail.
top-scan-case-fails: $(TOP_BUILD)/place.done
	mkdir -p $(TOP_BUILD)/scan_case_bad
	grep -v "^set_case_analysis 0 \[get_ports scan_en\]" constraints/volcano_ppu.func.sdc \
	  > $(TOP_BUILD)/scan_case_bad/func_no_case.sdc
	! $(TOP_ORFS) run $(CHECK_SCAN_CASE) RUN_LOG_NAME_STEM=check_scan_case_bad \
	  CHECK_SDC=$(CURDIR)/$(TOP_BUILD)/scan_case_bad/func_no_case.sdc
	grep -q "^FAIL: .*/SE is .* with scan_en at 0, not constant 0" \
	  $(TOP_BUILD)/logs/asap7/volcano_ppu/base/check_scan_case_bad.log
	@echo "scan case check failed on the functional SDC without its case analysis, as it must"

# TOP CLOCK TREE AND ROUTING
TOP_BACKEND = flow/volcano_ppu/backend.mk
TOP_BACK_ORFS = $(TOP_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_BACKEND)

$(TOP_BUILD)/cts.hash: HASHED = $(TOP_CONFIG) $(TOP_BACKEND) flow/scripts/top_cts_pre.tcl \
  flow/scripts/top_cts_post.tcl flow/scripts/top_tree_route.tcl flow/scripts/hold_cells.tcl constraints/volcano_ppu.flow.sdc \
  $(foreach corner,slow typical fast,$(LANE_VIEWS)/ppu_lane_$(corner).lib $(LANE_VIEWS)/ppu_lane_$(corner).latency)
$(TOP_BUILD)/grt.hash: HASHED = $(TOP_CONFIG) $(TOP_BACKEND) flow/scripts/grt_repair.tcl \
  flow/scripts/top_grt_repair.tcl flow/scripts/hold_cells.tcl
$(TOP_BUILD)/route.hash: HASHED = $(TOP_CONFIG) $(TOP_BACKEND) flow/scripts/top_route_pre.tcl \
  flow/scripts/top_route_post.tcl
$(TOP_BUILD)/final.hash: HASHED = $(TOP_CONFIG) $(TOP_BACKEND) flow/scripts/top_layer_rc.tcl $(ECO_VT_SCRIPTS) \
  $(ECO_HOLD_SCRIPTS) constraints/volcano_ppu.func.sdc mk/eco.mk

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.hash $(TOP_BUILD)/check.done
	$(TOP_BACK_ORFS) do-cts
	touch $@

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.hash $(TOP_BUILD)/cts.done
	$(TOP_BACK_ORFS) do-grt
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.hash $(TOP_BUILD)/grt.done
	$(TOP_BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The finish stage with the metal-free ECO (mk/eco.mk) for hold, setup and slew, then delay cells
# for the hold misses that it leaves, routed in place (the routed hold ECO, mk/eco.mk).
$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.hash $(TOP_BUILD)/route.done
	$(TOP_BACK_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(call eco_vt,$(TOP_BACK_ORFS),$(TOP_BUILD),$(ECO_VT_TOP))
	$(call eco_hold,$(TOP_BACK_ORFS),$(TOP_BUILD),$(CURDIR)/constraints/volcano_ppu.func.sdc)
	$(TOP_BACK_ORFS) do-6_final.sdc do-6_report elapsed
	$(TOP_BACK_ORFS) $(GDS_EMPTY) do-gds
	touch $@

top-final-image: $(TOP_BUILD)/final.done
	$(GDS_IMAGE) -rd gds=$(TOP_RESULTS)/6_final.gds -rd png=$(TOP_REPORTS)/6_final.png \
	  -rd width=2000 -rd height=800

top-cts: $(TOP_BUILD)/cts.done
top-grt: $(TOP_BUILD)/grt.done
top-route: $(TOP_BUILD)/route.done
top-final: $(TOP_BUILD)/final.done

top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-place: $(TOP_BUILD)/check.done
top-check: $(TOP_BUILD)/check.done

top-image: $(TOP_BUILD)/place.done
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placement_image.tcl RUN_LOG_NAME_STEM=image_place \
	  IMAGE_ODB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/$(TOP_REPORTS)/3_place.png \
	  IMAGE_UM_PER_PIXEL=0.5

# CI
# What every landing runs; its last line counts the passed and failed steps.
test:
	bash scripts/ci.sh

# SIGN-OFF
# Both levels from RTL to GDS, the signoff command at each level, then the project's own checks;
# the script builds the levels itself so that the lane's run can go beside the top's build.
signoff:
	bash scripts/signoff.sh

ci-flow: lane-place lane-check-fails lane-image

clean:
	rm -rf build/ppu_lane build/volcano_ppu build/ppu_lane_wrong_side

# PROJECT CHECKS
# Checks of the project's own, one file each, which may use the variables above.
-include $(sort $(wildcard mk/*.mk))

# PHYSICAL CHECKS
# Cell mix and layout shape of the routed databases of both levels. Another stage's database can be
# named instead, but the checks that need routing or hold repair then fail.
PHYSICAL_BUILD = build/h_phys
PHYSICAL_BAD = $(PHYSICAL_BUILD)/bad
PHYSICAL_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
PHYSICAL_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PHYSICAL_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-cells check-shape check-physical-fails
.PHONY: physical-fails-hold physical-fails-slvt physical-fails-utilization physical-fails-aspect
.PHONY: physical-fails-channel physical-fails-layers physical-fails-clock

physical_need = @for database in $(PHYSICAL_LANE_ODB) $(PHYSICAL_TOP_ODB); do \
  test -f $$database || { echo "$$database is missing: run the flow that far or set" \
  "PHYSICAL_LANE_ODB and PHYSICAL_TOP_ODB"; exit 1; }; done; mkdir -p $(PHYSICAL_BAD)

# $(1) check
physical_run = CHECK_LANE_ODB=$(PHYSICAL_LANE_ODB) CHECK_TOP_ODB=$(PHYSICAL_TOP_ODB) \
  $(PHYSICAL_OPENROAD) scripts/check_$(1).tcl > $(PHYSICAL_BUILD)/check_$(1).log 2>&1; status=$$?; \
  cat $(PHYSICAL_BUILD)/check_$(1).log; exit $$status

check-cells:
	$(physical_need)
	@$(call physical_run,cells)

check-shape:
	$(physical_need)
	@$(call physical_run,shape)

# FAILING INPUTS
# Each check is fed a damaged copy of one level's database, beside the other level's own, and must
# exit non-zero with its own FAIL line and reason.
# $(1) check, $(2) damage, $(3) damaged level, $(4) figure, $(5) pattern of the reason,
# $(6) further settings of the damage
physical_bad = $(PHYSICAL_BAD)/$(3)_$(2)
physical_input = $(if $(filter lane,$(3)),$(PHYSICAL_LANE_ODB),$(PHYSICAL_TOP_ODB))
physical_lane = $(if $(filter lane,$(3)),$(physical_bad).odb,$(PHYSICAL_LANE_ODB))
physical_top = $(if $(filter top,$(3)),$(physical_bad).odb,$(PHYSICAL_TOP_ODB))

physical_demo = CHECK_SPOIL=$(2) CHECK_SPOIL_ODB=$(physical_input) \
  CHECK_SPOIL_OUT=$(physical_bad).odb $(6) $(PHYSICAL_OPENROAD) scripts/check_$(1).tcl \
  > $(physical_bad)_spoil.log 2>&1 || \
  { cat $(physical_bad)_spoil.log; exit 1; }; grep "^spoiled" $(physical_bad)_spoil.log; \
  if CHECK_LANE_ODB=$(physical_lane) CHECK_TOP_ODB=$(physical_top) $(PHYSICAL_OPENROAD) \
  scripts/check_$(1).tcl > $(physical_bad).log 2>&1; then cat $(physical_bad).log; \
  echo "check_$(1).tcl passed $(physical_bad).odb"; exit 1; fi; \
  grep -E "^(FIGURE|FAIL) $(4)" $(physical_bad).log; \
  grep -q -E "^FAIL $(4): $(5)" $(physical_bad).log || \
  { cat $(physical_bad).log; echo "$(4) did not fail for its reason"; exit 1; }

# Cells named as the flow's hold repair names them, and as the routed hold ECO names them.
physical-fails-hold:
	$(physical_need)
	@$(call physical_demo,cells,hold,lane,lane_hold_buffer_area_pct,.* at or above 10%)
	@$(call physical_demo,cells,eco_hold,top,top_hold_buffer_area_pct,.* at or above 10%)

# The whole block holds eight copies of the damaged lane, so it fails as well.
physical-fails-slvt:
	$(physical_need)
	@$(call physical_demo,cells,slvt,lane,lane_slvt_cell_pct,.* above 28%)
	@grep -E "^(FIGURE|FAIL) all_slvt_cell_pct" $(PHYSICAL_BAD)/lane_slvt.log
	@grep -q -E "^FAIL all_slvt_cell_pct: .* above 28%" $(PHYSICAL_BAD)/lane_slvt.log || \
	  { echo "all_slvt_cell_pct did not fail for its reason"; exit 1; }

physical-fails-utilization:
	$(physical_need)
	@$(call physical_demo,shape,crowd,lane,lane_utilization_pct,.* is above 55%)

physical-fails-aspect:
	$(physical_need)
	@$(call physical_demo,shape,wide,lane,lane_aspect_ratio,.* is above 1.5)

physical-fails-channel:
	$(physical_need)
	@$(call physical_demo,shape,channel,top,top_lane_channel_um,the widest channel is .* above 12 um)
	@$(call physical_demo,shape,lost,top,top_lane_channel_um,row 1 holds 3 lanes)

# The lane gets a segment on M6 and the top one on M8, so both databases must be routed.
physical-fails-layers:
	$(physical_need)
	@$(call physical_demo,shape,wire,lane,lane_signal_layer_max,.* reach above M5,CHECK_SPOIL_LAYER=M6)
	@$(call physical_demo,shape,wire,top,top_signal_layer_max,.* reach above M7,CHECK_SPOIL_LAYER=M8)

physical-fails-clock:
	$(physical_need)
	@$(call physical_demo,shape,faraway,top,top_clock_buffer_um,.* from the clk pin, beyond 10 um)
	@$(call physical_demo,shape,lowtree,top,top_clock_tree_layer_pct,[0-9]+ nets below: .*column_tree_root_clk)

check-physical-fails: physical-fails-hold physical-fails-slvt physical-fails-utilization \
  physical-fails-aspect physical-fails-channel physical-fails-layers physical-fails-clock
	@echo "physical checks: every check failed on its bad input"

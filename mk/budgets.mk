# LANE BUDGETS
# The per-port tables of the lane budgets (inside use from the lane's views, outside use from the top
# with those views, latest hold at the lane's pins), measured on builds that are only read, e.g.
# make lane-budgets BUDGET_LANE=/var/cache/volcano-ppu/rel12/build/ppu_lane
#   BUDGET_TOP=/var/cache/volcano-ppu/rel12/build/volcano_ppu BUDGET_OUT=DIR
BUDGET_LANE ?= $(LANE_BUILD)
BUDGET_TOP ?= $(TOP_BUILD)
BUDGET_OUT ?= build/h_budget
BUDGET_SDC ?= constraints/volcano_ppu.func.sdc
BUDGET_JOBS ?= 2
BUDGET_TIMEOUT ?= 3600
BUDGET_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(1) output folder, $(2) further options
lane_budgets = $(BUDGET_PYTHON) scripts/lane_budgets.py --lane $(BUDGET_LANE) --top $(BUDGET_TOP) --out $(1) \
  --sdc $(BUDGET_SDC) --flow-home $(FLOW_HOME) --jobs $(BUDGET_JOBS) --timeout $(BUDGET_TIMEOUT) $(2)

.PHONY: lane-budgets lane-budgets-fails

lane-budgets:
	$(call lane_budgets,$(BUDGET_OUT))

# FAILING INPUTS
# The lane's SPEF given for the top at SS, and an SS latency file without its latency line. Each must
# stop the run for its own reason, before any session, and leave no table.
BUDGET_BAD = $(BUDGET_OUT)/bad

lane-budgets-fails:
	mkdir -p $(BUDGET_BAD)
	grep -v "^port_register_latency_ps " $(BUDGET_LANE)/abstract/ppu_lane_slow.latency \
	  > $(BUDGET_BAD)/ppu_lane_slow.latency
	! $(call lane_budgets,$(BUDGET_BAD)/lane_spef,--spef SS=$(BUDGET_LANE)/views/ppu_lane_SS.spef) \
	  > $(BUDGET_BAD)/lane_spef.log 2>&1
	grep -q "^FAIL: .*/ppu_lane_SS.spef names ppu_lane, not volcano_ppu$$" $(BUDGET_BAD)/lane_spef.log
	! $(call lane_budgets,$(BUDGET_BAD)/latency,--latency SS=$(BUDGET_BAD)/ppu_lane_slow.latency) \
	  > $(BUDGET_BAD)/latency.log 2>&1
	grep -q "^FAIL: .*/ppu_lane_slow.latency has no port_register_latency_ps line$$" $(BUDGET_BAD)/latency.log
	test ! -e $(BUDGET_BAD)/lane_spef/budgets.rst -a ! -e $(BUDGET_BAD)/latency/budgets.rst
	@echo "lane budgets failed on the lane's SPEF and on the latency file without its line, as they must"

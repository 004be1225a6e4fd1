# IDLE POWER RATIO
# Standard-cell power of the bench's idle tail over that of its steady busy window, from a
# gate-level simulation of the whole top with its eight lanes. POWER_FROM=synth runs it on the
# synthesized netlists without parasitics, which gives a figure for development only.
POWER_BUILD = build/h_power
POWER_FROM ?= final
POWER_RATIO = scripts/power_ratio.sh

ifeq ($(POWER_FROM),synth)
POWER_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
POWER_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
POWER_TOP_SPEF ?= none
POWER_LANE_SPEF ?= none
else
POWER_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
POWER_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
POWER_LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
endif

POWER_OUT = $(POWER_BUILD)/$(POWER_FROM)
POWER_INPUTS = --top-netlist $(POWER_TOP_NETLIST) --lane-netlist $(POWER_LANE_NETLIST) \
  --top-spef $(POWER_TOP_SPEF) --lane-spef $(POWER_LANE_SPEF)

.PHONY: power-ratio power-ratio-fails

power_need = @for file in $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) $(POWER_TOP_SPEF) $(POWER_LANE_SPEF); do \
  test "$$file" = none || test -f "$$file" || { echo "$$file is missing: finish both levels, or give" \
  "POWER_FROM=synth for the synthesized netlists"; exit 1; }; done

power-ratio:
	$(power_need)
	$(POWER_RATIO) $(POWER_INPUTS) --out $(POWER_OUT)

# FAILING INPUTS
# The swapped windows reuse the simulator of power-ratio, so the two targets must not run at the
# same time. Activity from the RTL run has no cell pins to land on and must fail on coverage.
power-ratio-fails:
	$(power_need)
	$(POWER_RATIO) $(POWER_INPUTS) --out $(POWER_OUT)_swapped --verilator $(POWER_OUT)/verilator \
	  --swap-windows; status=$$?; test $$status -eq 1 || { echo "swapped windows gave exit $$status, not 1"; exit 1; }
	grep -q "^FIGURE idle_power_ratio_pct .* FAIL$$" $(POWER_OUT)_swapped/power_ratio.txt
	$(POWER_RATIO) $(POWER_INPUTS) --out $(POWER_OUT)_rtl --simulate-rtl; status=$$?; \
	  test $$status -eq 2 || { echo "RTL activity gave exit $$status, not 2"; exit 1; }
	grep -q "^FAIL: annotation coverage below" $(POWER_OUT)_rtl/power_ratio.txt
	@echo "idle power ratio failed on swapped windows and on activity of the wrong design, as it must"

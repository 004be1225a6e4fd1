# FOUR-STATE SIMULATION
# The synthesised lane and top netlists with the kit's cell models in Icarus, which starts every
# register at X. The RTL itself does not compile in Icarus 13 (packed array parameters).
FOURSTATE_BUILD = build/h_fourstate
FOURSTATE_RUN = FOURSTATE_BUILD=$(FOURSTATE_BUILD) FLOW_HOME=$(FLOW_HOME) \
  LANE_NETLIST=$(LANE_RESULTS)/1_2_yosys.v TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v bash scripts/fourstate.sh

.PHONY: fourstate fourstate-fails

fourstate:
	$(FOURSTATE_RUN)

# With rst_n never asserted the check has to stop on an unknown pt_in_ready.
fourstate-fails:
	rm -f $(FOURSTATE_BUILD)/no_reset.log
	! $(FOURSTATE_RUN) --no-reset
	grep -q "^FOURSTATE FAIL: unknown control output pt_in_ready" $(FOURSTATE_BUILD)/no_reset.log
	@echo "four-state check caught the block run without reset"

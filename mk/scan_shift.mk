# SCAN SHIFT
# Every chain shifted in simulation on the flow's netlists, the top with the lane netlist in each
# lane. Before the lane is finished, SCAN_LANE_NETLIST=$(SCAN_PLACED_LANE) points the lane at a
# netlist written from its placed database.
SCAN_BUILD = build/h_scan
SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_PLACED_LANE = $(SCAN_BUILD)/ppu_lane_place.v
SCAN_SIMULATOR ?= icarus
# Icarus took an hour on the top's eight chains of about 8,000 flops, Verilator five minutes. The
# top is therefore shifted in Verilator, which is two-state, so an unknown on a chain shows there
# as a wrong bit rather than as X.
SCAN_TOP_SIMULATOR ?= verilator
SCAN_SHIFT = python3 scripts/scan_shift.py
SCAN_FAILS = $(SCAN_BUILD)/fails

.PHONY: scan-shift-lane scan-shift-top scan-shift-fails

$(SCAN_PLACED_LANE): FORCE
	$(SCAN_SHIFT) netlist --odb $(LANE_RESULTS)/3_place.odb --out $@

scan-shift-lane: $(filter $(SCAN_PLACED_LANE),$(SCAN_LANE_NETLIST))
	$(SCAN_SHIFT) check --lane $(SCAN_LANE_NETLIST) --chains 4 --simulator $(SCAN_SIMULATOR) \
	  --out $(SCAN_BUILD)/lane

scan-shift-top: $(filter $(SCAN_PLACED_LANE),$(SCAN_LANE_NETLIST))
	$(SCAN_SHIFT) check --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) --chains 8 \
	  --simulator $(SCAN_TOP_SIMULATOR) --timeout 3600 --out $(SCAN_BUILD)/top

# Two faults on copies of the lane netlist. Swapped scan inputs of two flops in chains 0 and 1
# must stop the trace, and a flop of chain 2 with its SE tied low must fail that chain alone in
# simulation. Each check must end in FAIL (code 1), not in an error, and for the stated reason.
scan-shift-fails: $(filter $(SCAN_PLACED_LANE),$(SCAN_LANE_NETLIST))
	rm -rf $(SCAN_FAILS)
	$(SCAN_SHIFT) corrupt --lane $(SCAN_LANE_NETLIST) --fault swap-si --out $(SCAN_FAILS)/swap_si.v
	$(SCAN_SHIFT) check --lane $(SCAN_FAILS)/swap_si.v --chains 4 --simulator $(SCAN_SIMULATOR) \
	  --out $(SCAN_FAILS)/swap_si \
	  > $(SCAN_FAILS)/swap_si.log; status=$$?; cat $(SCAN_FAILS)/swap_si.log; test $$status -eq 1
	grep "^TRACE FAIL ppu_lane: scan_in\[0\] ends at scan_out\[1\], not at scan_out\[0\]" $(SCAN_FAILS)/swap_si.log
	grep "^TRACE FAIL ppu_lane: scan_in\[1\] ends at scan_out\[0\], not at scan_out\[1\]" $(SCAN_FAILS)/swap_si.log

	$(SCAN_SHIFT) corrupt --lane $(SCAN_LANE_NETLIST) --fault scan-enable --out $(SCAN_FAILS)/scan_enable.v
	$(SCAN_SHIFT) check --lane $(SCAN_FAILS)/scan_enable.v --chains 4 --simulator $(SCAN_SIMULATOR) \
	  --out $(SCAN_FAILS)/scan_enable \
	  > $(SCAN_FAILS)/scan_enable.log; status=$$?; cat $(SCAN_FAILS)/scan_enable.log; test $$status -eq 1
	grep -E "^  scan_in\[2\] .* FAIL" $(SCAN_FAILS)/scan_enable.log
	grep "^3 of 4 chains passed" $(SCAN_FAILS)/scan_enable.log
	@echo "scan shift check failed on both faults, as it must"

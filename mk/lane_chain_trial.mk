# LANE SRAM CLOCK CHAIN TRIAL (not part of the flow)
# The lane's tree step on a copy of the placed lane, in a folder of its own, with the tree hook
# changed by flow/trials/lane_sram_chains.patch: long clock wires buffered before the chains are
# balanced, every chain measured before any is rebuilt, a chain's first buffer kept in its place and
# on the net that feeds it, and a feeding net chosen only where a one-buffer chain still arrives in
# time. Run record: Lane clock tree, section SRAM clock chains. Two threads, as the record's run.
LANE_CHAIN_TRIAL = build/lane_chain_trial
LANE_CHAIN_TRIAL_RESULTS = $(LANE_CHAIN_TRIAL)/results/asap7/ppu_lane/base

.PHONY: lane-chain-trial

lane-chain-trial: $(LANE_BUILD)/check.done
	rm -rf $(LANE_CHAIN_TRIAL)
	mkdir -p $(LANE_CHAIN_TRIAL_RESULTS)
	cp $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc $(LANE_CHAIN_TRIAL_RESULTS)/
	cp flow/scripts/lane_cts_post.tcl $(LANE_CHAIN_TRIAL)/lane_cts_post.tcl
	patch --no-backup-if-mismatch $(LANE_CHAIN_TRIAL)/lane_cts_post.tcl flow/trials/lane_sram_chains.patch
	$(LANE_BACK_ORFS) NUM_CORES=2 WORK_HOME=$(CURDIR)/$(LANE_CHAIN_TRIAL) \
	  POST_CTS_TCL=$(CURDIR)/$(LANE_CHAIN_TRIAL)/lane_cts_post.tcl do-cts
	grep "^clock tree: " $(LANE_CHAIN_TRIAL)/logs/asap7/ppu_lane/base/4_1_cts.log

# Clock arrival at the registers and the SRAM clock pins after the lane's tree step, for the flow's
# lane (default) or the trial: make lane-clock-summary LANE_CLOCK_SUMMARY_RESULTS=$(LANE_CHAIN_TRIAL_RESULTS)
LANE_CLOCK_SUMMARY_RESULTS ?= $(LANE_RESULTS)
LANE_CLOCK_SUMMARY_OUT ?= build/lane_clock_summary

.PHONY: lane-clock-summary

lane-clock-summary:
	mkdir -p $(LANE_CLOCK_SUMMARY_OUT)
	$(LANE_BACK_ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(LANE_CLOCK_SUMMARY_OUT))/work \
	  RESULTS_DIR=$(abspath $(LANE_CLOCK_SUMMARY_RESULTS)) run RUN_SCRIPT=$(CURDIR)/scripts/lane_clock_summary.tcl \
	  RUN_LOG_NAME_STEM=lane_clock_summary > $(LANE_CLOCK_SUMMARY_OUT)/summary.log 2>&1
	grep "^SUMMARY" $(LANE_CLOCK_SUMMARY_OUT)/summary.log

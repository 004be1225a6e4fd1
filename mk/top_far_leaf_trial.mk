# TOP FAR-LEAF TRIAL (not part of the flow)
# The top's tree step on a copy of the placed top, in a folder of its own, with the tree hook changed
# by flow/trials/top_far_leaf.patch: the buffer for sinks far from their leaf driver hangs from the
# net that feeds that leaf driver. Run record: Top clock tree, section Top registers after the lanes'
# latest clock pin. Four threads. make top-clock-summary reports the tree step of the flow's top or,
# with TOP_CLOCK_SUMMARY_RESULTS=$(TOP_FAR_LEAF_TRIAL_RESULTS), of the trial.
TOP_FAR_LEAF_TRIAL = build/top_far_leaf_trial
TOP_FAR_LEAF_TRIAL_RESULTS = $(TOP_FAR_LEAF_TRIAL)/results/asap7/volcano_ppu/base
TOP_CLOCK_SUMMARY_RESULTS ?= $(TOP_RESULTS)
TOP_CLOCK_SUMMARY_OUT ?= build/top_clock_summary
TOP_CLOCK_SUMMARY_STAGE ?= cts

.PHONY: top-far-leaf-trial top-far-leaf-trial-grt top-clock-summary

top-far-leaf-trial: $(TOP_BUILD)/check.done
	rm -rf $(TOP_FAR_LEAF_TRIAL)
	mkdir -p $(TOP_FAR_LEAF_TRIAL_RESULTS)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_FAR_LEAF_TRIAL_RESULTS)/
	cp flow/scripts/top_cts_post.tcl flow/scripts/hold_cells.tcl $(TOP_FAR_LEAF_TRIAL)/
	patch --no-backup-if-mismatch $(TOP_FAR_LEAF_TRIAL)/top_cts_post.tcl flow/trials/top_far_leaf.patch
	$(TOP_BACK_ORFS) NUM_CORES=4 WORK_HOME=$(CURDIR)/$(TOP_FAR_LEAF_TRIAL) \
	  POST_CTS_TCL=$(CURDIR)/$(TOP_FAR_LEAF_TRIAL)/top_cts_post.tcl do-cts
	grep "^clock tree: " $(TOP_FAR_LEAF_TRIAL)/logs/asap7/volcano_ppu/base/4_1_cts.log

# Global route of the trial's tree step, with the flow's settings.
top-far-leaf-trial-grt:
	test -s $(TOP_FAR_LEAF_TRIAL_RESULTS)/4_cts.odb
	$(TOP_BACK_ORFS) NUM_CORES=4 WORK_HOME=$(CURDIR)/$(TOP_FAR_LEAF_TRIAL) do-grt

top-clock-summary:
	mkdir -p $(TOP_CLOCK_SUMMARY_OUT)
	$(TOP_BACK_ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(TOP_CLOCK_SUMMARY_OUT))/work \
	  RESULTS_DIR=$(abspath $(TOP_CLOCK_SUMMARY_RESULTS)) run RUN_SCRIPT=$(CURDIR)/scripts/top_clock_summary.tcl \
	  TOP_CLOCK_SUMMARY_STAGE=$(TOP_CLOCK_SUMMARY_STAGE) RUN_LOG_NAME_STEM=top_clock_summary \
	  > $(TOP_CLOCK_SUMMARY_OUT)/summary.log 2>&1
	grep "^SUMMARY" $(TOP_CLOCK_SUMMARY_OUT)/summary.log

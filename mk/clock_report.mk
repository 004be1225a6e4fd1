# CLOCK TREE REPORT
# The trunk and the H-tree of the top net by net, at the tree step, after global routing and
# routed, at SS and FF. The builds are only read, so another build can be given, e.g.
# make top-clock-report CLOCK_REPORT_HOME=/var/cache/volcano-ppu/rel3/build/volcano_ppu
#   CLOCK_REPORT_LANE=/var/cache/volcano-ppu/rel3/build/ppu_lane CLOCK_REPORT_OUT=DIR
CLOCK_REPORT_HOME ?= $(TOP_BUILD)
CLOCK_REPORT_LANE ?= $(LANE_BUILD)
CLOCK_REPORT_OUT ?= build/h_clock
CLOCK_REPORT_RESULTS = $(abspath $(CLOCK_REPORT_HOME))/results/asap7/volcano_ppu/base
CLOCK_REPORT_SPEF_SS ?= $(abspath $(CLOCK_REPORT_HOME))/views/volcano_ppu_SS.spef
CLOCK_REPORT_SPEF_FF ?= $(abspath $(CLOCK_REPORT_HOME))/views/volcano_ppu_FF.spef
CLOCK_REPORT_LATENCY_SS ?= $(abspath $(CLOCK_REPORT_LANE))/views/ppu_lane_SS.latency
CLOCK_REPORT_LATENCY_FF ?= $(abspath $(CLOCK_REPORT_LANE))/views/ppu_lane_FF.latency

# The session's logs go to the output folder, and the results folder is the build's own, which the
# flow's run target only reads. The lane's Liberty and LEF are those the build was made with.
CLOCK_REPORT_ORFS = $(TOP_BACK_ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(CLOCK_REPORT_OUT))/work \
  RESULTS_DIR=$(CLOCK_REPORT_RESULTS) LANE_VIEWS=$(abspath $(CLOCK_REPORT_LANE))/abstract

# $(1) stage, $(2) database, $(3) report, $(4) log name, $(5) further settings
clock_report = $(CLOCK_REPORT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl \
  RUN_LOG_NAME_STEM=$(4) CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_ODB=$(2) CLOCK_REPORT_FILE=$(abspath $(3)) \
  CLOCK_REPORT_SPEF_SS=$(CLOCK_REPORT_SPEF_SS) CLOCK_REPORT_SPEF_FF=$(CLOCK_REPORT_SPEF_FF) \
  CLOCK_REPORT_LATENCY_SS=$(CLOCK_REPORT_LATENCY_SS) CLOCK_REPORT_LATENCY_FF=$(CLOCK_REPORT_LATENCY_FF) $(5)

CLOCK_REPORT_LOGS = $(CLOCK_REPORT_OUT)/work/logs/asap7/volcano_ppu/base

.PHONY: top-clock-report top-clock-report-fails

top-clock-report:
	mkdir -p $(CLOCK_REPORT_OUT)
	$(call clock_report,cts,4_cts,$(CLOCK_REPORT_OUT)/cts.txt,clock_report_cts)
	$(call clock_report,grt,5_1_grt,$(CLOCK_REPORT_OUT)/grt.txt,clock_report_grt)
	$(call clock_report,final,6_final,$(CLOCK_REPORT_OUT)/final.txt,clock_report_final)

# FAILING INPUTS
# The lane's SPEF given for the top at SS, and the placed database, which has no tree, at the
# tree step. Each must stop the report for its own reason and leave no table.
top-clock-report-fails:
	mkdir -p $(CLOCK_REPORT_OUT)/bad
	rm -f $(CLOCK_REPORT_OUT)/bad/*.txt
	! $(call clock_report,final,6_final,$(CLOCK_REPORT_OUT)/bad/lane_spef.txt,clock_report_lane_spef, \
	  CLOCK_REPORT_SPEF_SS=$(abspath $(CLOCK_REPORT_LANE))/views/ppu_lane_SS.spef)
	grep -q "^FAIL: .*ppu_lane_SS.spef is for ppu_lane, not volcano_ppu" $(CLOCK_REPORT_LOGS)/clock_report_lane_spef.log
	! $(call clock_report,cts,3_place,$(CLOCK_REPORT_OUT)/bad/placed.txt,clock_report_placed)
	grep -q "^FAIL: net clock_trunk not found" $(CLOCK_REPORT_LOGS)/clock_report_placed.log
	test ! -e $(CLOCK_REPORT_OUT)/bad/lane_spef.txt -a ! -e $(CLOCK_REPORT_OUT)/bad/placed.txt
	@echo "clock tree report failed on the lane's SPEF and on the placed database, as it must"

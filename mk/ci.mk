# TOP FOR THE EARLY RUN IN CI
# CI does not route the lane, so the top is synthesised against views that the lane's abstract
# script writes from the placed lane. They stand in for the routed lane's views with ideal clocks
# and placement parasitics, so their timing is not the routed lane's, and they serve no other step.
CI_LANE_BUILD ?= $(LANE_BUILD)
CI_TOP_BUILD ?= build/ci/volcano_ppu
CI_LANE_VIEWS = $(CI_TOP_BUILD)/lane_views

.PHONY: ci-lane-views ci-top-synth

# Another placed lane can be named by its build folder, and the lane is then not placed here.
ci-lane-views: $(if $(filter $(LANE_BUILD),$(CI_LANE_BUILD)),$(LANE_BUILD)/check.done)
	rm -rf $(CI_LANE_VIEWS)
	mkdir -p $(CI_LANE_VIEWS)
	grep -v set_driving_cell constraints/ppu_lane.func.sdc > $(CI_LANE_VIEWS)/ppu_lane.abstract.sdc
	$(foreach corner,slow typical fast,$(LANE_ORFS) WORK_HOME=$(CURDIR)/$(CI_LANE_BUILD) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl RUN_LOG_NAME_STEM=abstract_place_$(corner) \
	  CORNERS=$(corner) ABSTRACT_SOURCE=3_place LANE_VIEWS=$(CURDIR)/$(CI_LANE_VIEWS) \
	  ABSTRACT_SDC=$(CURDIR)/$(CI_LANE_VIEWS)/ppu_lane.abstract.sdc &&) true
	$(foreach view,ppu_lane.lef ppu_lane_slow.lib ppu_lane_typical.lib ppu_lane_fast.lib,test -s $(CI_LANE_VIEWS)/$(view) &&) true

ci-top-synth: ci-lane-views
	$(TOP_ORFS) WORK_HOME=$(CURDIR)/$(CI_TOP_BUILD) LANE_VIEWS=$(CURDIR)/$(CI_LANE_VIEWS) \
	  do-yosys-canonicalize do-yosys
	@grep -E "cells$$|Chip area" $(CI_TOP_BUILD)/reports/asap7/volcano_ppu/base/synth_stat.txt

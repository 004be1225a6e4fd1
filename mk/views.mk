# HAND-OFF VIEWS
# GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and the SDC of each mode, of both levels in
# build/<level>/views. The lane's LEF and Liberty are copies of its abstract, which the top flow
# reads where it is. The inputs can be pointed at copies of routed databases, e.g.
# make views VIEWS_LANE_RESULTS=DIR VIEWS_TOP_RESULTS=DIR VIEWS_LANE_ABSTRACT=DIR VIEWS_LANE_FLOW=
#   VIEWS_TOP_FLOW= VIEWS_LANE=build/h_views/ppu_lane VIEWS_TOP=build/h_views/volcano_ppu
#   VIEWS_TOP_WORK=build/h_views/work
VIEWS_LANE_RESULTS ?= $(LANE_RESULTS)
VIEWS_LANE_ABSTRACT ?= $(LANE_VIEWS)
VIEWS_LANE_FLOW ?= $(LANE_BUILD)/abstract.done
VIEWS_LANE ?= $(LANE_BUILD)/views
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_TOP_FLOW ?= $(TOP_BUILD)/final.done
VIEWS_TOP_WORK ?= $(TOP_BUILD)
VIEWS_TOP ?= $(TOP_BUILD)/views
VIEWS_CHECKS ?= build/h_views/checks
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_RCX = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_CORNERS = SS TT FF

# The flow's own corner names, which its Liberty lists and the lane's abstract files use.
views_flow_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,$(if $(filter FF,$(1)),fast)))

.PHONY: views views-lane views-top check-views check-views-lef check-views-liberty
.PHONY: check-views-fails views-fails-lef views-fails-liberty
.PHONY: $(addprefix views-top-,$(VIEWS_CORNERS))

# LAYOUT, NETLIST, PARASITICS AND MODES
# The platform's extraction rules hold a single model (DensityModel 0) with no corner of their own,
# so the flow's one extraction stands for SS, TT and FF alike: the three SPEF files are hard links
# of one file. The rule stops if the platform ever gives more models.
# $(1) level, $(2) results, $(3) views
define views_files
	mkdir -p $(3)
	test "$$(grep -c '^DensityModel' $(VIEWS_RCX))" = 1 || \
	  { echo "$(VIEWS_RCX) holds more than one extraction model: extract each corner"; exit 1; }
	grep -q '^\*DESIGN "$(1)"' $(2)/6_final.spef || { echo "$(2)/6_final.spef is not for $(1)"; exit 1; }
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.spef $(3)/$(1)_SS.spef
	ln -f $(3)/$(1)_SS.spef $(3)/$(1)_TT.spef
	ln -f $(3)/$(1)_SS.spef $(3)/$(1)_FF.spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(3)
endef

VIEWS_LANE_FILES = $(addprefix $(VIEWS_LANE_RESULTS)/6_final.,gds v spef) $(VIEWS_LANE_ABSTRACT)/ppu_lane.lef \
  $(VIEWS_LANE_ABSTRACT)/ppu_lane.abstract.sdc $(foreach corner,slow typical fast, \
  $(VIEWS_LANE_ABSTRACT)/ppu_lane_$(corner).lib $(VIEWS_LANE_ABSTRACT)/ppu_lane_$(corner).latency)

$(VIEWS_LANE)/files.hash: HASHED = $(VIEWS_LANE_FILES) constraints/ppu_lane.func.sdc \
  constraints/ppu_lane.shift.sdc $(VIEWS_RCX)
$(VIEWS_LANE)/files.hash: | $(VIEWS_LANE_FLOW)

$(VIEWS_LANE)/files.done: $(VIEWS_LANE)/files.hash
	$(call views_files,ppu_lane,$(VIEWS_LANE_RESULTS),$(VIEWS_LANE))
	cp $(VIEWS_LANE_ABSTRACT)/ppu_lane.lef $(VIEWS_LANE_ABSTRACT)/ppu_lane.abstract.sdc $(VIEWS_LANE)
	$(foreach corner,$(VIEWS_CORNERS),$(foreach kind,lib latency, \
	  cp $(VIEWS_LANE_ABSTRACT)/ppu_lane_$(call views_flow_corner,$(corner)).$(kind) \
	  $(VIEWS_LANE)/ppu_lane_$(corner).$(kind) &&)) true
	touch $@

$(VIEWS_TOP)/files.hash: HASHED = $(addprefix $(VIEWS_TOP_RESULTS)/6_final.,gds v spef) \
  constraints/volcano_ppu.func.sdc constraints/volcano_ppu.shift.sdc $(VIEWS_RCX)
$(VIEWS_TOP)/files.hash: | $(VIEWS_TOP_FLOW)

$(VIEWS_TOP)/files.done: $(VIEWS_TOP)/files.hash
	$(call views_files,volcano_ppu,$(VIEWS_TOP_RESULTS),$(VIEWS_TOP))
	touch $@

# TOP LIBERTY AND LEF
# One corner a session, with the lanes' Liberty of that corner; the LEF comes with SS. A session
# took 41 to 50 s and 1.4 GB on one thread on the third routed top, 7 to 10 s of it for the model.
VIEWS_TOP_ORFS = $(TOP_ORFS) NUM_CORES=1 WORK_HOME=$(abspath $(VIEWS_TOP_WORK)) \
  LANE_VIEWS=$(abspath $(VIEWS_LANE_ABSTRACT))
VIEWS_TOP_INPUTS = $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef \
  constraints/volcano_ppu.func.sdc flow/scripts/top_abstract.tcl

$(VIEWS_TOP)/liberty_SS.hash: HASHED = $(VIEWS_TOP_INPUTS) $(VIEWS_LANE_ABSTRACT)/ppu_lane_slow.lib
$(VIEWS_TOP)/liberty_TT.hash: HASHED = $(VIEWS_TOP_INPUTS) $(VIEWS_LANE_ABSTRACT)/ppu_lane_typical.lib
$(VIEWS_TOP)/liberty_FF.hash: HASHED = $(VIEWS_TOP_INPUTS) $(VIEWS_LANE_ABSTRACT)/ppu_lane_fast.lib
$(addprefix $(VIEWS_TOP)/liberty_,$(addsuffix .hash,$(VIEWS_CORNERS))): | $(VIEWS_TOP_FLOW) $(VIEWS_LANE_FLOW)

$(VIEWS_TOP)/liberty_%.done: $(VIEWS_TOP)/liberty_%.hash
	mkdir -p $(VIEWS_TOP)
	grep -v set_driving_cell constraints/volcano_ppu.func.sdc > $(VIEWS_TOP)/volcano_ppu.abstract.sdc
	rm -f $(VIEWS_TOP)/volcano_ppu_$*.lib $(VIEWS_TOP)/volcano_ppu_$*.latency
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$* CORNERS=$(call views_flow_corner,$*) VIEWS_CORNER=$* \
	  VIEWS_ODB=$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb VIEWS_SPEF=$(abspath $(VIEWS_TOP_RESULTS))/6_final.spef \
	  VIEWS_DIR=$(abspath $(VIEWS_TOP)) ABSTRACT_SDC=$(abspath $(VIEWS_TOP))/volcano_ppu.abstract.sdc
	test -s $(VIEWS_TOP)/volcano_ppu_$*.lib -a -s $(VIEWS_TOP)/volcano_ppu_$*.latency
	touch $@

$(addprefix views-top-,$(VIEWS_CORNERS)): views-top-%: $(VIEWS_TOP)/liberty_%.done

views-lane: $(VIEWS_LANE)/files.done
views-top: $(VIEWS_TOP)/files.done $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/liberty_$(corner).done)
views: views-lane views-top

# READ-BACK CHECKS
# The LEF is read with the platform's tech and cell LEF files alone, and its macro must be the top
# cell of the GDS, of the same size, with a pin for every port bit of the netlist and obstructions.
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py
VIEWS_PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) level, $(2) LEF, $(3) GDS, $(4) output folder
views_lef = $(VIEWS_CHECK) lef --design $(1) --lef $(2) --gds $(3) --netlist $(dir $(3))$(1).v \
  --platform-lefs $(VIEWS_PLATFORM_LEFS) --out $(4)

check-views-lef: $(VIEWS_LANE)/files.done $(VIEWS_TOP)/files.done $(VIEWS_TOP)/liberty_SS.done
	status=0; \
	$(call views_lef,ppu_lane,$(VIEWS_LANE)/ppu_lane.lef,$(VIEWS_LANE)/ppu_lane.gds,$(VIEWS_CHECKS)/lef_ppu_lane) \
	  || status=1; \
	$(call views_lef,volcano_ppu,$(VIEWS_TOP)/volcano_ppu.lef,$(VIEWS_TOP)/volcano_ppu.gds,$(VIEWS_CHECKS)/lef_volcano_ppu) \
	  || status=1; \
	exit $$status

# A setup arc from an input port to its first register and a clock-to-output arc of each Liberty,
# in the view's cell with a propagated clock, against the same paths of the routed netlist with its
# SPEF, both with the SDC's clock and case analysis alone. The setup arcs are the model's own
# figures, so 0.5 ps covers rounding alone. An output arc of the model sees the load on the pin but
# not the wire inside the block: with 4 fF on the pin, the 3.4 fF of wire on the top's res_out_valid
# put the third routed top's model 1.3 to 1.6 ps early, hence 3 ps. The lane's SS and FF views lie
# 200 ps apart on res_valid.
VIEWS_SETUP_TOLERANCE = 0.5
VIEWS_OUTPUT_TOLERANCE = 3
VIEWS_LANE_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# $(1) level, $(2) corner, $(3) views, $(4) Liberty, $(5) further Liberty, $(6) input, $(7) output,
# $(8) output folder
views_liberty = $(VIEWS_CHECK) liberty --design $(1) --corner $(2) --liberty $(4) --netlist $(3)/$(1).v \
  --spef $(3)/$(1)_$(2).spef --sdc $(3)/$(1).abstract.sdc --extra-libs $(5) --input $(6) --output $(7) \
  --setup-tolerance $(VIEWS_SETUP_TOLERANCE) --output-tolerance $(VIEWS_OUTPUT_TOLERANCE) --out $(8)

views_liberty_lane = $(call views_liberty,ppu_lane,$(1),$(VIEWS_LANE),$(2),$(VIEWS_LANE_MACRO_LIBS), \
  pt_valid,res_valid,$(3))
views_liberty_top = $(call views_liberty,volcano_ppu,$(1),$(VIEWS_TOP),$(VIEWS_TOP)/volcano_ppu_$(1).lib, \
  $(VIEWS_LANE)/ppu_lane_$(1).lib,pt_in_valid,res_out_valid,$(VIEWS_CHECKS)/liberty_volcano_ppu_$(1))

check-views-liberty: views
	status=0; \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_liberty_lane,$(corner),$(VIEWS_LANE)/ppu_lane_$(corner).lib, \
	  $(VIEWS_CHECKS)/liberty_ppu_lane_$(corner)) || status=1; $(call views_liberty_top,$(corner)) || status=1;) \
	exit $$status

check-views: check-views-lef check-views-liberty

# FAILING INPUTS
# The check must exit 1 with its reason, not 2, which is a check that could not run: a lane LEF one
# site (0.054 um) wider than its GDS, the top's LEF against the lane's GDS, and the lane's SS
# Liberty given as its FF view.
VIEWS_BAD = $(VIEWS_CHECKS)/bad

# $(1) command, $(2) pattern of the reason, $(3) output folder
views_refused = $(1) > $(3).log 2>&1; status=$$?; cat $(3).log; \
  test $$status -eq 1 || { echo "the check exited $$status on a bad input, not 1"; exit 1; }; \
  grep -q -E "^FAIL: $(2)" $(3).log || { echo "the check did not fail for its reason"; exit 1; }

views-fails-lef: $(VIEWS_LANE)/files.done $(VIEWS_TOP)/liberty_SS.done
	mkdir -p $(VIEWS_BAD)
	awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.054) } { print }' $(VIEWS_LANE)/ppu_lane.lef \
	  > $(VIEWS_BAD)/ppu_lane_wide.lef
	grep -E "^ *SIZE" $(VIEWS_LANE)/ppu_lane.lef $(VIEWS_BAD)/ppu_lane_wide.lef
	@$(call views_refused,$(call views_lef,ppu_lane,$(VIEWS_BAD)/ppu_lane_wide.lef,$(VIEWS_LANE)/ppu_lane.gds, \
	  $(VIEWS_BAD)/lef_wide),LEF width,$(VIEWS_BAD)/lef_wide)
	@$(call views_refused,$(call views_lef,ppu_lane,$(VIEWS_TOP)/volcano_ppu.lef,$(VIEWS_LANE)/ppu_lane.gds, \
	  $(VIEWS_BAD)/lef_other),LEF macro volcano_ppu is not the GDS top cell ppu_lane,$(VIEWS_BAD)/lef_other)
	@echo "LEF check failed on the wide LEF and on the other level's LEF"

views-fails-liberty: $(VIEWS_LANE)/files.done
	mkdir -p $(VIEWS_BAD)
	@$(call views_refused,$(call views_liberty_lane,FF,$(VIEWS_LANE)/ppu_lane_SS.lib,$(VIEWS_BAD)/liberty_corner),(setup|clock_to_output)_,$(VIEWS_BAD)/liberty_corner)
	@echo "Liberty check failed on the SS Liberty given for FF"

check-views-fails: views-fails-lef views-fails-liberty

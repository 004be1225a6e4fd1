# FLAT TIMING
# Both levels in one netlist, the lane's netlist and SPEF standing for each of the eight lanes,
# with the top's SDC of each mode, one corner to a session and two sessions at a time.
FLAT_BUILD = build/h_flat
FLAT_TOP_NETLIST = $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF = $(TOP_RESULTS)/6_final.spef
FLAT_LANE_NETLIST = $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF = $(LANE_RESULTS)/6_final.spef
FLAT_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FLAT_MODES = func shift
FLAT_CORNERS = SS TT FF
FLAT_JOBS = 2
FLAT_TIMEOUT = 2h

# Insertion delay and skew limits of the clocking plan, held at every corner.
FLAT_INSERTION_LIMIT = 595
FLAT_SKEW_LIMIT = 100

FLAT_ENV = FLOW_HOME='$(FLOW_HOME)' FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_LANE_NETLIST='$(FLAT_LANE_NETLIST)' FLAT_LANE_SPEF='$(FLAT_LANE_SPEF)' \
  FLAT_MACRO_LIBS='$(strip $(FLAT_MACRO_LIBS))' FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' \
  FLAT_JOBS=$(FLAT_JOBS) FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)

.PHONY: flat-timing flat-timing-fails flat-placed

flat-timing:
	$(FLAT_ENV) bash scripts/flat_timing.sh all $(FLAT_BUILD)/runs

# A 500 ps period and the top's SPEF given for the lanes must each fail the run for that reason.
flat-timing-fails:
	$(FLAT_ENV) bash scripts/flat_timing.sh fails $(FLAT_BUILD)/fails

# Placed netlists with placement estimates of their parasitics, to exercise the runs before the
# final views exist, e.g. make flat-timing FLAT_TOP_NETLIST=build/h_flat/placed/volcano_ppu.v ...
flat-placed:
	$(FLAT_ENV) bash scripts/flat_timing.sh placed $(LANE_RESULTS)/3_place.odb $(FLAT_BUILD)/placed/ppu_lane
	$(FLAT_ENV) bash scripts/flat_timing.sh placed $(TOP_RESULTS)/3_place.odb $(FLAT_BUILD)/placed/volcano_ppu

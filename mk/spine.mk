# SPINE TRACKS
# Tracks, grid blockage and global-route demand of M4 to M7 along the top's spine and the lanes'
# spine edges, per GCell column, from a globally routed top. Another run's database can be named,
# e.g. make spine-tracks SPINE_ODB=DIR/5_1_grt.odb SPINE_BUILD=DIR
SPINE_BUILD ?= build/h_spine
SPINE_ODB ?= $(TOP_RESULTS)/5_1_grt.odb
SPINE_FAILS_ODB ?= $(dir $(SPINE_ODB))4_cts.odb
SPINE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit scripts/spine_tracks.tcl

.PHONY: spine-tracks spine-tracks-fails

spine-tracks:
	mkdir -p $(SPINE_BUILD)
	@SPINE_ODB=$(SPINE_ODB) SPINE_REPORT=$(SPINE_BUILD)/spine_tracks.rpt $(SPINE_OPENROAD) \
	  > $(SPINE_BUILD)/spine_tracks.log 2>&1; status=$$?; cat $(SPINE_BUILD)/spine_tracks.log; \
	  test $$status -eq 0 && grep -q "^tree need on M6" $(SPINE_BUILD)/spine_tracks.log

# The clock tree's database holds no guides, and the script must refuse it for that reason.
spine-tracks-fails:
	mkdir -p $(SPINE_BUILD)
	@if SPINE_ODB=$(SPINE_FAILS_ODB) SPINE_REPORT=$(SPINE_BUILD)/no_guides.rpt $(SPINE_OPENROAD) \
	  > $(SPINE_BUILD)/no_guides.log 2>&1; then cat $(SPINE_BUILD)/no_guides.log; \
	  echo "spine_tracks.tcl passed $(SPINE_FAILS_ODB)"; exit 1; fi
	@grep "^FAIL spine_tracks" $(SPINE_BUILD)/no_guides.log
	@grep -q "^FAIL spine_tracks: no routing guides" $(SPINE_BUILD)/no_guides.log || \
	  { cat $(SPINE_BUILD)/no_guides.log; echo "spine_tracks.tcl did not fail for the missing guides"; exit 1; }
	@echo "spine tracks: the database without guides was refused"

# LAYOUT PICTURES
# A small floorplan picture of each level for the README (macros, spine, channels and cell density)
# and its clock tree for the run records. The databases can be named, for example another run's.
PICTURE_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
PICTURE_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PICTURE_LANE_DIR ?= $(LANE_REPORTS)
PICTURE_TOP_DIR ?= $(TOP_REPORTS)

.PHONY: lane-pictures top-pictures pictures

# openroad -gui may exit 0 after a script error, so the log and the picture are checked as well.
# $(1) database, $(2) view, $(3) width in pixels, $(4) picture, $(5) crop
layout_image = rm -f $(4) $(4:.png=.log); IMAGE_ODB=$(1) IMAGE_VIEW=$(2) IMAGE_WIDTH=$(3) \
  IMAGE_FILE=$(abspath $(4)) IMAGE_CROP=$(5) QT_QPA_PLATFORM=offscreen timeout 600 \
  openroad -gui -no_init -no_splash -threads 2 flow/scripts/layout_image.tcl > $(4:.png=.log) 2>&1; \
  status=$$?; grep -E "^(image|ERROR)" $(4:.png=.log); \
  test $$status -eq 0 && ! grep -q "^ERROR" $(4:.png=.log) && test -s $(4)

lane-pictures: $(if $(filter $(LANE_RESULTS)/6_final.odb,$(PICTURE_LANE_ODB)),$(LANE_BUILD)/final.done)
	mkdir -p $(PICTURE_LANE_DIR)
	@$(call layout_image,$(PICTURE_LANE_ODB),floorplan,1000,$(PICTURE_LANE_DIR)/ppu_lane_floorplan.png)
	@$(call layout_image,$(PICTURE_LANE_ODB),clock,1600,$(PICTURE_LANE_DIR)/ppu_lane_clock.png)

top-pictures: $(if $(filter $(TOP_RESULTS)/6_final.odb,$(PICTURE_TOP_ODB)),$(TOP_BUILD)/final.done)
	mkdir -p $(PICTURE_TOP_DIR)
	@$(call layout_image,$(PICTURE_TOP_ODB),floorplan,1000,$(PICTURE_TOP_DIR)/volcano_ppu_floorplan.png)
	@$(call layout_image,$(PICTURE_TOP_ODB),clock,2400,$(PICTURE_TOP_DIR)/volcano_ppu_clock.png)
	@$(call layout_image,$(PICTURE_TOP_ODB),clock,3600,$(PICTURE_TOP_DIR)/volcano_ppu_clock_spine.png,spine)

pictures: lane-pictures top-pictures

# LAYOUT
# One Tcl script a stage, each reading the database of the stage before it
# from $(BUILD) and writing its own there. The scripts find their inputs by
# these variables and take their settings from flow/settings.tcl.
LAYOUT_ENV = LAYOUT_DIR=$(BUILD) LAYOUT_NETLIST=$(BUILD)/1_synth.v LAYOUT_SDC=$(SDC_FUNC) LAYOUT_THREADS=$(THREADS)
LAYOUT_COMMON := flow/settings.tcl flow/layout.mk $(SDC_FUNC) $(SDC_COMMON) $(SIGNOFF_SDC_HELPER)
OPENROAD ?= openroad

# $(call layout_stage,SCRIPT,LOG) runs a stage, shows the tail of its log if
# it fails, and prints the figures that the script reports.
define layout_stage
	@mkdir -p $(BUILD)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }
	@grep -ah "^$(basename $(notdir $(1))): " $(2) || true
endef

.PHONY: floorplan place-global picture

floorplan: $(BUILD)/2_floorplan.odb

place-global: $(BUILD)/3_place_global.odb

picture: $(BUILD)/4_place.png

# FLOORPLAN
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v flow/floorplan.tcl $(LAYOUT_COMMON)
$(STAMPS)/floorplan.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/2_1_floorplan.log)

$(STAMPS)/pdn.sha: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
$(STAMPS)/pdn.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(BUILD)/2_2_pdn.log)

$(STAMPS)/scan_swap.sha: $(BUILD)/2_2_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
$(STAMPS)/scan_swap.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/2_floorplan.odb: $(STAMPS)/scan_swap.sha
	$(call layout_stage,flow/scan_swap.tcl,$(BUILD)/2_3_scan_swap.log)

# GLOBAL PLACEMENT
$(STAMPS)/place_global.sha: $(BUILD)/2_floorplan.odb flow/place_global.tcl $(LAYOUT_COMMON)
$(STAMPS)/place_global.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/3_1_place_global.odb: $(STAMPS)/place_global.sha
	$(call layout_stage,flow/place_global.tcl,$(BUILD)/3_1_place_global.log)

$(STAMPS)/scan_stitch.sha: $(BUILD)/3_1_place_global.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
$(STAMPS)/scan_stitch.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/3_place_global.odb: $(STAMPS)/scan_stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,$(BUILD)/3_2_scan_stitch.log)

# DETAILED PLACEMENT
$(STAMPS)/place_detail.sha: $(BUILD)/3_place_global.odb flow/place_detail.tcl $(LAYOUT_COMMON)
$(STAMPS)/place_detail.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/4_place.odb $(BUILD)/4_place.def $(BUILD)/4_place.v $(BUILD)/4_place_timing.rpt &: $(STAMPS)/place_detail.sha
	$(call layout_stage,flow/place_detail.tcl,$(BUILD)/4_place.log)

# PICTURE
# The router draws no picture, so OpenROAD draws the placed DEF off screen.
$(BUILD)/4_place.png: $(BUILD)/4_place.def flow/picture.tcl flow/settings.tcl
	LAYOUT_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(BUILD)/4_place_picture.log 2>&1 || { tail -n 20 $(BUILD)/4_place_picture.log; exit 1; }

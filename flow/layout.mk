# LAYOUT
# One Tcl script a stage, each reading the database of the stage before it
# from $(BUILD) and writing its own there. The scripts find their inputs by
# these variables and take their settings from flow/settings.tcl.
# A variant's settings file (LAYOUT_VARIANT) is read after flow/settings.tcl.
LAYOUT_VARIANT ?=
LAYOUT_ENV = LAYOUT_DIR=$(BUILD) LAYOUT_NETLIST=$(BUILD)/1_synth.v LAYOUT_SDC=$(SDC_FUNC) LAYOUT_THREADS=$(THREADS) \
    LAYOUT_VARIANT=$(LAYOUT_VARIANT) LAYOUT_PLACE_INPUT=$(PLACE_INPUT)
LAYOUT_COMMON := flow/settings.tcl flow/layout.mk $(SDC_FUNC) $(SDC_COMMON) $(SIGNOFF_SDC_HELPER) $(LAYOUT_VARIANT)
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

# SPARE CELLS
# A variant that plans spare cells places them after global placement, and detailed placement then
# starts from that database (PLACE_INPUT).
PLACE_INPUT ?= 3_place_global

$(STAMPS)/spares.sha: $(BUILD)/3_place_global.odb flow/spares.tcl $(LAYOUT_COMMON)
$(STAMPS)/spares.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/3_3_spares.odb $(BUILD)/3_3_spares.txt &: $(STAMPS)/spares.sha
	$(call layout_stage,flow/spares.tcl,$(BUILD)/3_3_spares.log)

# DETAILED PLACEMENT
$(STAMPS)/place_detail.sha: $(BUILD)/$(PLACE_INPUT).odb flow/place_detail.tcl $(LAYOUT_COMMON)
$(STAMPS)/place_detail.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/4_place.odb $(BUILD)/4_place.def $(BUILD)/4_place.v $(BUILD)/4_place_timing.rpt &: $(STAMPS)/place_detail.sha
	$(call layout_stage,flow/place_detail.tcl,$(BUILD)/4_place.log)

# PICTURE
# The router draws no picture, so OpenROAD draws the placed DEF off screen.
$(BUILD)/4_place.png: $(BUILD)/4_place.def flow/picture.tcl flow/settings.tcl
	LAYOUT_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(BUILD)/4_place_picture.log 2>&1 || { tail -n 20 $(BUILD)/4_place_picture.log; exit 1; }

.PHONY: cts route-global route final gds picture-final

cts: $(BUILD)/5_cts.odb

route-global: $(BUILD)/6_1_route_global.odb

route: $(BUILD)/6_2_route.odb

final: $(BUILD)/6_final.def $(BUILD)/6_final.v

gds: $(BUILD)/6_final.gds

picture-final: $(BUILD)/6_final.png

# CLOCK TREE
$(STAMPS)/cts.sha: $(BUILD)/4_place.odb flow/cts.tcl $(LAYOUT_COMMON)
$(STAMPS)/cts.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha
	$(call layout_stage,flow/cts.tcl,$(BUILD)/5_cts.log)

# ROUTING
$(STAMPS)/route_global.sha: $(BUILD)/5_cts.odb flow/route_global.tcl $(LAYOUT_COMMON)
$(STAMPS)/route_global.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/6_1_route_global.odb: $(STAMPS)/route_global.sha
	$(call layout_stage,flow/route_global.tcl,$(BUILD)/6_1_route_global.log)

$(STAMPS)/route_detail.sha: $(BUILD)/6_1_route_global.odb flow/route_detail.tcl $(LAYOUT_COMMON)
$(STAMPS)/route_detail.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/6_2_route.odb: $(STAMPS)/route_detail.sha
	$(call layout_stage,flow/route_detail.tcl,$(BUILD)/6_2_route.log)

# FILL AND FINAL VIEWS
$(STAMPS)/finish.sha: $(BUILD)/6_2_route.odb flow/finish.tcl $(LAYOUT_COMMON)
$(STAMPS)/finish.sha: private STAMP_SETTINGS = $(THREADS)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/finish.sha
	$(call layout_stage,flow/finish.tcl,$(BUILD)/6_final.log)

# GDS
# KLayout streams the final DEF with the platform's layer map and the cells' own layouts. The kit
# has no layout for the three macros, which stay empty cells.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavor,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(STAMPS)/gds.sha: $(BUILD)/6_final.def flow/gds.py flow/layout.mk $(GDS_LEFS) $(GDS_CELLS) $(KIT_DIR)/KLayout/asap7.lyt

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/6_final.def $@ --top $(DESIGN) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' \
	    > $(BUILD)/6_final_gds.log 2>&1 || { tail -n 20 $(BUILD)/6_final_gds.log; exit 1; }
	@grep -h "^gds: " $(BUILD)/6_final_gds.log

$(BUILD)/6_final.png: $(BUILD)/6_final.def flow/picture.tcl flow/settings.tcl
	LAYOUT_DIR=$(BUILD) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(BUILD)/6_final_picture.log 2>&1 || { tail -n 20 $(BUILD)/6_final_picture.log; exit 1; }

# PORT PATHS IN BOTH REVISIONS
# The placed base design timed with its own port budgets and with revision B's.
.PHONY: time-ports
time-ports: $(BUILD)/4_place.odb
	LAYOUT_DIR=$(BUILD) LAYOUT_SDC=$(SDC_FUNC) LAYOUT_THREADS=$(THREADS) PORT_REPORT=$(BUILD)/4_place_ports_base.rpt \
	    $(PNR_RUN) -log $(BUILD)/time_ports_base.log flow/time_ports.tcl > /dev/null
	LAYOUT_DIR=$(BUILD) LAYOUT_SDC=constraints/demap_func_revb.sdc LAYOUT_THREADS=$(THREADS) PORT_REPORT=$(BUILD)/4_place_ports_revb.rpt \
	    $(PNR_RUN) -log $(BUILD)/time_ports_revb.log flow/time_ports.tcl > /dev/null
	@grep -ah "^time_ports: " $(BUILD)/time_ports_base.log | sed 's/^/base /'
	@grep -ah "^time_ports: " $(BUILD)/time_ports_revb.log | sed 's/^/revision B /'

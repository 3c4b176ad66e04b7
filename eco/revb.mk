# REVISION B
# The I/O ECO runs on a copy of the base routed database in its own folder. Its first stage moves
# the LLR pins and buffers, repairs and routes globally. The detailed route then routes only the
# nets that the ECO changed, from the DEF, with every other wire held; their wiring is spliced
# into the ECO's DEF. The finish is the base flow's own stage, run there with revision B's
# constraints.
REVB_WORK := build/eco_work
REVB_STAMPS := $(REVB)/stamps
REVB_SDC := constraints/demap_func_revb.sdc
REVB_ENV = LAYOUT_DIR=$(REVB) LAYOUT_SDC=$(REVB_SDC) LAYOUT_THREADS=$(REVB_THREADS) ECO_BASE=$(REVB_WORK)/6_final.odb
REVB_COMMON := flow/settings.tcl eco/revb.mk $(REVB_SDC) $(SDC_COMMON) $(SIGNOFF_SDC_HELPER)

# The ECO is held at 8 threads whatever THREADS says, so that it repeats exactly.
REVB_THREADS := 8
REVB_LAYOUT := $(REVB)/6_1_route_global.odb $(REVB)/6_2_route_eco_nets.def $(REVB)/6_2_route.odb $(REVB)/6_final.odb
$(REVB_LAYOUT): private override THREADS := $(REVB_THREADS)

.PHONY: revb-route-global

revb-route-global: $(REVB)/6_1_route_global.odb

# Content stamps, as for the base stages.
$(REVB_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision B's $* changed"; fi

define revb_stage
	@mkdir -p $(REVB)
	$(REVB_ENV) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }
	@grep -ah "^$(basename $(notdir $(1))): " $(2) || true
endef

# PINS, BUFFERS, REPAIR, GLOBAL ROUTE
$(REVB_STAMPS)/eco.sha: $(BUILD)/6_final.odb eco/revb.tcl $(REVB_COMMON)
$(REVB_STAMPS)/eco.sha: private STAMP_SETTINGS = $(REVB_THREADS)

$(REVB)/6_1_route_global.odb $(REVB)/6_1_route_global.def $(REVB)/6_1_eco_nets.txt &: $(REVB_STAMPS)/eco.sha
	@mkdir -p $(REVB_WORK)
	cp $(BUILD)/6_final.odb $(REVB_WORK)/6_final.odb
	$(call revb_stage,eco/revb.tcl,$(REVB)/6_1_eco.log)

# DETAILED ROUTE OF THE CHANGED NETS
$(REVB_STAMPS)/route_detail.sha: $(REVB)/6_1_route_global.def $(REVB)/6_1_eco_nets.txt eco/route_detail.tcl \
    $(REVB_COMMON)
$(REVB_STAMPS)/route_detail.sha: private STAMP_SETTINGS = $(REVB_THREADS)

$(REVB)/6_2_route_eco_nets.def $(REVB)/6_2_routed_nets.txt $(REVB)/6_2_released_nets.txt &: $(REVB_STAMPS)/route_detail.sha
	$(call revb_stage,eco/route_detail.tcl,$(REVB)/6_2_route.log)

# SPLICE AND ROUTED DATABASE
$(REVB)/6_2_route.def: $(REVB)/6_1_route_global.def $(REVB)/6_2_route_eco_nets.def $(REVB)/6_2_routed_nets.txt \
    $(REVB)/6_2_released_nets.txt eco/splice_routes.py
	$(PYTHON) eco/splice_routes.py $(REVB)/6_1_route_global.def $(REVB)/6_2_route_eco_nets.def \
	    $(REVB)/6_2_routed_nets.txt $@ --released $(REVB)/6_2_released_nets.txt

$(REVB)/6_2_route.odb: $(REVB)/6_2_route.def eco/route_import.tcl
	$(call revb_stage,eco/route_import.tcl,$(REVB)/6_2_route_import.log)

# FILL AND FINAL VIEWS
$(REVB_STAMPS)/finish.sha: $(REVB)/6_2_route.odb flow/finish.tcl $(REVB_COMMON)
$(REVB_STAMPS)/finish.sha: private STAMP_SETTINGS = $(REVB_THREADS)

$(REVB)/6_final.odb $(REVB)/6_final.def $(REVB)/6_final.v &: $(REVB_STAMPS)/finish.sha
	$(call revb_stage,flow/finish.tcl,$(REVB)/6_final.log)

# GDS AND PICTURE
$(REVB_STAMPS)/gds.sha: $(REVB)/6_final.def flow/gds.py eco/revb.mk $(GDS_LEFS) $(GDS_CELLS) $(KIT_DIR)/KLayout/asap7.lyt

$(REVB)/6_final.gds: $(REVB_STAMPS)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(REVB)/6_final.def $@ --top $(DESIGN) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' \
	    > $(REVB)/6_final_gds.log 2>&1 || { tail -n 20 $(REVB)/6_final_gds.log; exit 1; }
	@grep -h "^gds: " $(REVB)/6_final_gds.log

$(REVB_STAMPS)/picture.sha: $(REVB)/6_final.def flow/picture.tcl flow/settings.tcl

$(REVB)/6_final.png: $(REVB_STAMPS)/picture.sha
	LAYOUT_DIR=$(REVB) PICTURE_DEF=$(REVB)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(REVB)/6_final_picture.log 2>&1 || { tail -n 20 $(REVB)/6_final_picture.log; exit 1; }

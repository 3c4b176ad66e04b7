# REVISION C LAYOUT
# The functional ECO runs on revision B's routed database in its own folder. Its first stage adds
# the negation cells beside the LLR output registers and routes globally. The detailed route, the
# splice and the finish are revision B's own stages, run here with revision B's constraints.
REVC := build/demap_revc
REVC_STAMPS := $(REVC)/stamps
REVC_SDC := constraints/demap_func_revb.sdc
REVC_ENV = LAYOUT_DIR=$(REVC) LAYOUT_SDC=$(REVC_SDC) LAYOUT_THREADS=$(REVC_THREADS) ECO_BASE=$(REVB)/6_final.odb
REVC_COMMON := flow/settings.tcl eco/revc.mk $(REVC_SDC) $(SDC_COMMON) $(SIGNOFF_SDC_HELPER)

# The ECO is held at 8 threads whatever THREADS says, so that it repeats exactly.
REVC_THREADS := 8
REVC_LAYOUT := $(REVC)/6_1_route_global.odb $(REVC)/6_2_route_eco_nets.def $(REVC)/6_2_route.odb $(REVC)/6_final.odb
$(REVC_LAYOUT): private override THREADS := $(REVC_THREADS)

.PHONY: revc revc-route-global

revc: $(REVC)/6_final.gds $(REVC)/6_final.v $(REVC)/6_final.png
	$(MAKE) --no-print-directory revc-check-layout
	$(MAKE) --no-print-directory revc-compare-routing ROUTING_ALLOW=$(REVC)/6_2_routed_nets.txt \
	    OUT=$(REVC)/routing_compare.rpt

revc-route-global: $(REVC)/6_1_route_global.odb

$(REVC_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision C's $* changed"; fi

define revc_stage
	@mkdir -p $(REVC)
	$(REVC_ENV) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }
	@grep -ah "^$(basename $(notdir $(1))): " $(2) || true
endef

# NEGATION CELLS AND GLOBAL ROUTE
$(REVC_STAMPS)/eco.sha: $(REVB)/6_final.odb eco/revc.tcl $(REVC_COMMON)
$(REVC_STAMPS)/eco.sha: private STAMP_SETTINGS = $(REVC_THREADS)

$(REVC)/6_1_route_global.odb $(REVC)/6_1_route_global.def $(REVC)/6_1_eco_nets.txt &: $(REVC_STAMPS)/eco.sha
	$(call revc_stage,eco/revc.tcl,$(REVC)/6_1_eco.log)

# DETAILED ROUTE OF THE CHANGED NETS
$(REVC_STAMPS)/route_detail.sha: $(REVC)/6_1_route_global.def $(REVC)/6_1_eco_nets.txt eco/route_detail.tcl \
    $(REVC_COMMON)
$(REVC_STAMPS)/route_detail.sha: private STAMP_SETTINGS = $(REVC_THREADS)

$(REVC)/6_2_route_eco_nets.def $(REVC)/6_2_routed_nets.txt $(REVC)/6_2_released_nets.txt &: $(REVC_STAMPS)/route_detail.sha
	$(call revc_stage,eco/route_detail.tcl,$(REVC)/6_2_route.log)

# SPLICE AND ROUTED DATABASE
$(REVC)/6_2_route.def: $(REVC)/6_1_route_global.def $(REVC)/6_2_route_eco_nets.def $(REVC)/6_2_routed_nets.txt \
    $(REVC)/6_2_released_nets.txt eco/splice_routes.py
	$(PYTHON) eco/splice_routes.py $(REVC)/6_1_route_global.def $(REVC)/6_2_route_eco_nets.def \
	    $(REVC)/6_2_routed_nets.txt $@ --released $(REVC)/6_2_released_nets.txt

$(REVC)/6_2_route.odb: $(REVC)/6_2_route.def eco/route_import.tcl
	$(call revc_stage,eco/route_import.tcl,$(REVC)/6_2_route_import.log)

# FILL AND FINAL VIEWS
$(REVC_STAMPS)/finish.sha: $(REVC)/6_2_route.odb flow/finish.tcl $(REVC_COMMON)
$(REVC_STAMPS)/finish.sha: private STAMP_SETTINGS = $(REVC_THREADS)

$(REVC)/6_final.odb $(REVC)/6_final.def $(REVC)/6_final.v &: $(REVC_STAMPS)/finish.sha
	$(call revc_stage,flow/finish.tcl,$(REVC)/6_final.log)

# GDS AND PICTURE
$(REVC_STAMPS)/gds.sha: $(REVC)/6_final.def flow/gds.py eco/revc.mk $(GDS_LEFS) $(GDS_CELLS) $(KIT_DIR)/KLayout/asap7.lyt

$(REVC)/6_final.gds: $(REVC_STAMPS)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(REVC)/6_final.def $@ --top $(DESIGN) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' \
	    > $(REVC)/6_final_gds.log 2>&1 || { tail -n 20 $(REVC)/6_final_gds.log; exit 1; }
	@grep -h "^gds: " $(REVC)/6_final_gds.log

$(REVC_STAMPS)/picture.sha: $(REVC)/6_final.def flow/picture.tcl flow/settings.tcl

$(REVC)/6_final.png: $(REVC_STAMPS)/picture.sha
	LAYOUT_DIR=$(REVC) PICTURE_DEF=$(REVC)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(REVC)/6_final_picture.log 2>&1 || { tail -n 20 $(REVC)/6_final_picture.log; exit 1; }

# REVISION C CHECKS
# Against revision B's routed DEF. The DEFs are not prerequisites, so that a check never starts a
# layout run, and a missing DEF fails the check.
REVC_START_DEF := $(REVB)/6_final.def
REVC_FINAL_DEF := $(REVC)/6_final.def

.PHONY: revc-check-layout revc-compare-routing

revc-check-layout:
	$(PYTHON) eco/check_layout_revc.py $(REVC_START_DEF) $(REVC_FINAL_DEF)

revc-compare-routing: OUT ?= $(ECO_CHECKS)/revc_routing_compare.rpt
revc-compare-routing:
	$(PYTHON) scripts/compare_routing.py $(REVC_START_DEF) $(REVC_FINAL_DEF) --report $(OUT) \
	    $(if $(ROUTING_ALLOW),--allow-file $(ROUTING_ALLOW))

# BAD INPUTS
# Revision C's DEF broken in one place at a time, by the generator of revision B's bad DEFs. The
# layout check must fail on each, and the comparison on a moved clock wire, while the unchanged DEF
# passes both.
REVC_BAD := $(ECO_CHECKS)/revc_bad
revc_layout_check = $(call eco_check,$(PYTHON) eco/check_layout_revc.py $(REVC_START_DEF) $(REVC_BAD)/revb_$(1).def,revc_$(1),^FAIL\|passed)

.PHONY: revc-checks-bad

revc-checks-bad:
	@mkdir -p $(ECO_BAD)
	$(PYTHON) tests/scripts/bad_defs.py $(REVC_START_DEF) $(REVC_FINAL_DEF) $(REVC_BAD)
	@echo "expect a pass: revision C's DEF as built"
	@$(call eco_check,$(PYTHON) eco/check_layout_revc.py $(REVC_START_DEF) $(REVC_FINAL_DEF),revc_unchanged,^FAIL\|passed)
	$(call expect_failure,$(call revc_layout_check,macro_moved),one macro moved by a site)
	$(call expect_failure,$(call revc_layout_check,pin_moved),tone_valid moved by a track)
	$(call expect_failure,$(call revc_layout_check,llr_west),one LLR pin in the west half of the south edge)
	$(call expect_failure,$(call revc_layout_check,keepout_cell),a cell in the keep-out)
	$(call expect_failure,$(call revc_layout_check,keepout_wire),a signal wire in the keep-out)
	$(call expect_failure,$(call revc_layout_check,unreadable),one unreadable wiring line)
	$(call expect_failure,$(call routing_check,$(REVC_START_DEF) $(REVC_BAD)/clock_moved.def,revc_clock_moved),one clock wire of revision B moved by a track)

# SLACK OF THE JOINED PATHS
# Setup at SS and hold at FF into the 96 LLR output register inputs, on revision B's and revision
# C's routed layouts with extracted parasitics, for the run record.
REVC_DATA_PINS := $(foreach bit,$(shell seq 0 95),u_deint.u_output.llr_data[$(bit)]$$_DFF_P_/D)

.PHONY: revc-path-margin

revc-path-margin:
	@for dir in $(REVB) $(REVC); do \
	    LAYOUT_DIR=$$dir LAYOUT_SDC=$(REVC_SDC) MARGIN_PINS='$(REVC_DATA_PINS)' $(PNR_RUN) -log $$dir/revc_path_margin.log \
	        scripts/path_margin.tcl > /dev/null || { tail -n 20 $$dir/revc_path_margin.log; exit 1; }; \
	    grep -ah "^path_margin: " $$dir/revc_path_margin.log > $$dir/revc_path_margin.txt; \
	    $(PYTHON) eco/path_summary.py $$dir/revc_path_margin.txt --label $$dir; \
	done

# REVISION D LAYOUT
# A metal-only ECO on the spare-cell speed grade's routed database, in its own folder. Its first
# stage rewires two spare gates into the valid's input register and lists the nets whose pins
# changed, with the start VIA12 of each of their pins. The detailed route reaches those vias' M2
# pads, and the splice puts the vias back, so M1 stays as it was. The import and the finish are
# revision C's stages, run here with the speed grade's constraints and settings. No cell is added, removed, moved or resized, fill
# included.
REVD := build/demap_1250d
REVD_STAMPS := $(REVD)/stamps
REVD_SDC := constraints/demap_func_1250.sdc
REVD_VARIANT := flow/settings_1250.tcl
REVD_ENV = LAYOUT_DIR=$(REVD) LAYOUT_SDC=$(REVD_SDC) LAYOUT_THREADS=$(REVD_THREADS) LAYOUT_VARIANT=$(REVD_VARIANT) \
    ECO_BASE=$(SPEED)/6_final.odb
REVD_COMMON := flow/settings.tcl $(REVD_VARIANT) eco/revd.mk $(REVD_SDC) $(SDC_COMMON) $(SIGNOFF_SDC_HELPER)

# The ECO is held at 8 threads whatever THREADS says, so that it repeats exactly.
REVD_THREADS := 8
REVD_LAYOUT := $(REVD)/6_1_route_global.odb $(REVD)/6_2_route_eco_nets.def $(REVD)/6_2_route.odb $(REVD)/6_final.odb
$(REVD_LAYOUT): private override THREADS := $(REVD_THREADS)

.PHONY: revd revd-eco

revd: $(REVD)/6_final.gds $(REVD)/6_final.v $(REVD)/6_final.png

revd-eco: $(REVD)/6_1_route_global.odb

$(REVD_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision D's $* changed"; fi

define revd_stage
	@mkdir -p $(REVD)
	$(REVD_ENV) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }
	@grep -ah "^$(basename $(notdir $(1))): " $(2) || true
endef

# REWIRING
$(REVD_STAMPS)/eco.sha: $(SPEED)/6_final.odb eco/revd.tcl $(REVD_COMMON)
$(REVD_STAMPS)/eco.sha: private STAMP_SETTINGS = $(REVD_THREADS)

$(REVD)/6_1_route_global.odb $(REVD)/6_1_route_global.def $(REVD)/6_1_eco_nets.txt $(REVD)/6_1_pin_vias.txt \
    $(REVD)/6_1_spares_used.txt &: \
    $(REVD_STAMPS)/eco.sha
	$(call revd_stage,eco/revd.tcl,$(REVD)/6_1_eco.log)

# DETAILED ROUTE OF THE CHANGED NETS
$(REVD_STAMPS)/route_detail.sha: $(REVD)/6_1_route_global.def $(REVD)/6_1_eco_nets.txt $(REVD)/6_1_pin_vias.txt \
    eco/revd_route.tcl $(REVD_COMMON)
$(REVD_STAMPS)/route_detail.sha: private STAMP_SETTINGS = $(REVD_THREADS)

$(REVD)/6_2_route_eco_nets.def $(REVD)/6_2_routed_nets.txt $(REVD)/6_2_released_nets.txt &: $(REVD_STAMPS)/route_detail.sha
	$(call revd_stage,eco/revd_route.tcl,$(REVD)/6_2_route.log)

# SPLICE AND ROUTED DATABASE
$(REVD)/6_2_route.def: $(REVD)/6_1_route_global.def $(REVD)/6_2_route_eco_nets.def $(REVD)/6_2_routed_nets.txt \
    $(REVD)/6_2_released_nets.txt $(REVD)/6_1_pin_vias.txt eco/splice_routes.py
	$(PYTHON) eco/splice_routes.py $(REVD)/6_1_route_global.def $(REVD)/6_2_route_eco_nets.def \
	    $(REVD)/6_2_routed_nets.txt $@ --released $(REVD)/6_2_released_nets.txt --pin-vias $(REVD)/6_1_pin_vias.txt

$(REVD)/6_2_route.odb: $(REVD)/6_2_route.def eco/route_import.tcl
	$(call revd_stage,eco/route_import.tcl,$(REVD)/6_2_route_import.log)

# FINAL VIEWS
# The finish stage's fill finds no free site, since the start's fill stayed in place.
$(REVD_STAMPS)/finish.sha: $(REVD)/6_2_route.odb flow/finish.tcl $(REVD_COMMON)
$(REVD_STAMPS)/finish.sha: private STAMP_SETTINGS = $(REVD_THREADS)

$(REVD)/6_final.odb $(REVD)/6_final.def $(REVD)/6_final.v &: $(REVD_STAMPS)/finish.sha
	$(call revd_stage,flow/finish.tcl,$(REVD)/6_final.log)

# GDS AND PICTURE
$(REVD_STAMPS)/gds.sha: $(REVD)/6_final.def flow/gds.py eco/revd.mk $(GDS_LEFS) $(GDS_CELLS) $(KIT_DIR)/KLayout/asap7.lyt

$(REVD)/6_final.gds: $(REVD_STAMPS)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(REVD)/6_final.def $@ --top $(DESIGN) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' \
	    > $(REVD)/6_final_gds.log 2>&1 || { tail -n 20 $(REVD)/6_final_gds.log; exit 1; }
	@grep -h "^gds: " $(REVD)/6_final_gds.log

$(REVD_STAMPS)/picture.sha: $(REVD)/6_final.def flow/picture.tcl flow/settings.tcl

$(REVD)/6_final.png: $(REVD_STAMPS)/picture.sha
	LAYOUT_DIR=$(REVD) PICTURE_DEF=$(REVD)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(REVD)/6_final_picture.log 2>&1 || { tail -n 20 $(REVD)/6_final_picture.log; exit 1; }

# REVISION D CHECKS
# Against the spare-cell speed grade's routed DEF and revision B's. The DEFs are not prerequisites,
# so that a check never starts a layout run, and a missing DEF fails the check.
REVD_START_DEF := $(SPEED)/6_final.def
REVD_FINAL_DEF := $(REVD)/6_final.def
REVD_OWN_CHECKS := build/own_checks/1250d

.PHONY: revd-check-layout revd-compare-routing revd-own-checks revd-latency revd-xcheck-rtl

revd-check-layout:
	$(PYTHON) flow/check_layout_1250.py $(REVB)/6_final.def $(REVD_FINAL_DEF)

# Only the nets that the ECO lists may differ, and no clock net.
revd-compare-routing: OUT ?= $(REVD_OWN_CHECKS)/routing_compare.rpt
revd-compare-routing:
	@mkdir -p $(dir $(OUT))
	$(PYTHON) scripts/compare_routing.py $(REVD_START_DEF) $(REVD_FINAL_DEF) --report $(OUT) \
	    --allow-file $(REVD)/6_2_routed_nets.txt

# Release 1.2's own checks on revision D's netlist and database, and the latency and reset run on
# the patched RTL.
revd-own-checks:
	$(MAKE) --no-print-directory scan-shift xcheck slvt-share clock-tree OWN_CHECKS=$(REVD_OWN_CHECKS) \
	    CHECK_NETLIST=$(REVD)/6_final.v CHECK_DB=$(REVD)/6_final.odb $(REVD_OWN_ARGS)

revd-latency: revd-source
	$(PYTHON) tests/latency/latency.py --files $(REVD_SRC)/rtl/files_1250.f --period-ns 0.8 --build $(REVD_OWN_CHECKS)/latency

revd-xcheck-rtl: revd-source
	$(MAKE) --no-print-directory xcheck-rtl RTL_LIST=$(REVD_SRC)/rtl/files_1250.f OWN_CHECKS=$(REVD_OWN_CHECKS)

# PICTURE WITH THE SPARES
# The die at 0.1 um a pixel, every spare group boxed in yellow and the spares that the ECO used
# ringed in red.
REVD_MARKED := $(REVD)/6_final_spares.png

$(REVD_MARKED): $(REVD)/6_final.def $(SPEED)/3_3_spares.txt $(REVD)/6_1_spares_used.txt flow/picture.tcl flow/mark_spares.py
	LAYOUT_DIR=$(REVD) PICTURE_DEF=$(REVD)/6_final.def PICTURE_PNG=$(REVD)/6_final_die.png PICTURE_RESOLUTION=0.1 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(REVD)/6_final_die_picture.log 2>&1 \
	    || { tail -n 20 $(REVD)/6_final_die_picture.log; exit 1; }
	$(PYTHON) flow/mark_spares.py $(REVD)/6_final_die.png $@ --spares $(SPEED)/3_3_spares.txt \
	    --used $(REVD)/6_1_spares_used.txt --die-height 108.54 --resolution 0.1

# SPARES USED AND LEFT
# The speed grade's spare check on revision D's layout, told which spares the ECO rewired: those
# are listed, and every other spare must still be as inserted, tied and open.
.PHONY: check-spares-1250d
check-spares-1250d:
	$(PYTHON) flow/check_spares.py $(REVD)/6_final.def $(REVD)/6_final.v $(SPEED)/3_3_spares.txt \
	    --used $(REVD)/6_1_spares_used.txt

# SPARE MAP
# The integration notes' table of the spare groups, with the spares that revision D used.
.PHONY: spare-map
spare-map:
	$(PYTHON) scripts/spare_map.py $(SPEED)/3_3_spares.txt doc/spare_map_1250.rst --used $(REVD)/6_1_spares_used.txt

# SLACK OF THE CHANGED PATHS
# Setup at SS and hold at FF into the valid's and the kind bits' input registers, on the spare-cell
# speed grade's routed layout and on revision D's, with extracted parasitics, for the run record.
REVD_DATA_PINS := u_ingress.tone_valid_q$$_DFF_P_/D u_ingress.tone_kind_q[0]$$_DFF_P_/D u_ingress.tone_kind_q[1]$$_DFF_P_/D

.PHONY: revd-path-margin

revd-path-margin:
	@for dir in $(SPEED) $(REVD); do \
	    LAYOUT_DIR=$$dir LAYOUT_SDC=$(REVD_SDC) MARGIN_PINS='$(REVD_DATA_PINS)' $(PNR_RUN) -log $$dir/revd_path_margin.log \
	        scripts/path_margin.tcl > /dev/null || { tail -n 20 $$dir/revd_path_margin.log; exit 1; }; \
	    grep -ah "^path_margin: " $$dir/revd_path_margin.log | sed "s|^|$$dir |"; \
	done

# THE COMPACT DERIVATIVE
# Revision B's function laid out afresh in the top's 139.968 x 99.900 um slot, by the same flow as
# the speed grade: `make compact-TARGET` makes TARGET in the derivative's build folder, from revision
# B's file list and constraints and the derivative's layout settings, with spare cells.
COMPACT := build/demap_compact
COMPACT_OUTLINE := 139.968 99.9
COMPACT_VARS := BUILD=$(COMPACT) RTL_LIST=rtl/files.f SDC_FUNC=constraints/demap_func_revb.sdc \
    LAYOUT_VARIANT=flow/settings_compact.tcl LATENCY_BUILD=$(COMPACT)/latency \
    OWN_CHECKS=build/own_checks/compact \
    UTILIZATION_ARGS="--outline $(COMPACT_OUTLINE) --spares $(COMPACT)/3_3_spares.txt" \
    PLACE_INPUT=3_3_spares

# COMPACT_MAKE_ARGS reaches the inner make, which takes no -o from the outer one.
COMPACT_MAKE_ARGS ?=

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_VARS) $(COMPACT_MAKE_ARGS)

# The floorplan DEF of the utilization check, by name: a pattern rule matches a target with a
# folder in it by its file name alone.
.PHONY: compact-floorplan-def
compact-floorplan-def:
	$(MAKE) --no-print-directory build/own_checks/compact/2_floorplan.def $(COMPACT_VARS) $(COMPACT_MAKE_ARGS)

# LAYOUT CHECK
# The slot's outline and keep-out, revision B's pin edges and order, and the floorplan's macros. The
# DEFs are no prerequisites, so that the check never starts a layout run; a missing one fails it.
COMPACT_LAYOUT_DEF ?= $(COMPACT)/6_final.def
compact_layout_check = $(PYTHON) flow/check_layout_compact.py handoff/revb/demap_pin_order.txt $(1) --outline $(COMPACT_OUTLINE)

.PHONY: check-layout-compact check-layout-compact-bad
check-layout-compact:
	$(call compact_layout_check,$(COMPACT_LAYOUT_DEF))

# Broken copies of the placed DEF, each failing for its own reason.
COMPACT_BAD := build/own_checks/compact/bad
check-layout-compact-bad:
	@mkdir -p $(COMPACT_BAD)
	cp $(COMPACT)/4_place.def $(COMPACT_BAD)/pins_swapped.def
	$(PYTHON) tests/faults/pins_swapped.py $(COMPACT_BAD)/pins_swapped.def --pins 'tone_data[3]' 'tone_data[4]'
	$(call must_fail,$(call compact_layout_check,$(COMPACT_BAD)/pins_swapped.def),two tone pins swapped,$(COMPACT_BAD)/pins_swapped.log,^FAIL pin order: .*west edge differs)
	sed -e 's/^\( *- u_chan_store.u_sram0.u_macro fakeram7_256x32 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
	    $(COMPACT)/4_place.def > $(COMPACT_BAD)/macro_flipped.def
	$(call must_fail,$(call compact_layout_check,$(COMPACT_BAD)/macro_flipped.def),a channel macro flipped,$(COMPACT_BAD)/macro_flipped.log,^FAIL macros: .*is FN)
	cp $(COMPACT)/4_place.def $(COMPACT_BAD)/outline.def
	$(PYTHON) tests/faults/outline_moved_one_site.py $(COMPACT_BAD)/outline.def
	$(call must_fail,$(call compact_layout_check,$(COMPACT_BAD)/outline.def),the outline one site wider,$(COMPACT_BAD)/outline.log,^FAIL outline)
	@echo "expect a pass: the placed DEF unchanged"
	@$(call compact_layout_check,$(COMPACT)/4_place.def) > $(COMPACT_BAD)/unchanged.log 2>&1 \
	    || { grep -a "^FAIL " $(COMPACT_BAD)/unchanged.log; echo "the check failed on the unchanged DEF"; exit 1; }
	@grep -a "passed, " $(COMPACT_BAD)/unchanged.log

# SPARE CELLS
.PHONY: check-spares-compact compact-spare-map
check-spares-compact:
	$(call spares_check,$(COMPACT)) --settings flow/settings_compact.tcl

compact-spare-map:
	$(PYTHON) scripts/spare_map.py $(COMPACT)/3_3_spares.txt doc/spare_map_compact.rst --layout 'the compact derivative'

# OWN CHECKS ON THE FINAL LAYOUT
.PHONY: compact-own-checks
compact-own-checks:
	$(MAKE) --no-print-directory compact-own-checks-final compact-utilization compact-latency compact-xcheck-rtl \
	    SCAN_TABLE=doc/scan_chains_compact.rst SCAN_REVISION="compact derivative"
	$(MAKE) --no-print-directory check-layout-compact check-spares-compact

# The layout check on the placed database, as CI runs it.
.PHONY: check-layout-compact-placed
check-layout-compact-placed:
	$(MAKE) --no-print-directory check-layout-compact COMPACT_LAYOUT_DEF=$(COMPACT)/4_place.def

# The clock-loop stop of the derivative's detailed route reads its own file.
$(COMPACT)/stamps/route_detail.sha: flow/clock_net_loops.tcl

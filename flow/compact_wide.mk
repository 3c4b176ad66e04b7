# THE COMPACT DERIVATIVE WITH THE WIDE CHANNEL STORE
# The compact derivative at lower power's function, slot, pins and gated macro clocks with the
# channel store on two 256x64 macros: `make compact-wide-TARGET` makes TARGET in the variant's build
# folder, from the variant's file list (rtl/files_wide.f, defines DEMAP_MACRO_CLOCK_GATE and
# DEMAP_CHAN_STORE_WIDE), its own constraints (revision B's budgets, with the doubled derate of
# typical-only views on its own three macro masters), its macros' views and models, and its layout
# settings, which read the compact derivative at lower power's.
COMPACT_WIDE := build/demap_compact_wide
COMPACT_WIDE_SETTINGS ?= flow/settings_compact_wide.tcl
COMPACT_WIDE_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(KIT_LIB_DIR)/$(macro).lib)
COMPACT_WIDE_GDS_LEFS := $(filter-out %/fakeram7_256x32.lef,$(GDS_LEFS)) $(KIT_DIR)/lef/fakeram_256x64.lef
COMPACT_WIDE_MODELS := tb/macros/fakeram7_128x64.v tb/macros/fakeregfile_64x64.v macros/fakeram_256x64.v
COMPACT_WIDE_VARS = BUILD=$(COMPACT_WIDE) RTL_LIST=rtl/files_wide.f SDC_FUNC=constraints/demap_func_wide.sdc \
    SDC_COMMON=constraints/demap_common_wide.sdc LAYOUT_VARIANT=$(COMPACT_WIDE_SETTINGS) \
    LATENCY_BUILD=$(COMPACT_WIDE)/latency OWN_CHECKS=build/own_checks/compact_wide \
    UTILIZATION_ARGS="--outline $(COMPACT_OUTLINE) --spares $(COMPACT_WIDE)/3_3_spares.txt" \
    PLACE_INPUT=3_3_spares MACRO_LIBS="$(COMPACT_WIDE_MACRO_LIBS)" GDS_LEFS="$(COMPACT_WIDE_GDS_LEFS)" \
    MACRO_MODELS="$(COMPACT_WIDE_MODELS)"

# COMPACT_WIDE_MAKE_ARGS reaches the inner make, which takes no -o from the outer one.
COMPACT_WIDE_MAKE_ARGS ?=

compact-wide-%:
	$(MAKE) --no-print-directory $* $(COMPACT_WIDE_VARS) $(COMPACT_WIDE_MAKE_ARGS)

# The settings of the compact derivative and of its lower-power form are read through the
# variant's, so every stage depends on them.
$(addprefix $(COMPACT_WIDE)/stamps/,floorplan.sha pdn.sha scan_swap.sha place_global.sha scan_stitch.sha \
    spares.sha place_detail.sha cts.sha route_global.sha route_detail.sha finish.sha): flow/settings_compact.tcl \
    flow/settings_compact_lp.tcl

# The floorplan reads the compact derivative's pins from its abstract view.
$(COMPACT_WIDE)/stamps/floorplan.sha: handoff/compact/demap.lef

# The clock-loop stop of the variant's detailed route reads its own file.
$(COMPACT_WIDE)/stamps/route_detail.sha: flow/clock_net_loops.tcl

.PHONY: compact-wide-floorplan-def
compact-wide-floorplan-def:
	$(MAKE) --no-print-directory build/own_checks/compact_wide/2_floorplan.def $(COMPACT_WIDE_VARS) $(COMPACT_WIDE_MAKE_ARGS)

# THE FLOORPLAN WEIGHED BESIDE IT
# The channel macros at the west edge, pins east (flow/settings_compact_wide_west.tcl), in a build
# folder of its own, through global route, for the run record's comparison.
COMPACT_WIDE_WEST := build/demap_compact_wide_west

compact-wide-west-%:
	$(MAKE) --no-print-directory $* $(COMPACT_WIDE_VARS) BUILD=$(COMPACT_WIDE_WEST) \
	    LAYOUT_VARIANT=flow/settings_compact_wide_west.tcl OWN_CHECKS=build/own_checks/compact_wide_west \
	    UTILIZATION_ARGS="--outline $(COMPACT_OUTLINE) --spares $(COMPACT_WIDE_WEST)/3_3_spares.txt" \
	    $(COMPACT_WIDE_MAKE_ARGS)

$(addprefix $(COMPACT_WIDE_WEST)/stamps/,floorplan.sha pdn.sha scan_swap.sha place_global.sha scan_stitch.sha \
    spares.sha place_detail.sha cts.sha route_global.sha route_detail.sha finish.sha): flow/settings_compact.tcl \
    flow/settings_compact_lp.tcl flow/settings_compact_wide.tcl
$(COMPACT_WIDE_WEST)/stamps/floorplan.sha: handoff/compact/demap.lef

# LAYOUT CHECK
# The slot, keep-out and pins against revision B's edges and order and the compact derivative's
# pin-order view, and the macros against the specification's table. The DEFs are no prerequisites,
# so that the check never starts a layout run; a missing one fails it.
COMPACT_WIDE_LAYOUT_DEF ?= $(COMPACT_WIDE)/6_final.def
compact_wide_layout_check = $(PYTHON) flow/check_layout_compact_wide.py handoff/revb/demap_pin_order.txt $(1) \
    --outline $(COMPACT_OUTLINE) --pins handoff/compact/demap_pin_order.txt --macros flow/compact_wide_macros.txt

.PHONY: check-layout-compact-wide check-layout-compact-wide-placed check-layout-compact-wide-bad
check-layout-compact-wide:
	$(call compact_wide_layout_check,$(COMPACT_WIDE_LAYOUT_DEF))

check-layout-compact-wide-placed:
	$(MAKE) --no-print-directory check-layout-compact-wide COMPACT_WIDE_LAYOUT_DEF=$(COMPACT_WIDE)/4_place.def

# A pin moved by one track, and the north channel macro raised flush north under the reset, clock
# and scan-enable pins, each failing for its own reason; the placed DEF unchanged passes.
COMPACT_WIDE_BAD := build/own_checks/compact_wide/bad
check-layout-compact-wide-bad:
	@mkdir -p $(COMPACT_WIDE_BAD)
	cp $(COMPACT_WIDE)/4_place.def $(COMPACT_WIDE_BAD)/pin_moved.def
	$(PYTHON) tests/faults/pin_moved_one_track.py $(COMPACT_WIDE_BAD)/pin_moved.def --pin 'tone_data[3]'
	$(call must_fail,$(call compact_wide_layout_check,$(COMPACT_WIDE_BAD)/pin_moved.def),a tone pin one track along its edge,$(COMPACT_WIDE_BAD)/pin_moved.log,^FAIL reference pins: .*differ tone_data\[3\])
	perl -pe 's/^(\s*- u_chan_store\.u_sram0\.u_macro fakeram_256x64 \+ FIXED \( \d+ )(\d+)/$${1}57900/' \
	    $(COMPACT_WIDE)/4_place.def > $(COMPACT_WIDE_BAD)/macro_under_pin.def
	$(call must_fail,$(call compact_wide_layout_check,$(COMPACT_WIDE_BAD)/macro_under_pin.def),the north channel macro flush north,$(COMPACT_WIDE_BAD)/macro_under_pin.log,^FAIL macros under pins: .*u_sram0.u_macro within 1.0 um of demap_clk)
	@echo "expect a pass: the placed DEF unchanged"
	@$(call compact_wide_layout_check,$(COMPACT_WIDE)/4_place.def) > $(COMPACT_WIDE_BAD)/unchanged.log 2>&1 \
	    || { grep -a "^FAIL " $(COMPACT_WIDE_BAD)/unchanged.log; echo "the check failed on the unchanged DEF"; exit 1; }
	@grep -a "passed, " $(COMPACT_WIDE_BAD)/unchanged.log

# THE CLOCK TREE WEIGHED BESIDE IT
# The macro clock gates one level higher (flow/settings_compact_wide_gates.tcl, review finding
# R7.1), in a build folder of its own, for the run record's comparison.
COMPACT_WIDE_GATES := build/demap_compact_wide_gates

compact-wide-gates-%:
	$(MAKE) --no-print-directory $* $(COMPACT_WIDE_VARS) BUILD=$(COMPACT_WIDE_GATES) \
	    LAYOUT_VARIANT=flow/settings_compact_wide_gates.tcl OWN_CHECKS=build/own_checks/compact_wide_gates \
	    UTILIZATION_ARGS="--outline $(COMPACT_OUTLINE) --spares $(COMPACT_WIDE_GATES)/3_3_spares.txt" \
	    $(COMPACT_WIDE_MAKE_ARGS)

$(addprefix $(COMPACT_WIDE_GATES)/stamps/,floorplan.sha pdn.sha scan_swap.sha place_global.sha scan_stitch.sha \
    spares.sha place_detail.sha cts.sha route_global.sha route_detail.sha finish.sha): flow/settings_compact.tcl \
    flow/settings_compact_lp.tcl flow/settings_compact_wide.tcl
$(COMPACT_WIDE_GATES)/stamps/floorplan.sha: handoff/compact/demap.lef

# FAULT BUILDS
# The planted faults' builds in the variant's folder, with its views and settings.
.PHONY: compact-wide-fault-clock-trunk compact-wide-fault-netlist-def
compact-wide-fault-clock-trunk:
	$(MAKE) --no-print-directory -f Makefile -f tests/faults/faults.mk fault-clock-trunk $(COMPACT_WIDE_VARS)

compact-wide-fault-netlist-def:
	$(MAKE) --no-print-directory -f Makefile -f tests/faults/faults.mk fault-netlist-def $(COMPACT_WIDE_VARS) \
	    FAULT_DEFS=$(COMPACT_WIDE)/6_final.def

# SPARE CELLS
.PHONY: check-spares-compact-wide compact-wide-spare-map
check-spares-compact-wide:
	$(call spares_check,$(COMPACT_WIDE)) --settings flow/settings_compact.tcl flow/settings_compact_wide.tcl

compact-wide-spare-map:
	$(PYTHON) scripts/spare_map.py $(COMPACT_WIDE)/3_3_spares.txt doc/spare_map_compact_wide.rst \
	    --layout 'the compact derivative with the wide channel store'

# OWN CHECKS ON THE FINAL LAYOUT
.PHONY: compact-wide-own-checks
compact-wide-own-checks:
	$(MAKE) --no-print-directory compact-wide-own-checks-final compact-wide-utilization compact-wide-latency \
	    compact-wide-xcheck-rtl SCAN_TABLE=doc/scan_chains_compact_wide.rst \
	    SCAN_REVISION="compact derivative with the wide channel store"
	$(MAKE) --no-print-directory check-layout-compact-wide check-spares-compact-wide

# POWER WINDOWS
# The workload's data symbols, read from the variant's RTL at the workload's period by the compact
# derivative at lower power's rule: the window of the sign-off's power in
# signoff/demap_compact_wide.toml; and the burst window of signoff/demap_compact_wide_burst.toml,
# the bank writes of the second half of the middle data symbol.
.PHONY: compact-wide-power-window
compact-wide-power-window:
	$(PYTHON) tests/latency/latency.py --files rtl/files_wide.f --period-ns $(LATENCY_PERIOD_NS) \
	    --build $(COMPACT_WIDE)/latency --window --burst --macros $(COMPACT_WIDE_MODELS)

# POWER
# The variant's whole workload run without the window, and a power and drop run over a burst
# window in the second half of a symbol (signoff/demap_compact_wide_burst.toml), each into a folder
# of its own; the breakdown of the sign-off run and of the whole run.
.PHONY: compact-wide-power-whole-run compact-wide-burst-run compact-wide-power-breakdown
compact-wide-power-whole-run:
	$(SIGNOFF) run signoff/demap_compact_wide_whole.toml -j $(THREADS) --only power --out build/power_window/compact_wide_whole

compact-wide-burst-run:
	$(SIGNOFF) run signoff/demap_compact_wide_burst.toml -j $(THREADS) --only power,ir --out build/power_window/compact_wide_burst

compact-wide-power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	$(call power_breakdown,build/signoff/demap-compact-wide,signoff/demap_compact_wide.toml,the compact derivative with the wide channel store over the window,compact_wide)
	$(call power_breakdown,build/power_window/compact_wide_whole,signoff/demap_compact_wide_whole.toml,the compact derivative with the wide channel store over its whole run,compact_wide_whole)

# PICTURES
# The routed die at 0.1 um a pixel with each of the 20 macro clock gates ringed in red, and the
# placed die.
COMPACT_WIDE_MARKED := $(COMPACT_WIDE)/6_final_gates.png

$(COMPACT_WIDE_MARKED): $(COMPACT_WIDE)/6_final.def flow/picture.tcl flow/mark_gates.py
	LAYOUT_DIR=$(COMPACT_WIDE) LAYOUT_VARIANT=$(COMPACT_WIDE_SETTINGS) PICTURE_DEF=$(COMPACT_WIDE)/6_final.def \
	    PICTURE_PNG=$(COMPACT_WIDE)/6_final_die.png \
	    PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(COMPACT_WIDE)/6_final_die_picture.log 2>&1 || { tail -n 20 $(COMPACT_WIDE)/6_final_die_picture.log; exit 1; }
	$(PYTHON) flow/mark_gates.py $(COMPACT_WIDE)/6_final_die.png $@ --def $(COMPACT_WIDE)/6_final.def --expect 20 \
	    --resolution 0.1

.PHONY: compact-wide-pictures
compact-wide-pictures: $(COMPACT_WIDE_MARKED)
	$(MAKE) --no-print-directory compact-wide-picture
	convert $(COMPACT_WIDE_MARKED) -resize 760x -colors 64 runs/demap_compact_wide_final.png
	convert $(COMPACT_WIDE)/4_place.png -resize 700x -colors 64 runs/demap_compact_wide_place.png

# MACRO CLOCK PINS
# Arrival against the registers' mean, transition, and each gate's enable slack, on the final
# layout with extracted parasitics, one corner a session.
.PHONY: compact-wide-macro-clocks
compact-wide-macro-clocks:
	@for corner in SS FF; do \
	    LAYOUT_DIR=$(COMPACT_WIDE) LAYOUT_SDC=constraints/demap_func_wide.sdc LAYOUT_VARIANT=$(COMPACT_WIDE_SETTINGS) \
	    MACRO_CLOCKS_CORNER=$$corner $(PNR_RUN) -log $(COMPACT_WIDE)/macro_clocks_$$corner.log scripts/macro_clocks.tcl \
	    > /dev/null || { tail -n 20 $(COMPACT_WIDE)/macro_clocks_$$corner.log; exit 1; }; \
	    grep -a "^macro_clocks " $(COMPACT_WIDE)/macro_clocks_$$corner.log; done

# CONSTRAINTS
# The variant's common constraints are the block's with one line changed: the derate's masters.
.PHONY: constraints-wide-check
constraints-wide-check:
	$(PYTHON) scripts/constraints_diff.py constraints/demap_common.sdc constraints/demap_common_wide.sdc

# The check fails on a copy with one more line changed (a derate) and on one with its masters' line
# unchanged.
.PHONY: constraints-wide-check-bad
constraints-wide-check-bad:
	@mkdir -p build/own_checks/compact_wide/bad
	sed -e 's/-late -cell_delay 1.05/-late -cell_delay 1.04/' constraints/demap_common_wide.sdc \
	    > build/own_checks/compact_wide/bad/derate.sdc
	$(call must_fail,$(PYTHON) scripts/constraints_diff.py constraints/demap_common.sdc build/own_checks/compact_wide/bad/derate.sdc,a late derate changed,build/own_checks/compact_wide/bad/derate.log,^FAIL constraints_diff: .*1.04)
	sed -e 's|\*/fakeram_256x64 |*/fakeram7_256x32 |' constraints/demap_common_wide.sdc \
	    > build/own_checks/compact_wide/bad/masters.sdc
	$(call must_fail,$(PYTHON) scripts/constraints_diff.py constraints/demap_common.sdc build/own_checks/compact_wide/bad/masters.sdc,the released masters left in,build/own_checks/compact_wide/bad/masters.log,^FAIL constraints_diff: .*fakeram_256x64)

# FLOORPLAN FIGURES
# The slacks that a floorplan decides, for the run record's comparison of floorplans: on the placed
# database and on the one after global routing's repairs, each with placement parasitics, and with
# GROUP_SLACKS_DBS=6_final.odb on the routed one with its extraction.
GROUP_SLACKS_DBS ?= 4_place.odb 6_1_route_global.odb
.PHONY: group-slacks
group-slacks:
	@for db in $(GROUP_SLACKS_DBS); do \
	    LAYOUT_DIR=$(BUILD) LAYOUT_SDC=$(SDC_FUNC) GROUP_SLACKS_DB=$$db $(PNR_RUN) -log $(BUILD)/group_slacks_$$db.log \
	        scripts/group_slacks.tcl > /dev/null || { tail -n 20 $(BUILD)/group_slacks_$$db.log; exit 1; }; \
	    grep -a "^group_slacks: " $(BUILD)/group_slacks_$$db.log | sed "s|^|$$db |"; \
	done

# HAND-OFF VIEWS
# The hand-off targets of flow/handoff.mk and flow/handoff_views.mk for the variant, whose sessions
# read its settings, common constraints and macro views: `make compact-wide-handoff-TARGET`.
COMPACT_WIDE_HANDOFF_VARS = HANDOFF_REVISION=compact_wide LAYOUT_VARIANT=$(COMPACT_WIDE_SETTINGS) \
    SDC_COMMON=constraints/demap_common_wide.sdc MACRO_LIBS="$(COMPACT_WIDE_MACRO_LIBS)"

compact-wide-handoff-%:
	$(MAKE) --no-print-directory $* $(COMPACT_WIDE_HANDOFF_VARS) $(COMPACT_WIDE_MAKE_ARGS)

# TRIALS
# A layout trial of the variant with other settings (TRIAL_SETTINGS, a file that reads the
# variant's) in a build folder of its own (TRIAL_BUILD), for the run record's comparisons.
TRIAL_BUILD ?= build/demap_compact_wide_trial
TRIAL_SETTINGS ?= flow/settings_compact_wide.tcl

compact-wide-trial-%:
	$(MAKE) --no-print-directory $* $(COMPACT_WIDE_VARS) BUILD=$(TRIAL_BUILD) LAYOUT_VARIANT=$(TRIAL_SETTINGS) \
	    OWN_CHECKS=$(TRIAL_BUILD)/own_checks \
	    UTILIZATION_ARGS="--outline $(COMPACT_OUTLINE) --spares $(TRIAL_BUILD)/3_3_spares.txt" $(COMPACT_WIDE_MAKE_ARGS)


# THE COMPACT DERIVATIVE AT LOWER POWER
# The compact derivative's function, slot, pins and floorplan with each macro clock pin gated on its
# accesses: `make compact-lp-TARGET` makes TARGET in the variant's build folder, from the variant's
# file list (rtl/files_lp.f, define DEMAP_MACRO_CLOCK_GATE), revision B's constraints and the
# variant's layout settings, which read the compact derivative's.
COMPACT_LP := build/demap_compact_lp
COMPACT_LP_VARS := BUILD=$(COMPACT_LP) RTL_LIST=rtl/files_lp.f SDC_FUNC=constraints/demap_func_revb.sdc \
    LAYOUT_VARIANT=flow/settings_compact_lp.tcl LATENCY_BUILD=$(COMPACT_LP)/latency \
    OWN_CHECKS=build/own_checks/compact_lp \
    UTILIZATION_ARGS="--outline $(COMPACT_OUTLINE) --spares $(COMPACT_LP)/3_3_spares.txt" \
    PLACE_INPUT=3_3_spares

# COMPACT_LP_MAKE_ARGS reaches the inner make, which takes no -o from the outer one.
COMPACT_LP_MAKE_ARGS ?=

compact-lp-%:
	$(MAKE) --no-print-directory $* $(COMPACT_LP_VARS) $(COMPACT_LP_MAKE_ARGS)

# The compact derivative's settings are read through the variant's, so every stage depends on them.
$(addprefix $(COMPACT_LP)/stamps/,floorplan.sha pdn.sha scan_swap.sha place_global.sha scan_stitch.sha \
    spares.sha place_detail.sha cts.sha route_global.sha route_detail.sha finish.sha): flow/settings_compact.tcl

# The clock-loop stop of the variant's detailed route reads its own file.
$(COMPACT_LP)/stamps/route_detail.sha: flow/clock_net_loops.tcl

.PHONY: compact-lp-floorplan-def
compact-lp-floorplan-def:
	$(MAKE) --no-print-directory build/own_checks/compact_lp/2_floorplan.def $(COMPACT_LP_VARS) $(COMPACT_LP_MAKE_ARGS)

# LAYOUT CHECK
# The compact derivative's check, and the variant's macros and pins against the compact
# derivative's own layout, placed against placed and routed against routed. The DEFs are no
# prerequisites, so that the check never starts a layout run; a missing one fails it.
COMPACT_LP_LAYOUT_DEF ?= $(COMPACT_LP)/6_final.def
COMPACT_LP_REFERENCE_DEF ?= $(COMPACT)/6_final.def
compact_lp_layout_check = $(call compact_layout_check,$(1)) --reference $(2)

.PHONY: check-layout-compact-lp check-layout-compact-lp-placed check-layout-compact-lp-bad
check-layout-compact-lp:
	$(call compact_lp_layout_check,$(COMPACT_LP_LAYOUT_DEF),$(COMPACT_LP_REFERENCE_DEF))

check-layout-compact-lp-placed:
	$(MAKE) --no-print-directory check-layout-compact-lp COMPACT_LP_LAYOUT_DEF=$(COMPACT_LP)/4_place.def \
	    COMPACT_LP_REFERENCE_DEF=$(COMPACT)/4_place.def

# A pin moved by one track and a macro moved by one site, each of which the slot's own check passes.
COMPACT_LP_BAD := build/own_checks/compact_lp/bad
check-layout-compact-lp-bad:
	@mkdir -p $(COMPACT_LP_BAD)
	cp $(COMPACT_LP)/4_place.def $(COMPACT_LP_BAD)/pin_moved.def
	$(PYTHON) tests/faults/pin_moved_one_track.py $(COMPACT_LP_BAD)/pin_moved.def --pin 'tone_data[3]'
	$(call must_fail,$(call compact_lp_layout_check,$(COMPACT_LP_BAD)/pin_moved.def,$(COMPACT)/4_place.def),a tone pin one track along its edge,$(COMPACT_LP_BAD)/pin_moved.log,^FAIL reference pins: .*differ tone_data\[3\])
	perl -pe 's/^(\s*- u_deint\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeregfile_64x64 \+ FIXED \( )(\d+)/$$1.($$2+54)/e' \
	    $(COMPACT_LP)/4_place.def > $(COMPACT_LP_BAD)/macro_moved.def
	$(call must_fail,$(call compact_lp_layout_check,$(COMPACT_LP_BAD)/macro_moved.def,$(COMPACT)/4_place.def),bank 0 one site east,$(COMPACT_LP_BAD)/macro_moved.log,^FAIL reference macros: .*differ u_deint.g_bank)

# SPARE CELLS
.PHONY: check-spares-compact-lp compact-lp-spare-map
check-spares-compact-lp:
	$(call spares_check,$(COMPACT_LP)) --settings flow/settings_compact.tcl

compact-lp-spare-map:
	$(PYTHON) scripts/spare_map.py $(COMPACT_LP)/3_3_spares.txt doc/spare_map_compact_lp.rst \
	    --layout 'the compact derivative at lower power'

# OWN CHECKS ON THE FINAL LAYOUT
.PHONY: compact-lp-own-checks
compact-lp-own-checks:
	$(MAKE) --no-print-directory compact-lp-own-checks-final compact-lp-utilization compact-lp-latency \
	    compact-lp-xcheck-rtl SCAN_TABLE=doc/scan_chains_compact_lp.rst \
	    SCAN_REVISION="compact derivative at lower power"
	$(MAKE) --no-print-directory check-layout-compact-lp check-spares-compact-lp

# POWER WINDOW
# The workload's data symbols, read from the variant's RTL at the workload's period: the window of
# the sign-off's power in signoff/demap_compact_lp.toml and signoff/demap_compact_window.toml.
.PHONY: compact-lp-power-window
compact-lp-power-window:
	$(PYTHON) tests/latency/latency.py --files rtl/files_lp.f --period-ns $(LATENCY_PERIOD_NS) \
	    --build $(COMPACT_LP)/latency --window

# POWER BREAKDOWN
# The sign-off's workload power grouped by unit, by kind and by threshold voltage, from a run's
# per-instance table: the variant's sign-off run and its whole run without the window
# (signoff/demap_compact_lp_whole.toml), and the compact derivative's over the same window from a
# power run of its own (signoff/demap_compact_window.toml, its released configuration with the
# window added) and its released sign-off run. The script fails where the table and the run's figures
# disagree by more than 1%, and on a table it cannot read, as the bad-input target shows.
POWER_BREAKDOWN := build/own_checks/power_breakdown
power_breakdown = $(PYTHON) scripts/power_breakdown.py $(1) --config $(2) --title "$(3)" -o $(POWER_BREAKDOWN)/$(4).rst

.PHONY: compact-lp-power-breakdown compact-lp-power-whole-run compact-power-window-run compact-power-breakdown \
    power-breakdown-bad
compact-lp-power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	$(call power_breakdown,build/signoff/demap-compact-lp,signoff/demap_compact_lp.toml,the compact derivative at lower power over the window,compact_lp)
	$(call power_breakdown,build/power_window/compact_lp_whole,signoff/demap_compact_lp_whole.toml,the compact derivative at lower power over its whole run,compact_lp_whole)

# The variant's power over its whole workload run, without the window.
compact-lp-power-whole-run:
	$(SIGNOFF) run signoff/demap_compact_lp_whole.toml -j $(THREADS) --only power --out build/power_window/compact_lp_whole

compact-power-window-run:
	$(SIGNOFF) run signoff/demap_compact_window.toml -j $(THREADS) --only power --out build/power_window/compact

compact-power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	$(call power_breakdown,build/power_window/compact,signoff/demap_compact_window.toml,the compact derivative over the window,compact_window)
	$(call power_breakdown,build/signoff/demap-compact,signoff/demap_compact.toml,the compact derivative over its whole run,compact)

# A table with a line cut short, and one with an instance's power ten times what the run counted.
power-breakdown-bad:
	@mkdir -p $(POWER_BREAKDOWN)/bad/short/power $(POWER_BREAKDOWN)/bad/inflated/power
	cp build/signoff/demap-compact/report.json $(POWER_BREAKDOWN)/bad/short/
	cp build/signoff/demap-compact/report.json $(POWER_BREAKDOWN)/bad/inflated/
	sed -e '100s/\t[^\t]*$$//' build/signoff/demap-compact/power/instances.tsv > $(POWER_BREAKDOWN)/bad/short/power/instances.tsv
	awk -F'\t' -v OFS='\t' '$$2 == "fakeregfile_64x64" && !done { for (i = 3; i <= 6; i++) $$i = $$i * 10; done = 1 } { print }' \
	    build/signoff/demap-compact/power/instances.tsv > $(POWER_BREAKDOWN)/bad/inflated/power/instances.tsv
	$(call must_fail,$(PYTHON) scripts/power_breakdown.py $(POWER_BREAKDOWN)/bad/short --config signoff/demap_compact.toml,a line cut short,$(POWER_BREAKDOWN)/bad/short.log,^FAIL power_breakdown: .*5 fields)
	$(call must_fail,$(PYTHON) scripts/power_breakdown.py $(POWER_BREAKDOWN)/bad/inflated --config signoff/demap_compact.toml,one bank's power ten times over,$(POWER_BREAKDOWN)/bad/inflated.log,^FAIL power_breakdown: the table does not add up)

# PICTURE WITH THE MACRO CLOCK GATES
# The routed die at 0.1 um a pixel with each of the 22 macro clock gates ringed in red.
COMPACT_LP_MARKED := $(COMPACT_LP)/6_final_gates.png

$(COMPACT_LP_MARKED): $(COMPACT_LP)/6_final.def flow/picture.tcl flow/mark_gates.py
	LAYOUT_DIR=$(COMPACT_LP) PICTURE_DEF=$(COMPACT_LP)/6_final.def PICTURE_PNG=$(COMPACT_LP)/6_final_die.png \
	    PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(COMPACT_LP)/6_final_die_picture.log 2>&1 || { tail -n 20 $(COMPACT_LP)/6_final_die_picture.log; exit 1; }
	$(PYTHON) flow/mark_gates.py $(COMPACT_LP)/6_final_die.png $@ --def $(COMPACT_LP)/6_final.def --expect 22 \
	    --resolution 0.1

.PHONY: compact-lp-picture
compact-lp-picture: $(COMPACT_LP_MARKED)
	convert $(COMPACT_LP_MARKED) -resize 760x -colors 64 runs/demap_compact_lp_final.png

# MACRO CLOCK PINS
# Arrival against the registers' mean, transition, and each gate's enable slack, on the final
# layout with extracted parasitics, one corner a session; the compact derivative's for comparison.
.PHONY: compact-lp-macro-clocks compact-macro-clocks
macro_clocks_run = for corner in SS FF; do \
    LAYOUT_DIR=$(1) LAYOUT_SDC=constraints/demap_func_revb.sdc LAYOUT_VARIANT=$(2) MACRO_CLOCKS_CORNER=$$corner \
    $(PNR_RUN) -log $(1)/macro_clocks_$$corner.log scripts/macro_clocks.tcl > /dev/null \
    || { tail -n 20 $(1)/macro_clocks_$$corner.log; exit 1; }; \
    grep -a "^macro_clocks " $(1)/macro_clocks_$$corner.log; done

compact-lp-macro-clocks:
	@$(call macro_clocks_run,$(COMPACT_LP),flow/settings_compact_lp.tcl)

compact-macro-clocks:
	@$(call macro_clocks_run,$(COMPACT),flow/settings_compact.tcl)

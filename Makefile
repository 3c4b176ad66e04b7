SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Every stage runs at this thread count, so that a run repeats exactly.
THREADS ?= 8

DESIGN := demap
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build/$(DESIGN)
REVB := build/demap_revb
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# SOURCES
RTL_LIST := rtl/files.f
# A list may hold +define+NAME lines, which are not files.
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^[-+]/d' $(RTL_LIST) 2>/dev/null)
SDC_FUNC := constraints/demap_func.sdc
# The macros' simulation models, one or more globs: the bench's, or a variant's own beside them.
MACRO_MODELS := tb/macros/*.v
SDC_COMMON := constraints/demap_common.sdc

.PHONY: bench-1250 bench-1250d bench-compact bench-compact-lp bench-compact-wide revb handoff signoff latency worst-paths path-margin runs-picture unit bench-four-state all synth place equiv equiv-synth early early-synth bench check-layout ci ci-steps FORCE
all: place

# CONTENT STAMPS
# A stage depends on its stamp, which holds the sha256 of its inputs' contents
# and of its settings. The stamp is written anew only when that sum changes,
# so a stage reruns when the content of an input changes, not its date. A
# stage declares its inputs as the stamp's prerequisites and its settings in
# a private STAMP_SETTINGS.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of $* changed"; fi

FORCE:

# The hand-off views of the compact derivative at lower power (flow/compact_lp.mk), named here
# because flow/handoff.mk checks the revision as it is read.
HANDOFF_SOURCE_compact_lp := build/$(DESIGN)_compact_lp
HANDOFF_FUNC_SDC_compact_lp := constraints/$(DESIGN)_func_revb.sdc
HANDOFF_SHIFT_SDC_compact_lp := constraints/$(DESIGN)_shift.sdc
# And those of the compact derivative with the wide channel store (flow/compact_wide.mk), whose
# sessions read its settings, constraints and macro views (COMPACT_WIDE_HANDOFF_VARS).
HANDOFF_SOURCE_compact_wide := build/$(DESIGN)_compact_wide
HANDOFF_FUNC_SDC_compact_wide := constraints/$(DESIGN)_func_wide.sdc
HANDOFF_SHIFT_SDC_compact_wide := constraints/$(DESIGN)_shift_wide.sdc

include tools/tools.mk
include flow/layout.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/revb.mk
include tests/tests.mk
include eco/checks.mk
include eco/revc_source.mk
include eco/revd_source.mk
include eco/revc.mk
include flow/handoff_views.mk
include flow/speed_1250.mk
include flow/compact.mk
include flow/compact_lp.mk
include flow/compact_wide.mk
include flow/clock_loops.mk
include eco/revd.mk

# STAGES
synth: $(BUILD)/1_synth.v

place: $(BUILD)/4_place.def $(BUILD)/4_place.v

revb: $(REVB)/6_final.gds $(REVB)/6_final.v $(REVB)/6_final.png
	$(MAKE) --no-print-directory revb-check-layout
	$(MAKE) --no-print-directory revb-compare-routing ROUTING_ALLOW=$(REVB)/6_2_routed_nets.txt \
	    OUT=$(REVB)/routing_compare.rpt

# CHECKS
equiv: $(EQ_DIR)/place.pass

equiv-synth: $(EQ_DIR)/synth.pass

early: $(BUILD)/4_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/early

early-synth: $(BUILD)/1_synth.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/early_synth

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/bench

# The speed grade's lock, design and bench checks.
bench-1250:
	$(SIGNOFF) run signoff/demap_1250.toml -j $(THREADS) --only lock,design,bench --out $(SPEED)/bench

# The compact derivative's, on revision B's design file.
bench-compact:
	$(SIGNOFF) run signoff/demap_compact.toml -j $(THREADS) --only lock,design,bench --out $(COMPACT)/bench

# The compact derivative's at lower power, on its own design file, whose bench runs carry the
# macro clock gates' checker.
bench-compact-lp:
	$(SIGNOFF) run signoff/demap_compact_lp.toml -j $(THREADS) --only lock,design,bench --out $(COMPACT_LP)/bench

# The compact derivative's with the wide channel store, on its own design file, whose bench runs
# carry the macro clock gates' checker.
bench-compact-wide:
	$(SIGNOFF) run signoff/demap_compact_wide.toml -j $(THREADS) --only lock,design,bench --out $(COMPACT_WIDE)/bench

# Revision D's on its patched copy, with coverage and mutants, since its RTL and bench differ.
bench-1250d: revd-source
	$(SIGNOFF) run signoff/demap_1250d.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(REVD_TESTS)/signoff_bench

LAYOUT_CHECK_ARGS ?= $(BUILD)/4_place.def
check-layout: $(BUILD)/4_place.def
	$(PYTHON) flow/check_layout.py $(LAYOUT_CHECK_ARGS)

# CI
# Each step leaves a mark when it passes; .ci/run counts the marks. The steps run in two lanes side
# by side, each a make of its own with its share of the threads: the layouts (placement, equivalence,
# early sign-off, layout checks) and the rest (benches, models, cases, unit benches, patched
# copies). No step of one lane reads or writes what a step of the other does.
CI_LAYOUT_STEPS := place equiv early check-layout speed-place-global compact-place check-layout-compact-placed \
    compact-lp-place check-layout-compact-lp-placed compact-wide-place check-layout-compact-wide-placed \
    constraints-wide-check
CI_CHECK_STEPS := bench model-tests cases-check unit-verilator revc-source revc-model-tests revc-cases-check \
    revc-unit-verilator revc-bench revc-bench-unpatched bench-1250 speed-latency revd-source revd-model-tests \
    revd-cases-check revd-unit-verilator revd-bench revd-bench-unpatched bench-1250d bench-compact \
    bench-compact-lp bench-compact-wide signoff-steps-bad bench-four-state bench-four-state-bad
CI_STEPS := $(CI_LAYOUT_STEPS) $(CI_CHECK_STEPS)
CI_MARKS := $(BUILD)/ci

.PHONY: ci-lane-layout ci-lane-checks
ci: $(addprefix ci-,$(CI_STEPS))

ci-lane-layout: $(addprefix ci-,$(CI_LAYOUT_STEPS))

ci-lane-checks: $(addprefix ci-,$(CI_CHECK_STEPS))

ci-steps:
	@echo $(CI_STEPS)

ci-equiv ci-early ci-check-layout: ci-place

ci-check-layout-compact-lp-placed: ci-compact-place ci-compact-lp-place

ci-check-layout-compact-wide-placed: ci-compact-wide-place

# Each step prints its time, so that the lanes can be balanced.
ci-%:
	@mkdir -p $(CI_MARKS)
	@rm -f $(CI_MARKS)/$*.pass
	@start=$$(date +%s); $(MAKE) --no-print-directory $* && \
	    { touch $(CI_MARKS)/$*.pass; echo "ci step $* took $$(( $$(date +%s) - start )) s"; }

# PICTURE FOR THE RECORD
runs-picture: $(BUILD)/6_final.png $(REVB)/6_final.png $(REVC)/6_final.png
	$(MAKE) --no-print-directory speed-picture-final
	convert $(BUILD)/6_final.png -resize 700x -colors 64 runs/demap_final.png
	convert $(REVB)/6_final.png -resize 700x -colors 64 runs/demap_revb_final.png
	convert $(REVC)/6_final.png -resize 700x -colors 64 runs/demap_revc_final.png
	convert $(SPEED)/6_final.png -resize 700x -colors 64 runs/demap_1250_final.png
	$(MAKE) --no-print-directory compact-picture compact-picture-final
	convert $(COMPACT)/4_place.png -resize 700x -colors 64 runs/demap_compact_place.png
	convert $(COMPACT)/6_final.png -resize 700x -colors 64 runs/demap_compact_final.png
	$(MAKE) --no-print-directory $(REVD_MARKED)
	convert $(REVD_MARKED) -resize 760x -colors 64 runs/demap_1250d_spares.png

# SIGN-OFF
# The whole run from a clean checkout: the three layouts of 1.125 GHz, the speed grade's and the
# three compact layouts to GDS, revision C's patched copy and its synthesis, revision D, the hand-off
# views (which the sign-off compares with the committed ones) and the floorplan DEFs that planted
# faults read, the sign-off command on all eight, the power runs of the compact derivatives over
# the other's window and of the wide channel store over its whole run and under burst, then the
# project's own checks, the power breakdowns, revision C's equivalence, the views as an integrator
# reads them, the manifests and the worst paths. Outside CI.
# Every step runs to the end, and the target then fails naming each step that failed, so that one
# miss does not hide the checks after it. The first three layouts are prerequisites, since no step
# runs without them.
SIGNOFF_FAILED := build/signoff_failed_steps.txt
signoff_step = ( $(2) ) || { echo "$(1)" >> $(SIGNOFF_FAILED); echo "make signoff: step failed: $(1)"; }
signoff_verdict = if [ -s $(1) ]; then echo "make signoff: $$(wc -l < $(1)) steps failed:"; sed 's/^/  /' $(1); \
    exit 1; fi; echo "make signoff: every step passed"
SIGNOFF_REVISIONS := base revb revc 1250 1250d compact compact_lp

signoff: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v revb revc revc-synth $(OWN_CHECKS)/2_floorplan.def
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	@$(call signoff_step,views base,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=base)
	@$(call signoff_step,views revb,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=revb)
	@$(call signoff_step,views revc,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=revc)
	@$(call signoff_step,layout 1250,$(MAKE) --no-print-directory speed-gds speed-final speed-floorplan-def)
	@$(call signoff_step,views 1250,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=1250)
	@$(call signoff_step,layout 1250d,$(MAKE) --no-print-directory revd revd-synth)
	@$(call signoff_step,views 1250d,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=1250d)
	@$(call signoff_step,layout compact,$(MAKE) --no-print-directory compact-gds compact-final compact-floorplan-def)
	@$(call signoff_step,views compact,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=compact)
	@$(call signoff_step,layout compact_lp,$(MAKE) --no-print-directory compact-lp-gds compact-lp-final \
	    compact-lp-floorplan-def)
	@$(call signoff_step,views compact_lp,$(MAKE) --no-print-directory handoff HANDOFF_REVISION=compact_lp)
	@$(call signoff_step,layout compact_wide,$(MAKE) --no-print-directory compact-wide-gds compact-wide-final \
	    compact-wide-floorplan-def)
	@$(call signoff_step,views compact_wide,$(MAKE) --no-print-directory compact-wide-handoff-handoff)
	@$(call signoff_step,sign-off base,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS))
	@$(call signoff_step,sign-off revb,$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revb -j $(THREADS))
	@$(call signoff_step,sign-off revc,$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=revc -j $(THREADS))
	@$(call signoff_step,sign-off 1250,$(SIGNOFF) run signoff/demap_1250.toml -j $(THREADS))
	@$(call signoff_step,sign-off 1250d,$(SIGNOFF) run signoff/demap_1250d.toml -j $(THREADS))
	@$(call signoff_step,sign-off compact,$(SIGNOFF) run signoff/demap_compact.toml -j $(THREADS))
	@$(call signoff_step,sign-off compact_lp,$(SIGNOFF) run signoff/demap_compact_lp.toml -j $(THREADS))
	@$(call signoff_step,sign-off compact_wide,$(SIGNOFF) run signoff/demap_compact_wide.toml -j $(THREADS))
	@$(call signoff_step,power runs compact and compact_lp,$(MAKE) --no-print-directory compact-power-window-run \
	    compact-lp-power-whole-run)
	@$(call signoff_step,power runs compact_wide,$(MAKE) --no-print-directory compact-wide-power-whole-run \
	    compact-wide-burst-run)
	@$(call signoff_step,own checks base,$(MAKE) --no-print-directory own-checks-final utilization latency \
	    SCAN_TABLE=doc/scan_chains_base.rst SCAN_REVISION="base revision")
	@$(call signoff_step,own checks revb,$(MAKE) --no-print-directory scan-shift xcheck slvt-share clock-tree \
	    OWN_CHECKS=build/own_checks/revb CHECK_NETLIST=$(REVB)/6_final.v CHECK_DB=$(REVB)/6_final.odb \
	    SCAN_TABLE=doc/scan_chains_revb.rst SCAN_REVISION="revision B")
	@$(call signoff_step,own checks revc,$(MAKE) --no-print-directory scan-shift xcheck slvt-share clock-tree \
	    OWN_CHECKS=build/own_checks/revc CHECK_NETLIST=$(REVC)/6_final.v CHECK_DB=$(REVC)/6_final.odb \
	    SCAN_TABLE=doc/scan_chains_revc.rst SCAN_REVISION="revision C")
	@$(call signoff_step,own checks 1250,$(MAKE) --no-print-directory speed-own-checks-final speed-utilization \
	    speed-latency speed-xcheck-rtl SCAN_TABLE=doc/scan_chains_1250.rst SCAN_REVISION="1.25 GHz speed grade")
	@$(call signoff_step,layout check 1250,$(MAKE) --no-print-directory check-layout-1250 check-spares-1250)
	@$(call signoff_step,own checks 1250d,$(MAKE) --no-print-directory revd-own-checks revd-latency revd-xcheck-rtl \
	    revd-check-layout revd-compare-routing check-spares-1250d SCAN_TABLE=doc/scan_chains_1250d.rst \
	    SCAN_REVISION="revision D")
	@$(call signoff_step,own checks compact,$(MAKE) --no-print-directory compact-own-checks)
	@$(call signoff_step,own checks compact_lp,$(MAKE) --no-print-directory compact-lp-own-checks \
	    compact-lp-macro-clocks compact-macro-clocks)
	@$(call signoff_step,own checks compact_wide,$(MAKE) --no-print-directory compact-wide-own-checks \
	    compact-wide-macro-clocks)
	@$(call signoff_step,bad inputs compact_wide,$(MAKE) --no-print-directory check-layout-compact-wide-bad \
	    constraints-wide-check constraints-wide-check-bad)
	@$(call signoff_step,power breakdowns,$(MAKE) --no-print-directory compact-power-breakdown \
	    compact-lp-power-breakdown compact-wide-power-breakdown power-breakdown-bad)
	@$(call signoff_step,equivalence and spare maps,$(MAKE) --no-print-directory revc-equiv revd-equiv spare-map \
	    compact-spare-map compact-lp-spare-map compact-wide-spare-map)
	@$(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_step,view check $(revision),$(MAKE) --no-print-directory \
	    handoff-views-signoff handoff-views-check HANDOFF_REVISION=$(revision)); \
	    $(call signoff_step,manifest $(revision),$(MAKE) --no-print-directory handoff-manifest-check \
	    HANDOFF_REVISION=$(revision));)
	@$(call signoff_step,view check compact_wide,$(MAKE) --no-print-directory compact-wide-handoff-handoff-views-signoff \
	    compact-wide-handoff-handoff-views-check)
	@$(call signoff_step,manifest compact_wide,$(MAKE) --no-print-directory compact-wide-handoff-handoff-manifest-check)
	@$(call signoff_step,worst paths,$(MAKE) --no-print-directory worst-paths)
	@$(call signoff_verdict,$(SIGNOFF_FAILED))

# A failing step between two others: the verdict must fail and name it alone, and the steps after it
# must still run.
SIGNOFF_STEPS_BAD := build/own_checks/signoff_steps_bad

.PHONY: signoff-steps-bad
signoff-steps-bad:
	@rm -rf $(SIGNOFF_STEPS_BAD) && mkdir -p $(SIGNOFF_STEPS_BAD)
	@$(MAKE) --no-print-directory signoff-steps-planted SIGNOFF_FAILED=$(SIGNOFF_STEPS_BAD)/failed.txt \
	    > $(SIGNOFF_STEPS_BAD)/steps.log 2>&1 && { cat $(SIGNOFF_STEPS_BAD)/steps.log; \
	    echo "the verdict passed with a failed step"; exit 1; } || true
	@test -e $(SIGNOFF_STEPS_BAD)/after || { cat $(SIGNOFF_STEPS_BAD)/steps.log; \
	    echo "the step after the failure did not run"; exit 1; }
	@grep -qx "make signoff: 1 steps failed:" $(SIGNOFF_STEPS_BAD)/steps.log \
	    && grep -qx "  planted failure" $(SIGNOFF_STEPS_BAD)/steps.log \
	    || { cat $(SIGNOFF_STEPS_BAD)/steps.log; echo "the verdict did not name the failed step alone"; exit 1; }
	@$(MAKE) --no-print-directory signoff-steps-planted SIGNOFF_FAILED=$(SIGNOFF_STEPS_BAD)/clean.txt \
	    SIGNOFF_PLANTED=true > $(SIGNOFF_STEPS_BAD)/clean.log 2>&1 || { cat $(SIGNOFF_STEPS_BAD)/clean.log; \
	    echo "the verdict failed with every step passing"; exit 1; }
	@echo "signoff-steps-bad: the failed step is named, the steps after it ran, and with none failed it passes"

SIGNOFF_PLANTED ?= false
signoff-steps-planted:
	@rm -f $(SIGNOFF_FAILED)
	@$(call signoff_step,passing step,true)
	@$(call signoff_step,planted failure,$(SIGNOFF_PLANTED))
	@$(call signoff_step,step after it,touch $(SIGNOFF_STEPS_BAD)/after)
	@$(call signoff_verdict,$(SIGNOFF_FAILED))

# WORST PATHS
# Excerpts of the last sign-off runs' timing reports, for the run records, and the flow's setup and
# hold slack into the worst hold endpoints and two macro inputs, on both routed layouts.
MARGIN_PINS := u_ingress.tone_data_q[66]$$_DFF_P_/D u_deint.u_read.read_data[49]$$_DFF_P_/SI \
    u_ingress.gain_hold[32]$$_DFFE_PP_/SI u_deint.g_bank[7].u_bank.u_macro/raddr_in[4] \
    u_chan_store.u_sram0.u_macro/wd_in[2]

path-margin:
	@for dir in $(BUILD) $(REVB) $(REVC); do \
	    LAYOUT_DIR=$$dir MARGIN_PINS='$(MARGIN_PINS)' $(PNR_RUN) -log $$dir/path_margin.log scripts/path_margin.tcl \
	        > /dev/null || { tail -n 20 $$dir/path_margin.log; exit 1; }; \
	    grep -ah "^path_margin: " $$dir/path_margin.log | sed "s|^|$$dir |"; \
	done

worst-paths:
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-base --title "Base revision" \
	    -o runs/worst_paths_base.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-revb --title "Revision B" \
	    -o runs/worst_paths_revb.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-revc --title "Revision C" \
	    -o runs/worst_paths_revc.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-1250 --title "1.25 GHz speed grade" \
	    -o runs/worst_paths_1250.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-1250d --title "Revision D" \
	    -o runs/worst_paths_1250d.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-compact --title "Compact derivative" \
	    -o runs/worst_paths_compact.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-compact-lp --title "Compact derivative at lower power" \
	    --gates 'clock_gate\.u_cell/ENA$$' -o runs/worst_paths_compact_lp.rst
	$(PYTHON) scripts/worst_paths.py build/signoff/$(DESIGN)-compact-wide --title "Compact derivative with the wide channel store" \
	    --gates 'clock_gate\.u_cell/ENA$$' --starts 'channel read=^u_chan_store\.u_sram[01]\.u_macro/rd_out' \
	    -o runs/worst_paths_compact_wide.rst

# The probe runs the RTL of the file list at the period given.
LATENCY_PERIOD_NS ?= 0.8889
LATENCY_BUILD ?= build/tb/latency

latency:
	$(PYTHON) tests/latency/latency.py --files $(RTL_LIST) --period-ns $(LATENCY_PERIOD_NS) --build $(LATENCY_BUILD) \
	    --macros $(MACRO_MODELS)

# OWN CHECKS
# The simulations append the top module and the sources to $(CHECK_SIM).
OWN_CHECKS := build/own_checks
CHECK_THREADS ?= 4
CHECK_NETLIST ?= $(BUILD)/4_place.v
CHECK_DB ?= $(BUILD)/6_final.odb
CHECK_SPEF ?=
CHECK_ENV = CHECK_SIM="$(CHECK_SIM)" CHECK_THREADS=$(CHECK_THREADS)
CHECK_CORNERS := SS FF

.PHONY: own-checks own-checks-final own-checks-bad scan-shift xcheck xcheck-rtl slvt-share utilization clock-tree

own-checks: scan-shift xcheck-rtl xcheck slvt-share utilization

own-checks-final:
	$(MAKE) --no-print-directory scan-shift xcheck slvt-share clock-tree \
	    CHECK_NETLIST=$(BUILD)/6_final.v CHECK_DB=$(BUILD)/6_final.odb

# NETLIST CHECKS
# With SCAN_TABLE set, a passing shift also writes the chain table for the integration notes.
SCAN_TABLE ?=
SCAN_REVISION ?=

scan-shift: $(CHECK_NETLIST) scripts/scan_shift.py scripts/netlist.py
	$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $< --out $(OWN_CHECKS)/scan_shift/$(basename $(notdir $<)) \
	    --macros $(MACRO_MODELS) $(if $(SCAN_TABLE),--table $(SCAN_TABLE) --revision "$(SCAN_REVISION)")

xcheck-rtl: $(RTL_LIST) $(RTL_FILES) scripts/xcheck.py scripts/xcheck.sv
	$(CHECK_ENV) $(PYTHON) scripts/xcheck.py --rtl $(RTL_LIST) --out $(OWN_CHECKS)/xcheck/rtl --macros $(MACRO_MODELS)

xcheck: $(CHECK_NETLIST) scripts/xcheck.py scripts/xcheck.sv
	$(CHECK_ENV) $(PYTHON) scripts/xcheck.py --netlist $< --out $(OWN_CHECKS)/xcheck/$(basename $(notdir $<)) \
	    --macros $(MACRO_MODELS)

slvt-share: $(CHECK_NETLIST) scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $<

# FLOORPLAN
$(OWN_CHECKS)/2_floorplan.def: $(BUILD)/2_floorplan.odb scripts/write_def.tcl
	@mkdir -p $(@D)
	DEF_SOURCE=$< DEF_OUT=$@ CHECK_THREADS=$(CHECK_THREADS) $(PNR_RUN) -log $(OWN_CHECKS)/2_floorplan_def.log \
	    scripts/write_def.tcl > /dev/null || { tail -n 20 $(OWN_CHECKS)/2_floorplan_def.log; exit 1; }

# A variant in a fixed outline gives it as UTILIZATION_ARGS = --outline WIDTH HEIGHT.
UTILIZATION_ARGS ?=

utilization: $(OWN_CHECKS)/2_floorplan.def $(BUILD)/1_synth.v scripts/utilization.py
	$(PYTHON) scripts/utilization.py $(OWN_CHECKS)/2_floorplan.def $(BUILD)/1_synth.v $(UTILIZATION_ARGS)

# CLOCK TREE
# One session a corner; the target fails if either corner fails.
clock_tree_run = mkdir -p $(3) && CLOCK_TREE_DB=$(1) CLOCK_TREE_CORNER=$(2) CLOCK_TREE_SPEF=$(CHECK_SPEF) CLOCK_TREE_OUT=$(3) \
    CHECK_THREADS=$(CHECK_THREADS) $(PNR_RUN) -log $(3)/$(2).log scripts/clock_tree.tcl > /dev/null

clock-tree: $(CHECK_DB) scripts/clock_tree.tcl
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call clock_tree_run,$<,$$corner,$(OWN_CHECKS)/clock_tree) || status=1; \
	    grep -ah "^clock_tree \|^FIGURE \|^PASS \|^FAIL " $(OWN_CHECKS)/clock_tree/$$corner.log || true; \
	done; \
	exit $$status

# BAD INPUTS
# Every check must fail on an input broken on purpose; this target fails if one of them passes.
BAD := $(OWN_CHECKS)/bad

define expect_failure
	@echo "expect a failure: $(2)"
	@if $(1); then echo "the check passed on a bad input"; exit 1; fi
endef

own-checks-bad: $(BUILD)/4_place.v $(BUILD)/4_place.odb $(OWN_CHECKS)/2_floorplan.def $(BUILD)/1_synth.v
	$(PYTHON) tests/scripts/bad_inputs.py $(BUILD)/4_place.v $(OWN_CHECKS)/2_floorplan.def $(RTL_LIST) $(BAD)
	BAD_DIR=$(BAD) CHECK_THREADS=$(CHECK_THREADS) $(PNR_RUN) -log $(BAD)/clock_tree_skewed.log \
	    tests/scripts/clock_tree_skewed.tcl > /dev/null || { tail -n 20 $(BAD)/clock_tree_skewed.log; exit 1; }
	$(call expect_failure,$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $(BAD)/scan_se_cut.v --out $(BAD)/scan_se_cut,one scan flop without scan enable)
	$(call expect_failure,$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $(BAD)/scan_crossed.v --out $(BAD)/scan_crossed,scan outputs 2 and 3 crossed)
	$(call must_fail,$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $(BAD)/scan_spare_on_chain.v --out $(BAD)/scan_spare_on_chain,a chain flop named as a spare,$(BAD)/scan_spare_on_chain.log,^FAIL scan_shift: .*1 spare flops on a chain)
	$(call must_fail,$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py $(BAD)/scan_off_chain.v --out $(BAD)/scan_off_chain,a flop on no chain,$(BAD)/scan_off_chain.log,^FAIL scan_shift: .*1 registers on no chain)
	$(call expect_failure,$(CHECK_ENV) $(PYTHON) scripts/xcheck.py --rtl $(BAD)/rtl_llr_first/files.f --out $(BAD)/xcheck,llr_first without reset)
	$(call expect_failure,$(PYTHON) scripts/slvt_share.py $(BAD)/slvt_everywhere.v,every RVT cell made SLVT)
	$(call expect_failure,$(PYTHON) scripts/utilization.py $(BAD)/wide_core.def $(BUILD)/1_synth.v,rows spread by a tenth)
	$(call expect_failure,$(call clock_tree_run,$(BUILD)/4_place.odb,SS,$(BAD)/no_tree),no clock tree)
	@grep -ah "^FAIL " $(BAD)/no_tree/SS.log
	$(call expect_failure,$(call clock_tree_run,$(BAD)/clock_tree_skewed.odb,SS,$(BAD)/skewed),one register behind four buffers)
	@grep -ah "^clock_tree \|^FIGURE \|^FAIL " $(BAD)/skewed/SS.log

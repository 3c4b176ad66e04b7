# REVISION B CHECKS
# The routed DEFs are not prerequisites, so that a check never starts a layout run. A missing DEF
# fails the check.
ECO_CHECKS := build/eco_checks
ECO_BAD := $(ECO_CHECKS)/bad
REVB_BASE_DEF := $(BUILD)/6_final.def
REVB_FINAL_DEF := $(REVB)/6_final.def
ROUTING_ALLOW ?=

.PHONY: revb-check-layout revb-compare-routing revb-checks-bad

revb-check-layout:
	$(PYTHON) flow/check_layout_revb.py $(REVB_BASE_DEF) $(REVB_FINAL_DEF)

# Fails on any clock net that differs and, with ROUTING_ALLOW set, on any changed net not listed there.
revb-compare-routing: OUT ?= $(ECO_CHECKS)/routing_compare.rpt
revb-compare-routing:
	$(PYTHON) scripts/compare_routing.py $(REVB_BASE_DEF) $(REVB_FINAL_DEF) --report $(OUT) \
	    $(if $(ROUTING_ALLOW),--allow-file $(ROUTING_ALLOW))

# BAD INPUTS
# Copies of the two routed DEFs, each broken in one place, and a base copy with its wiring reordered
# and split. Every check must fail on its broken copy, while the reordered copy and an allowed change
# must pass, so that a check that fails on everything is caught too. A check keeps its own status
# whatever the filter of its output finds.
eco_check = ( status=0; $(1) > $(ECO_BAD)/$(2).log 2>&1 || status=$$?; \
    grep -a "$(3)" $(ECO_BAD)/$(2).log || true; exit $$status )
routing_check = $(call eco_check,$(PYTHON) scripts/compare_routing.py $(1),$(2),^PASS\|^FAIL\|differ\|only-)
layout_check = $(call eco_check,$(PYTHON) flow/check_layout_revb.py $(REVB_BASE_DEF) $(ECO_BAD)/revb_$(1).def,$(1),^FAIL\|passed)

revb-checks-bad:
	$(PYTHON) tests/scripts/bad_defs.py $(REVB_BASE_DEF) $(REVB_FINAL_DEF) $(ECO_BAD)
	@echo "expect a pass: every net's wiring reordered, one wire of each clock net split"
	@$(call routing_check,$(REVB_BASE_DEF) $(ECO_BAD)/reordered.def,reordered)
	@echo "expect a pass: one signal wire moved, the net allowed"
	@$(call routing_check,$(REVB_BASE_DEF) $(ECO_BAD)/signal_moved.def --allow-file $(ECO_BAD)/allow_signal.txt,signal_allowed)
	$(call expect_failure,$(call routing_check,$(REVB_BASE_DEF) $(ECO_BAD)/clock_moved.def,clock_moved),one clock wire moved by a track)
	$(call expect_failure,$(call routing_check,$(ECO_BAD)/unmarked_base.def $(ECO_BAD)/unmarked_clock_moved.def,unmarked),the same without USE CLOCK)
	$(call expect_failure,$(call routing_check,$(REVB_BASE_DEF) $(ECO_BAD)/signal_moved.def --allow-file $(ECO_BAD)/allow_none.txt,signal_refused),one signal wire moved and no net allowed)
	$(call expect_failure,$(call routing_check,$(REVB_BASE_DEF) $(ECO_BAD)/revb_unreadable.def,routing_unreadable),one unreadable wiring line)
	$(call expect_failure,$(call layout_check,macro_moved),one macro moved by a site)
	$(call expect_failure,$(call layout_check,llr_west),one LLR pin in the west half of the south edge)
	$(call expect_failure,$(call layout_check,llr_swapped),llr_first and llr_last swapped)
	$(call expect_failure,$(call layout_check,llr_shifted),the LLR bus 1.44 um further from the keep-out)
	$(call expect_failure,$(call layout_check,pin_moved),tone_valid moved by a track)
	$(call expect_failure,$(call layout_check,keepout_cell),a cell in the keep-out)
	$(call expect_failure,$(call layout_check,keepout_wire),a signal wire in the keep-out)
	$(call expect_failure,$(call layout_check,unreadable),one unreadable wiring line)

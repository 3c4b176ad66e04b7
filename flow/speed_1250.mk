# THE 1.25 GHZ SPEED GRADE
# Revision B's function at a demap clock of 800 ps, laid out afresh in revision B's outline and
# pins by the same flow as the base revision: `make speed-TARGET` makes TARGET in the speed grade's
# build folder, from its file list (the define that splits E9), its constraints and its layout
# settings. speed-place, speed-final, speed-gds, speed-equiv and speed-latency are the usual ones.
SPEED := build/demap_1250
SPEED_VARS := BUILD=$(SPEED) RTL_LIST=rtl/files_1250.f SDC_FUNC=constraints/demap_func_1250.sdc \
    LAYOUT_VARIANT=flow/settings_1250.tcl LATENCY_PERIOD_NS=0.8 LATENCY_BUILD=$(SPEED)/latency \
    OWN_CHECKS=build/own_checks/1250 UTILIZATION_ARGS="--outline 152.01 108.54 --spares $(SPEED)/3_3_spares.txt" \
    PLACE_INPUT=3_3_spares

# SPEED_MAKE_ARGS reaches the inner make, which takes no -o from the outer one.
SPEED_MAKE_ARGS ?=

# The clock-loop stop of the speed grade's detailed route reads its own file.
$(SPEED)/stamps/route_detail.sha: flow/clock_net_loops.tcl

speed-%:
	$(MAKE) --no-print-directory $* $(SPEED_VARS) $(SPEED_MAKE_ARGS)

# The floorplan DEF of the utilization check, by name: a pattern rule matches a target with a
# folder in it by its file name alone.
.PHONY: speed-floorplan-def
speed-floorplan-def:
	$(MAKE) --no-print-directory build/own_checks/1250/2_floorplan.def $(SPEED_VARS) $(SPEED_MAKE_ARGS)

# LAYOUT CHECK
# The speed grade's DEF against revision B's routed DEF: outline, every pin and the keep-out as
# revision B's, the macros listed. The DEFs are no prerequisites, so that the check never starts a
# layout run; a missing one fails it.
SPEED_LAYOUT_DEF ?= $(SPEED)/6_final.def

.PHONY: check-layout-1250
check-layout-1250:
	$(PYTHON) flow/check_layout_1250.py $(REVB)/6_final.def $(SPEED_LAYOUT_DEF)

# SPARE CELLS
# The spare groups of the final layout against the plan in the layout settings and the insertion
# map. The layout files are no prerequisites, so that the check never starts a layout run; a
# missing one fails it. The broken copies each fail for their own reason, and the unchanged copy
# must pass.
SPARES_BAD := build/own_checks/1250_spares/bad
spares_check = $(PYTHON) flow/check_spares.py $(1)/6_final.def $(1)/6_final.v $(1)/3_3_spares.txt

.PHONY: check-spares-1250 check-spares-1250-bad
check-spares-1250:
	$(call spares_check,$(SPEED))

check-spares-1250-bad:
	$(PYTHON) tests/scripts/bad_spares.py $(SPEED) $(SPARES_BAD)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/moved),one spare moved by a site,$(SPARES_BAD)/moved.log,^FAIL spare place: .*inserted as)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/far_group),a group 32.4 um off its grid point,$(SPARES_BAD)/far_group.log,^FAIL spare grid: .*from its point)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/removed),one spare removed,$(SPARES_BAD)/removed.log,^FAIL spare groups: .*: no [a-z])
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/functional_input),a gate input on a functional net,$(SPARES_BAD)/functional_input.log,^FAIL spare ties: .*which is no tie cell)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/gated_clock),a spare flop behind a clock gate,$(SPARES_BAD)/gated_clock.log,^FAIL spare clocks: .*behind clock gate)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/output_load),a spare output with a load,$(SPARES_BAD)/output_load.log,^FAIL spare outputs: .*drives)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/scan_chain),a spare flop's QN on the SI of a chain flop,$(SPARES_BAD)/scan_chain.log,^FAIL spare scan: .*reaches .*/SI)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/shared_tie),a tie net shared by two groups,$(SPARES_BAD)/shared_tie.log,^FAIL spare ties: .*a tie net of spare_)
	$(call must_fail,$(call spares_check,$(SPARES_BAD)/stub_without_via),an open output's stub without its VIA12,$(SPARES_BAD)/stub_without_via.log,^FAIL spare stubs: .*has no VIA12)
	@echo "expect a pass: an unchanged copy"
	@$(call spares_check,$(SPARES_BAD)/unchanged) > $(SPARES_BAD)/unchanged.log 2>&1 \
	    || { grep -a "^FAIL " $(SPARES_BAD)/unchanged.log; echo "the check failed on an unchanged copy"; exit 1; }
	@grep -a "passed, " $(SPARES_BAD)/unchanged.log

# REVISION B AT 800 PS
# Revision B's routed layout timed with the speed grade's constraints: which registers the faster
# clock breaks before anything is changed. Endpoints within 150 ps of failing, grouped by register.
.PHONY: revb-at-800
revb-at-800:
	LAYOUT_DIR=$(REVB) LAYOUT_SDC=constraints/demap_func_1250.sdc LAYOUT_THREADS=$(THREADS) ENDPOINT_LIMIT=150 \
	    ENDPOINT_OUT=$(REVB)/endpoints_800.txt $(PNR_RUN) -log $(REVB)/endpoints_800.log scripts/endpoint_slack.tcl \
	    > /dev/null || { tail -n 20 $(REVB)/endpoints_800.log; exit 1; }
	@grep -ah "^endpoint_slack: " $(REVB)/endpoints_800.log
	$(PYTHON) scripts/endpoint_groups.py $(REVB)/endpoints_800.txt

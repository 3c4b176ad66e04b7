# THE 1.25 GHZ SPEED GRADE
# Revision B's function at a demap clock of 800 ps, laid out afresh in revision B's outline and
# pins by the same flow as the base revision: `make speed-TARGET` makes TARGET in the speed grade's
# build folder, from its file list (the define that splits E9), its constraints and its layout
# settings. speed-place, speed-final, speed-gds, speed-equiv and speed-latency are the usual ones.
SPEED := build/demap_1250
SPEED_VARS := BUILD=$(SPEED) RTL_LIST=rtl/files_1250.f SDC_FUNC=constraints/demap_func_1250.sdc \
    LAYOUT_VARIANT=flow/settings_1250.tcl LATENCY_PERIOD_NS=0.8 LATENCY_BUILD=$(SPEED)/latency \
    OWN_CHECKS=build/own_checks/1250 UTILIZATION_ARGS="--outline 152.01 108.54" PLACE_INPUT=3_3_spares

# SPEED_MAKE_ARGS reaches the inner make, which takes no -o from the outer one.
SPEED_MAKE_ARGS ?=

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

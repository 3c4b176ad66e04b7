# CLOCK LOOPS
# The detailed route's stop on a ring of wire on a clock net, as a check of its own on a routed
# database. It never starts a layout run, so a missing database fails it.
CLOCK_LOOPS_ODB ?= 6_2_route.odb
CLOCK_LOOPS_OUT ?= build/own_checks/clock_loops

clock_loops_run = LAYOUT_DIR=$(1) LAYOUT_SDC=$(2) LAYOUT_VARIANT=$(3) LAYOUT_THREADS=$(THREADS) \
    CLOCK_LOOPS_ODB=$(CLOCK_LOOPS_ODB) $(PNR_RUN) -log $(4) flow/clock_loops.tcl

.PHONY: clock-loops clock-loops-stops-1250

clock-loops:
	@mkdir -p $(CLOCK_LOOPS_OUT)
	@$(call clock_loops_run,$(BUILD),$(SDC_FUNC),$(LAYOUT_VARIANT),$(CLOCK_LOOPS_OUT)/$(notdir $(BUILD)).log) > /dev/null \
	    || { grep -a "^clock_loops: \|^FAIL " $(CLOCK_LOOPS_OUT)/$(notdir $(BUILD)).log || tail -n 20 $(CLOCK_LOOPS_OUT)/$(notdir $(BUILD)).log; exit 1; }
	@grep -a "^clock_loops: \|^PASS " $(CLOCK_LOOPS_OUT)/$(notdir $(BUILD)).log

# The speed grade's released route has four loops on clock leaf nets (record "Clock loops in the
# 1.25 GHz speed grade"), so the gate must stop there.
clock-loops-stops-1250:
	@mkdir -p $(CLOCK_LOOPS_OUT)
	$(call must_fail,$(call clock_loops_run,$(SPEED),constraints/demap_func_1250.sdc,flow/settings_1250.tcl,$(CLOCK_LOOPS_OUT)/demap_1250.log),four loops on the speed grade's clock leaf nets,$(CLOCK_LOOPS_OUT)/demap_1250.out,^FAIL clock_loops: 4 loops on clock nets)
	@grep -a "^clock_loops: " $(CLOCK_LOOPS_OUT)/demap_1250.out

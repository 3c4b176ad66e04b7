# HAND-OFF VIEWS
# The views of one routed revision go to build/handoff/REVISION. HANDOFF_REVISION picks the
# revision, and with it the routed database and the functional constraints.
HANDOFF_REVISION ?= base
HANDOFF_SOURCE_base := $(BUILD)
HANDOFF_SOURCE_revb := build/$(DESIGN)_revb
HANDOFF_FUNC_SDC_base := $(SDC_FUNC)
HANDOFF_FUNC_SDC_revb := constraints/$(DESIGN)_func_revb.sdc
HANDOFF_SOURCE = $(HANDOFF_SOURCE_$(HANDOFF_REVISION))
HANDOFF_FUNC_SDC = $(HANDOFF_FUNC_SDC_$(HANDOFF_REVISION))
HANDOFF_SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
ifeq ($(HANDOFF_SOURCE),)
$(error HANDOFF_REVISION is base or revb, not $(HANDOFF_REVISION))
endif

HANDOFF_DIR := build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK := build/handoff_work/$(HANDOFF_REVISION)
HANDOFF_CORNERS := ss tt ff
HANDOFF_DB := $(HANDOFF_SOURCE)/6_final.odb
OPENROAD ?= openroad
STA ?= sta

# The views are written at 4 threads whatever THREADS says, so that they repeat exactly.
HANDOFF_THREADS := 4

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef .spef _func.sdc _shift.sdc _pin_order.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_WORK)/check_,abstract.pass liberty.pass netlist_func.pass netlist_shift.pass)
HANDOFF_COMMON := flow/handoff.tcl flow/settings.tcl flow/handoff.mk $(HANDOFF_DB)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

$(HANDOFF_VIEWS) $(HANDOFF_CHECKS): private override THREADS := $(HANDOFF_THREADS)

# $(call handoff_view,VIEW,LOG,SETTINGS) writes the target with one session of flow/handoff.tcl.
define handoff_view
	@mkdir -p $(@D) $(dir $(2))
	HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$@ LAYOUT_DIR=$(dir $(2)) LAYOUT_THREADS=$(HANDOFF_THREADS) $(3) \
	    $(PNR_RUN) -log $(2) flow/handoff.tcl > /dev/null || { tail -n 20 $(2); exit 1; }
	@grep -ah "^handoff: " $(2) || true
endef

# COPIES
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND PARASITICS
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_COMMON)
	$(call handoff_view,abstract,$(HANDOFF_WORK)/abstract/abstract.log)

$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_COMMON)
	$(call handoff_view,parasitics,$(HANDOFF_WORK)/parasitics/parasitics.log)

# TIMING VIEWS
# Each corner in a session of its own, from the functional constraints without their driving
# cells.
$(HANDOFF_WORK)/view_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n "set_driving_cell" $@

HANDOFF_VIEW_SDC := $(addprefix $(HANDOFF_WORK)/view_sdc/,$(notdir $(HANDOFF_FUNC_SDC) $(SDC_COMMON)))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_VIEW_SDC) $(HANDOFF_COMMON) $(SIGNOFF_SDC_HELPER)
	$(call handoff_view,liberty,$(HANDOFF_WORK)/liberty_$*/liberty.log, \
	    HANDOFF_CORNER=$* HANDOFF_SPEF=$< LAYOUT_SDC=$(firstword $(HANDOFF_VIEW_SDC)))

# CONSTRAINTS
# The block's users get each mode's constraints as the sign-off reads them on this layout, with
# the port budgets tied to a register near the mean clock arrival.
HANDOFF_MODE_SDC_func = $(HANDOFF_FUNC_SDC)
HANDOFF_MODE_SDC_shift = $(HANDOFF_SHIFT_SDC)

$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(HANDOFF_FUNC_SDC)
$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(HANDOFF_SHIFT_SDC)

$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc: \
        $(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN).spef $(SDC_COMMON) $(HANDOFF_COMMON) $(SIGNOFF_SDC_HELPER)
	$(call handoff_view,constraints,$(HANDOFF_WORK)/constraints_$*/constraints.log, \
	    HANDOFF_SPEF=$< LAYOUT_SDC=$(HANDOFF_MODE_SDC_$*))

# PIN ORDER
$(HANDOFF_DIR)/$(DESIGN)_pin_order.txt: $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_SOURCE)/6_final.v flow/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py $< --netlist $(word 2,$^) --top $(DESIGN) -o $@

# CHECKS
# Each check leaves a mark when it passes. The abstract is read back in OpenROAD, the timing
# views, parasitics and constraints in OpenSTA.
HANDOFF_CHECK_ENV = HANDOFF_PIN_ORDER=$(HANDOFF_DIR)/$(DESIGN)_pin_order.txt HANDOFF_WORK=$(@D)/$(basename $(@F))

# $(call handoff_check,CHECK,SETTINGS,TOOL) runs one check of flow/handoff_check.tcl, with its log
# beside the mark.
define handoff_check
	@rm -f $@
	@mkdir -p $(@D)/$(basename $(@F))
	$(HANDOFF_CHECK_ENV) HANDOFF_CHECK=$(1) $(2) $(3) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    flow/handoff_check.tcl > $(@D)/$(basename $(@F)).log 2>&1 || { tail -n 20 $(@D)/$(basename $(@F)).log; exit 1; }
	@grep -h "^handoff_check: " $(@D)/$(basename $(@F)).log
endef

# The abstract's log holds only the two LEF readings, so any warning there fails it.
$(HANDOFF_WORK)/check_abstract.pass: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_pin_order.txt flow/handoff_check.tcl
	$(call handoff_check,abstract,HANDOFF_LEF=$< LAYOUT_THREADS=$(HANDOFF_THREADS),$(OPENROAD))
	@! grep -h "^\[WARNING\|^\[ERROR" $(basename $@).log
	@touch $@

$(HANDOFF_WORK)/check_liberty.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
        $(HANDOFF_DIR)/$(DESIGN)_pin_order.txt flow/handoff_check.tcl
	$(call handoff_check,liberty,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)",$(STA))
	@touch $@

$(HANDOFF_WORK)/check_netlist_%.pass: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_%.sdc \
        $(HANDOFF_DIR)/$(DESIGN)_pin_order.txt flow/handoff_check.tcl
	$(call handoff_check,netlist,HANDOFF_NETLIST=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	    HANDOFF_LIBS="$(CELL_LIBS) $(MACRO_LIBS)",$(STA))
	@touch $@

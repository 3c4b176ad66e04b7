# HAND-OFF VIEWS AS THE INTEGRATOR READS THEM
# The views of HANDOFF_REVISION are held to the routed DEF and to that revision's sign-off run. The
# views, the DEF and the sign-off reports are no prerequisites, so that the check never starts a
# hand-off, layout or sign-off run; a missing file fails it.
HANDOFF_VIEWS_OUT = build/handoff_views/$(HANDOFF_REVISION)
HANDOFF_VIEWS_BAD = $(HANDOFF_VIEWS_OUT)/bad
HANDOFF_VIEWS_PASS = $(HANDOFF_WORK)/check_views.pass
HANDOFF_SIGNOFF_RUN = build/signoff/$(DESIGN)-$(subst _,-,$(HANDOFF_REVISION))
HANDOFF_SIGNOFF = $(HANDOFF_VIEWS_OUT)/signoff
HANDOFF_SIGNOFF_CORNERS := SS TT FF

.PHONY: handoff-views-signoff handoff-views-check handoff-views-check-abstract handoff-views-check-bad

# The port slacks of the revision's last sign-off run are kept beside the check, outside the run's
# folder, which the next run empties.
handoff-views-signoff:
	@rm -rf $(HANDOFF_SIGNOFF)
	@for corner in $(HANDOFF_SIGNOFF_CORNERS); do \
	    mkdir -p $(HANDOFF_SIGNOFF)/timing/func/$$corner; \
	    cp $(HANDOFF_SIGNOFF_RUN)/timing/func/$$corner/sta.tsv $(HANDOFF_SIGNOFF)/timing/func/$$corner/ || exit 1; \
	done

# $(call handoff_views,VIEWS,SIGNOFF,OUT,ARRIVALS) checks one set of views, its timing table in OUT.
# ARRIVALS is the hand-off work folder, where each timing view's session left the clock arrivals
# at the registers.
handoff_views = $(PYTHON) flow/handoff_views_check.py --views $(1) --def $(HANDOFF_SOURCE)/6_final.def \
    --signoff $(2) --arrivals $(4) --kit-lib-dir $(KIT_LIB_DIR) --top $(DESIGN) --report $(3)/timing.tsv

handoff-views-check:
	@rm -f $(HANDOFF_VIEWS_PASS)
	@mkdir -p $(HANDOFF_VIEWS_OUT) $(HANDOFF_WORK)
	$(call handoff_views,$(HANDOFF_DIR),$(HANDOFF_SIGNOFF),$(HANDOFF_VIEWS_OUT),$(HANDOFF_WORK))
	@touch $(HANDOFF_VIEWS_PASS)

# The abstract, pin order and netlist alone need no sign-off run.
handoff-views-check-abstract:
	$(PYTHON) flow/handoff_views_check.py --abstract-only --views $(HANDOFF_DIR) --def $(HANDOFF_SOURCE)/6_final.def \
	    --kit-lib-dir $(KIT_LIB_DIR) --top $(DESIGN) --report $(HANDOFF_VIEWS_OUT)/timing.tsv

# BAD INPUTS
# Copies of the views, each broken in one place, and one unchanged copy that must pass, so that a
# check that fails on everything is caught too. A bad copy must fail, and for its own fault.
# $(call handoff_views_bad,CASE,SIGNOFF,ARRIVALS) shows the FAIL lines and keeps the check's status.
handoff_views_bad = ( status=0; $(call handoff_views,$(HANDOFF_VIEWS_BAD)/$(1),$(2),$(HANDOFF_VIEWS_BAD)/$(1),$(or $(3),$(HANDOFF_WORK))) \
    > $(HANDOFF_VIEWS_BAD)/$(1).log 2>&1 || status=$$?; grep -a "FAIL" $(HANDOFF_VIEWS_BAD)/$(1).log | head -n 4 || true; exit $$status )
handoff_views_reason = @grep -q "$(2)" $(HANDOFF_VIEWS_BAD)/$(1).log || { echo "$(1) failed, but not with: $(2)"; exit 1; }

handoff-views-check-bad:
	$(PYTHON) tests/scripts/bad_views.py $(HANDOFF_DIR) $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_SIGNOFF) $(HANDOFF_WORK) \
	    $(HANDOFF_VIEWS_BAD)
	@echo "expect a pass: the views copied unchanged"
	@$(call handoff_views_bad,unchanged,$(HANDOFF_SIGNOFF))
	$(call expect_failure,$(call handoff_views_bad,lef_pin_moved,$(HANDOFF_SIGNOFF)),tone_valid moved by one track in the abstract)
	$(call handoff_views_reason,lef_pin_moved,FAIL abstract: tone_valid differs from the DEF pin)
	$(call expect_failure,$(call handoff_views_bad,pin_order_xy,$(HANDOFF_SIGNOFF)),x and y of tone_valid swapped in the pin order)
	$(call handoff_views_reason,pin_order_xy,FAIL pin order line [0-9]*: tone_valid)
	$(call expect_failure,$(call handoff_views_bad,pin_order_neighbours,$(HANDOFF_SIGNOFF)),two neighbours swapped in the pin order)
	$(call handoff_views_reason,pin_order_neighbours,FAIL pin order line [0-9]*: tone_valid)
	$(call expect_failure,$(call handoff_views_bad,liberty_arc_slower,$(HANDOFF_SIGNOFF)),llr_data[7] clock to output 20 ps slower at SS)
	$(call handoff_views_reason,liberty_arc_slower,FAIL ss setup: llr_data\[7\])
	$(call expect_failure,$(call handoff_views_bad,netlist_port_missing,$(HANDOFF_SIGNOFF)),llr_ready left out of the netlist)
	$(call handoff_views_reason,netlist_port_missing,FAIL netlist: 1 pins of the abstract are no port: llr_ready)
	$(call expect_failure,$(call handoff_views_bad,signoff_no_port_slack,$(HANDOFF_VIEWS_BAD)/signoff_no_port_slack/signoff),sign-off reports without the TT slack of tone_valid)
	$(call handoff_views_reason,signoff_no_port_slack,FAIL tt: the sign-off's reports give no setup slack for tone_valid)
	$(call expect_failure,$(call handoff_views_bad,liberty_output_underated,$(HANDOFF_SIGNOFF)),llr_data[7] early clock to output without its derate at SS)
	$(call handoff_views_reason,liberty_output_underated,FAIL ss hold: llr_data\[7\])
	$(call expect_failure,$(call handoff_views_bad,arrivals_no_reference,$(HANDOFF_SIGNOFF),$(HANDOFF_VIEWS_BAD)/arrivals_no_reference/work),clock arrivals at SS without the sign-off's reference register of dec_clk)
	$(call handoff_views_reason,arrivals_no_reference,FAIL ss: the view's session has no clock arrival at)

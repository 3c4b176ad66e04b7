# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# LIBRARIES
# Slow corner in all three flavors. The first file sets the units, and the
# macros' typical views come last.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavor,RVT LVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64,$(KIT_LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

# LAYOUT
# A layout stage runs one Tcl script: $(PNR_RUN) -log LOG SCRIPT.
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# SYNTHESIS
$(STAMPS)/synth.sha: $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) tools/synth.tcl $(SIGNOFF_SDC_HELPER) tools/tools.mk
$(STAMPS)/synth.sha: private STAMP_SETTINGS = $(shell $(GATESYN) --version) $(SYNTH_LIBS)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	rm -rf $(BUILD)/1_synth_stages
	$(GATESYN) tools/synth.tcl $(RTL_LIST) $(SDC_FUNC) $(BUILD) $(THREADS) $(SYNTH_LIBS) > $(BUILD)/1_synth.log 2>&1 \
	    || { tail -n 30 $(BUILD)/1_synth.log; exit 1; }
	@! grep "Warning: \[SDC-" $(BUILD)/1_synth.log || { echo "the constraints do not read cleanly"; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/1_synth.log
	@cat $(BUILD)/1_synth.figures

# EQUIVALENCE
# The reference is the RTL in word-level cells, without the scan outputs,
# which the RTL ties low and layout stitches.
EQ_DIR := $(BUILD)/equiv
EQ_WALL_S ?= 1800
EQ_JOB_FILES := tools/eqcheck/run.sh tools/eqcheck/demap.yaml tools/eqcheck/prepare_netlist.py tools/tools.mk

$(STAMPS)/eqcheck-ref.sha: $(RTL_LIST) $(RTL_FILES) tools/tools.mk
$(STAMPS)/eqcheck-ref.sha: private STAMP_SETTINGS = $(shell $(GATESYN) --version) $(SYNTH_LIBS)

$(EQ_DIR)/ref/ref.v: $(STAMPS)/eqcheck-ref.sha
	@mkdir -p $(@D)
	$(GATESYN) ref --top demap $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/ref/ref.findings -o $@ -f $(RTL_LIST)

$(STAMPS)/eqcheck-synth.sha: $(EQ_DIR)/ref/ref.v $(BUILD)/1_synth.v $(EQ_JOB_FILES)
$(STAMPS)/eqcheck-synth.sha: private STAMP_SETTINGS = $(shell $(EQCHECK) --version) $(SYNTH_LIBS) $(EQ_WALL_S)

$(EQ_DIR)/synth.pass: $(STAMPS)/eqcheck-synth.sha
	rm -f $@
	EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(EQ_DIR)/synth $(BUILD)/1_synth.v $(BUILD)/1_synth_stages \
	    $(EQ_DIR)/ref $(THREADS) $(EQ_WALL_S) $(SYNTH_LIBS)
	touch $@

$(STAMPS)/eqcheck-place.sha: $(EQ_DIR)/ref/ref.v $(BUILD)/4_place.v $(BUILD)/1_synth.v $(EQ_JOB_FILES)
$(STAMPS)/eqcheck-place.sha: private STAMP_SETTINGS = $(shell $(EQCHECK) --version) $(SYNTH_LIBS) $(EQ_WALL_S)

$(EQ_DIR)/place.pass: $(STAMPS)/eqcheck-place.sha
	rm -f $@
	EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(EQ_DIR)/place $(BUILD)/4_place.v $(BUILD)/1_synth_stages \
	    $(EQ_DIR)/ref $(THREADS) $(EQ_WALL_S) $(SYNTH_LIBS)
	touch $@

# SIMULATION
# The unit benches and the top-level bench also run in the four-state
# simulator; the drivers take its run command from FOUR_STATE.
FOUR_STATE = $(POPPY) sim --threads 4
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

unit:
	FOUR_STATE="$(FOUR_STATE)" tests/unit/deint/run.sh
	FOUR_STATE="$(FOUR_STATE)" tests/unit/front/run.sh both 1
	FOUR_STATE="$(FOUR_STATE)" $(PYTHON) tests/unit/lane/run.py --seeds 1,7

# Each configuration's top-level bench, from its own design file, with its macro models and plus
# arguments: base (whose design file revision B and the compact derivative share), the speed grade,
# the two gated variants (whose design files bind the gates' checker and whose runs pass
# +macro_clock_check), and the patched copies of revisions C and D. A run passes only on exit
# status 0, a log that ends with BENCH PASS and no error line in it (tools/four_state/bench.py).
FOUR_STATE_BENCH = FOUR_STATE="$(FOUR_STATE)" $(PYTHON) tools/four_state/bench.py
FOUR_STATE_OUT := build/bench_four_state
four_state_run = $(FOUR_STATE_BENCH) $(1) --name $(2) --models $(3) $(ICG_MODEL) --out $(FOUR_STATE_OUT)/$(2)

bench-four-state: revc-source revd-source
	@rm -rf $(FOUR_STATE_OUT)
	@status=0; \
	$(call four_state_run,design.json,base,$(MACRO_MODELS)) || status=1; \
	$(call four_state_run,design_1250.json,1250,$(MACRO_MODELS)) || status=1; \
	$(call four_state_run,design_lp.json,compact_lp,$(MACRO_MODELS)) || status=1; \
	$(call four_state_run,design_wide.json,compact_wide,$(COMPACT_WIDE_MODELS)) || status=1; \
	$(call four_state_run,$(REVC_SRC)/design.json,revc,$(REVC_SRC)/tb/macros/*.v) || status=1; \
	$(call four_state_run,$(REVD_SRC)/design.json,1250d,$(REVD_SRC)/tb/macros/*.v) || status=1; \
	exit $$status

# BAD INPUTS OF THE FOUR-STATE BENCH
# Each must fail, for the reason given:
# - the lower-power variant with every bank's read clock gate held open and its checker bound,
#   run without +macro_clock_check (the models' own check off): the checker's assertion fails,
#   the run goes on and its last line is BENCH PASS, with exit status 1;
# - the base bench with an error line printed before BENCH PASS and nothing else changed: exit
#   status 0 and BENCH PASS last, so only the error line fails it;
# - the base bench with every $$finish taken out: the run does not end, and is stopped;
# - the base bench printing a byte that is not text: the log cannot be read.
FOUR_STATE_BAD := build/bench_four_state_bad

.PHONY: bench-four-state-bad
bench-four-state-bad:
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)/gate_open
	@tar -cf - rtl tb tests/cases design_lp.json | tar -xf - -C $(FOUR_STATE_BAD)/gate_open
	@patch -s -p1 -d $(FOUR_STATE_BAD)/gate_open < tests/faults/macro_gate_held_open.patch
	$(call must_fail,$(FOUR_STATE_BENCH) design_lp.json --root $(FOUR_STATE_BAD)/gate_open --name gate_open \
	    --run +test=cb1 --models $(FOUR_STATE_BAD)/gate_open/tb/macros/*.v $(ICG_MODEL) \
	    --out $(FOUR_STATE_BAD)/gate_open/out,a read clock gate held open with the checker bound,\
	    $(FOUR_STATE_BAD)/gate_open.log,^FAIL gate_open +test=cb1 .*: exit status 1; [0-9]* error lines$$)
	@grep -q "error line .*gate_check.sv:.*ProcAssertFail" $(FOUR_STATE_BAD)/gate_open.log \
	    && grep -q "^  last line [0-9]*: BENCH PASS$$" $(FOUR_STATE_BAD)/gate_open.log \
	    || { echo "not the checker's error followed by BENCH PASS"; exit 1; }
	@sed 's/\$$display("BENCH PASS");/begin $$display("%0.3f ns ERROR planted before the verdict", $$realtime); & end/' \
	    tb/demap_tb.sv > $(FOUR_STATE_BAD)/error_line_tb.sv
	@grep -c "planted before the verdict" $(FOUR_STATE_BAD)/error_line_tb.sv | grep -qx 1
	$(call must_fail,$(FOUR_STATE_BENCH) design.json --name error_line --run +test=cb1 \
	    --bench $(FOUR_STATE_BAD)/error_line_tb.sv --models $(MACRO_MODELS) $(ICG_MODEL) \
	    --out $(FOUR_STATE_BAD)/error_line,an error line before BENCH PASS,\
	    $(FOUR_STATE_BAD)/error_line.log,^FAIL error_line +test=cb1 .*: 1 error lines$$)
	@sed 's/\$$finish;//' tb/demap_tb.sv > $(FOUR_STATE_BAD)/no_finish_tb.sv
	@! grep -q 'finish' $(FOUR_STATE_BAD)/no_finish_tb.sv
	$(call must_fail,$(FOUR_STATE_BENCH) design.json --name no_finish --run +test=cb1 --seconds 10 \
	    --bench $(FOUR_STATE_BAD)/no_finish_tb.sv --models $(MACRO_MODELS) $(ICG_MODEL) \
	    --out $(FOUR_STATE_BAD)/no_finish,a run that does not end,\
	    $(FOUR_STATE_BAD)/no_finish.log,^FAIL no_finish +test=cb1 .*: did not end within 10.0 s)
	@sed 's/\$$display("BENCH PASS");/begin $$display("%c", 8'"'"'hff); & end/' \
	    tb/demap_tb.sv > $(FOUR_STATE_BAD)/not_text_tb.sv
	$(call must_fail,$(FOUR_STATE_BENCH) design.json --name not_text --run +test=cb1 \
	    --bench $(FOUR_STATE_BAD)/not_text_tb.sv --models $(MACRO_MODELS) $(ICG_MODEL) \
	    --out $(FOUR_STATE_BAD)/not_text,a log that is not text,\
	    $(FOUR_STATE_BAD)/not_text.log,^FAIL not_text +test=cb1 .*: log not readable as UTF-8)

# OWN CHECKS
# The scripts append the top module and the sources.
CHECK_SIM = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --top

# EQUIVALENCE OF REVISION B
# The ECO netlist against the unchanged RTL, in the same job as the base netlists.
$(REVB)/equiv.pass: $(EQ_DIR)/ref/ref.v $(REVB)/6_final.v $(BUILD)/1_synth.v $(EQ_JOB_FILES)
	rm -f $@
	EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(REVB)/equiv $(REVB)/6_final.v $(BUILD)/1_synth_stages \
	    $(EQ_DIR)/ref $(THREADS) $(EQ_WALL_S) $(SYNTH_LIBS)
	touch $@

.PHONY: revb-equiv
revb-equiv: $(REVB)/equiv.pass

# REVISION C
# The patched copy's RTL is synthesized as the base is, into a folder of its own: the sign-off's
# equivalence check takes that netlist as revision C's resynthesized RTL. The copy is remade
# first, and its files' contents, not their dates, decide whether synthesis runs again.
REVC_SYNTH := build/demap_revc_synth
REVC_SYNTH_STAMPS := $(REVC_SYNTH)/stamps

$(REVC_SYNTH_STAMPS)/synth.sha: revc-source FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(shell $(GATESYN) --version) $(SYNTH_LIBS)"; \
	    sha256sum $(REVC_SRC)/rtl/files.f $$(sed -e 's|//.*||' $(REVC_SRC)/rtl/files.f) \
	        $(SDC_FUNC) $(SDC_COMMON) tools/synth.tcl $(SIGNOFF_SDC_HELPER) tools/tools.mk; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision C's synthesis changed"; fi

# Held at 8 threads whatever THREADS says, so that it repeats exactly.
$(REVC_SYNTH)/1_synth.v: private override THREADS := 8
$(REVC_SYNTH)/1_synth.v: $(REVC_SYNTH_STAMPS)/synth.sha
	@mkdir -p $(@D)
	rm -rf $(REVC_SYNTH)/1_synth_stages
	$(GATESYN) tools/synth.tcl $(REVC_SRC)/rtl/files.f $(SDC_FUNC) $(REVC_SYNTH) $(THREADS) $(SYNTH_LIBS) \
	    > $(REVC_SYNTH)/1_synth.log 2>&1 || { tail -n 30 $(REVC_SYNTH)/1_synth.log; exit 1; }
	@! grep "Warning: \[SDC-" $(REVC_SYNTH)/1_synth.log || { echo "the constraints do not read cleanly"; exit 1; }
	@cat $(REVC_SYNTH)/1_synth.figures

.PHONY: revc-synth revc-equiv
revc-synth: $(REVC_SYNTH)/1_synth.v

# EQUIVALENCE OF REVISION C
# The ECO netlist against the patched RTL, with the patched RTL's own synthesis stages as hints.
# The base synthesis's stages left the proof without an answer, since the reference's cells are
# numbered anew once the RTL changes.
$(REVC_SYNTH_STAMPS)/eqcheck-ref.sha: revc-source FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(shell $(GATESYN) --version) $(SYNTH_LIBS)"; \
	    sha256sum $(REVC_SRC)/rtl/files.f $$(sed -e 's|//.*||' $(REVC_SRC)/rtl/files.f) tools/tools.mk; } \
	    | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision C's reference changed"; fi

$(REVC_SYNTH)/equiv/ref/ref.v: $(REVC_SYNTH_STAMPS)/eqcheck-ref.sha
	@mkdir -p $(@D)
	$(GATESYN) ref --top demap $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(REVC_SYNTH)/equiv/ref/ref.findings -o $@ -f $(REVC_SRC)/rtl/files.f

REVC_EQUIV_NETLIST ?= build/demap_revc/6_final.v
REVC_EQUIV_DIR ?= build/demap_revc/equiv

# Exit 1 is a difference, anything else but 0 no answer; both fail.
revc-equiv: $(REVC_SYNTH)/equiv/ref/ref.v $(REVC_SYNTH)/1_synth.v $(EQ_JOB_FILES)
	rm -f $(REVC_EQUIV_DIR).pass
	@status=0; EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(REVC_EQUIV_DIR) $(REVC_EQUIV_NETLIST) $(REVC_SYNTH)/1_synth_stages \
	    $(REVC_SYNTH)/equiv/ref $(THREADS) $(EQ_WALL_S) $(SYNTH_LIBS) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "FAIL revc-equiv: $(REVC_EQUIV_NETLIST) differs from the patched RTL"; exit 1; \
	elif [ $$status -ne 0 ]; then echo "FAIL revc-equiv: no proof for $(REVC_EQUIV_NETLIST) (status $$status)"; exit 1; fi
	@echo "PASS revc-equiv: $(REVC_EQUIV_NETLIST) equals the patched RTL"
	touch $(REVC_EQUIV_DIR).pass

# REVISION D
# The patched copy of the speed grade's RTL, synthesized at the speed grade's clock into a folder of
# its own: the sign-off's equivalence check takes that netlist as revision D's resynthesized RTL.
REVD_SYNTH := build/demap_revd_synth
REVD_SYNTH_STAMPS := $(REVD_SYNTH)/stamps
REVD_SYNTH_LIST = $(REVD_SRC)/rtl/files_1250.f
REVD_SDC_FUNC := constraints/demap_func_1250.sdc

$(REVD_SYNTH_STAMPS)/synth.sha: revd-source FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(shell $(GATESYN) --version) $(SYNTH_LIBS)"; \
	    sha256sum $(REVD_SYNTH_LIST) $$(sed -e 's|//.*||' -e '/^[-+]/d' $(REVD_SYNTH_LIST)) \
	        $(REVD_SDC_FUNC) $(SDC_COMMON) tools/synth.tcl $(SIGNOFF_SDC_HELPER) tools/tools.mk; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision D's synthesis changed"; fi

# Held at 8 threads whatever THREADS says, so that it repeats exactly.
$(REVD_SYNTH)/1_synth.v: private override THREADS := 8
$(REVD_SYNTH)/1_synth.v: $(REVD_SYNTH_STAMPS)/synth.sha
	@mkdir -p $(@D)
	rm -rf $(REVD_SYNTH)/1_synth_stages
	$(GATESYN) tools/synth.tcl $(REVD_SYNTH_LIST) $(REVD_SDC_FUNC) $(REVD_SYNTH) $(THREADS) $(SYNTH_LIBS) \
	    > $(REVD_SYNTH)/1_synth.log 2>&1 || { tail -n 30 $(REVD_SYNTH)/1_synth.log; exit 1; }
	@! grep "Warning: \[SDC-" $(REVD_SYNTH)/1_synth.log || { echo "the constraints do not read cleanly"; exit 1; }
	@cat $(REVD_SYNTH)/1_synth.figures

.PHONY: revd-synth revd-equiv
revd-synth: $(REVD_SYNTH)/1_synth.v

# EQUIVALENCE OF REVISION D
# The ECO netlist against the patched RTL, with the patched RTL's own synthesis stages as hints.
$(REVD_SYNTH_STAMPS)/eqcheck-ref.sha: revd-source FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(shell $(GATESYN) --version) $(SYNTH_LIBS)"; \
	    sha256sum $(REVD_SYNTH_LIST) $$(sed -e 's|//.*||' -e '/^[-+]/d' $(REVD_SYNTH_LIST)) tools/tools.mk; } \
	    | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of revision D's reference changed"; fi

$(REVD_SYNTH)/equiv/ref/ref.v: $(REVD_SYNTH_STAMPS)/eqcheck-ref.sha
	@mkdir -p $(@D)
	$(GATESYN) ref --top demap $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(REVD_SYNTH)/equiv/ref/ref.findings -o $@ -f $(REVD_SYNTH_LIST)

REVD_EQUIV_NETLIST ?= build/demap_1250d/6_final.v
REVD_EQUIV_DIR ?= build/demap_1250d/equiv

# Exit 1 is a difference, anything else but 0 no answer; both fail.
revd-equiv: $(REVD_SYNTH)/equiv/ref/ref.v $(REVD_SYNTH)/1_synth.v $(EQ_JOB_FILES)
	rm -f $(REVD_EQUIV_DIR).pass
	@status=0; EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(REVD_EQUIV_DIR) $(REVD_EQUIV_NETLIST) $(REVD_SYNTH)/1_synth_stages \
	    $(REVD_SYNTH)/equiv/ref $(THREADS) $(EQ_WALL_S) $(SYNTH_LIBS) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "FAIL revd-equiv: $(REVD_EQUIV_NETLIST) differs from the patched RTL"; exit 1; \
	elif [ $$status -ne 0 ]; then echo "FAIL revd-equiv: no proof for $(REVD_EQUIV_NETLIST) (status $$status)"; exit 1; fi
	@echo "PASS revd-equiv: $(REVD_EQUIV_NETLIST) equals the patched RTL"
	touch $(REVD_EQUIV_DIR).pass

# TESTS WITHOUT A LAYOUT
# None of these reads build/demap, so CI runs them beside the layout steps.
CI_TESTS := build/ci_tests
CASES_OUT := $(CI_TESTS)/cases
UNIT_OUT := $(CI_TESTS)/unit
BAD_TESTS := $(CI_TESTS)/bad
VERILATOR ?= verilator
TEST_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: model-tests cases-check unit-verilator tests-bad model-tests-bad cases-check-bad unit-verilator-bad

# MODEL
# Python 3.11's unittest exits 0 when it finds no test, so the count is read too.
model_tests_run = $(TEST_ENV) $(PYTHON) -m unittest discover -s $(1) > $(2) 2>&1 \
    && grep -E "^Ran [1-9][0-9]* tests? in" $(2) && tail -n 1 $(2) | grep -Ex "OK( \(skipped=[0-9]+\))?" \
    || { tail -n 40 $(2); false; }

model-tests:
	@mkdir -p $(CI_TESTS)
	@$(call model_tests_run,tests/model,$(CI_TESTS)/model_tests.log)

# CASES
# The cases are written anew from the model into the build folder and must
# equal the committed ones byte for byte.
cases-check:
	@rm -rf $(CASES_OUT) && mkdir -p $(CI_TESTS)
	$(TEST_ENV) $(PYTHON) tests/cases/generate.py --out $(CASES_OUT) > $(CI_TESTS)/cases_generate.log 2>&1 \
	    || { tail -n 30 $(CI_TESTS)/cases_generate.log; exit 1; }
	$(PYTHON) tests/scripts/compare_cases.py tests/cases $(CASES_OUT)

# UNIT BENCHES
# Verilator only, where `make unit` runs both simulators. The target fails
# only after all three drivers have run.
UNIT_ENV := UNIT_SIMULATOR=verilator VERILATOR=$(VERILATOR)
DEINT_RUN = BUILD_DIR=$(1)/deint tests/unit/deint/run.sh
FRONT_RUN = FRONT_BUILD=$(CURDIR)/$(1)/front tests/unit/front/run.sh verilator 1
LANE_RUN = $(PYTHON) tests/unit/lane/run.py --seeds 1,7 --threads 4 --build $(1)/lane

unit-verilator:
	@mkdir -p $(UNIT_OUT)
	@status=0; \
	$(UNIT_ENV) $(call DEINT_RUN,$(UNIT_OUT)) || status=1; \
	$(UNIT_ENV) $(call FRONT_RUN,$(UNIT_OUT)) || status=1; \
	$(UNIT_ENV) $(call LANE_RUN,$(UNIT_OUT)) || status=1; \
	exit $$status

# BAD INPUTS
# Each run must fail and print the given line. The target fails if one
# passes or fails for another reason.
define must_fail
	@echo "expect a failure: $(2)"
	@if { $(1); } > $(3) 2>&1; then cat $(3); echo "passed on a bad input"; exit 1; fi
	@grep -e "$(4)" $(3) || { tail -n 20 $(3); echo "failed for another reason"; exit 1; }
endef

tests-bad: model-tests-bad cases-check-bad unit-verilator-bad

model-tests-bad:
	@mkdir -p $(BAD_TESTS)/no_tests
	$(PYTHON) tests/scripts/bad_model.py $(BAD_TESTS)/model
	$(call must_fail,$(call model_tests_run,$(BAD_TESTS)/model/tests/model,$(BAD_TESTS)/model_tests.log),LLR scaling rounded at bit 13,$(BAD_TESTS)/model_tests.out,^FAIL: test_scaling)
	$(call must_fail,$(call model_tests_run,$(BAD_TESTS)/no_tests,$(BAD_TESTS)/no_tests.log),a folder without tests,$(BAD_TESTS)/no_tests.out,^Ran 0 tests)

COMPARE_BAD = $(PYTHON) tests/scripts/compare_cases.py $(BAD_TESTS)/cases/$(1) $(CASES_OUT)

cases-check-bad: cases-check
	$(PYTHON) tests/scripts/bad_cases.py tests/cases $(BAD_TESTS)/cases
	$(call must_fail,$(call COMPARE_BAD,edited),one hex digit of cb1.exp.hex changed,$(BAD_TESTS)/cases_edited.log,^FAIL cb1.exp.hex: differs at line 100)
	$(call must_fail,$(call COMPARE_BAD,missing),cb1.exp.hex not committed,$(BAD_TESTS)/cases_missing.log,^FAIL cb1.exp.hex: generated but not committed)
	$(call must_fail,$(call COMPARE_BAD,extra),a spare case committed,$(BAD_TESTS)/cases_extra.log,^FAIL spare_cb1.exp.hex: committed but no longer generated)

# The muted runs build in a folder of their own, because the wrapper leaves a
# filter in place of each bench binary.
NO_VERILATOR := UNIT_SIMULATOR=verilator VERILATOR=$(BAD_TESTS)/no_verilator
UNKNOWN := UNIT_SIMULATOR=verilog
MUTED := UNIT_SIMULATOR=verilator VERILATOR=$(CURDIR)/tests/scripts/verilator_muted.sh REAL_VERILATOR=$(VERILATOR)
MUTED_OUT := $(BAD_TESTS)/muted

unit-verilator-bad:
	@rm -rf $(MUTED_OUT) && mkdir -p $(MUTED_OUT)
	$(call must_fail,$(NO_VERILATOR) $(call DEINT_RUN,$(BAD_TESTS)),deint without Verilator,$(BAD_TESTS)/deint_none.log,^no Verilator)
	$(call must_fail,$(NO_VERILATOR) $(call FRONT_RUN,$(BAD_TESTS)),front without Verilator,$(BAD_TESTS)/front_none.log,^no Verilator)
	$(call must_fail,$(NO_VERILATOR) $(call LANE_RUN,$(BAD_TESTS)),lane without Verilator,$(BAD_TESTS)/lane_none.log,^no Verilator)
	$(call must_fail,$(UNKNOWN) tests/unit/deint/run.sh,deint asked for an unknown simulator,$(BAD_TESTS)/deint_unknown.log,^UNIT_SIMULATOR must be)
	$(call must_fail,$(UNKNOWN) tests/unit/front/run.sh,front asked for an unknown simulator,$(BAD_TESTS)/front_unknown.log,^the simulator must be)
	$(call must_fail,$(UNKNOWN) $(PYTHON) tests/unit/lane/run.py,lane asked for an unknown simulator,$(BAD_TESTS)/lane_unknown.log,^UNIT_SIMULATOR must be)
	$(call must_fail,$(MUTED) SEEDS=1 $(call DEINT_RUN,$(MUTED_OUT)),deint without its PASS lines,$(BAD_TESTS)/deint_muted.log,^deint bench: 0 passed)
	$(call must_fail,$(MUTED) $(call FRONT_RUN,$(MUTED_OUT)),front without its pass line,$(BAD_TESTS)/front_muted.log,^no pass line from Verilator)
	$(call must_fail,$(MUTED) $(PYTHON) tests/unit/lane/run.py --seeds 1 --build $(MUTED_OUT)/lane tb_demap_sync,lane without its PASS lines,$(BAD_TESTS)/lane_muted.log,^FAIL tb_demap_sync .*seed 1)

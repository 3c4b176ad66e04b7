# REVISION C
# Revision C hands the decoder every LLR negated. Its RTL and test changes are a patch that is
# applied to a copy of the sources, so the frozen RTL and tests stay as they are. The copy's
# bench reads the copy's cases under $(REVC_SRC), so the copy's folder is fixed.
REVC_SRC := build/revc
REVC_TESTS := build/revc_tests
REVC_PATCH := eco/revc/negate_llr.patch
REVC_FROM ?= .
REVC_WORK = $(REVC_TESTS)/source/$(subst /,-,$(REVC_SRC))
REVC_MODELS = $(REVC_SRC)/tb/macros/*.v $(ICG_MODEL)
REVC_BENCH = $(PYTHON) eco/revc/bench.py $(REVC_SRC)/design.json --threads $(THREADS) --verilator $(VERILATOR)

.PHONY: revc-source revc-model-tests revc-cases-check revc-unit-verilator revc-bench revc-bench-unpatched \
    revc-source-bad

ci-revc-model-tests ci-revc-cases-check ci-revc-unit-verilator ci-revc-bench ci-revc-bench-unpatched: ci-revc-source

# COPY
# Rebuilt whenever the content of an input or of the copy itself has changed.
revc-source:
	PYTHON=$(PYTHON) eco/revc/source.sh $(REVC_FROM) $(REVC_SRC) $(REVC_PATCH) $(REVC_WORK)

# MODEL AND CASES
# The tests and the generator find the model beside themselves, so they take the copy's.
revc-model-tests: revc-source
	@mkdir -p $(REVC_TESTS)
	@$(call model_tests_run,$(REVC_SRC)/tests/model,$(REVC_TESTS)/model_tests.log)

revc_cases_check = rm -rf $(2) && mkdir -p $(2) \
    && { $(TEST_ENV) $(PYTHON) $(1)/tests/cases/generate.py --out $(2) > $(2).log 2>&1 || { tail -n 30 $(2).log; false; }; } \
    && $(PYTHON) tests/scripts/compare_cases.py $(1)/tests/cases $(2) \
    && $(PYTHON) eco/revc/compare_sign.py tests/cases $(1)/tests/cases

revc-cases-check: revc-source
	$(call revc_cases_check,$(REVC_SRC),$(REVC_TESTS)/cases)

# BENCHES
revc-unit-verilator: revc-source
	$(UNIT_ENV) BUILD_DIR=$(CURDIR)/$(REVC_TESTS)/unit/deint $(REVC_SRC)/tests/unit/deint/run.sh

revc-bench: revc-source
	$(REVC_BENCH) --models $(REVC_MODELS) --out $(REVC_TESTS)/bench

# The committed bench expects revision B's LLRs, so every run must end on its own failure
# line, with llr_data differing.
revc-bench-unpatched: revc-source
	$(REVC_BENCH) --bench tb/demap_tb.sv --expect-failure --models $(REVC_MODELS) --out $(REVC_TESTS)/bench_unpatched

# BAD INPUTS
# Every check of the copy must fail on an input broken on purpose. The broken copies are made
# from a good one, outside $(REVC_SRC), and the checks run on them directly, because
# revc-source would put a broken copy right.
REVC_BAD := $(REVC_TESTS)/bad

revc-source-bad: revc-source
	@rm -rf $(REVC_BAD) && mkdir -p $(REVC_BAD)/tree
	@tar -cf - rtl tb model tests/cases tests/model tests/unit design.json | tar -xf - -C $(REVC_BAD)/tree
	@sed -i 's/^        \.gclk       (skid_clk_1)$$/        .gclk       (skid_clk_1)   \/\/ moved/' \
	    $(REVC_BAD)/tree/rtl/demap_deint_output.v
	@$(MAKE) --no-print-directory revc-source REVC_SRC=$(REVC_BAD)/copy > $(REVC_BAD)/good_copy.log
	$(call must_fail,$(MAKE) --no-print-directory revc-source REVC_FROM=$(REVC_BAD)/tree REVC_SRC=$(REVC_BAD)/copy,a context line of the output register changed,$(REVC_BAD)/context.log,hunks\? FAILED)
	@test ! -e $(REVC_BAD)/copy && echo "no copy left behind" || { echo "the copy survived a failed patch"; exit 1; }

	@cp -R $(REVC_SRC) $(REVC_BAD)/model_copy
	@sed -i 's/^    return -scale_llr(llr, scale)$$/    return scale_llr(llr, scale)/' $(REVC_BAD)/model_copy/model/demap_model.py
	$(call must_fail,$(call model_tests_run,$(REVC_BAD)/model_copy/tests/model,$(REVC_BAD)/model_tests.log),the model sends the LLRs unnegated,$(REVC_BAD)/model_tests.out,^FAIL: test_block_output_negated)

	@cp -R $(REVC_SRC) $(REVC_BAD)/stale_copy
	@cp tests/cases/workload.exp.hex $(REVC_BAD)/stale_copy/tests/cases/workload.exp.hex
	$(call must_fail,$(call revc_cases_check,$(REVC_BAD)/stale_copy,$(REVC_BAD)/cases),revision B's workload.exp.hex left in the copy,$(REVC_BAD)/cases_stale.log,^FAIL workload.exp.hex: differs at line 2)
	@$(TEST_ENV) $(PYTHON) $(REVC_BAD)/model_copy/tests/cases/generate.py > $(REVC_BAD)/model_copy_generate.log
	$(call must_fail,$(call revc_cases_check,$(REVC_BAD)/model_copy,$(REVC_BAD)/cases),cases regenerated from the unnegated model,$(REVC_BAD)/cases_unnegated.log,^FAIL workload.exp.hex: line 2 LLR)

	@cp -R $(REVC_SRC)/rtl $(REVC_BAD)/rtl_sign
	@sed -i 's/^                negated\[6 \* j +: 6\] = .*/                negated[6 * j +: 6] = {beat[6 * j + 5], 5'"'"'d0 - beat[6 * j +: 5]};/' \
	    $(REVC_BAD)/rtl_sign/demap_deint_output.v
	@sed 's|^$(REVC_SRC)/rtl/|$(REVC_BAD)/rtl_sign/|' $(REVC_SRC)/rtl/files.f > $(REVC_BAD)/rtl_sign/files.f
	$(call must_fail,$(REVC_BENCH) --files $(REVC_BAD)/rtl_sign/files.f --run +test=workload --models $(REVC_MODELS) --out $(REVC_BAD)/bench_sign,the sign bit of every LLR left as it was,$(REVC_BAD)/bench_sign.log,^FAIL test=workload .*BENCH FAIL)

	$(call must_fail,$(REVC_BENCH) --files rtl/files.f --bench tb/demap_tb.sv --run +test=workload --expect-failure --models $(REVC_MODELS) --out $(REVC_BAD)/bench_unpatched,the committed bench on the unpatched RTL,$(REVC_BAD)/bench_unpatched.log,^FAIL test=workload .*the bench passed)

	@mkdir -p $(REVC_BAD)/deint/tests/unit
	@cp -R rtl tb $(REVC_BAD)/deint
	@cp -R $(REVC_SRC)/tests/unit/deint $(REVC_BAD)/deint/tests/unit
	$(call must_fail,$(UNIT_ENV) SEEDS=1 BUILD_DIR=$(CURDIR)/$(REVC_BAD)/deint_build $(REVC_BAD)/deint/tests/unit/deint/run.sh,the deinterleaver bench on the unpatched RTL,$(REVC_BAD)/deint.log,^deint bench: 0 passed)

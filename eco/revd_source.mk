# REVISION D
# Revision D, on the 1.25 GHz speed grade, takes an idle beat (tone_kind 3) as a gap. Its RTL and
# test changes are a patch applied to a copy of the sources, as revision C's are, with the speed
# grade's file list and design description. The copy's bench reads the copy's cases under
# $(REVD_SRC), so the copy's folder is fixed.
REVD_SRC := build/revd
REVD_TESTS := build/revd_tests
REVD_PATCH := eco/revd/idle_beats.patch
REVD_LIST := rtl/files_1250.f
REVD_DESIGN := design_1250.json
REVD_FROM ?= .
REVD_WORK = $(REVD_TESTS)/source/$(subst /,-,$(REVD_SRC))
REVD_MODELS = $(REVD_SRC)/tb/macros/*.v $(ICG_MODEL)
REVD_BENCH = $(PYTHON) eco/revc/bench.py $(REVD_SRC)/design.json --threads $(THREADS) --verilator $(VERILATOR)

# The runs whose expected LLRs revision D changes, since their stimulus holds an idle beat that
# revision B takes as malformed.
REVD_CHANGED_RUNS := +test=abandon

.PHONY: revd-source revd-model-tests revd-cases-check revd-unit-verilator revd-bench revd-bench-unpatched \
    revd-source-bad

ci-revd-model-tests ci-revd-cases-check ci-revd-unit-verilator ci-revd-bench ci-revd-bench-unpatched: ci-revd-source

# COPY
revd-source:
	PYTHON=$(PYTHON) SOURCE_NAME=revd-source SOURCE_LIST=$(REVD_LIST) SOURCE_DESIGN=$(REVD_DESIGN) \
	    SOURCE_RUNS=+test=idle eco/revc/source.sh $(REVD_FROM) $(REVD_SRC) $(REVD_PATCH) $(REVD_WORK)

# MODEL AND CASES
revd-model-tests: revd-source
	@mkdir -p $(REVD_TESTS)
	@$(call model_tests_run,$(REVD_SRC)/tests/model,$(REVD_TESTS)/model_tests.log)

revd_cases_check = rm -rf $(2) && mkdir -p $(2) \
    && { $(TEST_ENV) $(PYTHON) $(1)/tests/cases/generate.py --out $(2) > $(2).log 2>&1 || { tail -n 30 $(2).log; false; }; } \
    && $(PYTHON) tests/scripts/compare_cases.py $(1)/tests/cases $(2) \
    && $(PYTHON) eco/revd/compare_idle.py model/demap_model.py tests/cases $(1)/tests/cases

revd-cases-check: revd-source
	$(call revd_cases_check,$(REVD_SRC),$(REVD_TESTS)/cases)

# BENCHES
# The front-end unit bench builds the ingress without the speed grade's define, which only
# moves the unit tags by one stage.
revd-unit-verilator: revd-source
	$(UNIT_ENV) FRONT_BUILD=$(CURDIR)/$(REVD_TESTS)/unit/front $(REVD_SRC)/tests/unit/front/run.sh verilator 1

revd-bench: revd-source
	$(REVD_BENCH) --models $(REVD_MODELS) --out $(REVD_TESTS)/bench

# The committed bench and cases take an idle beat as malformed, so on the patched RTL the runs
# that hold one must end on the bench's own failure line, with llr_data differing. The idle
# case on the speed grade's unpatched RTL loses the packets that its idle beats abandon, so it
# may end on the watchdog after the first mismatch.
revd-bench-unpatched: revd-source
	$(REVD_BENCH) --bench tb/demap_tb.sv --expect-failure $(addprefix --run ,$(REVD_CHANGED_RUNS)) \
	    --models $(REVD_MODELS) --out $(REVD_TESTS)/bench_unpatched
	$(REVD_BENCH) --files $(REVD_LIST) --run +test=idle --expect-failure --verdict "BENCH FAIL" \
	    --models $(REVD_MODELS) --out $(REVD_TESTS)/bench_idle_unpatched

# BAD INPUTS
# Every check of the copy must fail on an input broken on purpose. The broken copies are made
# from a good one, outside $(REVD_SRC), and the checks run on them directly, because
# revd-source would put a broken copy right.
REVD_BAD := $(REVD_TESTS)/bad

revd-source-bad: revd-source
	@rm -rf $(REVD_BAD) && mkdir -p $(REVD_BAD)/tree
	@tar -cf - rtl tb model tests/cases tests/model tests/unit $(REVD_DESIGN) | tar -xf - -C $(REVD_BAD)/tree
	@sed -i 's/^        tone_last_q <= tone_last;$$/        tone_last_q <= tone_last;   \/\/ moved/' \
	    $(REVD_BAD)/tree/rtl/demap_ingress.v
	@$(MAKE) --no-print-directory revd-source REVD_SRC=$(REVD_BAD)/copy > $(REVD_BAD)/good_copy.log
	$(call must_fail,$(MAKE) --no-print-directory revd-source REVD_FROM=$(REVD_BAD)/tree REVD_SRC=$(REVD_BAD)/copy,a context line of the input register changed,$(REVD_BAD)/context.log,hunks\? FAILED)
	@test ! -e $(REVD_BAD)/copy && echo "no copy left behind" || { echo "the copy survived a failed patch"; exit 1; }

	$(call must_fail,$(PYTHON) eco/revc/design_json.py $(REVD_DESIGN) $(REVD_SRC) --list rtl/files.f -o $(REVD_BAD)/design.json,the 1.125 GHz file list against the speed grade's design,$(REVD_BAD)/design_list.log,^design_json: the defines of rtl/files.f)

	@cp -R $(REVD_SRC) $(REVD_BAD)/model_copy
	@sed -i 's/^        if kind == KIND_IDLE:$$/        if False:/' $(REVD_BAD)/model_copy/model/demap_model.py
	$(call must_fail,$(call model_tests_run,$(REVD_BAD)/model_copy/tests/model,$(REVD_BAD)/model_tests.log),the model takes idle beats as malformed,$(REVD_BAD)/model_tests.out,^FAIL: test_packet_completes_with_idle_beats)

	@cp -R $(REVD_SRC) $(REVD_BAD)/stale_copy
	@cp tests/cases/abandon.exp.hex $(REVD_BAD)/stale_copy/tests/cases/abandon.exp.hex
	$(call must_fail,$(call revd_cases_check,$(REVD_BAD)/stale_copy,$(REVD_BAD)/cases),revision B's abandon.exp.hex left in the copy,$(REVD_BAD)/cases_stale.log,^FAIL abandon.exp.hex: differs at line)
	@$(TEST_ENV) $(PYTHON) $(REVD_BAD)/model_copy/tests/cases/generate.py > $(REVD_BAD)/model_copy_generate.log
	$(call must_fail,$(call revd_cases_check,$(REVD_BAD)/model_copy,$(REVD_BAD)/cases),cases regenerated from the model that takes idle beats as malformed,$(REVD_BAD)/cases_malformed.log,^FAIL idle.exp.hex: differs at line)

	@cp -R $(REVD_SRC)/rtl $(REVD_BAD)/rtl_ungated
	@sed -i 's/^        tone_valid_q <= tone_valid & (tone_kind != KIND_IDLE);$$/        tone_valid_q <= tone_valid;/' \
	    $(REVD_BAD)/rtl_ungated/demap_ingress.v
	@sed 's|^$(REVD_SRC)/rtl/|$(REVD_BAD)/rtl_ungated/|' $(REVD_SRC)/$(REVD_LIST) > $(REVD_BAD)/rtl_ungated/files.f
	$(call must_fail,$(REVD_BENCH) --files $(REVD_BAD)/rtl_ungated/files.f --run +test=idle --models $(REVD_MODELS) --out $(REVD_BAD)/bench_ungated,the input register without the idle gate,$(REVD_BAD)/bench_ungated.log,^FAIL test=idle .*BENCH FAIL)

	$(call must_fail,$(REVD_BENCH) --files $(REVD_LIST) --bench tb/demap_tb.sv $(addprefix --run ,$(REVD_CHANGED_RUNS)) --expect-failure --models $(REVD_MODELS) --out $(REVD_BAD)/bench_unpatched,the committed bench on the unpatched RTL,$(REVD_BAD)/bench_unpatched.log,^FAIL test=abandon .*the bench passed)

	@mkdir -p $(REVD_BAD)/front/tests/unit
	@cp -R rtl tb $(REVD_BAD)/front
	@cp -R $(REVD_SRC)/tests/unit/front $(REVD_BAD)/front/tests/unit
	$(call must_fail,$(UNIT_ENV) FRONT_BUILD=$(CURDIR)/$(REVD_BAD)/front_build $(REVD_BAD)/front/tests/unit/front/run.sh verilator 1,the front-end bench on the unpatched RTL,$(REVD_BAD)/front.log,^no pass line from Verilator)

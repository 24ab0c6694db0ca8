# Rehearsed metal-only change, patched sources

# The released RTL, model and testbench stay as they are. The rehearsed
# change is kept as three patches, which eco-sources applies to copies of
# rtl/, model/ and tb/ in ECO_SRC. The benches take the build's sizing
# defines from the twelve-pair file list, so the targets run in that build
# alone (make GRADE=p3).
.PHONY: eco-sources eco-bench eco-bench-fails eco-model

ifeq ($(GRADE),p3)

ECO_SRC ?= $(BUILD)/eco/src
ECO_BENCH_OUT ?= $(BUILD)/eco/bench
ECO_MODEL_OUT ?= $(BUILD)/eco/model
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_ORIGINALS := $(sort $(wildcard rtl/* model/*.py tb/* tests/bench/*))
ECO_APPLIED := $(ECO_SRC)/patches.applied
ECO_BENCH_LIST := tb/cpg_top_p3_tb.f

# RTL under each bench. Naming the released rtl/ shows the checks fail.
ECO_BENCH_RTL ?= $(ECO_SRC)/rtl
ECO_FAILS_RTL ?= $(ECO_SRC)/rtl

# Bench tests of the twelve-pair design, as NAME:SEED or NAME:SEED:THEN
ECO_DESIGN := designs/cpg_top_p3.json
ECO_TESTS := $(shell python3 -c 'import json, re, sys; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  print(" ".join(":".join([re.search(r"\+test=(\S+)", run).group(1), re.search(r"\+seed=(\d+)", run).group(1)] + re.findall(r"\+then=(\S+)", run)) for run in runs))' \
  $(ECO_DESIGN))
eco_test_names = $(foreach test,$(ECO_TESTS),$(firstword $(subst :, ,$(test))))
eco_seed = $(word 2,$(subst :, ,$(filter $1:%,$(ECO_TESTS))))
eco_then = $(word 3,$(subst :, ,$(filter $1:%,$(ECO_TESTS))))

# Tests in which the locked bench sees the change, and the lines that it
# must print there. Both hold dac_valid low before the first applied epoch,
# and late_bank also arms a ramp in an epoch that is not applied.
ECO_FAIL_TESTS := late_bank workload
ECO_FAIL_MESSAGE := ^ERROR edge [0-9]+: dac_valid 0 after edge [0-9]+ does not follow dac_enable 1
ECO_FAIL_SUMMARY_late_bank := ^SUMMARY test late_bank: .*, [1-9][0-9]* mismatches,
ECO_FAIL_SUMMARY_workload := ^SUMMARY test workload: .*, 0 mismatches,

ifeq ($(value stamp),)
$(error eco/rehearsal.mk needs the Makefile's stamp macro, so include it after that)
endif

# Copy and patch the sources
# A hunk that does not apply exactly, without fuzz, stops the copy.
$(eval $(call stamp,$(ECO_SRC)/inputs.sha256,$(ECO_PATCHES) $(ECO_ORIGINALS)))

$(ECO_APPLIED): $(ECO_SRC)/inputs.sha256
	@echo "eco sources: copying rtl/, model/, tb/ and tests/bench/ into $(ECO_SRC)"
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $@
	cp -r rtl model tb $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/bench $(ECO_SRC)/tests/
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco sources: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $$patch \
	    || { echo "eco sources: $$patch does not apply to the sources of this checkout"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_APPLIED)

# Bench file list with its RTL and testbench taken from other folders
# $(call eco_bench_list,RTL,TB,LIST)
eco_bench_list = sed -e 's|^+incdir+rtl$$|+incdir+$1|' -e 's|^rtl/|$1/|' -e 's|^tb/|$2/|' $(ECO_BENCH_LIST) > $3

# Run one bench test and keep its log
# $(call eco_bench_run,LIST,TEST,LOG)
eco_bench_run = echo "eco bench: $2$(if $(call eco_then,$2), then $(call eco_then,$2)), seed $(call eco_seed,$2), log in $3"; \
  $(SIM_LIST_RUN) -f $1 --top cpg_top_tb --seed $(call eco_seed,$2) +test=$2 $(if $(call eco_then,$2),+then=$(call eco_then,$2)) \
    +seed=$(call eco_seed,$2) > $3 2>&1; \
  grep -h '^SUMMARY' $3 || echo "eco bench: $2 printed no summary"

# Count the verdicts of some tests, and fail on any failed or missing one
# $(call eco_count,FOLDER,TESTS,WHAT)
eco_count = passed=0; failed=0; \
  for test in $2; do \
    if grep -q '^pass' $1/$$test.verdict 2>/dev/null; then \
      passed=$$((passed + 1)); \
    else \
      echo "$3: $$test failed, read $1/$$test.log"; \
      failed=$$((failed + 1)); \
    fi; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0 -a $$passed -gt 0

# Patched bench on the patched RTL
# Each test is a target of its own, so that make -j runs them side by side.
$(addprefix eco-bench-,$(eco_test_names)): eco-bench-%: $(ECO_APPLIED) FORCE
	@mkdir -p $(ECO_BENCH_OUT)/patched
	@rm -f $(ECO_BENCH_OUT)/patched/$*.verdict
	@$(call eco_bench_list,$(ECO_BENCH_RTL),$(ECO_SRC)/tb,$(ECO_BENCH_OUT)/patched/$*.f)
	@$(call eco_bench_run,$(ECO_BENCH_OUT)/patched/$*.f,$*,$(ECO_BENCH_OUT)/patched/$*.log)
	@if grep -q '^BENCH PASS' $(ECO_BENCH_OUT)/patched/$*.log; then \
	  echo pass > $(ECO_BENCH_OUT)/patched/$*.verdict; \
	fi

eco-bench: $(addprefix eco-bench-,$(eco_test_names))
	@echo "eco bench: patched bench on $(ECO_BENCH_RTL)"
	@$(call eco_count,$(ECO_BENCH_OUT)/patched,$(eco_test_names),eco bench)

# Locked bench on the patched RTL, which must fail there on the change
$(addprefix eco-bench-fails-,$(ECO_FAIL_TESTS)): eco-bench-fails-%: $(ECO_APPLIED) FORCE
	@mkdir -p $(ECO_BENCH_OUT)/locked
	@rm -f $(ECO_BENCH_OUT)/locked/$*.verdict
	@$(call eco_bench_list,$(ECO_FAILS_RTL),tb,$(ECO_BENCH_OUT)/locked/$*.f)
	@$(call eco_bench_run,$(ECO_BENCH_OUT)/locked/$*.f,$*,$(ECO_BENCH_OUT)/locked/$*.log)
	@log=$(ECO_BENCH_OUT)/locked/$*.log; \
	summary='$(ECO_FAIL_SUMMARY_$*)'; \
	if [ -z "$$summary" ]; then \
	  echo "eco bench fails: no expected summary for $*"; \
	elif ! grep -q '^BENCH FAIL' $$log; then \
	  echo "eco bench fails: the locked bench passes $*"; \
	elif ! grep -Eq '$(ECO_FAIL_MESSAGE)' $$log; then \
	  echo "eco bench fails: $* does not fail on dac_valid before the first applied epoch"; \
	elif ! grep -Eq "$$summary" $$log; then \
	  echo "eco bench fails: the summary of $* is not the expected one"; \
	else \
	  echo "eco bench fails: $* fails as expected"; \
	  echo pass > $(ECO_BENCH_OUT)/locked/$*.verdict; \
	fi

eco-bench-fails: $(addprefix eco-bench-fails-,$(ECO_FAIL_TESTS))
	@echo "eco bench fails: locked bench on $(ECO_FAILS_RTL)"
	@$(call eco_count,$(ECO_BENCH_OUT)/locked,$(ECO_FAIL_TESTS),eco bench fails)

# Model tests against the patched model
# The tests find the model, the sizing header and their cases from their
# own folder, so they run from a copy beside the patched sources.
eco-model: $(ECO_APPLIED)
	@mkdir -p $(ECO_MODEL_OUT)
	rm -rf $(ECO_SRC)/tests/test_model.py $(ECO_SRC)/tests/cases
	cp -r tests/test_model.py tests/cases $(ECO_SRC)/tests/
	@echo "eco model: tests/test_model.py on $(ECO_SRC)/model/cpg_model.py, log in $(ECO_MODEL_OUT)/pytest.log"
	python3 -m pytest -p no:cacheprovider -q $(ECO_SRC)/tests/test_model.py 2>&1 | tee $(ECO_MODEL_OUT)/pytest.log

else

eco-sources eco-bench eco-bench-fails eco-model:
	@echo "the metal-only change is rehearsed on the twelve-pair build: make GRADE=p3 $@"
	@exit 1

endif

LP_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
POPPY ?= poppy
LP_BENCH_THREADS ?= 4
LP_BENCH_OUT ?= $(LP_BENCH_ROOT)/build/lp-bench

.PHONY: lp-bench-checks lp-bench-selftest

# SOURCES
# Every copy takes rtl/ and tb/ with the patches of both ECOs and of the derivative, in the order of make lp-sources,
# and the copy of a variant takes the variant's patch last.
LP_BENCH_PATCHES := $(sort $(wildcard $(LP_BENCH_ROOT)/eco/mcf_eco1/*.patch)) \
                    $(sort $(wildcard $(LP_BENCH_ROOT)/eco/mcf_eco2/*.patch)) \
                    $(sort $(wildcard $(LP_BENCH_ROOT)/eco/mcf_lp/*.patch))
LP_BENCH_VARIANTS := $(sort $(wildcard $(LP_BENCH_ROOT)/tests/lp_variants/*.patch))
LP_BENCH_DESIGN := $(LP_BENCH_ROOT)/designs/mcf_lp.json
LP_BENCH_RTL_FILES := $(notdir $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_BENCH_DESIGN)"))["files"]))'))

# The SRAM gates are ICGx4 cells, which behave as the ICGx2 model under another name.
LP_BENCH_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/ICGx4_ASAP7_75t_L.sv tb/models/fakeram7_128x64.sv \
                   tb/models/fakeram7_256x32.sv
LP_BENCH_TB_FILES := tb/lp_checks.sv tb/mcf_tb.sv

# $(call lp_bench_copy,NAME,PATCHES) makes the folder NAME with patched copies of rtl/ and tb/ and their file list.
define lp_bench_copy
	@rm -rf $(LP_BENCH_OUT)/$(1) && mkdir -p $(LP_BENCH_OUT)/$(1)
	@cp -r $(LP_BENCH_ROOT)/rtl $(LP_BENCH_ROOT)/tb $(LP_BENCH_OUT)/$(1)/
	@cd $(LP_BENCH_OUT)/$(1) && for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 --quiet < $$patch || exit 1; \
	done
	@sed 's/ICGx2_ASAP7_75t_L/ICGx4_ASAP7_75t_L/' $(LP_BENCH_OUT)/$(1)/tb/models/ICGx2_ASAP7_75t_L.sv \
	  > $(LP_BENCH_OUT)/$(1)/tb/models/ICGx4_ASAP7_75t_L.sv
	@printf '%s\n' $(addprefix $(LP_BENCH_OUT)/$(1)/,$(LP_BENCH_MODELS) $(addprefix rtl/,$(LP_BENCH_RTL_FILES)) \
	  $(LP_BENCH_TB_FILES)) > $(LP_BENCH_OUT)/$(1)/files.f
endef

# RUNS
# The checks take every run of the top's design. In the self test a variant takes the runs of its 'run:' lines, or
# the register case when it has none, and the release copy takes the register case and every run of a variant.
LP_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(";".join(json.load(open("$(LP_BENCH_DESIGN)"))["bench"]["plusargs"]))')
LP_BENCH_SELFTEST_RUNS := +test=regs
lp_bench_variant_runs = $(or $(shell sed -n 's/^run: //p' $(1) | paste -sd ';' -),$(LP_BENCH_SELFTEST_RUNS))
LP_BENCH_RELEASE_RUNS := $(shell { echo '$(LP_BENCH_SELFTEST_RUNS)'; \
                           $(foreach variant,$(LP_BENCH_VARIANTS),echo '$(call lp_bench_variant_runs,$(variant))';) } \
                           | tr ';' '\n' | awk '!seen[$$0]++' | paste -sd ';' -)
LP_BENCH_OPTIONS = -timescale 1ns/1ps --threads $(LP_BENCH_THREADS) --top mcf_tb

# $(call lp_bench_runs,NAME,RUNS) runs the bench on the copy NAME from the project's root, once for each run of the
# list, and adds the simulator's exit status to the run's log.
define lp_bench_runs
	@echo "lp-bench: $(1): $(2)"
	@cd $(LP_BENCH_ROOT) && runs='$(2)' && IFS=';' && for run in $$runs; do \
	  log=$(LP_BENCH_OUT)/$(1)/run.$$(echo $$run | tr -d '+' | tr ' ' ',').log; IFS=' '; \
	  $(POPPY) sim $(LP_BENCH_OPTIONS) -f $(LP_BENCH_OUT)/$(1)/files.f $$run +period_ns=1.0 > $$log 2>&1; \
	  echo "simulator exit $$?" >> $$log; IFS=';'; \
	done
endef

define newline


endef

# $(call lp_bench_passed,LOG) counts a miss unless the run passed and every check printed its counts.
lp_bench_passed = \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" != "BENCH PASS" ] || ! grep -q '^simulator exit 0$$' $(1) \
	     || grep -q '^ERROR' $(1) || ! grep -q '^LP SRAM clock check: ' $(1) || ! grep -q '^LP pair data check: ' $(1) \
	     || ! grep -q '^LP last-beat check: ' $(1); then \
	    echo "lp-bench: $(1) did not pass"; grep -E '^(ERROR|BENCH)' $(1) | head -4; failed=$$((failed + 1)); \
	  fi

# CHECKS ON THE RTL
lp-bench-checks:
	@rm -rf $(LP_BENCH_OUT)/checks && mkdir -p $(LP_BENCH_OUT)/checks
	$(call lp_bench_copy,checks/release-1.6,$(LP_BENCH_PATCHES))
	$(call lp_bench_runs,checks/release-1.6,$(LP_BENCH_RUNS))
	@failed=0; cd $(LP_BENCH_OUT)/checks/release-1.6; \
	for log in run.*.log; do \
	  $(call lp_bench_passed,$$log); \
	  echo "$$log: $$(grep -E '^LP (SRAM clock|pair data|last-beat) check: ' $$log | tr '\n' ' ')"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "LP BENCH CHECKS PASS: $$(ls run.*.log | wc -l) runs"; \
	else echo "LP BENCH CHECKS FAIL: $$failed runs"; exit 1; fi

# SELF TEST
# The release copy must pass, and every variant must fail with the message that its patch names.
lp-bench-selftest:
	@rm -rf $(LP_BENCH_OUT)/selftest && mkdir -p $(LP_BENCH_OUT)/selftest
	$(call lp_bench_copy,selftest/release-1.6,$(LP_BENCH_PATCHES))
	$(foreach variant,$(LP_BENCH_VARIANTS),$(call lp_bench_copy,selftest/$(basename $(notdir $(variant))),$(LP_BENCH_PATCHES) $(variant))$(newline))
	$(call lp_bench_runs,selftest/release-1.6,$(LP_BENCH_RELEASE_RUNS))
	$(foreach variant,$(LP_BENCH_VARIANTS),$(call lp_bench_runs,selftest/$(basename $(notdir $(variant))),$(call lp_bench_variant_runs,$(variant)))$(newline))
	@failed=0; cd $(LP_BENCH_OUT)/selftest; \
	for log in release-1.6/run.*.log; do $(call lp_bench_passed,$$log); done; \
	for variant in $(LP_BENCH_VARIANTS); do \
	  name=$$(basename $$variant .patch); expect=$$(sed -n 's/^expect: //p' $$variant); \
	  runs=$$(sed -n 's/^run: //p' $$variant | paste -sd ';' -); \
	  if ! head -1 $$variant | grep -q '^Deliberate test bug'; then \
	    echo "lp-bench-selftest: $$name does not start by calling itself a deliberate test bug"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ]; then \
	    echo "lp-bench-selftest: $$name names no expected message"; failed=$$((failed + 1)); \
	  else \
	    line=$$(grep -h '^ERROR at' $$name/run.*.log | grep -F -- ": $$expect" | head -1); \
	    verdict=$$(grep -h -E '^BENCH (PASS|FAIL)' $$name/run.*.log | tail -1); \
	    if [ -n "$$line" ] && echo "$$verdict" | grep -q '^BENCH FAIL'; then \
	      echo "lp-bench-selftest: $$name failed as required in $${runs:-$(LP_BENCH_SELFTEST_RUNS)}: $$line"; \
	    else echo "lp-bench-selftest: $$name printed no '$$expect' ($${verdict:-no verdict})"; failed=$$((failed + 1)); fi; \
	  fi; \
	done; \
	if [ -z "$(LP_BENCH_VARIANTS)" ]; then echo "LP BENCH SELFTEST FAIL: no variants"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then \
	  echo "LP BENCH SELFTEST PASS: the release copy passes $(LP_BENCH_RELEASE_RUNS), $(words $(LP_BENCH_VARIANTS)) variants caught"; \
	else echo "LP BENCH SELFTEST FAIL: $$failed misses"; exit 1; fi

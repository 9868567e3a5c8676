ECO2_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
POPPY ?= poppy
ECO2_BENCH_THREADS ?= 4
ECO2_BENCH_OUT ?= $(ECO2_BENCH_ROOT)/build/eco2-bench-selftest

.PHONY: eco2-bench-selftest

# SOURCES
# Each function gets a copy of rtl/ and tb/ with its patches, in the order of make eco2-sources, and every copy is
# simulated with the release 1.4 bench.
ECO2_BENCH_NEW_PATCHES := $(sort $(wildcard $(ECO2_BENCH_ROOT)/eco/mcf_eco1/*.patch)) \
                          $(ECO2_BENCH_ROOT)/eco/mcf_eco2/rtl.patch $(ECO2_BENCH_ROOT)/eco/mcf_eco2/tb.patch
ECO2_BENCH_OLD_PATCHES := $(sort $(wildcard $(ECO2_BENCH_ROOT)/eco/mcf_eco1/*.patch)) \
                          $(ECO2_BENCH_ROOT)/eco/mcf_eco2/tb.patch
ECO2_BENCH_VARIANTS := $(sort $(wildcard $(ECO2_BENCH_ROOT)/tests/eco2_variants/*.patch))
ECO2_BENCH_DESIGN := $(ECO2_BENCH_ROOT)/eco/mcf_eco2/design.json
ECO2_BENCH_RTL_FILES := $(notdir $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_BENCH_DESIGN)"))["files"]))'))
ECO2_BENCH_MODELS := $(ECO2_BENCH_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv $(ECO2_BENCH_ROOT)/tb/models/fakeram7_128x64.sv \
                     $(ECO2_BENCH_ROOT)/tb/models/fakeram7_256x32.sv

# RUNS
# The 1.4 RTL takes every run of the design, the others only the runs that hold the new checks. Those runs go on past
# max_errors, so that every check prints.
ECO2_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(";".join(json.load(open("$(ECO2_BENCH_DESIGN)"))["bench"]["plusargs"]))')
ECO2_BENCH_CHECK_RUNS := +test=framing;+test=core_reset;+test=reg_reset
ECO2_BENCH_OPTIONS = -timescale 1ns/1ps --threads $(ECO2_BENCH_THREADS) --top mcf_tb

# The start of each new check's message, which the 1.3 function must print. It never clears, so the write with
# FRAME_ERROR at 0 passes there, and a variant shows that check failing instead.
ECO2_BENCH_MESSAGES := ID read 4d434601, expected 4d434603;clear with no error arriving;clear with errors arriving;clear in the clk cycle of a framing error;clear under a core reset;clear under a register reset

# $(call eco2_bench_copy,NAME,PATCHES) makes the folder NAME with patched copies of rtl/ and tb/ and their file list.
define eco2_bench_copy
	@rm -rf $(ECO2_BENCH_OUT)/$(1) && mkdir -p $(ECO2_BENCH_OUT)/$(1)
	@cp -r $(ECO2_BENCH_ROOT)/rtl $(ECO2_BENCH_ROOT)/tb $(ECO2_BENCH_OUT)/$(1)/
	@cd $(ECO2_BENCH_OUT)/$(1) && for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 --quiet < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO2_BENCH_MODELS) $(addprefix $(ECO2_BENCH_OUT)/$(1)/rtl/,$(ECO2_BENCH_RTL_FILES)) \
	  $(ECO2_BENCH_OUT)/$(1)/tb/mcf_tb.sv > $(ECO2_BENCH_OUT)/$(1)/files.f
endef

# $(call eco2_bench_runs,NAME,RUNS,PLUSARGS) runs the bench on the copy NAME from the project's root, once for each
# run of the list, and adds the simulator's exit status to the run's log.
define eco2_bench_runs
	@echo "eco2-bench-selftest: $(1): $(2)"
	@cd $(ECO2_BENCH_ROOT) && runs='$(2)' && IFS=';' && for run in $$runs; do \
	  log=$(ECO2_BENCH_OUT)/$(1)/run.$$(echo $$run | tr -d '+' | tr ' ' ',').log; IFS=' '; \
	  $(POPPY) sim $(ECO2_BENCH_OPTIONS) -f $(ECO2_BENCH_OUT)/$(1)/files.f $$run $(3) +period_ns=1.0 > $$log 2>&1; \
	  echo "simulator exit $$?" >> $$log; IFS=';'; \
	done
endef

define newline


endef

# $(call eco2_bench_caught,NAME,MESSAGE) prints the first error of the copy NAME that starts with MESSAGE, or a miss.
eco2_bench_caught = \
	  line=$$(grep -h '^ERROR at' $(1)/run.*.log | grep -F -- ": $(2)" | head -1); \
	  if [ -n "$$line" ]; then echo "eco2-bench-selftest: $(1) failed as required: $$line"; \
	  else echo "eco2-bench-selftest: $(1) printed no '$(2)'"; failed=$$((failed + 1)); fi

# SELF TEST
eco2-bench-selftest:
	@rm -rf $(ECO2_BENCH_OUT) && mkdir -p $(ECO2_BENCH_OUT)
	$(call eco2_bench_copy,release-1.4,$(ECO2_BENCH_NEW_PATCHES))
	$(call eco2_bench_copy,release-1.3,$(ECO2_BENCH_OLD_PATCHES))
	$(foreach variant,$(ECO2_BENCH_VARIANTS),$(call eco2_bench_copy,$(basename $(notdir $(variant))),$(ECO2_BENCH_NEW_PATCHES) $(variant))$(newline))
	$(call eco2_bench_runs,release-1.4,$(ECO2_BENCH_RUNS),)
	$(call eco2_bench_runs,release-1.3,$(ECO2_BENCH_CHECK_RUNS),+max_errors=100000)
	$(foreach variant,$(ECO2_BENCH_VARIANTS),$(call eco2_bench_runs,$(basename $(notdir $(variant))),$(ECO2_BENCH_CHECK_RUNS),+max_errors=100000)$(newline))
	@failed=0; checks=0; cd $(ECO2_BENCH_OUT); \
	for log in release-1.4/run.*.log; do \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || ! grep -q '^simulator exit 0$$' $$log; then \
	    echo "eco2-bench-selftest: $$log did not pass"; grep '^ERROR' $$log | head -3; failed=$$((failed + 1)); \
	  fi; \
	done; \
	messages='$(ECO2_BENCH_MESSAGES)'; IFS=';'; for message in $$messages; do \
	  IFS=' '; checks=$$((checks + 1)); $(call eco2_bench_caught,release-1.3,$$message); IFS=';'; \
	done; IFS=' '; \
	for variant in $(ECO2_BENCH_VARIANTS); do \
	  name=$$(basename $$variant .patch); expect=$$(sed -n 's/^expect: //p' $$variant); \
	  if ! head -1 $$variant | grep -q '^Deliberate test bug'; then \
	    echo "eco2-bench-selftest: $$name does not start by calling itself a deliberate test bug"; failed=$$((failed + 1)); \
	  elif [ -z "$$expect" ]; then \
	    echo "eco2-bench-selftest: $$name names no expected message"; failed=$$((failed + 1)); \
	  else \
	    $(call eco2_bench_caught,$$name,$$expect); \
	  fi; \
	done; \
	if [ -z "$(ECO2_BENCH_VARIANTS)" ]; then echo "ECO2 BENCH SELFTEST FAIL: no variants"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then \
	  echo "ECO2 BENCH SELFTEST PASS: $$(ls release-1.4/run.*.log | wc -l) runs pass on 1.4, $$checks checks fail on 1.3, $(words $(ECO2_BENCH_VARIANTS)) variants caught"; \
	else echo "ECO2 BENCH SELFTEST FAIL: $$failed misses"; exit 1; fi

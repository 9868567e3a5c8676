UNITS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POPPY ?= poppy
UNITS_THREADS ?= 1
UNITS_SEED ?= 1
UNITS_OUT ?= $(UNITS_ROOT)/build/units
UNITS_RTL ?= $(UNITS_ROOT)/build/eco/mcf_eco2/src/rtl

.PHONY: units-bench units-bench-selftest

# DISTRIBUTOR BENCH
# The release 1.4 distributor alone, driven at its ports: FRAME_ERRORS up to saturation and past it,
# then cleared while the errors go on.
UNITS_BENCH := $(UNITS_ROOT)/tests/units/distributor_saturation_tb.sv
UNITS_VERDICT := DISTRIBUTOR SATURATION
UNITS_OPTIONS = -timescale 1ns/1ps --threads $(UNITS_THREADS) --top distributor_saturation_tb --seed $(UNITS_SEED)

# $(call units_run,FOLDER,RTL) runs the bench on the distributor in the folder RTL. The file list and
# run.log, which ends with the simulator's exit status, go into FOLDER.
units_run = printf '%s\n' $(2)/mcf_distributor.sv $(UNITS_BENCH) > $(1)/files.f; \
	  status=0; $(POPPY) sim $(UNITS_OPTIONS) -f $(1)/files.f > $(1)/run.log 2>&1 || status=$$?; \
	  echo "simulator exit $$status" >> $(1)/run.log

units-bench: eco2-sources
	@rm -rf $(UNITS_OUT)/distributor_saturation && mkdir -p $(UNITS_OUT)/distributor_saturation
	@out=$(UNITS_OUT)/distributor_saturation; $(call units_run,$$out,$(UNITS_RTL)); \
	line=$$(grep -E '^$(UNITS_VERDICT) (PASS|FAIL)' $$out/run.log | tail -1); \
	if grep -q '^simulator exit 0$$' $$out/run.log && echo "$$line" | grep -q '^$(UNITS_VERDICT) PASS'; then \
	  echo "$$line"; \
	else \
	  grep -E '^(ERROR|poppy|counts)' $$out/run.log | head -10; \
	  echo "$${line:-$(UNITS_VERDICT) FAIL: $$(tail -1 $$out/run.log) and no verdict} ($$out/run.log)"; exit 1; \
	fi

# SELF TEST
# Each variant in tests/units/variants is a patch over the patched copy's RTL and names the start of
# the message that the bench must fail with. The bench must pass on the copy itself first.
UNITS_VARIANTS := $(sort $(wildcard $(UNITS_ROOT)/tests/units/variants/*.patch))

units-bench-selftest: units-bench
	@rm -rf $(UNITS_OUT)/selftest && mkdir -p $(UNITS_OUT)/selftest
	@failed=0; for variant in $(UNITS_VARIANTS); do \
	  name=$$(basename $$variant .patch); out=$(UNITS_OUT)/selftest/$$name; \
	  expect=$$(sed -n 's/^expect: //p' $$variant); \
	  if ! head -1 $$variant | grep -q '^Deliberate test bug'; then \
	    echo "units-bench-selftest: $$name does not start by calling itself a deliberate test bug"; \
	    failed=$$((failed + 1)); continue; \
	  elif [ -z "$$expect" ]; then \
	    echo "units-bench-selftest: $$name names no expected message"; failed=$$((failed + 1)); continue; \
	  fi; \
	  mkdir -p $$out && cp -r $(UNITS_RTL) $$out/rtl; \
	  if ! (cd $$out && patch -p1 --no-backup-if-mismatch --fuzz=0 --quiet < $$variant > patch.log 2>&1); then \
	    echo "units-bench-selftest: $$name does not apply"; cat $$out/patch.log; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(call units_run,$$out,$$out/rtl); \
	  hit=$$(grep -E '^ERROR' $$out/run.log | grep -F -- "$$expect" | head -1); \
	  if grep -q '^simulator exit 0$$' $$out/run.log || grep -q '^$(UNITS_VERDICT) PASS' $$out/run.log; then \
	    echo "units-bench-selftest: $$name passed"; failed=$$((failed + 1)); \
	  elif [ -z "$$hit" ]; then \
	    echo "units-bench-selftest: $$name failed without '$$expect'"; \
	    grep -E '^(ERROR|poppy)' $$out/run.log | head -3; failed=$$((failed + 1)); \
	  else \
	    echo "units-bench-selftest: $$name failed as required: $$hit"; \
	  fi; \
	done; \
	if [ -z "$(UNITS_VARIANTS)" ]; then echo "UNITS BENCH SELFTEST FAIL: no variants"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then echo "UNITS BENCH SELFTEST PASS: $(words $(UNITS_VARIANTS)) of $(words $(UNITS_VARIANTS)) variants caught"; \
	else echo "UNITS BENCH SELFTEST FAIL: $$failed of $(words $(UNITS_VARIANTS)) variants missed"; exit 1; fi

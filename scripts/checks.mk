CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

PYTHON ?= python3
SIGNOFF ?= signoff
MEASURE ?= $(CHECKS_ROOT)/build/measure
SIGNOFF_RUNS ?= $(CHECKS_ROOT)/build/signoff
CHECK_CASES := $(CHECKS_ROOT)/tests/cases/checks
SELFTEST := $(MEASURE)/selftest
# The top's configuration: mcf for the 1.0 layout, mcf_eco1 for the ECO database, mcf_1100 for the
# 1.1 GHz grade, whose slice is mcf_slice_1100, and mcf_compact for the compact derivative. A grade
# keeps the 1.0 outline, so its slice's utilization is reported and not held to the 1.0 target
# (FLOORPLAN_OPTIONS = --kept-outline); the derivative is held to its own (--target 0.62).
TOP_CONFIG ?= mcf
BLOCK_CONFIG ?= mcf_slice
TOP_RUN := $(SIGNOFF_RUNS)/$(TOP_CONFIG)
BLOCK_RUN := $(SIGNOFF_RUNS)/$(BLOCK_CONFIG)
BLOCK_CELLS ?= $(CHECKS_ROOT)/build/flow/mcf_slice/synth/cells.rpt
BLOCK_LEF ?= $(CHECKS_ROOT)/build/flow/mcf_slice/abstract/mcf_slice.lef
FLOORPLAN_OPTIONS ?=
FLAT_SDC_func ?= $(CHECKS_ROOT)/constraints/mcf.func.sdc
FLAT_SDC_shift ?= $(CHECKS_ROOT)/constraints/mcf.shift.sdc

OWN_CHECKS := flat_timing slvt_share idle_power_ratio ir_sum floorplan_targets latency

.PHONY: own-checks check-selftest flat-sessions selftest-flat-sessions idle-power \
        $(addprefix own-,$(subst _,-,$(OWN_CHECKS)))

# $(call tally,NAME,COMMAND,STATUS) runs one check's command in a recipe that keeps the counts
# passed and failed, and counts a pass when the exit status is STATUS.
tally = $(2); status=$$?; \
  if [ $$status -eq $(3) ]; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "$(1): exit status $$status, want $(3)"; fi;

# FLAT TIMING
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_liberty = $(sort $(wildcard $(NLDM)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
                      $(wildcard $(NLDM)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
               $(NLDM)/fakeram7_128x64.lib $(NLDM)/fakeram7_256x32.lib

# $(call flat_session,DIR,MODE,CORNER,SDC,TOP_NETLIST,BLOCK_NETLIST,TOP_SPEF,BLOCK_SPEF) times one mode
# at one corner in a session of its own. A session that stops leaves no figures, which the check then
# reports, so its exit status is not passed on.
define flat_session
	@mkdir -p $(1) && rm -f $(1)/$(2)_$(3).txt
	@FLAT_SESSION=$(2)_$(3) FLAT_LIBERTY="$(call flat_liberty,$(3))" FLAT_SDC=$(strip $(4)) \
	  FLAT_TOP=mcf FLAT_BLOCK=mcf_slice FLAT_CLOCK=clk \
	  FLAT_TOP_NETLIST=$(strip $(5)) FLAT_BLOCK_NETLIST=$(strip $(6)) \
	  FLAT_TOP_SPEF=$(strip $(7)) FLAT_BLOCK_SPEF=$(strip $(8)) \
	  FLAT_FIGURES=$(1)/$(2)_$(3).txt FLAT_PATHS=$(1)/$(2)_$(3).rpt \
	  $(timer_run) $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1 || true
endef

flat_run = $(call flat_session,$(MEASURE)/flat,$(1),$(2),$(FLAT_SDC_$(1)), \
  $(TOP_RUN)/layout/final.v,$(BLOCK_RUN)/layout/final.v, \
  $(TOP_RUN)/parasitics/$(2).spef,$(BLOCK_RUN)/parasitics/$(2).spef)

flat-sessions:
	$(call flat_run,func,SS)
	$(call flat_run,func,FF)
	$(call flat_run,shift,SS)
	$(call flat_run,shift,FF)

# IDLE POWER
# Each level's idle power comes from sign-off's own power check, run on the bench's idle run. It is
# redone whenever the level's whole run is newer.
idle_run = $(SIGNOFF) run signoff/$(1).toml --only power -j 4 -D power_run=idle -D power_window=idle \
  --out $(MEASURE)/idle/$(1) > $(MEASURE)/idle/$(1).log 2>&1

idle-power: $(MEASURE)/idle/$(BLOCK_CONFIG)/report.json $(MEASURE)/idle/$(TOP_CONFIG)/report.json

$(MEASURE)/idle/$(BLOCK_CONFIG)/report.json: $(wildcard $(BLOCK_RUN)/report.json)
	@mkdir -p $(MEASURE)/idle
	-cd $(CHECKS_ROOT) && $(call idle_run,$(BLOCK_CONFIG))

$(MEASURE)/idle/$(TOP_CONFIG)/report.json: $(wildcard $(TOP_RUN)/report.json)
	@mkdir -p $(MEASURE)/idle
	-cd $(CHECKS_ROOT) && $(call idle_run,$(TOP_CONFIG))

# CHECKS
measure = $(PYTHON) $(CHECKS_ROOT)/scripts/measure_$(1).py
own_flat_timing = $(call measure,flat_timing) --sessions $(MEASURE)/flat --out $(MEASURE)/flat_timing.json
own_slvt_share = $(call measure,slvt_share) --top $(TOP_RUN)/layout/final.v \
  --block $(BLOCK_RUN)/layout/final.v --out $(MEASURE)/slvt_share.json
own_idle_power_ratio = $(call measure,idle_power_ratio) \
  --top-workload $(TOP_RUN)/report.json --block-workload $(BLOCK_RUN)/report.json \
  --top-idle $(MEASURE)/idle/$(TOP_CONFIG)/report.json --block-idle $(MEASURE)/idle/$(BLOCK_CONFIG)/report.json \
  --out $(MEASURE)/idle_power_ratio.json
own_ir_sum = $(call measure,ir_sum) --top $(TOP_RUN)/report.json --block $(BLOCK_RUN)/report.json \
  --out $(MEASURE)/ir_sum.json
own_floorplan_targets = $(call measure,floorplan_targets) --top-def $(TOP_RUN)/layout/final.def \
  --block-def $(BLOCK_RUN)/layout/final.def --cells $(BLOCK_CELLS) --block-lef $(BLOCK_LEF) $(FLOORPLAN_OPTIONS) \
  --out $(MEASURE)/floorplan_targets.json
own_latency = $(call measure,latency) --report $(TOP_RUN)/report.json --out $(MEASURE)/latency.json

own-flat-timing: flat-sessions
own-idle-power-ratio: idle-power
$(addprefix own-,$(subst _,-,$(OWN_CHECKS))):
	@$(own_$(subst -,_,$(patsubst own-%,%,$@)))

own-checks: flat-sessions idle-power
	@passed=0; failed=0; \
	$(foreach check,$(OWN_CHECKS),$(call tally,$(check),$(own_$(check)),0)) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SELF-TEST
# Every check must report a miss (exit status 1) on its bad input, where a crash or a missing file
# would give 2.
bad_flat_run = $(call flat_session,$(SELFTEST)/flat,$(1),$(2),$(CHECK_CASES)/flat_timing/mcf.sdc, \
  $(CHECK_CASES)/flat_timing/mcf.v,$(CHECK_CASES)/flat_timing/mcf_slice.v, \
  $(CHECK_CASES)/flat_timing/mcf.spef,$(CHECK_CASES)/flat_timing/mcf_slice.spef)

selftest-flat-sessions:
	$(call bad_flat_run,func,SS)
	$(call bad_flat_run,func,FF)
	$(call bad_flat_run,shift,SS)
	$(call bad_flat_run,shift,FF)

bad_flat_timing = $(call measure,flat_timing) --sessions $(SELFTEST)/flat --out $(SELFTEST)/flat_timing.json
bad_slvt_share = $(call measure,slvt_share) --top $(CHECK_CASES)/slvt_share/mcf.v \
  --block $(CHECK_CASES)/slvt_share/mcf_slice.v --out $(SELFTEST)/slvt_share.json
bad_idle_power_ratio = $(call measure,idle_power_ratio) \
  --top-workload $(CHECK_CASES)/idle_power_ratio/mcf.workload.json \
  --block-workload $(CHECK_CASES)/idle_power_ratio/mcf_slice.workload.json \
  --top-idle $(CHECK_CASES)/idle_power_ratio/mcf.idle.json \
  --block-idle $(CHECK_CASES)/idle_power_ratio/mcf_slice.idle.json --out $(SELFTEST)/idle_power_ratio.json
bad_ir_sum = $(call measure,ir_sum) --top $(CHECK_CASES)/ir_sum/mcf.json \
  --block $(CHECK_CASES)/ir_sum/mcf_slice.json --out $(SELFTEST)/ir_sum.json
bad_floorplan_targets = $(call measure,floorplan_targets) --top-def $(CHECK_CASES)/floorplan_targets/mcf.def \
  --block-def $(CHECK_CASES)/floorplan_targets/mcf_slice.def --cells $(CHECK_CASES)/floorplan_targets/cells.rpt \
  --block-lef $(CHECK_CASES)/floorplan_targets/mcf_slice.lef --out $(SELFTEST)/floorplan_targets.json
bad_latency = $(call measure,latency) --report $(CHECK_CASES)/latency/mcf.json --out $(SELFTEST)/latency.json

# The floorplan check of a grade, which keeps the 1.0 outline, must still fail on the wide channel. The
# derivative's must fail on the case's 64.4% slice alone, with the wide channel closed to 4 um.
compact_floorplan_case = mkdir -p $(SELFTEST) && sed 's/148000/132000/' $(CHECK_CASES)/floorplan_targets/mcf.def \
  > $(SELFTEST)/floorplan_channels.def
check-selftest: selftest-flat-sessions
	@passed=0; failed=0; \
	$(foreach check,$(OWN_CHECKS),$(call tally,$(check),$(bad_$(check)),1)) \
	$(call tally,floorplan_targets_kept_outline,$(bad_floorplan_targets) --kept-outline,1) \
	$(call tally,floorplan_targets_compact,$(compact_floorplan_case) && $(call measure,floorplan_targets) \
	  --top-def $(SELFTEST)/floorplan_channels.def --block-def $(CHECK_CASES)/floorplan_targets/mcf_slice.def \
	  --cells $(CHECK_CASES)/floorplan_targets/cells.rpt --block-lef $(CHECK_CASES)/floorplan_targets/mcf_slice.lef \
	  --target 0.62 --out $(SELFTEST)/floorplan_targets_compact.json,1) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

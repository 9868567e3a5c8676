DFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
POPPY ?= poppy
LAYPNR ?= /usr/local/bin/laypnr
DFT_THREADS ?= 4
DFT_BUILD ?= $(DFT_ROOT)/build/dftsim
DFT_FLOW ?= $(DFT_ROOT)/build/flow
DFT_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist dftsim-selftest

# NETLISTS
# Each level's netlist is written from its newest layout database of a whole stage, so the checks
# follow the back end from placement to the final database. SLICE_NETLIST and TOP_NETLIST override them.
DFT_STAGES = 6_final 5_route 4_cts 3_place
dft_results = $(DFT_FLOW)/$(1)/results/asap7/$(1)/base
dft_layout = $(firstword $(shell ls -t $(wildcard $(addprefix $(call dft_results,$(1))/,$(addsuffix .odb,$(DFT_STAGES))))))

SLICE_LAYOUT := $(call dft_layout,mcf_slice)
TOP_LAYOUT := $(call dft_layout,mcf)
SLICE_NETLIST ?= $(DFT_BUILD)/mcf_slice/netlist.v
TOP_NETLIST ?= $(DFT_BUILD)/mcf/netlist.v

# $(call dft_netlist,LEVEL,LAYOUT) writes a level's netlist from its layout database.
define dft_netlist
$(DFT_BUILD)/$(1)/netlist.v: $(or $(2),missing-$(1)-layout) $(DFT_ROOT)/scripts/dft_netlist.tcl
	mkdir -p $$(@D)
	DFT_ODB=$$< DFT_NETLIST=$$@ $(LAYPNR) -exit -no_init -threads $(DFT_THREADS) $(DFT_ROOT)/scripts/dft_netlist.tcl \
	  > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; rm -f $$@; false)
	echo "$$<" > $$(@D)/netlist.source
endef
$(eval $(call dft_netlist,mcf_slice,$(SLICE_LAYOUT)))
$(eval $(call dft_netlist,mcf,$(TOP_LAYOUT)))

.PHONY: missing-mcf_slice-layout missing-mcf-layout
missing-mcf_slice-layout missing-mcf-layout:
	@echo "dftsim: no layout database under $(DFT_FLOW) for $(patsubst missing-%-layout,%,$@)" >&2; false

# CELL MODELS
# The kit's RVT models, renamed for the LVT and SLVT cells that the netlists use.
DFT_CELLS := $(DFT_BUILD)/asap7_cells.v

$(DFT_CELLS): $(DFT_ROOT)/scripts/dft_cells.py
	mkdir -p $(@D)
	$(PYTHON) $< $(DFT_KIT_MODELS) $@ --flavour L --flavour SL

DFT_SRAMS := $(DFT_ROOT)/tb/models/fakeram7_128x64.sv $(DFT_ROOT)/tb/models/fakeram7_256x32.sv
DFT_GATE_FILES = $(DFT_CELLS) $(DFT_SRAMS)

# $(call dft_check,LOG,WORDS,COMMAND) runs a simulation and passes only on exit 0 with a PASS verdict.
# It prints that verdict, or on a miss the end of the log and a FAIL line.
define dft_check
	@start=$$(date +%s); status=0; $(3) > $(1) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -E "^$(2) (PASS|FAIL)" $(1) | tail -1); \
	if [ $$status -eq 0 ] && echo "$$line" | grep -q "^$(2) PASS"; then \
	  echo "$$line ($$seconds s)"; \
	else \
	  grep -v "^\s*Time:" $(1) | grep -E "^(scan shift|reset x|ERROR|poppy)" | head -20; \
	  echo "$${line:-$(2) FAIL: the simulator ended with status $$status and no verdict} ($$seconds s, $(1))"; \
	  exit 1; \
	fi
endef

# SCAN SHIFT
# Every clock runs at 10 ns with scan_en high. The SRAM models' own checks are dropped, because scan
# data drives their controls at random while the chains fill.
DFT_SHIFT_OPTIONS = -timescale 1ns/1ps -nospecify --no-assert --threads $(DFT_THREADS) --top scan_shift_tb
DFT_OUT ?= $(DFT_BUILD)

$(DFT_OUT)/mcf_slice/scan_chains.svh: $(DFT_FLOW)/mcf_slice/logs/asap7/mcf_slice/base/3_3_place_gp.log $(DFT_ROOT)/scripts/dft_chains.py
	$(PYTHON) $(DFT_ROOT)/scripts/dft_chains.py mcf_slice --report $< --output $@

# The top's chains come from its stitch report, or from the report of a later stage that changed them.
DFT_TOP_STITCH ?= $(DFT_FLOW)/mcf/logs/asap7/mcf/base/3_3_place_gp.log

$(DFT_OUT)/mcf/scan_chains.svh: $(DFT_TOP_STITCH) \
                                 $(DFT_FLOW)/mcf_slice/logs/asap7/mcf_slice/base/3_3_place_gp.log $(DFT_ROOT)/scripts/dft_chains.py
	$(PYTHON) $(DFT_ROOT)/scripts/dft_chains.py mcf --report $< --slice-report $(word 2,$^) --output $@

scan-shift-slice: $(DFT_OUT)/mcf_slice/scan_chains.svh $(DFT_CELLS) $(SLICE_NETLIST)
	$(call dft_check,$(DFT_OUT)/mcf_slice/scan_shift.log,SCAN SHIFT,\
	  $(POPPY) sim $(DFT_SHIFT_OPTIONS) +incdir+$(DFT_OUT)/mcf_slice $(DFT_GATE_FILES) $(SLICE_NETLIST) \
	    $(DFT_ROOT)/tb/scan_shift_tb.sv)

scan-shift-top: $(DFT_OUT)/mcf/scan_chains.svh $(DFT_CELLS) $(SLICE_NETLIST) $(TOP_NETLIST)
	$(call dft_check,$(DFT_OUT)/mcf/scan_shift.log,SCAN SHIFT,\
	  $(POPPY) sim $(DFT_SHIFT_OPTIONS) +incdir+$(DFT_OUT)/mcf +define+SCAN_TOP $(DFT_GATE_FILES) \
	    $(SLICE_NETLIST) $(TOP_NETLIST) $(DFT_ROOT)/tb/scan_shift_tb.sv)

# RESET X
# Four states from an unknown start. Each run is repeated with the always-on gates' kept registers
# forced to 0, which a four-state start would otherwise hide.
RTL_DIR ?= $(DFT_ROOT)/rtl
DFT_RTL_FILES := $(notdir $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DFT_ROOT)/design.json"))["files"]))'))
DFT_TOP_RTL = $(addprefix $(RTL_DIR)/,$(DFT_RTL_FILES))
DFT_SLICE_RTL = $(filter-out %/mcf.sv,$(DFT_TOP_RTL))
DFT_RTL_MODELS = $(DFT_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv $(DFT_SRAMS)
DFT_RESET_OPTIONS = -timescale 1ns/1ps --threads $(DFT_THREADS) --top reset_x_tb
RESET_RTL_RUNS ?= mcf mcf-kept mcf_slice mcf_slice-kept

dft_reset_sources = $(if $(filter mcf_slice%,$(1)),$(DFT_SLICE_RTL) +define+RESET_SLICE,$(DFT_TOP_RTL)) \
                    $(if $(filter %-kept,$(1)),+define+RESET_KEPT_ZERO)

reset-x-rtl:
	@mkdir -p $(DFT_OUT)/rtl
	@failed=0; for run in $(RESET_RTL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(DFT_ROOT)/tools/dftsim.mk reset-x-rtl-$$run || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET X RTL PASS: $(words $(RESET_RTL_RUNS)) runs"; \
	else echo "RESET X RTL FAIL: $$failed of $(words $(RESET_RTL_RUNS)) runs"; exit 1; fi

reset-x-rtl-%:
	@mkdir -p $(DFT_OUT)/rtl
	$(call dft_check,$(DFT_OUT)/rtl/reset_$*.log,RESET X,\
	  $(POPPY) sim $(DFT_RESET_OPTIONS) $(DFT_RTL_MODELS) $(call dft_reset_sources,$*) $(DFT_ROOT)/tb/reset_x_tb.sv)

# Gate level starts from X at every flop and latch of the kit's models.
RESET_NETLIST_RUNS ?= mcf mcf-kept

reset-x-netlist: $(DFT_CELLS) $(SLICE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(DFT_OUT)/netlist
	@failed=0; for run in $(RESET_NETLIST_RUNS); do \
	  $(MAKE) --no-print-directory -f $(DFT_ROOT)/tools/dftsim.mk reset-x-netlist-$$run || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET X NETLIST PASS: $(words $(RESET_NETLIST_RUNS)) runs"; \
	else echo "RESET X NETLIST FAIL: $$failed of $(words $(RESET_NETLIST_RUNS)) runs"; exit 1; fi

reset-x-netlist-%:
	@mkdir -p $(DFT_OUT)/netlist
	$(call dft_check,$(DFT_OUT)/netlist/reset_$*.log,RESET X,\
	  $(POPPY) sim $(DFT_RESET_OPTIONS) -nospecify +define+RESET_NETLIST $(if $(filter %-kept,$*),+define+RESET_KEPT_ZERO) \
	    $(DFT_GATE_FILES) $(SLICE_NETLIST) $(TOP_NETLIST) $(DFT_ROOT)/tb/reset_x_tb.sv)

# SELF TEST
# Every case under tests/cases/checks/dft_* names a check, a netlist edit or an RTL patch, and a
# line that the failing run must print. The check runs on the bad input in a folder of its own
# and must fail there.
DFT_CASES := $(sort $(wildcard $(DFT_ROOT)/tests/cases/checks/dft_*/case))

dftsim-selftest: $(DFT_CELLS) $(SLICE_NETLIST) $(TOP_NETLIST)
	@failed=0; for case in $(DFT_CASES); do \
	  folder=$$(dirname $$case); name=$$(basename $$folder); out=$(DFT_BUILD)/selftest/$$name; \
	  check=$$(sed -n 's/^check //p' $$case); expect=$$(sed -n 's/^expect //p' $$case); \
	  rm -rf $$out; mkdir -p $$out; overrides="DFT_OUT=$$out"; \
	  if [ -z "$$check" ] || [ -z "$$expect" ]; then \
	    echo "dftsim-selftest: $$name: the case names no check or no expected line"; failed=$$((failed + 1)); continue; \
	  elif [ -f $$folder/rtl.patch ]; then \
	    cp -r $(RTL_DIR) $$out/rtl && patch -s -p1 -d $$out < $$folder/rtl.patch > $$out/patch.log 2>&1 \
	      || { echo "dftsim-selftest: $$name: the patch does not apply"; failed=$$((failed + 1)); continue; }; \
	    overrides="$$overrides RTL_DIR=$$out/rtl RESET_RTL_RUNS=mcf_slice-kept\ mcf_slice"; \
	  elif grep -qE "^(rewire|tie|connect|float) " $$case; then \
	    level=$$(sed -n 's/^netlist //p' $$case); \
	    [ -n "$$level" ] || case $$check in *slice) level=mcf_slice;; *) level=mcf;; esac; \
	    if [ $$level = mcf_slice ]; then source=$(SLICE_NETLIST); else source=$(TOP_NETLIST); fi; \
	    $(PYTHON) $(DFT_ROOT)/scripts/dft_edit.py $$case $$source $$out/$$level.v > $$out/edit.log 2>&1 \
	      || { cat $$out/edit.log; failed=$$((failed + 1)); continue; }; \
	    if [ $$level = mcf_slice ]; then overrides="$$overrides SLICE_NETLIST=$$out/$$level.v"; \
	    else overrides="$$overrides TOP_NETLIST=$$out/$$level.v"; fi; \
	  else \
	    echo "dftsim-selftest: $$name: the case holds no patch and no edit"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if eval $(MAKE) --no-print-directory -f $(DFT_ROOT)/tools/dftsim.mk $$check $$overrides > $$out/run.log 2>&1; then \
	    echo "dftsim-selftest: $$name: $$check passed on the bad input"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" $$out/run.log; then \
	    echo "dftsim-selftest: $$name: $$check failed without '$$expect'"; tail -5 $$out/run.log; failed=$$((failed + 1)); \
	  else \
	    echo "dftsim-selftest: $$name: $$check failed as required: $$(grep -F -- "$$expect" $$out/run.log | head -1)"; \
	  fi; \
	done; \
	if [ $(words $(DFT_CASES)) -eq 0 ]; then echo "DFTSIM SELFTEST FAIL: no cases"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then echo "DFTSIM SELFTEST PASS: $(words $(DFT_CASES)) bad inputs caught"; \
	else echo "DFTSIM SELFTEST FAIL: $$failed of $(words $(DFT_CASES)) bad inputs"; exit 1; fi

MCF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(MCF_ROOT)/build/flow
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include $(MCF_ROOT)/tools/flow.mk

RTL_SOURCES ?= $(filter %_pkg.sv,$(sort $(wildcard $(MCF_ROOT)/rtl/*.sv))) \
               $(filter-out %_pkg.sv,$(sort $(wildcard $(MCF_ROOT)/rtl/*.sv)))
SLICE_RTL ?= $(filter-out %/mcf.sv,$(RTL_SOURCES))
TOP_RTL ?= $(RTL_SOURCES)

SLICE_BUILD := $(FLOW_BUILD)/mcf_slice
TOP_BUILD := $(FLOW_BUILD)/mcf
SLICE_VIEWS := $(SLICE_BUILD)/abstract

# $(call stale,FILE,INPUTS) removes FILE when an input is newer, so the stock flow redoes that stage.
define stale
	@for input in $(2); do \
	  if [ -e $(1) ] && [ $$input -nt $(1) ]; then echo "flow: $$input changed, redoing $(notdir $(1))"; rm -f $(1); break; fi; \
	done
endef

# $(call orfs,LEVEL,TARGET) runs the stock flow for a level in its build folder.
define orfs
	cd $(FLOW_BUILD)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(MCF_ROOT)/flow/$(1)/config.mk WORK_HOME=. NUM_CORES=8 \
	  MCF_ROOT=$(MCF_ROOT) MCF_FLOORPLAN=$(FLOW_BUILD)/$(1)/floorplan MCF_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v \
	  MCF_SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(call orfs_tools,$(FLOW_BUILD)/$(1)/synth/$(1).v) \
	  -o results/asap7/$(1)/base/1_2_yosys.v \
	  -o results/asap7/$(1)/base/1_2_yosys.sdc \
	  $(2)
endef

# $(call level,LEVEL,NAME,PDN) gives a level its floorplan, placement and report targets: NAME-floorplan,
# NAME-place and NAME-reports. Each restarts the stock flow at the first stage whose own inputs changed.
define level
$(1)_BUILD := $(FLOW_BUILD)/$(1)
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_FLOORPLAN := $(FLOW_BUILD)/$(1)/floorplan

.PHONY: $(2)-floorplan $(2)-place $(2)-reports

$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_BUILD)/synth/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@
	cp $(MCF_ROOT)/constraints/$(1).sdc $$(@D)/1_2_yosys.sdc
	rm -f $$(@D)/1_synth.odb

$(2)-floorplan: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_FLOORPLAN)/floorplan.json
	$$(call stale,$$($(1)_RESULTS)/2_1_floorplan.odb,$(MCF_ROOT)/flow/$(1)/config.mk $$($(1)_FLOORPLAN)/floorplan.mk \
	  $$($(1)_FLOORPLAN)/pins.tcl $(MCF_ROOT)/flow/scan_swap.tcl $(MCF_ROOT)/constraints/$(1).sdc)
	$$(call stale,$$($(1)_RESULTS)/2_2_floorplan_macro.odb,$$($(1)_FLOORPLAN)/macros.tcl)
	$$(call stale,$$($(1)_RESULTS)/2_4_floorplan_pdn.odb,$(MCF_ROOT)/flow/$(3))
	$$(call orfs,$(1),floorplan)

$(2)-place: $(2)-floorplan
	$$(call stale,$$($(1)_RESULTS)/3_3_place_gp.odb,$(MCF_ROOT)/flow/scan_stitch.tcl)
	$$(call orfs,$(1),place)
	$$(MAKE) --no-print-directory -f $(MCF_ROOT)/flow/flow.mk $(2)-reports

$(2)-reports: $$($(1)_BUILD)/place/$(1).def

$$($(1)_BUILD)/place/$(1).def: $$($(1)_RESULTS)/3_place.odb $(MCF_ROOT)/flow/place_report.tcl
	mkdir -p $$(@D)
	cd $$(@D) && MCF_ROOT=$(MCF_ROOT) DESIGN=$(1) RESULTS=$$($(1)_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  BLOCK_LIBS="$$(BLOCK_LIBS)" $$(pnr_run) -threads 8 $(MCF_ROOT)/flow/place_report.tcl > place_report.log 2>&1 \
	  || (tail -20 place_report.log; false)
	$(PYTHON) $(MCF_ROOT)/scripts/check_layout.py $(1) --plan $$($(1)_FLOORPLAN)/floorplan.json --def $$@ \
	  > $$(@D)/check_layout.log || (grep -v "^pass" $$(@D)/check_layout.log; false)
	tail -1 $$(@D)/check_layout.log
endef

# SLICE
.PHONY: slice-synth slice-abstract
slice-synth: $(SLICE_BUILD)/synth/mcf_slice.v

$(SLICE_BUILD)/synth/mcf_slice.v: $(SLICE_RTL) $(MCF_ROOT)/tools/synth.tcl $(MCF_ROOT)/constraints/mcf_slice.sdc
	$(call synthesize,mcf_slice,$(MCF_ROOT)/constraints/mcf_slice.sdc,$(SLICE_RTL))

$(SLICE_BUILD)/floorplan/floorplan.json: $(SLICE_BUILD)/synth/mcf_slice.v $(MCF_ROOT)/flow/floorplan.py
	$(PYTHON) $(MCF_ROOT)/flow/floorplan.py mcf_slice --cells $(SLICE_BUILD)/synth/cells.rpt --out $(@D)

$(eval $(call level,mcf_slice,slice,pdn_slice.tcl))

# Views are written one corner a session, since with several corners loaded every view gets the slow clock-to-output.
slice-abstract: $(SLICE_VIEWS)/mcf_slice.lef

$(SLICE_VIEWS)/mcf_slice.lef: $(mcf_slice_RESULTS)/3_place.odb $(MCF_ROOT)/flow/abstract.tcl $(MCF_ROOT)/constraints/mcf_slice.sdc
	mkdir -p $(@D)
	for corner in ff tt ss; do \
	  cd $(@D) && VIEW_CORNER=$$corner MCF_ROOT=$(MCF_ROOT) RESULTS=$(mcf_slice_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(pnr_run) $(MCF_ROOT)/flow/abstract.tcl > abstract_$$corner.log 2>&1 || (tail -20 abstract_$$corner.log; exit 1); \
	done

.PHONY: slice-equivalence
slice-equivalence: $(mcf_slice_RESULTS)/3_place.odb
	$(call equivalence,mcf_slice,$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib,clk)

# TOP
.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth/mcf.v

$(TOP_BUILD)/synth/mcf.v $(TOP_BUILD)/place/mcf.def: export BLOCKS = mcf_slice
$(TOP_BUILD)/synth/mcf.v $(TOP_BUILD)/place/mcf.def: export BLOCK_LIBS = $(SLICE_VIEWS)/mcf_slice_ss.lib
$(TOP_BUILD)/synth/mcf.v $(TOP_BUILD)/place/mcf.def: export BLOCK_LEFS = $(SLICE_VIEWS)/mcf_slice.lef
$(TOP_BUILD)/synth/mcf.v: $(TOP_RTL) $(MCF_ROOT)/tools/synth.tcl $(MCF_ROOT)/constraints/mcf.sdc $(SLICE_VIEWS)/mcf_slice.lef
	$(call synthesize,mcf,$(MCF_ROOT)/constraints/mcf.sdc,$(TOP_RTL))

$(TOP_BUILD)/floorplan/floorplan.json: $(SLICE_VIEWS)/mcf_slice.lef $(MCF_ROOT)/flow/floorplan.py
	$(PYTHON) $(MCF_ROOT)/flow/floorplan.py mcf --slice-lef $< --out $(@D)

$(eval $(call level,mcf,top,pdn_top.tcl))

top-floorplan: $(SLICE_VIEWS)/mcf_slice.lef

# The slices are compared at their pins, and the two clocks' crossings are left to the constraints.
.PHONY: top-equivalence
top-equivalence: $(mcf_RESULTS)/3_place.odb
	$(call equivalence,mcf,$(SLICE_VIEWS)/mcf_slice_ss.lib,clk$(comma) reg_clk,"control_rule: off")

# Feed points of the supplies at the bumps, for the power settings of sign-off.
top-reports: $(TOP_BUILD)/place/power_sources.toml

$(TOP_BUILD)/place/power_sources.toml: $(mcf_RESULTS)/2_floorplan.odb $(MCF_ROOT)/flow/power_sources.tcl
	mkdir -p $(@D)
	RESULTS=$(mcf_RESULTS) BUMPS=$(TOP_BUILD)/floorplan/bumps.tcl SOURCES=$@ $(pnr_run) $(MCF_ROOT)/flow/power_sources.tcl \
	  > $(@D)/power_sources.log 2>&1 || (tail -20 $(@D)/power_sources.log; false)

# PICTURES
IMAGES ?= $(MCF_ROOT)/doc/images

.PHONY: images
images: $(IMAGES)/mcf_slice_placed.png $(IMAGES)/mcf_placed.png

$(IMAGES)/mcf_slice_placed.png: $(SLICE_BUILD)/place/mcf_slice.def $(MCF_ROOT)/flow/images.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef" \
	  openroad -exit -no_init $(MCF_ROOT)/flow/images.tcl > $(SLICE_BUILD)/place/images.log 2>&1

$(IMAGES)/mcf_placed.png: $(TOP_BUILD)/place/mcf.def $(MCF_ROOT)/flow/images.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ MACRO_LEFS="$(SLICE_VIEWS)/mcf_slice.lef" \
	  openroad -exit -no_init $(MCF_ROOT)/flow/images.tcl > $(TOP_BUILD)/place/images.log 2>&1

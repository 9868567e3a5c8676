MCF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(MCF_ROOT)/build/flow
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8

# SPEED GRADES
# GRADE names a speed grade (1100 for 1.1 GHz) or a derivative (compact); empty, the flow builds the
# released 1.0 levels. A grade builds both levels in a build folder of its own (FLOW_BUILD), from its
# own config.mk and SDC, flow/LEVEL_GRADE/config.mk and constraints/LEVEL_GRADE.sdc, which reads the
# level's 1.0 SDC. Without a grade every stage reads exactly the files that it read before.
GRADE ?=
G := $(if $(GRADE),_$(GRADE))
FLOW_MAKE = $(MAKE) --no-print-directory -f $(MCF_ROOT)/flow/flow.mk GRADE=$(GRADE)

include $(MCF_ROOT)/tools/flow.mk

# The slice's RTL folder: rtl/ for every release up to 1.4, the patched copy for the low-power die.
SLICE_RTL_DIR ?= $(MCF_ROOT)/rtl
RTL_SOURCES ?= $(filter %_pkg.sv,$(sort $(wildcard $(SLICE_RTL_DIR)/*.sv))) \
               $(filter-out %_pkg.sv,$(sort $(wildcard $(SLICE_RTL_DIR)/*.sv)))
SLICE_RTL ?= $(filter-out %/mcf.sv,$(RTL_SOURCES))
# The top's RTL folder: rtl/ for 1.0, the patched copy of the 1.1 function for the grade.
TOP_RTL_DIR ?= $(MCF_ROOT)/rtl
TOP_RTL ?= $(filter %_pkg.sv,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv))) \
           $(filter-out %_pkg.sv,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv)))

SLICE_BUILD := $(FLOW_BUILD)/mcf_slice
TOP_BUILD := $(FLOW_BUILD)/mcf
SLICE_VIEWS := $(SLICE_BUILD)/abstract
SLICE_VIEW_FILES := $(SLICE_VIEWS)/mcf_slice.lef $(SLICE_VIEWS)/mcf_slice_ss.lib $(SLICE_VIEWS)/mcf_slice_tt.lib \
                    $(SLICE_VIEWS)/mcf_slice_ff.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# STAGES
# A stage runs again only when the content of what it reads has changed: its stamp holds a digest
# of its input files, of its own sections of the level's config.mk and of the stamp of the stage
# before it. Dates don't count, so a fresh checkout over a kept build/ redoes nothing.
STAMP = $(PYTHON) $(MCF_ROOT)/flow/stamp.py

# $(call stage,LEVEL,NAME,STAGE,AFTER,CHAIN,INPUTS,SECTIONS,OUTPUTS,SETTINGS) gives NAME-STAGE, which
# runs do-NAME-STAGE when its digest changed; SETTINGS are words that the tools get on their command line. The stamp is written on a line of its own after the step,
# so make -n never marks a stage done.
define stage
.PHONY: $(2)-$(3) run-$(2)-$(3) do-$(2)-$(3)
$(2)-$(3): $(addprefix $(2)-,$(4))
	@if $$(STAMP) check $(FLOW_BUILD)/$(1)/stamps/$(3) --files $(if $(5),$(FLOW_BUILD)/$(1)/stamps/$(5)) $(6) \
	    --sections $(if $(strip $(7)),$(MCF_ROOT)/flow/$(1)$(G)/config.mk:$(strip $(7))) --outputs $(8) \
	    $(if $(strip $(9)),"--text=$(strip $(9))"); then \
	  echo "flow: $(1) $(3) unchanged"; \
	else \
	  $$(FLOW_MAKE) run-$(2)-$(3); \
	fi

run-$(2)-$(3):
	@echo "flow: $(1) $(3) runs"
	@date +%s > $(FLOW_BUILD)/$(1)/stamps/$(3).start
	$$(FLOW_MAKE) do-$(2)-$(3)
	@$$(STAMP) commit $(FLOW_BUILD)/$(1)/stamps/$(3)
	@elapsed=$$$$(( $$$$(date +%s) - $$$$(cat $(FLOW_BUILD)/$(1)/stamps/$(3).start) )); \
	  echo "$(3) $$$$elapsed s" >> $(FLOW_BUILD)/$(1)/stage_times.log; echo "flow: $(1) $(3) took $$$$elapsed s"
endef

# $(call orfs,LEVEL,STAGE,TARGETS) runs steps of the stock flow for a level in its build folder.
define orfs
	cd $(FLOW_BUILD)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(MCF_ROOT)/flow/$(1)$(G)/config.mk WORK_HOME=. NUM_CORES=$(NUM_CORES) \
	  MCF_ROOT=$(MCF_ROOT) MCF_FLOORPLAN=$(FLOW_BUILD)/$(1)/floorplan MCF_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v \
	  MCF_SLICE_VIEWS=$(SLICE_VIEWS) MCF_SLICE_GDS=$(slice_RESULTS)/6_final.gds \
	  FIGURES_DIR=$(FLOW_BUILD)/$(1)/figures FIGURES_STAGE=$(2) MCF_REPORTS=$(FLOW_BUILD)/$(1)/final \
	  $(call orfs_tools,$(FLOW_BUILD)/$(1)/synth/$(1).v) \
	  $(3)
endef

# $(call level,LEVEL,NAME) gives a level the stages from the floorplan to the GDS.
define level
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(2)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_PLAN := $(addprefix $(FLOW_BUILD)/$(1)/floorplan/,floorplan.mk macros.tcl pins.tcl)

$(call stage,$(1),$(2),floorplan,synth plan,synth,$$($(1)_PLAN) $(MCF_ROOT)/constraints/$(1).sdc $(call grade_sdc,$(1)) \
  $(MCF_ROOT)/flow/scan_swap.tcl $(MCF_ROOT)/flow/$($(1)_PDN) $(MCF_ROOT)/flow/wire_rc.tcl $(MCF_ROOT)/flow/route_layers.tcl \
  $(MCF_ROOT)/flow/supply_sites.tcl $(MCF_ROOT)/flow/slice_pins.tcl $(MCF_ROOT)/flow/slice_feed_check.tcl \
  $(floorplan_scripts_$(GRADE)) $$($(1)_BLOCK_VIEWS),\
  DESIGN$(comma)LIBRARIES$(comma)FLOORPLAN,$$($(1)_RESULTS)/2_floorplan.odb)
$(call stage,$(1),$(2),place,floorplan,floorplan,$(MCF_ROOT)/flow/scan_stitch.tcl $(MCF_ROOT)/flow/figures.tcl \
  $(MCF_ROOT)/flow/place_report.tcl $(place_hook) $(place_scripts_$(GRADE)),PLACEMENT,$$($(1)_RESULTS)/3_place.odb)
$(call stage,$(1),$(2),cts,place,place,$(MCF_ROOT)/flow/cts_detach.tcl $(MCF_ROOT)/flow/cts_repair.tcl \
  $(MCF_ROOT)/flow/scan_reorder.tcl $(tree_scripts_$(GRADE)),CLOCK_TREE,$$($(1)_RESULTS)/4_cts.odb,$(tree_args))
$(call stage,$(1),$(2),grt,cts,cts,$(route_hook),ROUTING,$$($(1)_RESULTS)/5_1_grt.odb)
$(call stage,$(1),$(2),droute,grt,grt,,ROUTING,$$($(1)_RESULTS)/5_3_fillcell.odb)
$(call stage,$(1),$(2),eco,droute,droute,$(MCF_ROOT)/flow/eco.tcl,ECO,$$($(1)_RESULTS)/5_route.odb)
$(call stage,$(1),$(2),final,eco,eco,$(MCF_ROOT)/flow/routed_report.tcl $(MCF_ROOT)/flow/macro_table.py,FINISHING,\
  $$($(1)_RESULTS)/6_final.def)
$(call stage,$(1),$(2),gds,final,final,$$($(1)_BLOCK_GDS) $(MCF_ROOT)/scripts/check_gds_merge.py,,\
  $$($(1)_RESULTS)/6_final.gds)

.PHONY: $(2)-route
$(2)-route: $(2)-eco

# A grade's SDC is sourced where it stands, not copied, since it reads the 1.0 SDC beside it.
do-$(2)-floorplan:
	mkdir -p $$($(1)_RESULTS)
	cp $(FLOW_BUILD)/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	$(if $(G),echo "source $(MCF_ROOT)/constraints/$(1)$(G).sdc" >,cp $(MCF_ROOT)/constraints/$(1).sdc) \
	  $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1),floorplan,do-1_synth do-floorplan)

do-$(2)-place:
	$$(call orfs,$(1),place,do-place)
	mkdir -p $(FLOW_BUILD)/$(1)/place
	cd $(FLOW_BUILD)/$(1)/place && MCF_ROOT=$(MCF_ROOT) DESIGN=$(1) PLACE_SDC=$(MCF_ROOT)/constraints/$(1)$(G).func.sdc RESULTS=$$($(1)_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  BLOCK_LIBS="$$($(1)_BLOCK_LIBS_SS)" $$(pnr_run) -threads $(NUM_CORES) $(MCF_ROOT)/flow/place_report.tcl \
	  > place_report.log 2>&1 || (tail -20 place_report.log; false)
	$(PYTHON) $(MCF_ROOT)/scripts/check_layout.py $(1) --plan $(FLOW_BUILD)/$(1)/floorplan/floorplan.json \
	  --def $(FLOW_BUILD)/$(1)/place/$(1).def > $(FLOW_BUILD)/$(1)/place/check_layout.log \
	  || (grep -v "^pass" $(FLOW_BUILD)/$(1)/place/check_layout.log; false)
	tail -1 $(FLOW_BUILD)/$(1)/place/check_layout.log

do-$(2)-cts:
	$$(call orfs,$(1),cts,do-cts)

do-$(2)-grt:
	$$(call orfs,$(1),grt,do-5_1_grt)
	grep -h "GRT-9010\|GRT-9011\|GRT-0018" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/5_1_grt.log | tail -3 \
	  | tee -a $(FLOW_BUILD)/$(1)/figures/grt.txt

do-$(2)-droute:
	$$(call orfs,$(1),droute,do-5_2_route do-5_3_fillcell)

do-$(2)-eco:
	$$(call orfs,$(1),eco,run RUN_SCRIPT=$(MCF_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) > /dev/null \
	  || (tail -30 $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/5_4_eco.log; false)
	grep "^eco:" $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/5_4_eco.log

do-$(2)-final:
	$$(call orfs,$(1),final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$$(call orfs,$(1),final,run RUN_SCRIPT=$(MCF_ROOT)/flow/routed_report.tcl RUN_LOG_NAME_STEM=6_routed_report) \
	  > /dev/null || (tail -30 $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/6_routed_report.log; false)
	$(PYTHON) $(MCF_ROOT)/flow/macro_table.py $$($(1)_RESULTS)/6_final.def > $(FLOW_BUILD)/$(1)/macros.csv
	cat $(FLOW_BUILD)/$(1)/figures/final.txt

do-$(2)-gds:
	$$(call orfs,$(1),gds,do-gds)
	$(if $($(1)_BLOCK_GDS),$(PYTHON) $(MCF_ROOT)/scripts/check_gds_merge.py $$($(1)_RESULTS)/6_final.gds $($(1)_BLOCK_GDS))
endef
comma := ,
# Hooks of the compact derivative's floorplan, which the stage reads beside the common ones.
floorplan_scripts_compact = $(MCF_ROOT)/flow/pdn_post_compact.tcl $(MCF_ROOT)/flow/pdn_macro_vias.tcl
# Hooks of the compact derivative's placement, which the stage reads beside the common ones.
place_scripts_compact = $(MCF_ROOT)/flow/global_place_compact.tcl $(MCF_ROOT)/flow/halos_rows.tcl \
  $(MCF_ROOT)/flow/global_place_spares.tcl $(MCF_ROOT)/flow/spares.tcl
tree_scripts_compact = $(MCF_ROOT)/flow/cts_compact.tcl $(MCF_ROOT)/flow/halos_soft.tcl
# The low-power die keeps the compact hooks, and its tree hooks hang the macro clock gates on the tree.
floorplan_scripts_lp = $(floorplan_scripts_compact)
place_scripts_lp = $(place_scripts_compact)
tree_scripts_lp = $(MCF_ROOT)/flow/cts_gates.tcl $(MCF_ROOT)/flow/cts_gates_repair.tcl $(MCF_ROOT)/flow/halos_soft.tcl
# $(call grade_sdc,LEVEL) are a grade's own SDC files, which the stages read beside the 1.0 one.
grade_sdc = $(if $(G),$(sort $(wildcard $(MCF_ROOT)/constraints/$(1)$(G).*sdc)))

# SLICE
.PHONY: slice-plan
mcf_slice_PDN := pdn_slice.tcl

$(eval $(call stage,mcf_slice,slice,synth,,,$(SLICE_RTL) $(MCF_ROOT)/tools/synth.tcl $(MCF_ROOT)/constraints/mcf_slice.sdc \
  $(call grade_sdc,mcf_slice),,\
  $(SLICE_BUILD)/synth/mcf_slice.v))

do-slice-synth:
	mkdir -p $(SLICE_BUILD)/synth
	$(call synthesize,mcf_slice,$(MCF_ROOT)/constraints/mcf_slice$(G).sdc,$(SLICE_RTL),$(SLICE_BUILD)/synth)

# The plan writes only the files whose content changes, and the floorplan stage compares those.
# A speed grade keeps the 1.0 outline: its plan is drawn from the 1.0 netlist's cell area (7,578.05 um2,
# synthesis of the 1.0 slice), which gives the 1.0 die, macro places and pins whatever the grade's
# netlist adds. The [frozen] check of the grade's sign-off compares outline and pins with 1.0's.
# The compact derivative starts at 62% from its own netlist. Its core reaches the die's west and east
# edges, and its width plus a channel spans whole pitches of the top's M7 straps. The south margin keeps
# the macros on the M4 track grid, and the north one keeps the rails off the pin edge.
SLICE_1P0_CELL_AREA := 7578.05
slice_plan_1100 = --cell-area $(SLICE_1P0_CELL_AREA)
slice_plan_compact = --cells $(SLICE_BUILD)/synth/cells.rpt --utilization 0.62 --strap-pitch 10.8 --hard-halos \
  --margins 0 2.16 0 0.54
# The low-power die is planned from the compact slice's cell area, so it keeps that outline and
# those macro places whatever its gates and enables add.
slice_plan_lp = --cell-area $(SLICE_1P0_CELL_AREA) --utilization 0.62 --strap-pitch 10.8 --hard-halos \
  --margins 0 2.16 0 0.54
slice_plan_area = $(if $(G),$(slice_plan_$(GRADE)),--cells $(SLICE_BUILD)/synth/cells.rpt)

slice-plan: slice-synth
	$(PYTHON) $(MCF_ROOT)/flow/floorplan.py mcf_slice $(slice_plan_area) --out $(SLICE_BUILD)/floorplan

$(eval $(call level,mcf_slice,slice))

# Views are written one corner a session, since with several corners loaded every view gets the slow
# clock-to-output. They come from the routed layout and its extracted parasitics.
$(eval $(call stage,mcf_slice,slice,views,final,final,$(MCF_ROOT)/flow/abstract.tcl $(MCF_ROOT)/constraints/mcf_slice.sdc $(call grade_sdc,mcf_slice),,\
  $(SLICE_VIEW_FILES)))

do-slice-views:
	mkdir -p $(SLICE_VIEWS)
	for corner in ss tt ff; do \
	  cd $(SLICE_VIEWS) && VIEW_CORNER=$$corner VIEW_SDC=$(MCF_ROOT)/constraints/mcf_slice$(G).sdc RESULTS=$(mcf_slice_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(pnr_run) $(MCF_ROOT)/flow/abstract.tcl > abstract_$$corner.log 2>&1 || (tail -20 abstract_$$corner.log; exit 1); \
	done
	grep -h "^view" $(SLICE_VIEWS)/abstract_*.log

SLICE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

.PHONY: slice-equivalence
slice-equivalence: slice-place
	$(call equivalence,mcf_slice,$(SLICE_MACRO_LIBS),clk,,3_place.odb,eqcheck)

# The routed netlists are proved the same way, after the ECO stage.
.PHONY: slice-equivalence-routed top-equivalence-routed
slice-equivalence-routed: slice-final
	$(call equivalence,mcf_slice,$(SLICE_MACRO_LIBS),clk,,6_final.odb,eqcheck-routed)

top-equivalence-routed: top-final
	$(call equivalence,mcf,$(SLICE_VIEWS)/mcf_slice_ss.lib,clk$(comma) reg_clk,"control_rule: off",6_final.odb,eqcheck-routed)

# TOP
.PHONY: top-plan
mcf_PDN := pdn_top.tcl
mcf_BLOCK_VIEWS := $(SLICE_VIEW_FILES)
mcf_BLOCK_LIBS_SS := $(SLICE_VIEWS)/mcf_slice_ss.lib
mcf_BLOCK_LIBS_FF := $(SLICE_VIEWS)/mcf_slice_ff.lib
mcf_BLOCK_LEFS := $(SLICE_VIEWS)/mcf_slice.lef
mcf_BLOCK_GDS := $(SLICE_BUILD)/results/asap7/mcf_slice/base/6_final.gds

$(eval $(call stage,mcf,top,synth,,,$(TOP_RTL) $(MCF_ROOT)/tools/synth.tcl $(MCF_ROOT)/constraints/mcf.sdc $(call grade_sdc,mcf) \
  $(mcf_BLOCK_LEFS) $(mcf_BLOCK_LIBS_SS),,$(TOP_BUILD)/synth/mcf.v))
top-synth: slice-views

do-top-synth: export BLOCKS = mcf_slice
do-top-synth: export BLOCK_LIBS = $(mcf_BLOCK_LIBS_SS)
do-top-synth: export BLOCK_LEFS = $(mcf_BLOCK_LEFS)
do-top-synth:
	mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,mcf,$(MCF_ROOT)/constraints/mcf$(G).sdc,$(TOP_RTL),$(TOP_BUILD)/synth)

top-plan: slice-views
	$(PYTHON) $(MCF_ROOT)/flow/floorplan.py mcf --slice-lef $(SLICE_VIEWS)/mcf_slice.lef --out $(TOP_BUILD)/floorplan

$(eval $(call level,mcf,top))
top-gds: slice-gds

# The slices are compared at their pins, and the two clocks' crossings are left to the constraints.
.PHONY: top-equivalence
top-equivalence: top-place
	$(call equivalence,mcf,$(SLICE_VIEWS)/mcf_slice_ss.lib,clk$(comma) reg_clk,"control_rule: off",3_place.odb,eqcheck)

# Feed points of the supplies at the bumps, for the power settings of sign-off.
.PHONY: top-sources
top-sources: top-floorplan
	RESULTS=$(mcf_RESULTS) BUMPS=$(TOP_BUILD)/floorplan/bumps.tcl SOURCES=$(TOP_BUILD)/place/power_sources.toml \
	  $(pnr_run) $(MCF_ROOT)/flow/power_sources.tcl > $(TOP_BUILD)/power_sources.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/power_sources.log; false)

# PICTURES
IMAGES ?= $(MCF_ROOT)/doc/images

# $(call picture,DEF,IMAGE,LEFS,LOG,ROUTED) draws a layout with OpenROAD.
define picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) IMAGE=$(IMAGES)/$(2) MACRO_LEFS="$(3)" \
	  $(if $(5),ROUTED=1) openroad -exit -no_init $(MCF_ROOT)/flow/images.tcl > $(4) 2>&1 || (tail -5 $(4); false)
endef

.PHONY: images
images: slice-final top-final
	mkdir -p $(IMAGES)
	$(call picture,$(SLICE_BUILD)/place/mcf_slice.def,mcf_slice_placed.png,$(SRAM_LEFS),$(SLICE_BUILD)/place/images.log)
	$(call picture,$(TOP_BUILD)/place/mcf.def,mcf_placed.png,$(SLICE_VIEWS)/mcf_slice.lef,$(TOP_BUILD)/place/images.log)
	$(call picture,$(mcf_slice_RESULTS)/6_final.def,mcf_slice_routed.png,$(SRAM_LEFS),$(SLICE_BUILD)/images.log,routed)
	$(call picture,$(mcf_RESULTS)/6_final.def,mcf_routed.png,$(SLICE_VIEWS)/mcf_slice.lef,$(TOP_BUILD)/images.log,routed)

include $(MCF_ROOT)/flow/eco.mk
include $(MCF_ROOT)/flow/eco2.mk
include $(MCF_ROOT)/flow/signoff.mk

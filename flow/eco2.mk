# METAL-ONLY ECO OF THE COMPACT TOP
# Release 1.4 changes the register interface of the compact top (the framing-error clear and the
# function revision in ID) in metal and vias alone, from the top's spare cells, on the routed 1.3
# database. The RTL and bench of 1.0 to 1.3 stay as released: the patches of the register-port ECO
# and then those in eco/mcf_eco2 are applied to a copy of their own.
ECO2_NAME := mcf_eco2
ECO2_PATCHES := $(MCF_ROOT)/eco/$(ECO2_NAME)
ECO2_BUILD := $(MCF_ROOT)/build/eco/$(ECO2_NAME)
ECO2_SOURCES := $(ECO2_BUILD)/src
ECO2_RTL = $(filter %_pkg.sv,$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv))) \
           $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.sv)))

.PHONY: eco2-sources

# The copy is made anew each time, and a patch that does not apply exactly stops the build.
eco2-sources:
	rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES)
	cp -r $(MCF_ROOT)/rtl $(MCF_ROOT)/tb $(ECO2_SOURCES)/
	cd $(ECO2_SOURCES) && for patch in $(ECO_PATCHES)/*.patch $(wildcard $(ECO2_PATCHES)/*.patch); do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 --quiet < $$patch || exit 1; \
	done

# SYNTHESIS OF THE PATCHED RTL
# The compact top's script and constraints, so registers keep their names. The netlist is the
# reference of the routed netlist's equivalence and gives the cone script its changed inputs.
ECO2_SYNTH := $(ECO2_BUILD)/synth

$(eval $(call stage,mcf,top,eco2-synth,,,$(TOP_RTL) $(ECO2_PATCHES)/rtl.patch $(MCF_ROOT)/tools/synth.tcl \
  $(MCF_ROOT)/constraints/mcf.sdc $(call grade_sdc,mcf) $(mcf_BLOCK_LEFS) $(mcf_BLOCK_LIBS_SS),,$(ECO2_SYNTH)/mcf.v))
top-eco2-synth: slice-views eco2-sources

do-top-eco2-synth: export BLOCKS = mcf_slice
do-top-eco2-synth: export BLOCK_LIBS = $(mcf_BLOCK_LIBS_SS)
do-top-eco2-synth: export BLOCK_LEFS = $(mcf_BLOCK_LEFS)
do-top-eco2-synth:
	mkdir -p $(ECO2_SYNTH)
	$(call synthesize,mcf,$(MCF_ROOT)/constraints/mcf$(G).sdc,$(ECO2_RTL),$(ECO2_SYNTH))

# CONES AND SPARES
# The cone script finds the register inputs whose next state differs between the two netlists. The
# patch in eco/mcf_eco2/gates.txt builds those inputs from spare kinds, and the spare script maps
# each of its gates onto the nearest free spare of that kind, and stops unless the patch rewires
# exactly the inputs that the cone script found.
ECO2_VARIANT := eco2
ECO2_RESULTS := $(TOP_BUILD)/results/asap7/mcf/$(ECO2_VARIANT)
ECO2_LOGS := $(TOP_BUILD)/logs/asap7/mcf/$(ECO2_VARIANT)
ECO2_CONES := $(ECO2_BUILD)/cones
ECO2_EDITS := $(ECO2_BUILD)/spares/edits.tcl

$(eval $(call stage,mcf,top,eco2-cones,eco2-synth final,eco2-synth,$(MCF_ROOT)/flow/eco_cones.py \
  $(TOP_BUILD)/synth/mcf.v $(mcf_RESULTS)/6_final.def,,$(ECO2_CONES)/summary.json))

do-top-eco2-cones:
	mkdir -p $(ECO2_CONES)
	$(PYTHON) $(MCF_ROOT)/flow/eco_cones.py --before $(TOP_BUILD)/synth/mcf.v --after $(ECO2_SYNTH)/mcf.v \
	  --routed $(mcf_RESULTS)/6_final.def --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO2_VARIANT) \
	  --tcl $(ECO2_CONES)/cones.tcl --summary $(ECO2_CONES)/summary.json

$(eval $(call stage,mcf,top,eco2-spares,eco2-cones,eco2-cones,$(MCF_ROOT)/flow/eco_spares.py \
  $(ECO2_PATCHES)/gates.txt $(mcf_RESULTS)/6_final.v,,$(ECO2_EDITS)))

do-top-eco2-spares:
	mkdir -p $(dir $(ECO2_EDITS))
	$(PYTHON) $(MCF_ROOT)/flow/eco_spares.py --gates $(ECO2_PATCHES)/gates.txt --netlist $(mcf_RESULTS)/6_final.v \
	  --def $(mcf_RESULTS)/6_final.def --changed $(ECO2_CONES)/summary.json --prefix $(ECO2_VARIANT) \
	  --tcl $(ECO2_EDITS) --summary $(dir $(ECO2_EDITS))/summary.json | tee $(dir $(ECO2_EDITS))/spares.log

# LAYOUT
# The routed 1.3 top is copied into a flow variant of its own, rewired and routed there, and finished
# by the stock report and GDS steps. Fill is not placed again, since no cell moves.
# The ECO's wires stay on M1 to M5 and their vias, since the nets that it rewires run no higher.
ECO2_TOP_LAYER := M5
# Release 1.4 was routed with the clock nets free, and is built as released.
ECO2_HOLD_CLOCKS := 0

# $(call orfs_eco2,STAGE,TARGETS[,FOLDER]) runs the stock flow on the ECO's variant in the top's build
# folder, or in FOLDER with its figures and reports there too.
define orfs_eco2
	cd $(or $(3),$(TOP_BUILD)) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(MCF_ROOT)/flow/mcf$(G)/config.mk WORK_HOME=. FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(NUM_CORES) \
	  MCF_ROOT=$(MCF_ROOT) MCF_FLOORPLAN=$(TOP_BUILD)/floorplan MCF_NETLIST=$(TOP_BUILD)/synth/mcf.v \
	  MCF_SLICE_VIEWS=$(SLICE_VIEWS) MCF_SLICE_GDS=$(slice_RESULTS)/6_final.gds \
	  FIGURES_DIR=$(or $(3),$(ECO2_BUILD))/figures FIGURES_STAGE=$(1) MCF_REPORTS=$(or $(3),$(ECO2_BUILD))/final \
	  ECO_EDITS=$(ECO2_EDITS) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_HOLD_CLOCKS=$(ECO2_HOLD_CLOCKS) \
	  ECO_ROUTE_TCL=$(eco_route_hook) \
	  $(call orfs_tools,$(TOP_BUILD)/synth/mcf.v) \
	  $(2)
endef

$(eval $(call stage,mcf,top,eco2-layout,eco2-spares,eco2-spares,$(MCF_ROOT)/flow/eco_metal.tcl $(eco_route_hook) \
  $(MCF_ROOT)/flow/eco_clock_hold.tcl $(MCF_ROOT)/flow/eco_held_route.tcl $(mcf_RESULTS)/6_final.odb,,\
  $(ECO2_RESULTS)/6_1_fill.odb,ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_HOLD_CLOCKS=$(ECO2_HOLD_CLOCKS)))

do-top-eco2-layout:
	rm -rf $(ECO2_RESULTS) && mkdir -p $(ECO2_RESULTS) $(ECO2_BUILD)/figures
	cp $(mcf_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_eco_start.odb
	cp $(mcf_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_eco_start.sdc
	$(call orfs_eco2,eco,run RUN_SCRIPT=$(MCF_ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=5_5_eco_metal) \
	  > /dev/null || (tail -30 $(ECO2_LOGS)/5_5_eco_metal.log; false)
	grep "^eco: [0-9-]\|^eco: .*at ss" $(ECO2_LOGS)/5_5_eco_metal.log

$(eval $(call stage,mcf,top,eco2-final,eco2-layout,eco2-layout,$(MCF_ROOT)/flow/routed_report.tcl,,\
  $(ECO2_RESULTS)/6_final.def))

do-top-eco2-final:
	$(call orfs_eco2,final,do-6_final.sdc do-6_report)
	$(call orfs_eco2,final,run RUN_SCRIPT=$(MCF_ROOT)/flow/routed_report.tcl RUN_LOG_NAME_STEM=6_routed_report) \
	  > /dev/null || (tail -30 $(ECO2_LOGS)/6_routed_report.log; false)
	cat $(ECO2_BUILD)/figures/final.txt

$(eval $(call stage,mcf,top,eco2-gds,eco2-final,eco2-final,$(mcf_BLOCK_GDS) $(MCF_ROOT)/scripts/check_gds_merge.py,,\
  $(ECO2_RESULTS)/6_final.gds))

do-top-eco2-gds:
	$(call orfs_eco2,gds,do-gds)
	$(PYTHON) $(MCF_ROOT)/scripts/check_gds_merge.py $(ECO2_RESULTS)/6_final.gds $(mcf_BLOCK_GDS)

# CLOCK NETS HELD
# The route of the 1.4 stage again, with the clock nets held, in a build folder of its own from a copy
# of the routed start. The wire script stops if a clock net was rerouted, a wire changed on M6 to M9
# or V5 to V9, or a cell was added, removed or moved. The thread count is pinned, so the route repeats.
ECO2_HOLD_BUILD := $(MCF_ROOT)/build/eco-clock-hold
ECO2_HOLD_RESULTS := $(ECO2_HOLD_BUILD)/results/asap7/mcf/$(ECO2_VARIANT)
ECO2_HOLD_LOGS := $(ECO2_HOLD_BUILD)/logs/asap7/mcf/$(ECO2_VARIANT)
ECO2_HOLD_INPUTS = $(mcf_RESULTS)/6_final.odb $(mcf_RESULTS)/6_final.sdc $(mcf_RESULTS)/6_final.def $(ECO2_EDITS) \
  $(dir $(ECO2_EDITS))summary.json
ECO2_FROZEN := M6 M7 M8 M9 V5 V6 V7 V8 V9 Pad

.PHONY: eco2-clock-hold top-eco2-clock-hold
eco2-clock-hold:
	$(COMPACT_MAKE) top-eco2-clock-hold

top-eco2-clock-hold: override NUM_CORES = 8
top-eco2-clock-hold: ECO2_HOLD_CLOCKS = 1
top-eco2-clock-hold:
	@for file in $(ECO2_HOLD_INPUTS); do \
	  test -f $$file || { echo "eco2-clock-hold: no $$file, make eco2-layouts builds it"; exit 1; }; \
	done
	rm -rf $(ECO2_HOLD_BUILD) && mkdir -p $(ECO2_HOLD_RESULTS) $(ECO2_HOLD_BUILD)/start
	cp $(ECO2_HOLD_INPUTS) $(ECO2_HOLD_BUILD)/start/
	cp $(mcf_RESULTS)/6_final.odb $(ECO2_HOLD_RESULTS)/5_eco_start.odb
	cp $(mcf_RESULTS)/6_final.sdc $(ECO2_HOLD_RESULTS)/5_eco_start.sdc
	$(call orfs_eco2,eco,run RUN_SCRIPT=$(MCF_ROOT)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=5_5_eco_metal,$(ECO2_HOLD_BUILD)) \
	  > /dev/null || (tail -30 $(ECO2_HOLD_LOGS)/5_5_eco_metal.log; false)
	grep "^eco: [0-9-]\|^eco: .*at ss" $(ECO2_HOLD_LOGS)/5_5_eco_metal.log
	grep -q "^eco: 0 violations left by the router, 0 in" $(ECO2_HOLD_LOGS)/5_5_eco_metal.log \
	  || { echo "eco2-clock-hold: the held route is not clean"; exit 1; }
	$(PYTHON) $(MCF_ROOT)/scripts/eco_wires.py $(ECO2_HOLD_BUILD)/start/6_final.def $(ECO2_HOLD_RESULTS)/5_route.def \
	  --predicted $(ECO2_HOLD_BUILD)/start/summary.json --out $(ECO2_HOLD_BUILD)/wires.json \
	  --clocks-held --frozen $(ECO2_FROZEN)

# EQUIVALENCE
# The routed ECO netlist against the synthesized patched RTL, as the compact top is proved.
.PHONY: top-eco2-equivalence-routed
top-eco2-equivalence-routed: top-eco2-final
	$(call equivalence,mcf,$(mcf_BLOCK_LIBS_SS),clk$(comma) reg_clk,"control_rule: off",6_final.odb,equivalence-eco2,$(ECO2_VARIANT),$(ECO2_SYNTH))

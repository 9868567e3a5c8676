# FUNCTIONAL ECO
# Release 1.1 changes the top's register port as an ECO on the routed 1.0 top. The RTL and bench of
# 1.0 stay as they are: their patches in eco/ are applied to a copy, which is synthesized again, and
# the changed registers' cones are carried into the routed database.
ECO_NAME := mcf_eco1
ECO_PATCHES := $(MCF_ROOT)/eco/$(ECO_NAME)
ECO_BUILD := $(MCF_ROOT)/build/eco/$(ECO_NAME)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_RTL = $(filter %_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))) \
          $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))

.PHONY: eco-sources

# The copy is made anew each time, and a patch that does not apply exactly stops the build.
eco-sources:
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(MCF_ROOT)/rtl $(MCF_ROOT)/tb $(ECO_SOURCES)/
	cd $(ECO_SOURCES) && for patch in $(ECO_PATCHES)/*.patch; do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 --quiet < $$patch || exit 1; \
	done

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the frozen top, so registers keep their names and cones that the
# patch does not touch come out alike.
ECO_SYNTH := $(ECO_BUILD)/synth

$(eval $(call stage,mcf,top,eco1-synth,,,$(TOP_RTL) $(ECO_PATCHES)/rtl.patch $(MCF_ROOT)/tools/synth.tcl \
  $(MCF_ROOT)/constraints/mcf.sdc $(mcf_BLOCK_LEFS) $(mcf_BLOCK_LIBS_SS),,$(ECO_SYNTH)/mcf.v))
top-eco1-synth: slice-views eco-sources

do-top-eco1-synth: export BLOCKS = mcf_slice
do-top-eco1-synth: export BLOCK_LIBS = $(mcf_BLOCK_LIBS_SS)
do-top-eco1-synth: export BLOCK_LEFS = $(mcf_BLOCK_LEFS)
do-top-eco1-synth:
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,mcf,$(MCF_ROOT)/constraints/mcf.sdc,$(ECO_RTL),$(ECO_SYNTH))

# CONES
# The registers whose next state differs, and their new cones, from both netlists and the routed DEF.
ECO_VARIANT := eco1
ECO_RESULTS := $(TOP_BUILD)/results/asap7/mcf/$(ECO_VARIANT)
ECO_LOGS := $(TOP_BUILD)/logs/asap7/mcf/$(ECO_VARIANT)
ECO_EDITS := $(ECO_BUILD)/cones/edits.tcl
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(mcf_BLOCK_LEFS)
ECO_LIBERTY = $(sort $(wildcard $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,LVT SLVT,\
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

$(eval $(call stage,mcf,top,eco1-cones,eco1-synth final,eco1-synth,$(MCF_ROOT)/flow/eco_cones.py \
  $(TOP_BUILD)/synth/mcf.v $(mcf_RESULTS)/6_final.def,,$(ECO_EDITS)))

do-top-eco1-cones:
	mkdir -p $(dir $(ECO_EDITS))
	$(PYTHON) $(MCF_ROOT)/flow/eco_cones.py --before $(TOP_BUILD)/synth/mcf.v --after $(ECO_SYNTH)/mcf.v \
	  --routed $(mcf_RESULTS)/6_final.def --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_VARIANT) \
	  --tcl $(ECO_EDITS) --summary $(dir $(ECO_EDITS))/summary.json

# LAYOUT
# The routed 1.0 top is copied into a flow variant of its own, edited there and finished by the
# stock final steps, so the 1.0 results stay as they are.
define orfs_eco
	cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(MCF_ROOT)/flow/mcf/config.mk WORK_HOME=. FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
	  MCF_ROOT=$(MCF_ROOT) MCF_FLOORPLAN=$(TOP_BUILD)/floorplan MCF_NETLIST=$(TOP_BUILD)/synth/mcf.v \
	  MCF_SLICE_VIEWS=$(SLICE_VIEWS) MCF_SLICE_GDS=$(slice_RESULTS)/6_final.gds \
	  FIGURES_DIR=$(ECO_BUILD)/figures FIGURES_STAGE=$(1) MCF_REPORTS=$(ECO_BUILD)/final ECO_EDITS=$(ECO_EDITS) \
	  $(call orfs_tools,$(TOP_BUILD)/synth/mcf.v) \
	  $(2)
endef

$(eval $(call stage,mcf,top,eco1-layout,eco1-cones,eco1-cones,$(MCF_ROOT)/flow/eco_function.tcl \
  $(mcf_RESULTS)/6_final.odb,,$(ECO_RESULTS)/5_route.odb))

do-top-eco1-layout:
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/figures
	cp $(mcf_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(mcf_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(call orfs_eco,eco,run RUN_SCRIPT=$(MCF_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_5_eco_function) \
	  > /dev/null || (tail -30 $(ECO_LOGS)/5_5_eco_function.log; false)
	grep "^eco:\|^scan stitch" $(ECO_LOGS)/5_5_eco_function.log

$(eval $(call stage,mcf,top,eco1-final,eco1-layout,eco1-layout,$(MCF_ROOT)/flow/routed_report.tcl,,\
  $(ECO_RESULTS)/6_final.def))

do-top-eco1-final:
	$(call orfs_eco,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs_eco,final,run RUN_SCRIPT=$(MCF_ROOT)/flow/routed_report.tcl RUN_LOG_NAME_STEM=6_routed_report) \
	  > /dev/null || (tail -30 $(ECO_LOGS)/6_routed_report.log; false)
	cat $(ECO_BUILD)/figures/final.txt

$(eval $(call stage,mcf,top,eco1-gds,eco1-final,eco1-final,$(mcf_BLOCK_GDS) $(MCF_ROOT)/scripts/check_gds_merge.py,,\
  $(ECO_RESULTS)/6_final.gds))

do-top-eco1-gds:
	$(call orfs_eco,gds,do-gds)
	$(PYTHON) $(MCF_ROOT)/scripts/check_gds_merge.py $(ECO_RESULTS)/6_final.gds $(mcf_BLOCK_GDS)

.PHONY: eco-layouts
eco-layouts: top-eco1-gds

# PICTURE
# The new cells on the routed ECO top, gates in the first highlight colour and flops in the second.
# Highlights are drawn only by the GUI, which runs here without a display. The GUI exits with 0 even
# after an error, so success is its summary line, which a missing cell never reaches.
.PHONY: eco-image
eco-image: top-eco1-final
	mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_RESULTS)/6_final.def EDITS=$(ECO_EDITS) \
	  MACRO_LEFS="$(SLICE_VIEWS)/mcf_slice.lef" IMAGE=$(IMAGES)/$(ECO_NAME)_cells.png \
	  openroad -gui -no_init $(MCF_ROOT)/flow/eco_image.tcl > $(ECO_BUILD)/image.log 2>&1 || (tail -5 $(ECO_BUILD)/image.log; false)
	grep "^new cells" $(ECO_BUILD)/image.log

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, as the 1.0 levels are proved.
.PHONY: eco-equivalence-routed
eco-equivalence-routed: top-eco1-final
	$(call equivalence,mcf,$(SLICE_VIEWS)/mcf_slice_ss.lib,clk$(comma) reg_clk,"control_rule: off",6_final.odb,eqcheck-eco1,$(ECO_VARIANT),$(ECO_SYNTH))

# SCAN AND RESET SIMULATIONS
# The scan shift and the four-state reset runs of the top, on the ECO netlist and its chains, and the
# reset run on the patched RTL.
ECO_DFT = $(MAKE) --no-print-directory -f $(MCF_ROOT)/tools/dftsim.mk DFT_BUILD=$(MCF_ROOT)/build/dftsim-$(ECO_VARIANT) \
  TOP_LAYOUT=$(ECO_RESULTS)/6_final.odb DFT_TOP_STITCH=$(ECO_LOGS)/5_5_eco_function.log RTL_DIR=$(ECO_SOURCES)/rtl

.PHONY: eco-dft
eco-dft: top-eco1-final
	$(ECO_DFT) scan-shift-top reset-x-netlist reset-x-rtl

# COMPACT DERIVATIVE
# Release 1.3 builds both levels again at 1.0 GHz in build/flow-compact, beside the released builds,
# which stay as they are. The slice comes from the 1.0 slice RTL, the top from the 1.1 function (the
# patched copy that eco-sources makes). The slice starts at 62% in a smaller outline, with spare cells
# at both levels. Targets are the flow's own with compact- in front: compact-slice-place,
# compact-top-gds, compact-slice-views, ...
COMPACT_NAME := compact
COMPACT_BUILD := $(MCF_ROOT)/build/flow-$(COMPACT_NAME)
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(MCF_ROOT)/flow/flow.mk GRADE=$(COMPACT_NAME) \
  FLOW_BUILD=$(COMPACT_BUILD) TOP_RTL_DIR=$(ECO_SOURCES)/rtl

.PHONY: compact-layouts compact-images

compact-slice-%:
	$(COMPACT_MAKE) slice-$*

compact-top-%: eco-sources
	$(COMPACT_MAKE) top-$*

compact-layouts: eco-sources
	$(COMPACT_MAKE) slice-gds slice-views top-gds

# PICTURES
compact-images: compact-layouts
	mkdir -p $(IMAGES)
	$(call picture,$(COMPACT_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def,mcf_slice_compact_routed.png,\
	  $(SRAM_LEFS),$(COMPACT_BUILD)/mcf_slice/images.log,routed)
	$(call picture,$(COMPACT_BUILD)/mcf/results/asap7/mcf/base/6_final.def,mcf_compact_routed.png,\
	  $(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef,$(COMPACT_BUILD)/mcf/images.log,routed)

# The spare cells in highlight: gates, flops and ties. Only the GUI draws highlights.
spare_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) IMAGE=$(IMAGES)/$(2) MACRO_LEFS="$(3)" \
  $(if $(5),AREA="$(5)") openroad -gui -no_init $(MCF_ROOT)/flow/spares_image.tcl > $(4) 2>&1; \
  grep -q "^spare cells" $(4) || (tail -5 $(4); false)

# The top's spares all stand in the spine, which the top's picture shows with a little of each row.
COMPACT_SPINE_VIEW = 0 143.36 302.4 187.12
compact-images: compact-spare-images
.PHONY: compact-spare-images
compact-spare-images: compact-layouts
	mkdir -p $(IMAGES)
	$(call spare_picture,$(COMPACT_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def,mcf_slice_compact_spares.png,\
	  $(SRAM_LEFS),$(COMPACT_BUILD)/mcf_slice/spare_image.log)
	$(call spare_picture,$(COMPACT_BUILD)/mcf/results/asap7/mcf/base/6_final.def,mcf_compact_spares.png,\
	  $(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef,$(COMPACT_BUILD)/mcf/spare_image.log,$(COMPACT_SPINE_VIEW))

# RELEASE 1.4
# The metal-only ECO of the compact top: compact-top-eco2-gds and the stages before it.
.PHONY: eco2-layouts
eco2-layouts: compact-layouts eco2-sources
	$(COMPACT_MAKE) top-eco2-gds

# The spares that the ECO uses and their nets, on the routed ECO top: spares in the first highlight
# colour, their output nets in the second and the rewired nets of the 1.3 layout in the third.
.PHONY: eco2-image
eco2-image: eco2-layouts
	mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(COMPACT_BUILD)/mcf/results/asap7/mcf/eco2/6_final.def \
	  EDITS=$(MCF_ROOT)/build/eco/mcf_eco2/spares/edits.tcl MACRO_LEFS="$(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef" \
	  IMAGE=$(IMAGES)/mcf_eco2_spares.png openroad -gui -no_init $(MCF_ROOT)/flow/eco2_image.tcl \
	  > $(COMPACT_BUILD)/mcf/eco2_image.log 2>&1; grep "^eco picture" $(COMPACT_BUILD)/mcf/eco2_image.log \
	  || (tail -5 $(COMPACT_BUILD)/mcf/eco2_image.log; false)

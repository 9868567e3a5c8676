# SPEED GRADE 1.1 GHZ
# Release 1.2 builds both levels again at 909 ps in build/flow-1100, beside the released builds,
# which stay as they are. The slice comes from the 1.0 slice RTL, the top from the 1.1 function (the
# patched copy that eco-sources makes). Each level keeps its 1.0 outline and pins. Targets are the
# flow's own with grade- in front: grade-slice-place, grade-top-gds, grade-slice-views, ...
GRADE_NAME := 1100
GRADE_BUILD := $(MCF_ROOT)/build/flow-$(GRADE_NAME)
GRADE_MAKE = $(MAKE) --no-print-directory -f $(MCF_ROOT)/flow/flow.mk GRADE=$(GRADE_NAME) FLOW_BUILD=$(GRADE_BUILD) \
  TOP_RTL_DIR=$(ECO_SOURCES)/rtl

.PHONY: grade-layouts

grade-slice-%:
	$(GRADE_MAKE) slice-$*

grade-top-%: eco-sources
	$(GRADE_MAKE) top-$*

grade-layouts: eco-sources
	$(GRADE_MAKE) slice-gds slice-views top-gds

# PICTURES
.PHONY: grade-images

grade-images: grade-layouts
	mkdir -p $(IMAGES)
	$(call picture,$(GRADE_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def,mcf_slice_1100_routed.png,\
	  $(SRAM_LEFS),$(GRADE_BUILD)/mcf_slice/images.log,routed)
	$(call picture,$(GRADE_BUILD)/mcf/results/asap7/mcf/base/6_final.def,mcf_1100_routed.png,\
	  $(GRADE_BUILD)/mcf_slice/abstract/mcf_slice.lef,$(GRADE_BUILD)/mcf/images.log,routed)

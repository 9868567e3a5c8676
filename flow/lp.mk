# LOW-POWER DERIVATIVE
# The low-power die is the 1.4 die with each SRAM clocked only on its accesses, in the outline and
# pins of the compact die (release 1.5), and with the mode bits taken at the transfer of beat 0
# (release 1.6). The RTL and bench of releases 1.0 to 1.4 stay as released: the patches of both ECOs
# and then those in eco/mcf_lp are applied to a copy of their own, which gives both levels' RTL.
# Both levels are built in build/flow-lp. Targets are the flow's own with lp- in front:
# lp-slice-place, lp-top-gds, lp-slice-views, ...
LP_NAME := lp
LP_PATCHES := $(MCF_ROOT)/eco/mcf_$(LP_NAME)
LP_SOURCES := $(MCF_ROOT)/build/eco/mcf_$(LP_NAME)/src
LP_BUILD := $(MCF_ROOT)/build/flow-$(LP_NAME)
LP_MAKE = $(MAKE) --no-print-directory -f $(MCF_ROOT)/flow/flow.mk GRADE=$(LP_NAME) FLOW_BUILD=$(LP_BUILD) \
  SLICE_RTL_DIR=$(LP_SOURCES)/rtl TOP_RTL_DIR=$(LP_SOURCES)/rtl

.PHONY: lp-sources lp-layouts

# The copy is made anew each time beside the last one, and a patch that does not apply exactly stops
# the build. Only files whose content changed are replaced, so runs that read the copy meanwhile
# never see it missing.
lp-sources:
	@mkdir -p $(LP_SOURCES) && copy=$(LP_SOURCES).new.$$$$ && rm -rf $$copy && mkdir -p $$copy \
	  && cp -r $(MCF_ROOT)/rtl $(MCF_ROOT)/tb $$copy/ && cd $$copy \
	  && for patch in $(ECO_PATCHES)/*.patch $(ECO2_PATCHES)/*.patch $(wildcard $(LP_PATCHES)/*.patch); do \
	    patch -p1 --no-backup-if-mismatch --fuzz=0 --quiet < $$patch || exit 1; \
	  done && rsync -rc --delete $$copy/ $(LP_SOURCES)/ && rm -rf $$copy

lp-slice-%: lp-sources
	$(LP_MAKE) slice-$*

lp-top-%: lp-sources
	$(LP_MAKE) top-$*

lp-layouts: lp-sources
	$(LP_MAKE) slice-gds slice-views top-gds

# PICTURES
# The routed levels, and the slice with its SRAM clock gates and their gated nets in highlight.
.PHONY: lp-images
lp-images: lp-layouts
	mkdir -p $(IMAGES)
	$(call picture,$(LP_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def,mcf_slice_lp_routed.png,\
	  $(SRAM_LEFS),$(LP_BUILD)/mcf_slice/images.log,routed)
	$(call picture,$(LP_BUILD)/mcf/results/asap7/mcf/base/6_final.def,mcf_lp_routed.png,\
	  $(LP_BUILD)/mcf_slice/abstract/mcf_slice.lef,$(LP_BUILD)/mcf/images.log,routed)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(LP_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def \
	  MACRO_LEFS="$(SRAM_LEFS)" IMAGE=$(IMAGES)/mcf_slice_lp_gates.png openroad -gui -no_init \
	  $(MCF_ROOT)/flow/gates_image.tcl > $(LP_BUILD)/mcf_slice/gates_image.log 2>&1; \
	  grep "^clock gates" $(LP_BUILD)/mcf_slice/gates_image.log || (tail -5 $(LP_BUILD)/mcf_slice/gates_image.log; false)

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

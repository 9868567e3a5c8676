RELEASED_BUILD ?= $(MCF_ROOT)/build
RELEASED_SELFTEST := $(MCF_ROOT)/build/selftest/released
RELEASED_CHECK = $(PYTHON) $(MCF_ROOT)/scripts/released_views.py check
RELEASED_SLICE := flow/mcf_slice/results/asap7/mcf_slice/base

.PHONY: released-views released-views-selftest

# RELEASED VIEWS
released-views:
	$(RELEASED_CHECK) --build $(RELEASED_BUILD)

# The check must fail on a tree whose slice GDS has one letter of the library name changed. Byte 40
# is the last letter of the LIBNAME record, after the 6-byte HEADER and the 28-byte BGNLIB, so no
# date field is touched.
released-views-selftest:
	rm -rf $(RELEASED_SELFTEST) && mkdir -p $(RELEASED_SELFTEST)/$(RELEASED_SLICE)
	ln -s $(abspath $(RELEASED_BUILD))/flow/mcf $(RELEASED_SELFTEST)/flow/mcf
	ln -s $(abspath $(RELEASED_BUILD))/flow-1100 $(RELEASED_SELFTEST)/flow-1100
	ln -s $(abspath $(RELEASED_BUILD))/flow-compact $(RELEASED_SELFTEST)/flow-compact
	ln -s $(abspath $(RELEASED_BUILD))/flow/mcf_slice/abstract $(RELEASED_SELFTEST)/flow/mcf_slice/abstract
	ln -s $(abspath $(RELEASED_BUILD))/$(RELEASED_SLICE)/6_final.def \
	  $(abspath $(RELEASED_BUILD))/$(RELEASED_SLICE)/6_final.v $(RELEASED_SELFTEST)/$(RELEASED_SLICE)/
	cp $(RELEASED_BUILD)/$(RELEASED_SLICE)/6_final.gds $(RELEASED_SELFTEST)/$(RELEASED_SLICE)/
	printf X | dd of=$(RELEASED_SELFTEST)/$(RELEASED_SLICE)/6_final.gds bs=1 seek=40 conv=notrunc status=none
	test "$$(cmp -l $(RELEASED_BUILD)/$(RELEASED_SLICE)/6_final.gds \
	  $(RELEASED_SELFTEST)/$(RELEASED_SLICE)/6_final.gds | xargs)" = "41 102 130"
	if $(RELEASED_CHECK) --build $(RELEASED_SELFTEST) > $(RELEASED_SELFTEST)/check.log 2>&1; then \
	  echo "released views check passed a changed GDS"; false; \
	else grep "^FAIL  $(RELEASED_SLICE)/6_final.gds: changed" $(RELEASED_SELFTEST)/check.log \
	  && test $$(grep -c "^FAIL" $(RELEASED_SELFTEST)/check.log) -eq 1 \
	  && echo "released views check fails on the changed GDS, as it must"; fi

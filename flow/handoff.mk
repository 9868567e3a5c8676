# HAND-OFF
# Each level's GDS, abstract, views, netlists, parasitics and mode constraints go into a folder of
# their own with a manifest, all from the routed database. HANDOFF_LAYOUTS can be set empty to hand
# off the layouts as they stand, without visiting their stages.
HANDOFF_DIR ?= $(MCF_ROOT)/build/handoff
HANDOFF_LAYOUTS ?= layouts
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := mcf_slice mcf
HANDOFF_CORNERS := ss tt ff
HANDOFF_RUN = $(pnr_run) -threads $(HANDOFF_THREADS)

# The kit's rules hold one density model for each extraction corner, and each is extracted in a
# session of its own. The views read the first.
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACTION_MODELS := $(shell awk '$$1 == "DensityModel" {print $$2}' $(EXTRACTION_RULES) 2>/dev/null)

# Macro views by corner, % standing for the corner. The memories have a typical view only.
mcf_slice_HANDOFF_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
mcf_HANDOFF_LIBS := $(SLICE_VIEWS)/mcf_slice_%.lib
mcf_HANDOFF_FROM := $(SLICE_VIEW_FILES)

.PHONY: handoff handoff-check $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-check

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(HANDOFF_LAYOUTS)
	@test -n "$(EXTRACTION_MODELS)" || { echo "handoff: no extraction model in $(EXTRACTION_RULES)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	cp $($*_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	@for model in $(EXTRACTION_MODELS); do \
	  log=$(HANDOFF_DIR)/logs/$*/extract_rc$$model.log; \
	  echo "handoff: $* extraction model $$model"; \
	  EXTRACTION_MODEL=$$model EXTRACTION_RULES=$(EXTRACTION_RULES) RESULTS=$($*_RESULTS) \
	    SPEF=$(HANDOFF_DIR)/$*/$*_rc$$model.spef $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_extract.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/logs/$*/views_$$corner.log; \
	  echo "handoff: $* views at $$corner"; \
	  DESIGN=$* VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$($*_RESULTS) \
	    MACRO_LIBS="$($*_HANDOFF_LIBS)" SDC=$(MCF_ROOT)/constraints/$*.sdc \
	    SPEF=$(HANDOFF_DIR)/$*/$*_rc$(firstword $(EXTRACTION_MODELS)).spef HANDOFF=$(HANDOFF_DIR)/$* \
	    $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@grep -h "^handoff" $(HANDOFF_DIR)/logs/$*/views_*.log
	$(PYTHON) $(MCF_ROOT)/scripts/handoff_manifest.py $* --folder $(HANDOFF_DIR)/$* --repo $(MCF_ROOT) \
	  --config signoff/$*.toml --source $($*_RESULTS)/6_final.odb $($*_RESULTS)/6_final.gds $($*_HANDOFF_FROM)

# The top's own view is timed in a wrapper against its routed layout, with the functional constraints,
# setup at SS and hold at FF. The layout goes first: the model's copy of the SDC takes its clock arrivals
# at the register that at_mean_arrival picks. The check fails on a port that either side lacks or a
# report it can't read.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_SDC = $(MCF_ROOT)/constraints/mcf.func.sdc

handoff-check: handoff-mcf
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@for corner in ss ff; do \
	  for side in layout model; do \
	    log=$(HANDOFF_CHECK)/$${side}_$$corner.log; \
	    libs="$(mcf_HANDOFF_LIBS)"; sdc=$(HANDOFF_SDC); \
	    if [ $$side = model ]; then \
	      libs="$(HANDOFF_DIR)/mcf/mcf_%.lib"; sdc=$(HANDOFF_CHECK)/$$corner/$(notdir $(HANDOFF_SDC)); \
	      $(PYTHON) $(MCF_ROOT)/scripts/handoff_board_sdc.py $(HANDOFF_SDC) --report $(HANDOFF_CHECK)/layout_$$corner.txt \
	        --out $(HANDOFF_CHECK)/$$corner || exit 1; \
	    fi; \
	    DESIGN=mcf CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_DIR=$(HANDOFF_CHECK) PLATFORM_DIR=$(PLATFORM_DIR) \
	      MACRO_LIBS="$$libs" NETLIST=$(HANDOFF_DIR)/mcf/mcf.v RESULTS=$(mcf_RESULTS) \
	      SPEF=$(HANDOFF_DIR)/mcf/mcf_rc$(firstword $(EXTRACTION_MODELS)).spef \
	      SDC=$$sdc REPORT=$(HANDOFF_CHECK)/$${side}_$$corner.txt \
	      $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_ports.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	  done; \
	done
	$(PYTHON) $(MCF_ROOT)/scripts/handoff_port_slack.py --setup $(HANDOFF_CHECK)/model_ss.txt \
	  $(HANDOFF_CHECK)/layout_ss.txt --hold $(HANDOFF_CHECK)/model_ff.txt $(HANDOFF_CHECK)/layout_ff.txt \
	  --out $(HANDOFF_CHECK)/port_slack.txt

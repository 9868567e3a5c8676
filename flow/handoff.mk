# HAND-OFF
# Each level's GDS, abstract, views, netlists, parasitics and mode constraints go into a folder of
# their own with a manifest, all from the routed database. HANDOFF_LAYOUTS can be set empty to hand
# off the layouts as they stand, without visiting their stages.
HANDOFF_DIR ?= $(MCF_ROOT)/build/handoff
HANDOFF_LAYOUTS ?= layouts
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := mcf_slice mcf
HANDOFF_MODES := func shift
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

# LAYOUTS AND SIGN-OFF RUNS
# The top is handed off from its functional ECO, the slice from its 1.0 layout. Setting the top's
# results folder, netlist, configuration and sign-off run to those of mcf hands off the 1.0 top.
# handoff-1100 and handoff-compact hand off the 1.1 GHz grade and the compact derivative into folders
# of their own (see below).
mcf_HANDOFF_RESULTS ?= $(ECO_RESULTS)
mcf_HANDOFF_NETLIST ?= $(HANDOFF_DIR)/mcf/mcf.v
mcf_HANDOFF_CONFIG ?= signoff/$(ECO_NAME).toml
mcf_HANDOFF_SIGNOFF ?= $(MCF_ROOT)/build/signoff/$(ECO_NAME)
mcf_slice_HANDOFF_CONFIG := signoff/mcf_slice.toml
mcf_slice_HANDOFF_RESULTS := $(mcf_slice_RESULTS)
mcf_slice_HANDOFF_NETLIST := $(HANDOFF_DIR)/mcf_slice/mcf_slice.v
mcf_slice_HANDOFF_SIGNOFF := $(MCF_ROOT)/build/signoff/mcf_slice

.PHONY: handoff handoff-check handoff-sdc-check handoff-sdc-selftest $(addprefix handoff-,$(HANDOFF_LEVELS)) \
        $(addprefix handoff-sdc-check-,$(HANDOFF_LEVELS))

# The 1.1 GHz grade, the compact derivative and its metal-only ECO are handed off as well
# (HANDOFF_GRADES, empty in their own sub-makes).
HANDOFF_GRADES ?= handoff-1100 handoff-compact handoff-eco2 handoff-lp

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-check handoff-sdc-check $(HANDOFF_GRADES)

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(HANDOFF_LAYOUTS)
	@test -n "$(EXTRACTION_MODELS)" || { echo "handoff: no extraction model in $(EXTRACTION_RULES)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	cp $($*_HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	@for model in $(EXTRACTION_MODELS); do \
	  log=$(HANDOFF_DIR)/logs/$*/extract_rc$$model.log; \
	  echo "handoff: $* extraction model $$model"; \
	  EXTRACTION_MODEL=$$model EXTRACTION_RULES=$(EXTRACTION_RULES) RESULTS=$($*_HANDOFF_RESULTS) \
	    SPEF=$(HANDOFF_DIR)/$*/$*_rc$$model.spef $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_extract.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/logs/$*/views_$$corner.log; \
	  echo "handoff: $* views at $$corner"; \
	  DESIGN=$* VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$($*_HANDOFF_RESULTS) \
	    MACRO_LIBS="$($*_HANDOFF_LIBS)" SDC=$(MCF_ROOT)/constraints/$*$(G).sdc \
	    SPEF=$(HANDOFF_DIR)/$*/$*_rc$(firstword $(EXTRACTION_MODELS)).spef HANDOFF=$(HANDOFF_DIR)/$* \
	    $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@grep -h "^handoff" $(HANDOFF_DIR)/logs/$*/views_*.log
	@for corner in SS TT FF; do \
	  test -f $($*_HANDOFF_SIGNOFF)/parasitics/$$corner.spef \
	    || { echo "handoff: no sign-off parasitics at $($*_HANDOFF_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; \
	  cp $($*_HANDOFF_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/$*/$*_signoff_$$(echo $$corner | tr A-Z a-z).spef; \
	done
	@mkdir -p $(HANDOFF_DIR)/$*/constraints
	@# Each mode's resolved SDC is written at SS (LEVEL.MODE.resolved.sdc, for setup) and at FF
	@# (LEVEL.MODE.ff.resolved.sdc, for hold): sign-off picks the reference register in each corner's
	@# session, and the picks can differ (by 1.9 ps at FF in the compact slice).
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_DIR)/logs/$*/sdc_$$mode.log; \
	  sdc=$(MCF_ROOT)/constraints/$*$(G).$$mode.sdc; test -f $$sdc || sdc=$(MCF_ROOT)/constraints/$*.$$mode.sdc; \
	  echo "handoff: $* $$mode constraints from $$(basename $$sdc)"; \
	  for corner in ss ff; do \
	    resolved=$*.$$mode.resolved.sdc; test $$corner = ff && resolved=$*.$$mode.ff.resolved.sdc; \
	    PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$($*_HANDOFF_RESULTS) MACRO_LIBS="$($*_HANDOFF_LIBS)" \
	      SPEF=$(HANDOFF_DIR)/$*/$*_signoff_$$corner.spef SDC=$$sdc SDC_CORNER=$$corner \
	      RESOLVED=$(HANDOFF_DIR)/$*/constraints/$$resolved \
	      $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_sdc.tcl > $${log%.log}_$$corner.log 2>&1 \
	      || { tail -20 $${log%.log}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) $(MCF_ROOT)/scripts/handoff_manifest.py $* --folder $(HANDOFF_DIR)/$* --repo $(MCF_ROOT) \
	  --config $($*_HANDOFF_CONFIG) --source $($*_HANDOFF_RESULTS)/6_final.odb $($*_HANDOFF_RESULTS)/6_final.gds $($*_HANDOFF_FROM)

# The top's own view is timed in a wrapper against its routed layout, with the functional constraints,
# setup at SS and hold at FF. The layout goes first: the model's copy of the SDC takes its clock arrivals
# at the register that at_mean_arrival picks. The check fails on a port that either side lacks or a
# report it can't read.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_SDC = $(MCF_ROOT)/constraints/mcf$(G).func.sdc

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
	      MACRO_LIBS="$$libs" NETLIST=$(mcf_HANDOFF_NETLIST) RESULTS=$(mcf_HANDOFF_RESULTS) \
	      SPEF=$(HANDOFF_DIR)/mcf/mcf_rc$(firstword $(EXTRACTION_MODELS)).spef \
	      SDC=$$sdc REPORT=$(HANDOFF_CHECK)/$${side}_$$corner.txt \
	      $(HANDOFF_RUN) $(MCF_ROOT)/flow/handoff_ports.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	  done; \
	done
	$(PYTHON) $(MCF_ROOT)/scripts/handoff_port_slack.py --setup $(HANDOFF_CHECK)/model_ss.txt \
	  $(HANDOFF_CHECK)/layout_ss.txt --hold $(HANDOFF_CHECK)/model_ff.txt $(HANDOFF_CHECK)/layout_ff.txt \
	  --out $(HANDOFF_CHECK)/port_slack.txt

# SELF-CONTAINED CONSTRAINTS
# Each mode's resolved SDC is read back with the hand-off's own netlist, sign-off's parasitics as
# handed off and the views alone, setup at SS and hold at FF, and every port's slack is compared with
# that of the level's sign-off run. The tolerance (ps) is derived in the Integration notes, Resolved
# constraints.
HANDOFF_SDC_CHECK = $(HANDOFF_DIR)/sdc_check
mcf_slice_SDC_TOLERANCE ?= 1
mcf_SDC_TOLERANCE ?= 1
mcf_slice_CHECK_LIBS := $(mcf_slice_HANDOFF_LIBS)
mcf_CHECK_LIBS := $(HANDOFF_DIR)/mcf_slice/mcf_slice_%.lib

# $(call sdc_session,LEVEL,MODE,CORNER,SDC,FOLDER) times one mode at one corner in a session of its own.
sdc_session = DESIGN=$(1) MODE=$(2) CHECK_CORNER=$(3) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$($(1)_CHECK_LIBS)" \
  NETLIST=$($(1)_HANDOFF_NETLIST) SPEF=$(HANDOFF_DIR)/$(1)/$(1)_signoff_$(3).spef \
  SDC=$(4) REPORT=$(5)/$(1).$(2)_$(3).txt $(sdc_timer_run) -threads $(HANDOFF_THREADS) $(MCF_ROOT)/flow/handoff_sdc_check.tcl \
  > $(5)/$(1).$(2)_$(3).log 2>&1 || { tail -20 $(5)/$(1).$(2)_$(3).log; exit 1; }; tail -1 $(5)/$(1).$(2)_$(3).log

# $(call sdc_compare,LEVEL,MODE,FOLDER) compares both corners of one mode with sign-off.
sdc_compare = $(PYTHON) $(MCF_ROOT)/scripts/handoff_sdc_slack.py --name "$(1) $(2)" \
  --setup $(3)/$(1).$(2)_ss.txt $($(1)_HANDOFF_SIGNOFF)/timing/$(2)/SS/sta.tsv \
  --hold $(3)/$(1).$(2)_ff.txt $($(1)_HANDOFF_SIGNOFF)/timing/$(2)/FF/sta.tsv \
  --tolerance $($(1)_SDC_TOLERANCE) --out $(3)/$(1).$(2).txt

handoff-sdc-check: $(addprefix handoff-sdc-check-,$(HANDOFF_LEVELS))

handoff-sdc-check-mcf: handoff-mcf_slice
$(addprefix handoff-sdc-check-,$(HANDOFF_LEVELS)): handoff-sdc-check-%: handoff-%
	rm -rf $(HANDOFF_SDC_CHECK)/$* && mkdir -p $(HANDOFF_SDC_CHECK)/$*
	@for mode in $(HANDOFF_MODES); do for corner in ss ff; do \
	  resolved=$(HANDOFF_DIR)/$*/constraints/$*.$${mode}.resolved.sdc; \
	  test $${corner} = ff && resolved=$(HANDOFF_DIR)/$*/constraints/$*.$${mode}.ff.resolved.sdc; \
	  $(call sdc_session,$*,$${mode},$${corner},$${resolved},$(HANDOFF_SDC_CHECK)/$*); \
	done; done
	@status=0; for mode in $(HANDOFF_MODES); do \
	  $(call sdc_compare,$*,$${mode},$(HANDOFF_SDC_CHECK)/$*) || status=1; \
	done; exit $$status

# The comparison must fail on the top's functional SDC with the setup budget of in_valid raised from
# 450 to 600 ps, and name that port.
HANDOFF_SDC_SELFTEST = $(HANDOFF_DIR)/selftest/sdc
BAD_SDC := $(MCF_ROOT)/tests/cases/checks/handoff_sdc_budget/mcf.func.resolved.sdc

handoff-sdc-selftest: handoff-mcf handoff-mcf_slice
	rm -rf $(HANDOFF_SDC_SELFTEST) && mkdir -p $(HANDOFF_SDC_SELFTEST)
	@for corner in ss ff; do $(call sdc_session,mcf,func,$${corner},$(BAD_SDC),$(HANDOFF_SDC_SELFTEST)); done
	@$(call sdc_compare,mcf,func,$(HANDOFF_SDC_SELFTEST)) > $(HANDOFF_SDC_SELFTEST)/compare.log 2>&1; \
	  status=$$?; cat $(HANDOFF_SDC_SELFTEST)/compare.log; \
	  if [ $$status -ne 1 ]; then echo "sdc comparison: exit status $$status on the raised budget, want 1"; false; \
	  elif ! grep -q "^mcf func setup SS: in_valid differs" $(HANDOFF_SDC_SELFTEST)/compare.log; then \
	    echo "sdc comparison failed without naming in_valid"; false; \
	  else echo "sdc comparison fails on the raised budget, as it must"; fi

# SPEED GRADE 1.1 GHZ
# The grade's views, from its own build, constraints and sign-off runs, into build/handoff-1100, with
# the same checks. Its layouts are made first, outside the sub-make.
HANDOFF_1100 = $(MAKE) --no-print-directory -C $(MCF_ROOT) GRADE=$(GRADE_NAME) FLOW_BUILD=$(GRADE_BUILD) \
  HANDOFF_DIR=$(MCF_ROOT)/build/handoff-$(GRADE_NAME) HANDOFF_LAYOUTS= HANDOFF_GRADES= \
  mcf_HANDOFF_RESULTS=$(GRADE_BUILD)/mcf/results/asap7/mcf/base mcf_HANDOFF_CONFIG=signoff/mcf_1100.toml \
  mcf_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_1100 mcf_slice_HANDOFF_CONFIG=signoff/mcf_slice_1100.toml \
  mcf_slice_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_slice_1100
.PHONY: handoff-1100

handoff-1100: grade-layouts
	$(HANDOFF_1100) handoff

# COMPACT DERIVATIVE
# The derivative's views, from its own build and sign-off runs, into build/handoff-compact, with the
# same checks.
HANDOFF_COMPACT = $(MAKE) --no-print-directory -C $(MCF_ROOT) GRADE=$(COMPACT_NAME) FLOW_BUILD=$(COMPACT_BUILD) \
  HANDOFF_DIR=$(MCF_ROOT)/build/handoff-$(COMPACT_NAME) HANDOFF_LAYOUTS= HANDOFF_GRADES= \
  mcf_HANDOFF_RESULTS=$(COMPACT_BUILD)/mcf/results/asap7/mcf/base mcf_HANDOFF_CONFIG=signoff/mcf_compact.toml \
  mcf_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_compact mcf_slice_HANDOFF_CONFIG=signoff/mcf_slice_compact.toml \
  mcf_slice_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_slice_compact
.PHONY: handoff-compact

handoff-compact: compact-layouts
	$(HANDOFF_COMPACT) handoff

# RELEASE 1.4
# The compact top after the metal-only ECO, with the released compact slice, into build/handoff-eco2,
# with the same checks and the read-back's selftest on its own hand-off.
HANDOFF_ECO2 = $(MAKE) --no-print-directory -C $(MCF_ROOT) GRADE=$(COMPACT_NAME) FLOW_BUILD=$(COMPACT_BUILD) \
  HANDOFF_DIR=$(MCF_ROOT)/build/handoff-eco2 HANDOFF_LAYOUTS= HANDOFF_GRADES= \
  mcf_HANDOFF_RESULTS=$(COMPACT_BUILD)/mcf/results/asap7/mcf/eco2 mcf_HANDOFF_CONFIG=signoff/mcf_eco2.toml \
  mcf_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_eco2 mcf_slice_HANDOFF_CONFIG=signoff/mcf_slice_compact.toml \
  mcf_slice_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_slice_compact
.PHONY: handoff-eco2

handoff-eco2: eco2-layouts
	$(HANDOFF_ECO2) handoff handoff-sdc-selftest

# RELEASE 1.5
# The low-power derivative's views, from its own build and sign-off runs, into build/handoff-lp, with
# the same checks and the read-back's selftest on its own hand-off.
HANDOFF_LP = $(MAKE) --no-print-directory -C $(MCF_ROOT) GRADE=$(LP_NAME) FLOW_BUILD=$(LP_BUILD) \
  SLICE_RTL_DIR=$(LP_SOURCES)/rtl TOP_RTL_DIR=$(LP_SOURCES)/rtl \
  HANDOFF_DIR=$(MCF_ROOT)/build/handoff-$(LP_NAME) HANDOFF_LAYOUTS= HANDOFF_GRADES= \
  mcf_HANDOFF_RESULTS=$(LP_BUILD)/mcf/results/asap7/mcf/base mcf_HANDOFF_CONFIG=signoff/mcf_lp.toml \
  mcf_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_lp mcf_slice_HANDOFF_CONFIG=signoff/mcf_slice_lp.toml \
  mcf_slice_HANDOFF_SIGNOFF=$(MCF_ROOT)/build/signoff/mcf_slice_lp
.PHONY: handoff-lp

handoff-lp: lp-layouts
	$(HANDOFF_LP) handoff handoff-sdc-selftest

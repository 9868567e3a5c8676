SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = $(MCF_ROOT)/build/signoff
# --record to record a run's figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

# SIGN-OFF
# Every level is built to its GDS first, the routed-layout repair and the functional ECO of the top
# included, and only the stages whose inputs changed run again. The 1.0 top and its ECO are signed
# off side by side, each with the own checks. A failed check does not stop those after it, but fails
# the target. The runs sit on lines of their own, without $(MAKE), so make -n only prints them.
.PHONY: layouts signoff release signoff-work-slice signoff-work-top signoff-work-eco signoff-work-1100

layouts: slice-gds slice-views top-gds eco-layouts

SIGNOFF_STEPS = mcf_slice mcf mcf_eco1 own_checks own_checks_eco1 equivalence eco_dft released_views grade

signoff: layouts eco-sources
	mkdir -p $(SIGNOFF_OUT)
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mcf_slice; \
	  echo $$? > $(SIGNOFF_OUT)/status_mcf_slice
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mcf; \
	  echo $$? > $(SIGNOFF_OUT)/status_mcf
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mcf_eco1; \
	  echo $$? > $(SIGNOFF_OUT)/status_mcf_eco1
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) own-checks; echo $$? > $(SIGNOFF_OUT)/status_own_checks
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) own-checks TOP_CONFIG=mcf_eco1 MEASURE=$(MCF_ROOT)/build/measure/mcf_eco1; \
	  echo $$? > $(SIGNOFF_OUT)/status_own_checks_eco1
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) slice-equivalence-routed top-equivalence-routed eco-equivalence-routed; \
	  echo $$? > $(SIGNOFF_OUT)/status_equivalence
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco-dft; echo $$? > $(SIGNOFF_OUT)/status_eco_dft
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) released-views released-views-selftest; \
	  echo $$? > $(SIGNOFF_OUT)/status_released_views
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) signoff-1100; echo $$? > $(SIGNOFF_OUT)/status_grade
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(SIGNOFF_STEPS)) \
	  | grep -qvx 0 && { echo "signoff: a level or an own check failed"; exit 1; } || echo "signoff: all passed"

# RELEASE
# A release run applies the release bars and compares its figures with the record, which it may not
# write itself, so it follows a 'make signoff SIGNOFF_FLAGS=--record' on the same layouts. Each run
# has a folder of its own, and the tops' runs read their slice's whole run of make signoff, so the
# runs need no order. Run them one at a time: side by side their mutant proofs took more than the
# machine's 48 GB, and the kernel stopped one of them.
RELEASE_CONFIGS = mcf_slice mcf mcf_eco1 mcf_slice_1100 mcf_1100
.PHONY: $(addprefix release-,$(RELEASE_CONFIGS))

release: $(addprefix release-,$(RELEASE_CONFIGS))

$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-$*

# The checks of a routed layout that matter between runs, without function and decks.
WORK_CHECKS = slack,electrical,clocks,placement,routing,macros,grid

signoff-work-slice: slice-gds
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice.toml --only $(WORK_CHECKS) --out build/signoff/work-slice \
	  -j $(SIGNOFF_JOBS)

signoff-work-top: top-gds
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf.toml --only $(WORK_CHECKS) --out build/signoff/work-top -j $(SIGNOFF_JOBS)

signoff-work-1100: grade-layouts
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice_1100.toml --only $(WORK_CHECKS) \
	  --out build/signoff/work-slice-1100 -j $(SIGNOFF_JOBS)
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_1100.toml --only $(WORK_CHECKS) --out build/signoff/work-top-1100 \
	  -j $(SIGNOFF_JOBS)

signoff-work-eco: eco-layouts eco-sources
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_eco1.toml --only $(WORK_CHECKS) --out build/signoff/work-eco -j $(SIGNOFF_JOBS)

# SPEED GRADE 1.1 GHZ
# The grade's slice and top are signed off in that order, since the top's run reads the slice's, and
# then get the own checks, the routed netlists' proofs and the scan and reset simulations. The released
# layouts are built first: the grade's [frozen] checks compare with them.
GRADE_STEPS = mcf_slice_1100 mcf_1100 own_checks_1100 equivalence_1100 dft_1100
GRADE_OWN_CHECKS = own-checks TOP_CONFIG=mcf_1100 BLOCK_CONFIG=mcf_slice_1100 MEASURE=$(MCF_ROOT)/build/measure/mcf_1100 \
  BLOCK_CELLS=$(GRADE_BUILD)/mcf_slice/synth/cells.rpt BLOCK_LEF=$(GRADE_BUILD)/mcf_slice/abstract/mcf_slice.lef \
  FLOORPLAN_OPTIONS=--kept-outline FLAT_SDC_func=$(MCF_ROOT)/constraints/mcf_1100.func.sdc
GRADE_DFT = $(MAKE) --no-print-directory -f $(MCF_ROOT)/tools/dftsim.mk DFT_BUILD=$(MCF_ROOT)/build/dftsim-1100 \
  DFT_FLOW=$(GRADE_BUILD) RTL_DIR=$(ECO_SOURCES)/rtl
.PHONY: signoff-1100 grade-own-checks grade-equivalence-routed grade-dft

signoff-1100: layouts grade-layouts
	mkdir -p $(SIGNOFF_OUT)
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_slice_1100; echo $$? > $(SIGNOFF_OUT)/status_mcf_slice_1100
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_1100; echo $$? > $(SIGNOFF_OUT)/status_mcf_1100
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) grade-own-checks; echo $$? > $(SIGNOFF_OUT)/status_own_checks_1100
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) grade-equivalence-routed; \
	  echo $$? > $(SIGNOFF_OUT)/status_equivalence_1100
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) grade-dft; echo $$? > $(SIGNOFF_OUT)/status_dft_1100
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(GRADE_STEPS)) \
	  | grep -qvx 0 && { echo "signoff-1100: a level or an own check failed"; exit 1; } || echo "signoff-1100: all passed"

grade-own-checks:
	$(MAKE) --no-print-directory -C $(MCF_ROOT) $(GRADE_OWN_CHECKS)

grade-equivalence-routed: eco-sources
	$(GRADE_MAKE) slice-equivalence-routed top-equivalence-routed

grade-dft: grade-layouts
	$(GRADE_DFT) scan-shift-slice scan-shift-top reset-x-netlist reset-x-rtl

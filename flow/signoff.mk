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
.PHONY: layouts signoff release signoff-work-slice signoff-work-top signoff-work-eco signoff-work-1100 \
        signoff-work-compact

layouts: slice-gds slice-views top-gds eco-layouts

SIGNOFF_STEPS = mcf_slice mcf mcf_eco1 own_checks own_checks_eco1 equivalence eco_dft released_views grade compact \
  eco2 lp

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
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) signoff-compact; echo $$? > $(SIGNOFF_OUT)/status_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) signoff-eco2; echo $$? > $(SIGNOFF_OUT)/status_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) signoff-lp; echo $$? > $(SIGNOFF_OUT)/status_lp
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(SIGNOFF_STEPS)) \
	  | grep -qvx 0 && { echo "signoff: a level or an own check failed"; exit 1; } || echo "signoff: all passed"

# RELEASE
# A release run applies the release bars and compares its figures with the record, which it may not
# write itself, so it follows a 'make signoff SIGNOFF_FLAGS=--record' on the same layouts. Each run
# has a folder of its own, and the tops' runs read their slice's whole run of make signoff, so the
# runs need no order. Run them one at a time: side by side their mutant proofs took more than the
# machine's 48 GB, and the kernel stopped one of them.
RELEASE_CONFIGS = mcf_slice mcf mcf_eco1 mcf_slice_1100 mcf_1100 mcf_slice_compact mcf_compact mcf_eco2 \
  mcf_slice_lp mcf_lp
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

signoff-work-compact: compact-layouts
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice_compact.toml --only $(WORK_CHECKS) \
	  --out build/signoff/work-slice-compact -j $(SIGNOFF_JOBS)
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_compact.toml --only $(WORK_CHECKS) --out build/signoff/work-top-compact \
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

# COMPACT DERIVATIVE
# The derivative's slice and top are signed off in that order, and then get the own checks, the
# check of its pasted feed points, its spare cells, the routed netlists' proofs and the scan and reset
# simulations. The released layouts are built first: its [frozen] checks compare with them, and the
# released-views check shows them unchanged beside it.
COMPACT_STEPS = mcf_slice_compact mcf_compact own_checks_compact sources_compact spares_compact \
  equivalence_compact dft_compact released_views_compact
COMPACT_OWN_CHECKS = own-checks TOP_CONFIG=mcf_compact BLOCK_CONFIG=mcf_slice_compact \
  MEASURE=$(MCF_ROOT)/build/measure/mcf_compact BLOCK_CELLS=$(COMPACT_BUILD)/mcf_slice/synth/cells.rpt \
  BLOCK_LEF=$(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef FLOORPLAN_OPTIONS="--target 0.62" \
  FLAT_SDC_func=$(MCF_ROOT)/constraints/mcf_compact.func.sdc
COMPACT_DFT = $(MAKE) --no-print-directory -f $(MCF_ROOT)/tools/dftsim.mk DFT_BUILD=$(MCF_ROOT)/build/dftsim-compact \
  DFT_FLOW=$(COMPACT_BUILD) RTL_DIR=$(ECO_SOURCES)/rtl
.PHONY: signoff-compact compact-own-checks compact-sources compact-spares compact-equivalence-routed compact-dft

signoff-compact: layouts grade-layouts compact-layouts
	mkdir -p $(SIGNOFF_OUT)
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_slice_compact; echo $$? > $(SIGNOFF_OUT)/status_mcf_slice_compact
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_compact; echo $$? > $(SIGNOFF_OUT)/status_mcf_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) compact-own-checks; echo $$? > $(SIGNOFF_OUT)/status_own_checks_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) compact-sources; echo $$? > $(SIGNOFF_OUT)/status_sources_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) compact-spares; echo $$? > $(SIGNOFF_OUT)/status_spares_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) compact-equivalence-routed; \
	  echo $$? > $(SIGNOFF_OUT)/status_equivalence_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) compact-dft; echo $$? > $(SIGNOFF_OUT)/status_dft_compact
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) released-views released-views-selftest; \
	  echo $$? > $(SIGNOFF_OUT)/status_released_views_compact
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(COMPACT_STEPS)) \
	  | grep -qvx 0 && { echo "signoff-compact: a level or an own check failed"; exit 1; } \
	  || echo "signoff-compact: all passed"

compact-own-checks:
	$(MAKE) --no-print-directory -C $(MCF_ROOT) $(COMPACT_OWN_CHECKS)

# The feed points pasted into the derivative's top configuration must equal a fresh run of the script.
compact-sources: compact-top-sources
	$(PYTHON) $(MCF_ROOT)/scripts/check_layout.py mcf --plan $(COMPACT_BUILD)/mcf/floorplan/floorplan.json \
	  --sources $(COMPACT_BUILD)/mcf/place/power_sources.toml --config signoff/mcf_compact.toml

# Spare cells on both routed levels, counted and held to the fix's rule, and the rule seen to fail on
# copies without them.
COMPACT_SPARES = $(MCF_ROOT)/build/measure/mcf_compact/spares
compact-spares: compact-layouts
	mkdir -p $(COMPACT_SPARES)
	$(PYTHON) $(MCF_ROOT)/scripts/check_spares.py --selftest \
	  $(COMPACT_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def > $(COMPACT_SPARES)/mcf_slice.log 2>&1; \
	  status=$$?; grep -v "^spares: [A-Z]*[a-z0-9]*_ASAP7" $(COMPACT_SPARES)/mcf_slice.log; test $$status -eq 0
	$(PYTHON) $(MCF_ROOT)/scripts/check_spares.py --selftest --lef $(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef \
	  $(COMPACT_BUILD)/mcf/results/asap7/mcf/base/6_final.def > $(COMPACT_SPARES)/mcf.log 2>&1; \
	  status=$$?; grep -v "^spares: [A-Z]*[a-z0-9]*_ASAP7" $(COMPACT_SPARES)/mcf.log; test $$status -eq 0

compact-equivalence-routed: eco-sources
	$(COMPACT_MAKE) slice-equivalence-routed top-equivalence-routed

compact-dft: compact-layouts
	$(COMPACT_DFT) scan-shift-slice scan-shift-top reset-x-netlist reset-x-rtl

# Further DRC draws of the derivative: sign-off's DRC checks a sample of windows, and each seed draws
# another sample, each run in a folder of its own. Seeds 1 to 4 ran for release 1.3 and 5 to 24 for
# release 1.4. The window count takes in the whole runs' own draws
# where they exist (after make signoff-compact).
COMPACT_DRC_SEEDS_mcf_slice_compact ?= $(shell seq 1 24)
COMPACT_DRC_SEEDS_mcf_compact ?= 1
COMPACT_DRC_JOBS ?= 4
.PHONY: compact-drc-draws compact-drc-draws-mcf_slice_compact compact-drc-draws-mcf_compact
compact-drc-draws: compact-drc-draws-mcf_slice_compact compact-drc-draws-mcf_compact
compact-drc-draws-mcf_slice_compact compact-drc-draws-mcf_compact: compact-drc-draws-%: compact-layouts
	@status=0; for seed in $(COMPACT_DRC_SEEDS_$*); do \
	  cd $(MCF_ROOT) && $(SIGNOFF) run signoff/$*.toml --only drc --seed $$seed -j $(COMPACT_DRC_JOBS) \
	    --out build/signoff/drc-$*-seed$$seed || status=1; \
	done; \
	runs="$(foreach seed,$(COMPACT_DRC_SEEDS_$*),$(MCF_ROOT)/build/signoff/drc-$*-seed$(seed))"; \
	test -f $(MCF_ROOT)/build/signoff/$*/report.json && runs="$(MCF_ROOT)/build/signoff/$* $$runs"; \
	$(PYTHON) $(MCF_ROOT)/scripts/drc_windows.py $$runs --out $(MCF_ROOT)/build/signoff/drc-$*-windows.json || status=1; \
	exit $$status

# The nearest via on M4 inside each SRAM of the routed slices (1.0, 1.1 GHz grade, compact), from the
# pin edge: under 0.064 um it can break the M4 end-to-end spacing against the wires on the pins.
.PHONY: sram-pin-vias
sram-pin-vias: layouts grade-layouts compact-layouts
	@status=0; for build in flow flow-1100 flow-compact; do \
	  $(PYTHON) $(MCF_ROOT)/scripts/sram_pin_vias.py \
	    $(MCF_ROOT)/build/$$build/mcf_slice/results/asap7/mcf_slice/base/6_final.gds \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(MCF_ROOT)/build/sram_pin_vias_$$build.txt \
	    && echo "sram-pin-vias: $$build PASS" || { echo "sram-pin-vias: $$build FAIL"; status=1; }; \
	done; exit $$status

# RELEASE 1.4
# The metal-only ECO of the compact top is signed off with the released compact slice, whose whole run
# its levels check reads. Sign-off's gate simulation runs every bench run, the new register cases
# included, on the routed top netlist with the slices as RTL. The own checks, the feed points, the
# spares left, the routed netlist's proof, the scan and reset simulations, the paths through the new
# nets, the wire comparison with the start and the released-views check follow. Every released level
# is built first, so the released-views check covers all of them.
ECO2_STEPS = mcf_slice_compact mcf_eco2 own_checks_eco2 sources_eco2 spares_eco2 equivalence_eco2 dft_eco2 \
  paths_eco2 wires_eco2 released_views_eco2
ECO2_OWN_CHECKS = own-checks TOP_CONFIG=mcf_eco2 BLOCK_CONFIG=mcf_slice_compact \
  MEASURE=$(MCF_ROOT)/build/measure/mcf_eco2 BLOCK_CELLS=$(COMPACT_BUILD)/mcf_slice/synth/cells.rpt \
  BLOCK_LEF=$(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef FLOORPLAN_OPTIONS="--target 0.62" \
  FLAT_SDC_func=$(MCF_ROOT)/constraints/mcf_compact.func.sdc
ECO2_TOP = $(COMPACT_BUILD)/mcf/results/asap7/mcf/eco2
ECO2_DFT = $(MAKE) --no-print-directory -f $(MCF_ROOT)/tools/dftsim.mk DFT_BUILD=$(MCF_ROOT)/build/dftsim-eco2 \
  DFT_FLOW=$(COMPACT_BUILD) TOP_LAYOUT=$(ECO2_TOP)/6_final.odb RTL_DIR=$(MCF_ROOT)/build/eco/mcf_eco2/src/rtl
.PHONY: signoff-eco2 eco2-own-checks eco2-sources-check eco2-spares eco2-equivalence-routed eco2-dft eco2-wires eco2-paths

signoff-eco2: layouts grade-layouts compact-layouts eco2-layouts
	mkdir -p $(SIGNOFF_OUT)
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_slice_compact; echo $$? > $(SIGNOFF_OUT)/status_mcf_slice_compact
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_eco2; echo $$? > $(SIGNOFF_OUT)/status_mcf_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-own-checks; echo $$? > $(SIGNOFF_OUT)/status_own_checks_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-sources-check; echo $$? > $(SIGNOFF_OUT)/status_sources_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-spares; echo $$? > $(SIGNOFF_OUT)/status_spares_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-equivalence-routed; \
	  echo $$? > $(SIGNOFF_OUT)/status_equivalence_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-dft; echo $$? > $(SIGNOFF_OUT)/status_dft_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-paths; echo $$? > $(SIGNOFF_OUT)/status_paths_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) eco2-wires; echo $$? > $(SIGNOFF_OUT)/status_wires_eco2
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) released-views released-views-selftest; \
	  echo $$? > $(SIGNOFF_OUT)/status_released_views_eco2
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(ECO2_STEPS)) \
	  | grep -qvx 0 && { echo "signoff-eco2: a level or an own check failed"; exit 1; } \
	  || echo "signoff-eco2: all passed"

eco2-own-checks:
	$(MAKE) --no-print-directory -C $(MCF_ROOT) $(ECO2_OWN_CHECKS)

# The ECO keeps the compact top's floorplan and bump plan, so its pasted feed points must equal a
# fresh run of the script on that floorplan too.
eco2-sources-check: compact-top-sources
	$(PYTHON) $(MCF_ROOT)/scripts/check_layout.py mcf --plan $(COMPACT_BUILD)/mcf/floorplan/floorplan.json \
	  --sources $(COMPACT_BUILD)/mcf/place/power_sources.toml --config signoff/mcf_eco2.toml

# The spares that the ECO used and those left in each kit, and the fix's rule judged again on what is
# left. The rule was laid for one fix, so a kit that the ECO drew on can leave cells short of it: the
# check then names them and ends with its verdict, which this step records and does not stop on.
ECO2_SPARES = $(MCF_ROOT)/build/measure/mcf_eco2/spares
eco2-spares: eco2-layouts
	mkdir -p $(ECO2_SPARES)
	$(PYTHON) $(MCF_ROOT)/scripts/check_spares.py --used --lef $(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice.lef \
	  $(ECO2_TOP)/6_final.def > $(ECO2_SPARES)/mcf.log 2>&1; status=$$?; \
	  grep -v "^spares: [A-Z]*[a-z0-9]*_ASAP7" $(ECO2_SPARES)/mcf.log; \
	  test $$status -le 1 && grep -q "^spares: \(PASS\|FAIL\)$$" $(ECO2_SPARES)/mcf.log

eco2-equivalence-routed: eco2-sources
	$(COMPACT_MAKE) top-eco2-equivalence-routed

eco2-dft: eco2-layouts
	$(ECO2_DFT) scan-shift-slice scan-shift-top reset-x-netlist reset-x-rtl

# The wires of the ECO against the start: nets rerouted, the neighbours that the router moved, the
# layers changed and the DRC windows that hold a changed wire or via, and which of those the whole
# run's DRC draw checked.
eco2-wires: eco2-layouts
	mkdir -p $(MCF_ROOT)/build/measure/mcf_eco2
	$(PYTHON) $(MCF_ROOT)/scripts/eco_wires.py $(COMPACT_BUILD)/mcf/results/asap7/mcf/base/6_final.def \
	  $(ECO2_TOP)/6_final.def --predicted $(MCF_ROOT)/build/eco/mcf_eco2/spares/summary.json \
	  --out $(MCF_ROOT)/build/measure/mcf_eco2/wires.json
	test ! -f $(ECO2_RUN)/report.json || $(PYTHON) $(MCF_ROOT)/scripts/drc_windows.py $(ECO2_RUN) \
	  --changed $(MCF_ROOT)/build/measure/mcf_eco2/wires.json --out $(MCF_ROOT)/build/measure/mcf_eco2/drc_windows.json

# The worst setup and hold path through each new net, at SS and FF, at the top's level (the slices as
# their views) and flat, from the parasitics of the whole run.
ECO2_RUN = $(MCF_ROOT)/build/signoff/mcf_eco2
ECO2_SLICE_RUN = $(MCF_ROOT)/build/signoff/mcf_slice_compact
ECO2_PATHS = $(MCF_ROOT)/build/measure/mcf_eco2/paths
eco2_paths_session = ECO_LIBERTY="$(call flat_liberty,$(2)) $(if $(3),,$(COMPACT_BUILD)/mcf_slice/abstract/mcf_slice_$(1).lib)" \
  ECO_TOP_NETLIST=$(ECO2_RUN)/layout/final.v ECO_TOP_SPEF=$(ECO2_RUN)/parasitics/$(2).spef \
  ECO_BLOCK_NETLIST=$(if $(3),$(ECO2_SLICE_RUN)/layout/final.v) ECO_BLOCK_SPEF=$(if $(3),$(ECO2_SLICE_RUN)/parasitics/$(2).spef) \
  ECO_SDC=$(MCF_ROOT)/constraints/mcf_compact.func.sdc ECO_REPORT=$(ECO2_PATHS)/$(if $(3),flat,top)_$(1).rpt \
  $(timer_run) $(MCF_ROOT)/scripts/eco_paths.tcl > $(ECO2_PATHS)/$(if $(3),flat,top)_$(1).log 2>&1 \
  && grep "^eco paths" $(ECO2_PATHS)/$(if $(3),flat,top)_$(1).log | sed "s/^eco paths:/eco paths $(if $(3),flat,top) $(1):/"
eco2-paths:
	mkdir -p $(ECO2_PATHS)
	$(call eco2_paths_session,ss,SS,)
	$(call eco2_paths_session,ff,FF,)
	$(call eco2_paths_session,ss,SS,flat)
	$(call eco2_paths_session,ff,FF,flat)

# RELEASE 1.5
# The low-power derivative's slice and top are signed off in that order, and then get the own checks,
# the check of its pasted feed points, its spare cells, the routed netlists' proofs and the scan and
# reset simulations. Every released level is built first: the [frozen] checks compare with the compact
# slice and the 1.4 top, and the released-views check shows every released view unchanged beside them.
LP_STEPS = mcf_slice_lp mcf_lp own_checks_lp sources_lp spares_lp equivalence_lp dft_lp released_views_lp
LP_OWN_CHECKS = own-checks TOP_CONFIG=mcf_lp BLOCK_CONFIG=mcf_slice_lp \
  MEASURE=$(MCF_ROOT)/build/measure/mcf_lp BLOCK_CELLS=$(LP_BUILD)/mcf_slice/synth/cells.rpt \
  BLOCK_LEF=$(LP_BUILD)/mcf_slice/abstract/mcf_slice.lef FLOORPLAN_OPTIONS="--target 0.62" \
  FLAT_SDC_func=$(MCF_ROOT)/constraints/mcf_lp.func.sdc
LP_DFT_FILES = $(notdir $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MCF_ROOT)/designs/mcf_lp.json"))["files"]))'))
LP_DFT = $(MAKE) --no-print-directory -f $(MCF_ROOT)/tools/dftsim.mk DFT_BUILD=$(MCF_ROOT)/build/dftsim-lp \
  DFT_FLOW=$(LP_BUILD) RTL_DIR=$(LP_SOURCES)/rtl DFT_RTL_FILES="$(LP_DFT_FILES)" \
  DFT_RTL_MODELS="$(MCF_ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv $(MCF_ROOT)/tb/models/ICGx4_ASAP7_75t_L.sv \
  $(MCF_ROOT)/tb/models/fakeram7_128x64.sv $(MCF_ROOT)/tb/models/fakeram7_256x32.sv"
.PHONY: signoff-lp lp-own-checks lp-sources-check lp-spares lp-equivalence-routed lp-dft

signoff-lp: layouts grade-layouts compact-layouts eco2-layouts lp-layouts
	mkdir -p $(SIGNOFF_OUT)
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_slice_lp; echo $$? > $(SIGNOFF_OUT)/status_mcf_slice_lp
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/mcf_lp; echo $$? > $(SIGNOFF_OUT)/status_mcf_lp
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) lp-own-checks; echo $$? > $(SIGNOFF_OUT)/status_own_checks_lp
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) lp-sources-check; echo $$? > $(SIGNOFF_OUT)/status_sources_lp
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) lp-spares; echo $$? > $(SIGNOFF_OUT)/status_spares_lp
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) lp-equivalence-routed; echo $$? > $(SIGNOFF_OUT)/status_equivalence_lp
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) lp-dft; echo $$? > $(SIGNOFF_OUT)/status_dft_lp
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) released-views released-views-selftest; \
	  echo $$? > $(SIGNOFF_OUT)/status_released_views_lp
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(LP_STEPS)) \
	  | grep -qvx 0 && { echo "signoff-lp: a level or an own check failed"; exit 1; } \
	  || echo "signoff-lp: all passed"

lp-own-checks:
	$(MAKE) --no-print-directory -C $(MCF_ROOT) $(LP_OWN_CHECKS)

# The low-power top keeps the compact floorplan and bump plan, so its pasted feed points must equal a
# fresh run of the script on its own floorplan.
lp-sources-check: lp-top-sources
	$(PYTHON) $(MCF_ROOT)/scripts/check_layout.py mcf --plan $(LP_BUILD)/mcf/floorplan/floorplan.json \
	  --sources $(LP_BUILD)/mcf/place/power_sources.toml --config signoff/mcf_lp.toml

# Spare cells on both routed levels, counted and held to the fix's rule, and the rule seen to fail on
# copies without them.
LP_SPARES = $(MCF_ROOT)/build/measure/mcf_lp/spares
lp-spares: lp-layouts
	mkdir -p $(LP_SPARES)
	$(PYTHON) $(MCF_ROOT)/scripts/check_spares.py --selftest \
	  $(LP_BUILD)/mcf_slice/results/asap7/mcf_slice/base/6_final.def > $(LP_SPARES)/mcf_slice.log 2>&1; \
	  status=$$?; grep -v "^spares: [A-Z]*[a-z0-9]*_ASAP7" $(LP_SPARES)/mcf_slice.log; test $$status -eq 0
	$(PYTHON) $(MCF_ROOT)/scripts/check_spares.py --selftest --lef $(LP_BUILD)/mcf_slice/abstract/mcf_slice.lef \
	  $(LP_BUILD)/mcf/results/asap7/mcf/base/6_final.def > $(LP_SPARES)/mcf.log 2>&1; \
	  status=$$?; grep -v "^spares: [A-Z]*[a-z0-9]*_ASAP7" $(LP_SPARES)/mcf.log; test $$status -eq 0

lp-equivalence-routed: lp-sources
	$(LP_MAKE) slice-equivalence-routed top-equivalence-routed

lp-dft: lp-layouts
	$(LP_DFT) scan-shift-slice scan-shift-top reset-x-netlist reset-x-rtl

# Four further DRC draws at each level of the derivative, each in a folder of its own, and the windows
# that they and the whole runs' own draws cover.
LP_DRC_SEEDS ?= 1 2 3 4
LP_DRC_JOBS ?= 4
.PHONY: lp-drc-draws lp-drc-draws-mcf_slice_lp lp-drc-draws-mcf_lp
lp-drc-draws: lp-drc-draws-mcf_slice_lp lp-drc-draws-mcf_lp
lp-drc-draws-mcf_slice_lp lp-drc-draws-mcf_lp: lp-drc-draws-%: lp-layouts
	@status=0; for seed in $(LP_DRC_SEEDS); do \
	  cd $(MCF_ROOT) && $(SIGNOFF) run signoff/$*.toml --only drc --seed $$seed -j $(LP_DRC_JOBS) \
	    --out build/signoff/drc-$*-seed$$seed || status=1; \
	done; \
	runs="$(foreach seed,$(LP_DRC_SEEDS),$(MCF_ROOT)/build/signoff/drc-$*-seed$(seed))"; \
	test -f $(MCF_ROOT)/build/signoff/$*/report.json && runs="$(MCF_ROOT)/build/signoff/$* $$runs"; \
	$(PYTHON) $(MCF_ROOT)/scripts/drc_windows.py $$runs --out $(MCF_ROOT)/build/signoff/drc-$*-windows.json || status=1; \
	exit $$status

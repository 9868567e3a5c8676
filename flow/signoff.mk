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
.PHONY: layouts signoff release signoff-work-slice signoff-work-top signoff-work-eco

layouts: slice-gds slice-views top-gds eco-layouts

SIGNOFF_STEPS = mcf_slice mcf mcf_eco1 own_checks own_checks_eco1 equivalence eco_dft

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
	@cat $(addprefix $(SIGNOFF_OUT)/status_,$(SIGNOFF_STEPS)) \
	  | grep -qvx 0 && { echo "signoff: a level or an own check failed"; exit 1; } || echo "signoff: all passed"

# RELEASE
# A release run applies the release bars and compares its figures with the record, which it may not
# write itself, so it follows a 'make signoff SIGNOFF_FLAGS=--record' on the same layouts. Each run
# has a folder of its own, and the tops' runs read the slice's whole run of make signoff, so the three
# runs need no order. Run them one at a time: side by side their mutant proofs took more than the
# machine's 48 GB, and the kernel stopped one of them.
RELEASE_CONFIGS = mcf_slice mcf mcf_eco1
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

signoff-work-eco: eco-layouts eco-sources
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_eco1.toml --only $(WORK_CHECKS) --out build/signoff/work-eco -j $(SIGNOFF_JOBS)

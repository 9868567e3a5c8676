SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = $(MCF_ROOT)/build/signoff
# --record to record a run's figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

# SIGN-OFF
# Every level is built to its GDS first, the ECO stage included, and only the stages whose inputs
# changed run again. A failed check does not stop those after it, but fails the target. The runs sit
# on lines of their own, without $(MAKE), so make -n only prints them.
.PHONY: layouts signoff release signoff-work-slice signoff-work-top

layouts: slice-gds slice-views top-gds

signoff: layouts
	mkdir -p $(SIGNOFF_OUT)
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mcf_slice; \
	  echo $$? > $(SIGNOFF_OUT)/status_mcf_slice
	-cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/mcf; \
	  echo $$? > $(SIGNOFF_OUT)/status_mcf
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) own-checks; echo $$? > $(SIGNOFF_OUT)/status_own_checks
	-$(MAKE) --no-print-directory -C $(MCF_ROOT) slice-equivalence-routed top-equivalence-routed; \
	  echo $$? > $(SIGNOFF_OUT)/status_equivalence
	@cat $(SIGNOFF_OUT)/status_mcf_slice $(SIGNOFF_OUT)/status_mcf $(SIGNOFF_OUT)/status_own_checks \
	  $(SIGNOFF_OUT)/status_equivalence \
	  | grep -qvx 0 && { echo "signoff: a level or an own check failed"; exit 1; } || echo "signoff: all passed"

# RELEASE
# A release run applies the release bars and compares its figures with the record, which it may not
# write itself, so it follows a 'make signoff SIGNOFF_FLAGS=--record' on the same layouts. Each run
# has a folder of its own, and the top's run reads the slice's whole run of make signoff.
release:
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-mcf_slice
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release-mcf

# The checks of a routed layout that matter between runs, without function and decks.
WORK_CHECKS = slack,electrical,clocks,placement,routing,macros,grid

signoff-work-slice: slice-gds
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf_slice.toml --only $(WORK_CHECKS) --out build/signoff/work-slice \
	  -j $(SIGNOFF_JOBS)

signoff-work-top: top-gds
	cd $(MCF_ROOT) && $(SIGNOFF) run signoff/mcf.toml --only $(WORK_CHECKS) --out build/signoff/work-top -j $(SIGNOFF_JOBS)

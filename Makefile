PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all model-test cases bench bench-slice function eco-bench eco-function grade-bench grade-bench-slice \
        compact-bench compact-bench-slice eco2-bench eco2-function lp-bench lp-bench-slice lp-function \
        ci ci-lp-slice-place ci-lp-layout-check ci-lp-slice-equiv ci-lp-slice-early ci-lp-slice-views \
        ci-lp-top-early ci-lp-dft ci-lp-placed-selftest ci-selftest clean

all: ci

include flow/flow.mk
include flow/grade.mk
include flow/compact.mk
include flow/lp.mk
include flow/released.mk
include flow/handoff.mk
include scripts/checks.mk
include tools/dftsim.mk
include tools/eco2_bench.mk
include tools/units.mk
include tools/lp_bench.mk

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m unittest discover -s model/tests -t .

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/mcf.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf

bench-slice:
	$(SIGNOFF) run signoff/mcf_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_slice

function:
	$(SIGNOFF) run signoff/mcf.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function-mcf

# The ECO's bench runs on the patched copy of the RTL and bench.
eco-bench: eco-sources
	$(SIGNOFF) run signoff/mcf_eco1.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_eco1

eco-function: eco-sources
	$(SIGNOFF) run signoff/mcf_eco1.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function-mcf_eco1

# The 1.1 GHz grade's bench runs at its own period, on the 1.0 slice RTL and the 1.1 top.
grade-bench-slice:
	$(SIGNOFF) run signoff/mcf_slice_1100.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_slice_1100

grade-bench: eco-sources
	$(SIGNOFF) run signoff/mcf_1100.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_1100

# The compact derivative's bench runs at 1.0 GHz, on the 1.0 slice RTL and the 1.1 top.
compact-bench-slice:
	$(SIGNOFF) run signoff/mcf_slice_compact.toml --only lock,design,bench -j $(JOBS) \
	  --out build/signoff/bench-mcf_slice_compact

compact-bench: eco-sources
	$(SIGNOFF) run signoff/mcf_compact.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_compact

# The metal-only ECO's bench runs on the copy with both ECOs' patches.
eco2-bench: eco2-sources
	$(SIGNOFF) run signoff/mcf_eco2.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_eco2

eco2-function: eco2-sources
	$(SIGNOFF) run signoff/mcf_eco2.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function-mcf_eco2

# The low-power derivative's bench runs on the copy with both ECOs' patches and its own.
lp-bench: lp-sources
	$(SIGNOFF) run signoff/mcf_lp.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_lp

lp-bench-slice: lp-sources
	$(SIGNOFF) run signoff/mcf_slice_lp.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-mcf_slice_lp

lp-function: lp-sources
	$(SIGNOFF) run signoff/mcf_lp.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function-mcf_lp

# CONTINUOUS INTEGRATION
# CI judges the delivered die, the low-power levels. Its slice runs through placement, with its
# legality, macros and supplies checked, its netlist proved equal to the RTL and its constraints judged
# early. The top is judged early on its netlist, synthesized against views of the placed slice, so CI
# routes nothing.
CI_LP := $(MCF_ROOT)/build/ci/lp
LP_SLICE_RESULTS = $(LP_BUILD)/mcf_slice/results/asap7/mcf_slice/base

ci:
	$(PYTHON) scripts/ci.py

ci-lp-slice-place: lp-slice-place
	DESIGN=mcf_slice RESULTS=$(LP_SLICE_RESULTS) $(pnr_run) scripts/placed_checks.tcl

ci-lp-layout-check: lp-slice-place
	$(PYTHON) scripts/check_layout.py mcf_slice --plan $(LP_BUILD)/mcf_slice/floorplan/floorplan.json \
	  --config-mk flow/mcf_slice_lp/config.mk --def $(LP_BUILD)/mcf_slice/place/mcf_slice.def

ci-lp-slice-equiv: lp-slice-equivalence

ci-lp-slice-early: lp-slice-place
	$(SIGNOFF) run signoff/mcf_slice_lp.toml --early $(LP_BUILD)/mcf_slice/place/mcf_slice.def -j $(JOBS) \
	  --out build/signoff/early-mcf_slice_lp

# Views of the placed slice, one corner a session, with ideal clocks. They serve only the top's early
# run, in a folder of their own.
ci-lp-slice-views: lp-slice-place
	mkdir -p $(CI_LP)/mcf_slice/abstract
	for corner in ss tt ff; do \
	  cd $(CI_LP)/mcf_slice/abstract && VIEW_CORNER=$$corner VIEW_SDC=$(MCF_ROOT)/constraints/mcf_slice_lp.sdc \
	    RESULTS=$(LP_SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) MCF_ROOT=$(MCF_ROOT) $(pnr_run) $(MCF_ROOT)/flow/abstract_placed.tcl \
	    > abstract_$$corner.log 2>&1 || (tail -20 abstract_$$corner.log; exit 1); \
	done
	grep -h "^view" $(CI_LP)/mcf_slice/abstract/abstract_*.log

ci-lp-top-early: ci-lp-slice-views lp-sources
	$(LP_MAKE) do-top-synth SLICE_VIEWS=$(CI_LP)/mcf_slice/abstract TOP_BUILD=$(CI_LP)/mcf
	$(SIGNOFF) run signoff/mcf_lp.toml -D layouts=build/ci/lp --early $(CI_LP)/mcf/synth/mcf.v -j $(JOBS) \
	  --out build/signoff/early-mcf_lp

# The four-state reset check on the patched RTL, and scan shift through the placed slice's chains.
ci-lp-dft: lp-slice-place
	$(LP_DFT) reset-x-rtl scan-shift-slice

# The placed checks must fail on a layout with a macro moved out of the core and a supply pin cut.
ci-lp-placed-selftest: lp-slice-place
	rm -rf build/selftest/placed && mkdir -p build/selftest/placed
	DESIGN=mcf_slice RESULTS=$(LP_SLICE_RESULTS) BAD=build/selftest/placed \
	  $(pnr_run) tests/cases/checks/placed_macro_outside/damage.tcl > build/selftest/placed/damage.log 2>&1
	if DESIGN=mcf_slice RESULTS=build/selftest/placed $(pnr_run) scripts/placed_checks.tcl \
	  > build/selftest/placed/check.log 2>&1; then echo "placed checks passed a damaged layout"; false; \
	else grep -q "lies outside the core" build/selftest/placed/check.log && grep -q "not on a supply net" \
	  build/selftest/placed/check.log && echo "placed checks fail on the damaged layout, as they must"; fi

ci-selftest: check-selftest eco2-bench-selftest lp-bench-selftest

# SELF TESTS ON THE 1.0 LAYOUTS
# The scan and reset simulations' self test needs netlists of both levels, and the feed checks a top
# floorplan, so they run on the 1.0 build outside CI.
.PHONY: layout-selftest feed-selftest sources-selftest
layout-selftest: dftsim-selftest feed-selftest sources-selftest

# The feed check must fail on a top floorplan with one slice moved off the straps.
feed-selftest: top-floorplan
	rm -rf build/selftest/feed && mkdir -p build/selftest/feed
	if MCF_ROOT=$(MCF_ROOT) RESULTS=$(mcf_RESULTS) $(pnr_run) tests/cases/checks/slice_feed_shifted/damage.tcl \
	  > build/selftest/feed/check.log 2>&1; then echo "feed check passed a shifted slice"; false; \
	else grep -q "has no M7 strap of its net" build/selftest/feed/check.log \
	  && echo "feed check fails on the shifted slice, as it must"; fi

# The feed-point comparison must fail on a list with one point moved.
sources-selftest: top-floorplan
	rm -rf build/selftest/sources && mkdir -p build/selftest/sources
	RESULTS=$(mcf_RESULTS) BUMPS=$(TOP_BUILD)/floorplan/bumps.tcl SOURCES=build/selftest/sources/power_sources.toml \
	  $(pnr_run) $(MCF_ROOT)/flow/power_sources.tcl > build/selftest/sources/power_sources.log 2>&1 \
	  || (tail -20 build/selftest/sources/power_sources.log; false)
	if $(PYTHON) scripts/check_layout.py mcf --plan $(TOP_BUILD)/floorplan/floorplan.json \
	  --sources build/selftest/sources/power_sources.toml --config tests/cases/checks/sources_moved/mcf.toml \
	  > build/selftest/sources/check.log 2>&1; then echo "feed-point comparison passed a moved point"; false; \
	else grep -q "sources.VDD of .* 1 missing and 1 extra .* first missing M9 (344.160, 180.000)" \
	  build/selftest/sources/check.log && test $$(grep -c "^FAIL" build/selftest/sources/check.log) -eq 1 \
	  && echo "feed-point comparison fails on the moved point, as it must"; fi

clean:
	rm -rf build/*

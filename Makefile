PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all model-test cases bench bench-slice function eco-bench eco-function grade-bench grade-bench-slice \
        compact-bench compact-bench-slice eco2-bench eco2-function lp-bench lp-bench-slice lp-function \
        ci ci-slice-place ci-layout-check ci-slice-equiv ci-slice-early ci-top-early ci-top-sources ci-dft \
        ci-selftest ci-placed-selftest ci-feed-selftest ci-sources-selftest clean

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
# The slice runs through placement, with its legality, macros and supplies checked, its netlist
# proved equal to the RTL and its constraints judged early; the top is judged on its netlist.
ci:
	$(PYTHON) scripts/ci.py

ci-slice-place: slice-place
	DESIGN=mcf_slice RESULTS=$(mcf_slice_RESULTS) $(pnr_run) scripts/placed_checks.tcl

ci-layout-check: slice-place
	$(PYTHON) scripts/check_layout.py mcf_slice --plan $(SLICE_BUILD)/floorplan/floorplan.json \
	  --def $(SLICE_BUILD)/place/mcf_slice.def

ci-slice-equiv: slice-equivalence

ci-slice-early: slice-place
	$(SIGNOFF) run signoff/mcf_slice.toml --early $(SLICE_BUILD)/place/mcf_slice.def -j $(JOBS) \
	  --out build/signoff/early-mcf_slice

ci-top-early: top-place
	$(SIGNOFF) run signoff/mcf.toml --early $(TOP_BUILD)/place/mcf.def -j $(JOBS) --out build/signoff/early-mcf

# The feed points of both top configurations are the script's output pasted in, so they must equal a
# fresh run of the script on this floorplan.
ci-top-sources: top-floorplan
	rm -rf build/ci/sources && mkdir -p build/ci/sources
	RESULTS=$(mcf_RESULTS) BUMPS=$(TOP_BUILD)/floorplan/bumps.tcl SOURCES=build/ci/sources/power_sources.toml \
	  $(pnr_run) $(MCF_ROOT)/flow/power_sources.tcl > build/ci/sources/power_sources.log 2>&1 \
	  || (tail -20 build/ci/sources/power_sources.log; false)
	$(PYTHON) scripts/check_layout.py mcf --plan $(TOP_BUILD)/floorplan/floorplan.json \
	  --sources build/ci/sources/power_sources.toml --config signoff/mcf.toml --config signoff/mcf_eco1.toml

ci-dft: reset-x-rtl scan-shift-slice

# The placed checks must fail on a layout with a macro moved out of the core and a supply pin cut.
ci-placed-selftest: slice-place
	rm -rf build/selftest/placed && mkdir -p build/selftest/placed
	DESIGN=mcf_slice RESULTS=$(mcf_slice_RESULTS) BAD=build/selftest/placed \
	  $(pnr_run) tests/cases/checks/placed_macro_outside/damage.tcl > build/selftest/placed/damage.log 2>&1
	if DESIGN=mcf_slice RESULTS=build/selftest/placed $(pnr_run) scripts/placed_checks.tcl \
	  > build/selftest/placed/check.log 2>&1; then echo "placed checks passed a damaged layout"; false; \
	else grep -q "lies outside the core" build/selftest/placed/check.log && grep -q "not on a supply net" \
	  build/selftest/placed/check.log && echo "placed checks fail on the damaged layout, as they must"; fi

# The feed check must fail on a top floorplan with one slice moved off the straps.
ci-feed-selftest: top-floorplan
	rm -rf build/selftest/feed && mkdir -p build/selftest/feed
	if MCF_ROOT=$(MCF_ROOT) RESULTS=$(mcf_RESULTS) $(pnr_run) tests/cases/checks/slice_feed_shifted/damage.tcl \
	  > build/selftest/feed/check.log 2>&1; then echo "feed check passed a shifted slice"; false; \
	else grep -q "has no M7 strap of its net" build/selftest/feed/check.log \
	  && echo "feed check fails on the shifted slice, as it must"; fi

# The feed-point comparison must fail on a list with one point moved.
ci-sources-selftest: top-floorplan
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

ci-selftest: check-selftest dftsim-selftest ci-placed-selftest ci-feed-selftest ci-sources-selftest \
  eco2-bench-selftest lp-bench-selftest

clean:
	rm -rf build/*

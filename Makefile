PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

-include flow/flow.mk

.PHONY: all model-test cases bench bench-slice mutants early ci signoff clean

all: ci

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

mutants:
	$(SIGNOFF) run signoff/mcf.toml --only mutants -j $(JOBS) --out build/signoff/mutants-mcf

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/ci.py

clean:
	rm -rf build/*

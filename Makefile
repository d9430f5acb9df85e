# ==============================================================================
# Makefile  Build, test and sign-off targets of the DSU macro
# ==============================================================================

SHELL := /bin/bash

CONFIG := signoff/dsu.toml

.PHONY: all test test-units test-model cases bench signoff-ci

all: test

# ------------------------------------------------------------------------------
# Tool-specific rules
# ------------------------------------------------------------------------------

include tools/flow.mk
include tools/sim.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q model/test_model.py

test-units:
	bash tests/unit/run.sh

# ------------------------------------------------------------------------------
# Sign-off checks run at every landing
# ------------------------------------------------------------------------------

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

# ------------------------------------------------------------------------------
# Continuous integration suite
# ------------------------------------------------------------------------------

TEST_STEPS := test-model test-units signoff-ci flow-place eqcheck early check-floorplan

# Make stops at the first step that fails, so reaching the end means all passed
test: $(TEST_STEPS)
	@echo "test: $(words $(TEST_STEPS)) passed, 0 failed"

# ======================================================================
# Makefile
# Build, check and hand-off targets of the OPU
# ======================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
SIGNOFF_OUT := build/signoff_runs

.DEFAULT_GOAL := help

include flow/flow.mk

# ======================================================================
# Model and vectors
# ======================================================================

.PHONY: model-test vectors

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) tests/cases/gen_vectors.py

# ======================================================================
# Sign-off groups used while working
# ======================================================================

.PHONY: function-top function-tile mutants-top early-tile early-top

function-top:
	$(SIGNOFF) run signoff/opu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/opu_top_function

function-tile:
	$(SIGNOFF) run signoff/opu_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/opu_tile_function

mutants-top:
	$(SIGNOFF) run signoff/opu_top.toml --only mutants --out $(SIGNOFF_OUT)/opu_top_mutants

early-tile: build/flow/opu_tile/detail_place.odb
	$(SIGNOFF) run signoff/opu_tile.toml --early build/flow/opu_tile/detail_place.odb --out $(SIGNOFF_OUT)/opu_tile_early

early-top: build/flow/opu_top/synth.v build/flow/opu_tile/abstract/opu_tile.lef
	$(SIGNOFF) run signoff/opu_top.toml --early build/flow/opu_top/synth.v --out $(SIGNOFF_OUT)/opu_top_early

# ======================================================================
# Continuous integration
# ======================================================================

CI_STEPS := model-test function-top function-tile mutants-top \
            opu_tile-place early-tile opu_tile-check \
            opu_tile-abstract opu_top-synth early-top

.PHONY: ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAILED: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ======================================================================
# Help
# ======================================================================

.PHONY: help

help:
	@echo "make ci                 checks run on every landing"
	@echo "make model-test         reference model unit tests"
	@echo "make function-top       lock, design and bench checks of the top"
	@echo "make opu_tile-place     tile through detailed placement"
	@echo "make opu_top-place      top through detailed placement"
	@echo "make opu_top-check      floorplan and scan targets of the placed top"

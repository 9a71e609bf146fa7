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
include scripts/checks.mk
include tb/sim_checks.mk
include eco/eco1.mk

# ======================================================================
# Model and vectors
# ======================================================================

.PHONY: model-test vectors regress

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) tests/cases/gen_vectors.py

# Every testbench run on the RTL at seeds 1 to 10, Verilator as sign-off
# builds the bench
REGRESS_SEEDS ?= 1-10
REGRESS_JOBS  ?= 8

regress:
	$(PYTHON) scripts/regress.py --work build/regress --seeds $(REGRESS_SEEDS) --jobs $(REGRESS_JOBS)

# ======================================================================
# Sign-off groups used while working
# ======================================================================

.PHONY: function-top function-tile mutants-top coverage-top coverage-tile early-tile early-top

function-top:
	$(SIGNOFF) run signoff/opu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/opu_top_function

function-tile:
	$(SIGNOFF) run signoff/opu_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/opu_tile_function

mutants-top:
	$(SIGNOFF) run signoff/opu_top.toml --only mutants --out $(SIGNOFF_OUT)/opu_top_mutants

coverage-top:
	$(SIGNOFF) run signoff/opu_top.toml --only coverage --out $(SIGNOFF_OUT)/opu_top_coverage

coverage-tile:
	$(SIGNOFF) run signoff/opu_tile.toml --only coverage --out $(SIGNOFF_OUT)/opu_tile_coverage

early-tile: build/flow/opu_tile/detail_place.odb
	$(SIGNOFF) run signoff/opu_tile.toml --early build/flow/opu_tile/detail_place.odb --out $(SIGNOFF_OUT)/opu_tile_early

# The top is judged on its netlist with the tile as a black box of its
# RTL's ports, so that CI needs no routed tile
early-top: build/flow/opu_top/synth.v
	$(SIGNOFF) run signoff/opu_top.toml --early build/flow/opu_top/synth.v --out $(SIGNOFF_OUT)/opu_top_early

# ======================================================================
# Bump feed points of the top
# ======================================================================
# Written from the top's power grid; the file is committed and read by
# the top's sign-off configuration

.PHONY: bumps

bumps: build/flow/opu_top/pdn.odb
	$(OPENROAD_BIN) -no_init -no_splash -threads 4 -python -exit scripts/bumps.py $< build/checks/bumps
	cp build/checks/bumps/bumps.toml signoff/opu_top.bumps.toml

# ======================================================================
# Hand-off to core integration
# ======================================================================
# The views of both levels, with the constraints of each mode beside
# them, and their read-back as integration reads them. The read-back
# takes the views that stand in build/handoff, so run it after handoff.

HANDOFF          := build/handoff
HANDOFF_LEVELS   := opu_tile opu_top
HANDOFF_MODES    := func shift
HANDOFF_READBACK := $(HANDOFF)/readback
HANDOFF_SELFTEST := $(HANDOFF)/selftest
HANDOFF_OPENROAD := $(OPENROAD_BIN) -no_init -no_splash -threads 2

.PHONY: handoff handoff-readback handoff-readback-selftest

handoff: $(addsuffix -views,$(HANDOFF_LEVELS))
	@for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do cp constraints/$${level}_$$mode.sdc $(HANDOFF)/$$level/; done; \
	done

# $(1) views folder, $(2) mode, $(3) report
readback = FLOW_HOME=$(FLOW_HOME) HANDOFF=$(1) MODE=$(2) REPORT=$(3) \
  $(HANDOFF_OPENROAD) -exit scripts/handoff_readback.tcl

handoff-readback:
	@mkdir -p $(HANDOFF_READBACK)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  $(call readback,$(HANDOFF),$$mode,$(HANDOFF_READBACK)/$$mode.rpt) \
	    > $(HANDOFF_READBACK)/$$mode.log 2>&1 || status=1; \
	  if grep -q '^views ' $(HANDOFF_READBACK)/$$mode.log; then sed -n '/^views /,$$p' $(HANDOFF_READBACK)/$$mode.log; \
	  else tail -5 $(HANDOFF_READBACK)/$$mode.log; status=1; fi; \
	done; \
	exit $$status

# The read-back on bad views: a missing SPEF, a tile LEF that does not
# parse, a netlist cell without views, a top Liberty cut short, a top LEF
# obstructed in its notch and a tile view whose library name is that of
# another corner. Each folder links to the good views and replaces one of
# them.
handoff-readback-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@for case in no_spef bad_lef bad_link bad_lib notch_obs lib_name; do \
	  for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_SELFTEST)/$$case/$$level; \
	    for view in $(HANDOFF)/$$level/$$level*; do \
	      ln -s $(CURDIR)/$$view $(HANDOFF_SELFTEST)/$$case/$$level/; \
	    done; \
	  done; \
	done
	@rm $(HANDOFF_SELFTEST)/no_spef/opu_top/opu_top.spef
	@rm $(HANDOFF_SELFTEST)/bad_lef/opu_tile/opu_tile.lef
	@sed '0,/^MACRO/s//MACRO opu_tile\n  SIZE broken ;\nEND opu_tile\nMACRO/' $(HANDOFF)/opu_tile/opu_tile.lef \
	  > $(HANDOFF_SELFTEST)/bad_lef/opu_tile/opu_tile.lef
	@rm $(HANDOFF_SELFTEST)/bad_link/opu_top/opu_top.v
	@sed '0,/^ *opu_tile u_tile_/s//  opu_tile_unknown u_tile_/' $(HANDOFF)/opu_top/opu_top.v \
	  > $(HANDOFF_SELFTEST)/bad_link/opu_top/opu_top.v
	@rm $(HANDOFF_SELFTEST)/bad_lib/opu_top/opu_top_fast.lib
	@head -c 200000 $(HANDOFF)/opu_top/opu_top_fast.lib > $(HANDOFF_SELFTEST)/bad_lib/opu_top/opu_top_fast.lib
	@rm $(HANDOFF_SELFTEST)/notch_obs/opu_top/opu_top.lef
	@sed '/^  OBS/a\    LAYER M9 ;\n     RECT  0 0 775.008 209.52 ;' $(HANDOFF)/opu_top/opu_top.lef \
	  > $(HANDOFF_SELFTEST)/notch_obs/opu_top/opu_top.lef
	@rm $(HANDOFF_SELFTEST)/lib_name/opu_tile/opu_tile_fast.lib
	@sed '1s/^library (opu_tile_fast)/library (opu_tile_slow)/' $(HANDOFF)/opu_tile/opu_tile_fast.lib \
	  > $(HANDOFF_SELFTEST)/lib_name/opu_tile/opu_tile_fast.lib
	@failed=0; \
	for case in no_spef:'hand-off and kit files .* 1 missing .*opu_top.spef' \
	            bad_lef:'opu_tile LEF .*not read' \
	            bad_link:'link opu_top .*not read' \
	            bad_lib:'opu_top Liberty fast .*not read' \
	            notch_obs:'opu_top LEF notch +[1-9][0-9]* shapes .*FAIL' \
	            lib_name:'opu_tile Liberty library names .*FAIL'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  echo "selftest $$name"; \
	  if $(call readback,$(HANDOFF_SELFTEST)/$$name,func,$(HANDOFF_SELFTEST)/$$name.rpt) \
	      > $(HANDOFF_SELFTEST)/$$name.log 2>&1; then \
	    echo "FAIL $$name passed on a bad view"; failed=1; \
	  elif ! grep -Eq "$$expected" $(HANDOFF_SELFTEST)/$$name.log; then \
	    echo "FAIL $$name failed without the line '$$expected'"; tail -3 $(HANDOFF_SELFTEST)/$$name.log; failed=1; \
	  else \
	    grep -E "$$expected" $(HANDOFF_SELFTEST)/$$name.log | head -1 | sed 's/^/  /'; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "selftest: the read-back failed on every bad view"

# ======================================================================
# Full sign-off
# ======================================================================
# Both levels to GDS and hand-off views, the tile first, then the
# command on each level and the project's own checks, then ECO 1 on the
# release's routed top with its own sign-off and checks. Every step
# runs, and the target fails if any step failed.

PROJECT_CHECKS := check-targets check-ir check-flat-timing compare-abstract \
                  check-scan-tile check-scan-top check-xprop regress
FINAL_DATABASES := SIM_TILE_DB=build/flow/opu_tile/final.odb \
                   SIM_TOP_DB=build/flow/opu_top/final.odb
ECO1_CHECKS_STEPS := check-targets-eco1 check-ir-eco1 check-flat-timing-eco1 check-scan-top-eco1 \
                     check-xprop-eco1 regress-eco1
SIGNOFF_STEPS  := opu_tile-views signoff-tile opu_top-views signoff-top \
                  $(PROJECT_CHECKS) \
                  opu_top_eco1-views signoff-top-eco1 $(ECO1_CHECKS_STEPS)

.PHONY: signoff signoff-tile signoff-top

signoff-tile: build/flow/opu_tile/final.gds
	$(SIGNOFF) run signoff/opu_tile.toml --out $(SIGNOFF_OUT)/opu_tile

signoff-top: build/flow/opu_top/final.gds
	$(SIGNOFF) run signoff/opu_top.toml --out $(SIGNOFF_OUT)/opu_top

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(FINAL_DATABASES); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAILED: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ======================================================================
# Run tables
# ======================================================================
# Every row of the run tables has the header's fields. The self-test
# gives it a row with a note split by an unquoted comma.

.PHONY: check-records

check-records:
	@$(PYTHON) scripts/check_records.py
	@mkdir -p build/checks
	@{ cat runs/runs.csv; echo 'r99,opu_top,0000000,final,1.0,0.0,1.0,0,0,1,1,a note, split'; } > build/checks/bad_runs.csv
	@if $(PYTHON) scripts/check_records.py build/checks/bad_runs.csv > build/checks/bad_runs.log; then \
	  echo "check-records: a split row passed"; exit 1; \
	else grep -q 'bad_runs.csv:[0-9]*: 13 fields' build/checks/bad_runs.log && echo "check-records: a split row fails"; fi

# ======================================================================
# Continuous integration
# ======================================================================

# The frozen top's mutants and coverage are left to make signoff, and CI
# runs those of the patched copy (eco1-function)
CI_STEPS := model-test check-records regress function-top function-tile eco1-function coverage-tile \
            opu_tile-place early-tile opu_tile-check check-scan-tile \
            opu_top-synth early-top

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
	@echo "make regress            every bench run on the RTL at seeds 1 to 10"
	@echo "make eco1-source        the patched copy of ECO 1 in build/eco1/src"
	@echo "make opu_top_eco1-gds   ECO 1 on the release's routed top, to GDS"
	@echo "make function-top       lock, design and bench checks of the top"
	@echo "make opu_tile-place     tile through detailed placement"
	@echo "make opu_top-place      top through detailed placement"
	@echo "make opu_top-check      floorplan and scan targets of the placed top"

# ======================================================================
# checks.mk
# Physical targets, flat timing and top IR checks
# ======================================================================

# Included by the top Makefile and run from the project root. The checks
# read the final databases unless CHECK_STAGE names another stage (for
# example CHECK_STAGE=detail_place before routing).

CHECK_STAGE    ?= final
CHECK_BUILD    := build/checks
CHECK_THREADS  := 4
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_STA      ?= sta -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_SIGNOFF  ?= signoff
CHECK_FLOW     := build/flow
CHECK_TILE_DB   = $(CHECK_FLOW)/opu_tile/$(CHECK_STAGE).odb
CHECK_TOP_DB    = $(CHECK_FLOW)/opu_top/$(CHECK_STAGE).odb

.PHONY: check-targets check-ir check-flat-timing compare-abstract check-selftest flat-timing-development

# $(1) log, $(2) command, $(3) first line of the report in the log.
# The report is printed from that line on, or the log's end if the
# command stopped before it.
define run_check
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	if grep -q '$(strip $(3))' $(1); then sed -n '/$(strip $(3))/,$$p' $(1); else tail -5 $(1); status=1; fi; \
	exit $$status
endef

# ----------------------------------------------------------------------
# SLVT share, utilization, tile shape and channels
# ----------------------------------------------------------------------
check-targets:
	$(call run_check,$(CHECK_BUILD)/targets.log,\
	  $(CHECK_OPENROAD) -python -exit scripts/physical_targets.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB),\
	  ^tile database)

# ----------------------------------------------------------------------
# Static IR drop of the top, fed at the bumps
# ----------------------------------------------------------------------
# Sign-off's reader also checks the bump fragment, in a scratch
# configuration that includes the top's own and the fragment. Each tile
# counts the power of the tile's own sign-off run on the workload, the
# figure that the top's sign-off adds for it.
CHECK_IR          := $(CHECK_BUILD)/ir
CHECK_TILE_REPORT ?= build/signoff_runs/opu_tile/report.json

check-ir:
	@rm -rf $(CHECK_IR) && mkdir -p $(CHECK_IR)
	$(call run_check,$(CHECK_IR)/bumps.log,\
	  $(CHECK_OPENROAD) -python -exit scripts/bumps.py $(CHECK_TOP_DB) $(CHECK_IR)/bumps,\
	  ^VDD  *[0-9])
	@printf 'include = ["signoff/opu_top.toml", "$(CHECK_IR)/bumps/bumps.toml"]\n' \
	  > $(CHECK_IR)/opu_top_with_bumps.toml
	@$(CHECK_SIGNOFF) validate $(CHECK_IR)/opu_top_with_bumps.toml
	$(call run_check,$(CHECK_IR)/ir_top.log,\
	  env DATABASE=$(CHECK_TOP_DB) BUMPS=$(CHECK_IR)/bumps TILE_POWER=$(CHECK_TILE_REPORT) \
	    REPORT=$(CHECK_IR)/ir_top.rpt $(CHECK_OPENROAD) -exit scripts/ir_top.tcl,\
	  ^database)

# ----------------------------------------------------------------------
# Flat timing of the top with its tiles
# ----------------------------------------------------------------------
# One sta session a corner. Both corners run before the result is given.
# $(1) folder, $(2) settings added to the environment
define flat_corners
	@rm -rf $(1) && mkdir -p $(1)
	@status=0; \
	for corner in slow fast; do \
	  env CORNER=$$corner REPORT=$(1)/$$corner.rpt $(2) $(CHECK_STA) -exit scripts/flat_timing.tcl \
	    > $(1)/$$corner.log 2>&1 || status=1; \
	  if grep -q '^corner' $(1)/$$corner.log; then sed -n '/^corner/,$$p' $(1)/$$corner.log; \
	  else tail -5 $(1)/$$corner.log; status=1; fi; \
	done; \
	exit $$status
endef

check-flat-timing:
	$(call flat_corners,$(CHECK_BUILD)/flat_timing)

# Netlists written from the placed databases and timed without
# parasitics, while the final views do not exist. The databases are read
# as they stand and never rebuilt from here.
CHECK_DEVELOPMENT   := $(CHECK_BUILD)/flat_development
DEVELOPMENT_TILE_DB ?= $(CHECK_FLOW)/opu_tile/detail_place.odb
DEVELOPMENT_TOP_DB  ?= $(CHECK_FLOW)/opu_top/detail_place.odb

.PHONY: development-netlists
development-netlists:
	@mkdir -p $(CHECK_BUILD)/netlists
	@for level in opu_tile:$(DEVELOPMENT_TILE_DB) opu_top:$(DEVELOPMENT_TOP_DB); do \
	  netlist=$(CHECK_BUILD)/netlists/$${level%%:*}.v; \
	  DATABASE=$${level#*:} NETLIST=$$netlist $(CHECK_OPENROAD) -exit scripts/placed_netlist.tcl \
	    > $$netlist.log 2>&1 || { tail -5 $$netlist.log; exit 1; }; \
	done

flat-timing-development: development-netlists
	$(call flat_corners,$(CHECK_DEVELOPMENT),FLAT_DEVELOPMENT=1 NETLISTS=$(CHECK_BUILD)/netlists)

# ----------------------------------------------------------------------
# The tiles' Liberty views against flat timing
# ----------------------------------------------------------------------
# The worst path through each tile port with the tiles as their views,
# one sta session a corner, set against the same ports in the flat
# check's last run (check-flat-timing writes them beside its reports).
# Reported, not judged; the step fails only when the two cannot be
# compared.
CHECK_ABSTRACT := $(CHECK_BUILD)/abstract_ports

compare-abstract:
	@rm -rf $(CHECK_ABSTRACT) && mkdir -p $(CHECK_ABSTRACT)
	@status=0; \
	for corner in slow fast; do \
	  env CORNER=$$corner OUTPUT=$(CHECK_ABSTRACT)/$${corner}_ports.tsv $(CHECK_STA) -exit scripts/abstract_ports.tcl \
	    > $(CHECK_ABSTRACT)/$$corner.log 2>&1 || { tail -5 $(CHECK_ABSTRACT)/$$corner.log; status=1; continue; }; \
	  $(PYTHON_EXE) scripts/compare_ports.py $$corner $(CHECK_ABSTRACT)/$${corner}_ports.tsv \
	    $(CHECK_BUILD)/flat_timing/$${corner}_ports.tsv > $(CHECK_ABSTRACT)/$$corner.rpt || status=1; \
	  cat $(CHECK_ABSTRACT)/$$corner.rpt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------
# Every run must fail, and for the reason in its expected line. The placed
# databases stand in for the final ones.
SELFTEST_STAGE   ?= detail_place
CHECK_SELFTEST   := $(CHECK_BUILD)/selftest
SELFTEST_TILE_DB  = $(CHECK_FLOW)/opu_tile/$(SELFTEST_STAGE).odb
SELFTEST_TOP_DB   = $(CHECK_FLOW)/opu_top/$(SELFTEST_STAGE).odb

# $(1) name, $(2) expected line (extended regular expression), $(3) command
define expect_failure
	@echo "selftest $(1)"
	@if $(3) > $(CHECK_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL $(1) passed on a bad input"; exit 1; fi
	@grep -Eq '$(2)' $(CHECK_SELFTEST)/$(1).log \
	  || { echo "FAIL $(1) failed without the line '$(2)'"; tail -5 $(CHECK_SELFTEST)/$(1).log; exit 1; }
	@grep -E '$(2)' $(CHECK_SELFTEST)/$(1).log | head -3 | sed 's/^/  /'
endef

check-selftest: development-netlists
	@rm -rf $(CHECK_SELFTEST) && mkdir -p $(CHECK_SELFTEST)/no_spef

	$(call expect_failure,targets_slvt_limit,^tile SLVT share .* FAIL$$,\
	  $(CHECK_OPENROAD) -python -exit scripts/physical_targets.py \
	    --tile $(SELFTEST_TILE_DB) --top $(SELFTEST_TOP_DB) --slvt-max 5)

	$(call expect_failure,flat_timing_no_spef,not found: .*opu_top_slow.spef,\
	  env CORNER=slow REPORT=$(CHECK_SELFTEST)/flat_slow.rpt NETLISTS=$(CHECK_BUILD)/netlists \
	    SPEF_DIR=$(CHECK_SELFTEST)/no_spef $(CHECK_STA) -exit scripts/flat_timing.tcl)

	$(call expect_failure,bumps_no_strap,^FAIL VDD has no feed point,\
	  $(CHECK_OPENROAD) -python -exit scripts/bumps.py $(SELFTEST_TILE_DB) $(CHECK_SELFTEST)/tile_bumps)

	@# The top fed at one point, the first feed point in the south-west corner
	@$(CHECK_OPENROAD) -python -exit scripts/bumps.py $(SELFTEST_TOP_DB) $(CHECK_SELFTEST)/far_bump \
	  > $(CHECK_SELFTEST)/far_bump.log 2>&1 || { tail -5 $(CHECK_SELFTEST)/far_bump.log; exit 1; }
	@head -1 $(CHECK_SELFTEST)/far_bump/VDD.vsrc > $(CHECK_SELFTEST)/far_bump/one.vsrc
	@mv $(CHECK_SELFTEST)/far_bump/one.vsrc $(CHECK_SELFTEST)/far_bump/VDD.vsrc
	@DATABASE=$(SELFTEST_TILE_DB) OUTPUT=$(CHECK_SELFTEST)/tile_power.txt \
	  $(CHECK_OPENROAD) -exit scripts/tile_power.tcl > $(CHECK_SELFTEST)/tile_power.log 2>&1 \
	  || { tail -5 $(CHECK_SELFTEST)/tile_power.log; exit 1; }
	$(call expect_failure,ir_far_bump,^VDD .* FAIL ,\
	  env DATABASE=$(SELFTEST_TOP_DB) BUMPS=$(CHECK_SELFTEST)/far_bump NETS=VDD \
	    TILE_POWER=$(CHECK_SELFTEST)/tile_power.txt REPORT=$(CHECK_SELFTEST)/ir_far_bump.rpt \
	    $(CHECK_OPENROAD) -exit scripts/ir_top.tcl)

	$(call expect_failure,compare_ports_unparsed_slack,line 3: slack .INF.$$,\
	  $(PYTHON_EXE) scripts/compare_ports.py slow tests/cases/port_slacks_unparsed.tsv \
	    tests/cases/port_slacks_unparsed.tsv)

	@echo "selftest: every check failed on its bad input"

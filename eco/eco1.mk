# ======================================================================
# eco1.mk
# ECO 1: patched sources, synthesis and layout of OVERFLOWS
# ======================================================================

# Included by the top Makefile. The frozen RTL, model, bench and vectors
# are copied under build/ and patched there; nothing here writes them.

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_FLOW    := $(FLOW_BUILD)/opu_top_eco1
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/vectors.patch eco/tb.patch)
ECO1_FROZEN  := rtl model tb tests/cases
ECO1_FROZEN_FILES := $(shell find $(ECO1_FROZEN) -type f -not -path '*__pycache__*' | sort)

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------
# A patch that does not apply exactly stops the build.

$(ECO1_BUILD)/src.key: flow-force $(ECO1_FROZEN_FILES) $(ECO1_PATCHES)
	$(call write_key,$(ECO1_PATCHES))

$(ECO1_SRC)/.applied: $(ECO1_BUILD)/src.key
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl model tb $(ECO1_SRC)/
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(ECO1_SRC) --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply to the frozen files"; rm -rf $(ECO1_SRC); exit 1; }; \
	done
	@if find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "rejected hunks in $(ECO1_SRC)"; rm -rf $(ECO1_SRC); exit 1; fi
	@touch $@

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/.applied

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# The release's synthesis settings and script, on the patched files

ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(opu_top_RTL))

$(ECO1_FLOW)/synth.key: flow-force $(KIT_KEY) flow/opu_top/config.mk constraints/opu_top_func.sdc $(ECO1_SRC)/.applied
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-force $(ECO1_SRC)/.applied,$^) $(ECO1_RTL); \
	   echo "settings $(VT_FLAVOURS) $(SYNTH_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi

$(ECO1_FLOW)/synth.v: $(ECO1_FLOW)/synth.key
	@echo "yosys opu_top_eco1"
	@rm -rf $(ECO1_FLOW)/orfs && mkdir -p $(ECO1_FLOW)/logs
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/opu_top/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(ECO1_FLOW)/orfs \
	  PROJECT_ROOT=$(PROJECT_ROOT) \
	  VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(ECO1_RTL))" \
	  NUM_CORES=$(FLOW_THREADS) \
	  ASAP7_USE_VT="$(addsuffix VT,$(VT_FLAVOURS))" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  YOSYS_EXE=$(YOSYS_BIN) OPENROAD_EXE=$(OPENROAD_BIN) \
	  $(PROJECT_ROOT)/$(ECO1_FLOW)/orfs/results/asap7/opu_top/base/1_2_yosys.v \
	  > $(ECO1_FLOW)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO1_FLOW)/logs/synth.log; exit 1; }
	@# Black boxes keep their RTL parameters, which OpenSTA's reader refuses
	@perl -0pe 's/^(\s*)(\w+) #\((?:\s*\.\w+\([^()]*\),?)*\s*\)/$$1$$2/mg' \
	  $(ECO1_FLOW)/orfs/results/asap7/opu_top/base/1_2_yosys.v > $@
	@cp $(ECO1_FLOW)/orfs/reports/asap7/opu_top/base/synth_stat.txt $(ECO1_FLOW)/synth_stat.txt

.PHONY: opu_top_eco1-synth
opu_top_eco1-synth: $(ECO1_FLOW)/synth.v

# ----------------------------------------------------------------------
# Layout: the change on the release's routed top
# ----------------------------------------------------------------------
# Each stage is keyed on the content of its inputs, as the flow's are.
# The release's top is read as built by the flow's own rules.

ECO1_RELEASE := $(FLOW_BUILD)/opu_top
ECO1_ENV     := LEVEL=opu_top BUILD=$(ECO1_FLOW) FLOW_HOME=$(FLOW_HOME) \
                VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE)"

# $(1) stage script, $(2) log name, $(3) settings added to the environment
define eco1_openroad
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	@echo "openroad opu_top_eco1 $(2)"
	@$(ECO1_ENV) $(3) $(OPENROAD_BIN) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(1) \
	  > $(ECO1_FLOW)/logs/$(2).log 2>&1 || { tail -30 $(ECO1_FLOW)/logs/$(2).log; exit 1; }
endef

# $(1) stage, $(2) inputs
define eco1_key
$(ECO1_FLOW)/$(1).key: flow-force $(2)
	$$(call write_key,$(VT_FLAVOURS) $(DONT_USE) $(FLOW_THREADS))
endef

$(eval $(call eco1_key,plan,$(ECO1_FLOW)/synth.key $(ECO1_RELEASE)/final.key eco/eco1_plan.py tb/scan/cell_models.py))
$(eval $(call eco1_key,eco_netlist,$(ECO1_FLOW)/plan.key eco/eco1_netlist.py))
$(eval $(call eco1_key,eco_place,$(ECO1_FLOW)/eco_netlist.key eco/eco1_place.tcl eco/eco1_clocks.tcl flow/scripts/setup.tcl))
ECO1_ROUTE_SCRIPTS := eco/eco1_route.tcl flow/scripts/routed_eco.tcl flow/scripts/route_settings.tcl \
                      flow/scripts/touch_route.tcl flow/scripts/extract.tcl
$(eval $(call eco1_key,route/touch,$(ECO1_FLOW)/eco_place.key $(ECO1_ROUTE_SCRIPTS)))
$(eval $(call eco1_key,touch,$(ECO1_FLOW)/route/touch.key))
$(eval $(call eco1_key,final,$(ECO1_FLOW)/touch.key flow/scripts/final.tcl flow/scripts/extract.tcl flow/scripts/latency.tcl))

# Cones of the change, from the patched synthesis and the routed netlist
$(ECO1_FLOW)/plan.json: $(ECO1_FLOW)/plan.key | $(ECO1_FLOW)/synth.v $(ECO1_RELEASE)/final.v $(SIM_CELLS)
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	@echo "plan opu_top_eco1"
	@$(PYTHON) eco/eco1_plan.py --patched $(ECO1_FLOW)/synth.v --routed $(ECO1_RELEASE)/final.v \
	  --cells $(SIM_TABLE) --plan $@ > $(ECO1_FLOW)/reports/plan.rpt 2>&1 \
	  || { rm -f $@; tail -20 $(ECO1_FLOW)/reports/plan.rpt; exit 1; }
	@cat $(ECO1_FLOW)/reports/plan.rpt

# Cells, nets, clock and scan in the release's routed database
$(ECO1_FLOW)/eco_netlist.odb: $(ECO1_FLOW)/eco_netlist.key | $(ECO1_FLOW)/plan.json $(ECO1_RELEASE)/final.odb
	@echo "openroad opu_top_eco1 eco_netlist"
	@$(OPENROAD_BIN) -no_init -no_splash -exit -python eco/eco1_netlist.py $(ECO1_RELEASE)/final.odb \
	  $(ECO1_FLOW)/plan.json $@ $(ECO1_FLOW)/reports/eco_netlist.rpt > $(ECO1_FLOW)/logs/eco_netlist.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO1_FLOW)/logs/eco_netlist.log; exit 1; }

# Legal places, then the new registers' clocks at each corner, one
# session a corner, before anything is routed
$(ECO1_FLOW)/eco_place.odb: $(ECO1_FLOW)/eco_place.key | $(ECO1_FLOW)/eco_netlist.odb
	$(call eco1_openroad,eco/eco1_place.tcl,eco_place)
	@for corner in slow fast typical; do \
	  $(ECO1_ENV) CORNER=$$corner $(OPENROAD_BIN) -no_init -no_splash -exit -threads 4 eco/eco1_clocks.tcl \
	    > $(ECO1_FLOW)/logs/eco_clocks_$$corner.log 2>&1 || { tail -10 $(ECO1_FLOW)/logs/eco_clocks_$$corner.log; exit 1; }; \
	  sed -n '/^corner/,$$p' $(ECO1_FLOW)/logs/eco_clocks_$$corner.log; \
	done

# Repair and route in two rounds: on the placed change, in route/, then
# on the routed and extracted one. Each round's log is its folder's
# logs/touch.log, which the continuation of a stopped route reads.
ECO1_ROUND = @mkdir -p $(1)/logs $(1)/reports && echo "openroad opu_top_eco1 $(2)" && \
  $(ECO1_ENV) BUILD=$(1) START_CELLS=$(ECO1_FLOW)/eco_netlist_start_cells.txt $(3) \
  $(OPENROAD_BIN) -no_init -no_splash -exit -threads $(FLOW_THREADS) eco/eco1_route.tcl \
  > $(1)/logs/touch.log 2>&1 || { tail -30 $(1)/logs/touch.log; exit 1; }

$(ECO1_FLOW)/route/touch.odb: $(ECO1_FLOW)/route/touch.key | $(ECO1_FLOW)/eco_place.odb $(ECO1_RELEASE)/final.spef
	$(call ECO1_ROUND,$(ECO1_FLOW)/route,route,PLACED=../eco_place \
	  CHANGED_NETS=$(ECO1_FLOW)/eco_netlist_nets.txt RELEASE_SPEF=$(ECO1_RELEASE)/final.spef)

$(ECO1_FLOW)/touch.odb: $(ECO1_FLOW)/touch.key | $(ECO1_FLOW)/route/touch.odb
	$(call ECO1_ROUND,$(ECO1_FLOW),close,ROUTED=route/touch)

# Fill, final database, netlist, parasitics and constraints, by the
# release's own last stage
$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/final.key | $(ECO1_FLOW)/touch.odb
	$(call eco1_openroad,flow/scripts/final.tcl,final)

$(ECO1_FLOW)/gds.key: flow-force $(ECO1_FLOW)/final.key $(KIT_KEY) flow/scripts/gds.sh $(FLOW_BUILD)/opu_tile/gds.key
	$(call write_key,$(opu_top_EXTRA_LEFS))

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/gds.key | $(ECO1_FLOW)/final.odb $(opu_top_GDS_INPUTS)
	@echo "klayout opu_top_eco1 gds"
	@$(ECO1_ENV) PYTHON_EXE=$(PYTHON_EXE) EXTRA_LEFS="$(opu_top_EXTRA_LEFS)" EXTRA_GDS="$(opu_top_GDS_INPUTS)" \
	  bash flow/scripts/gds.sh > $(ECO1_FLOW)/logs/gds.log 2>&1 || { tail -30 $(ECO1_FLOW)/logs/gds.log; exit 1; }

$(ECO1_FLOW)/abstract/abstract.key: flow-force $(ECO1_FLOW)/final.key flow/scripts/abstract.tcl
	$(call write_key,abstract)

$(ECO1_FLOW)/abstract/opu_top.lef: $(ECO1_FLOW)/abstract/abstract.key | $(ECO1_FLOW)/final.odb
	@mkdir -p $(ECO1_FLOW)/abstract
	@for corner in slow typical fast; do \
	  echo "abstract opu_top_eco1 $$corner"; \
	  $(ECO1_ENV) CORNER=$$corner $(OPENROAD_BIN) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	    flow/scripts/abstract.tcl > $(ECO1_FLOW)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(ECO1_FLOW)/logs/abstract_$$corner.log; exit 1; }; \
	done

# The changed top with its new cells marked and its worst new path, whole
# and framed on the change
$(ECO1_FLOW)/eco1_top.png: $(ECO1_FLOW)/final.key eco/eco1_picture.tcl flow/scripts/picture.py | $(ECO1_FLOW)/final.odb
	@for frame in top:"" changes:changes; do \
	  $(ECO1_ENV) TABLE=$(ECO1_FLOW)/picture_$${frame%%:*}.tsv WINDOW=$${frame#*:} \
	    $(OPENROAD_BIN) -no_init -no_splash -exit -threads 4 eco/eco1_picture.tcl \
	    > $(ECO1_FLOW)/logs/picture_$${frame%%:*}.log 2>&1 || { tail -5 $(ECO1_FLOW)/logs/picture_$${frame%%:*}.log; exit 1; }; \
	  grep '^picture:' $(ECO1_FLOW)/logs/picture_$${frame%%:*}.log; \
	  $(PYTHON_EXE) flow/scripts/picture.py $(ECO1_FLOW)/picture_$${frame%%:*}.tsv $(ECO1_FLOW)/eco1_$${frame%%:*}.png; \
	done

.PHONY: opu_top_eco1-route opu_top_eco1-gds opu_top_eco1-abstract opu_top_eco1-picture
opu_top_eco1-picture: $(ECO1_FLOW)/eco1_top.png
opu_top_eco1-route: $(ECO1_FLOW)/touch.odb
opu_top_eco1-gds: $(ECO1_FLOW)/final.gds
opu_top_eco1-abstract: $(ECO1_FLOW)/abstract/opu_top.lef

# ----------------------------------------------------------------------
# Hand-off views of the changed top
# ----------------------------------------------------------------------
# The tile's views are release 1.3's; the read-back reads them beside the
# changed top's from a folder of links.

ECO1_HANDOFF := build/handoff_eco1

.PHONY: opu_top_eco1-views eco1-handoff-readback
opu_top_eco1-views: $(ECO1_FLOW)/final.gds $(ECO1_FLOW)/abstract/opu_top.lef
	@rm -rf $(ECO1_HANDOFF) && mkdir -p $(ECO1_HANDOFF)/opu_top
	@ln -s $(CURDIR)/$(HANDOFF)/opu_tile $(ECO1_HANDOFF)/opu_tile
	@test -f $(HANDOFF)/opu_tile/opu_tile.lef || { echo "the tile's views are missing: make handoff"; exit 1; }
	@cp $(ECO1_FLOW)/final.gds $(ECO1_HANDOFF)/opu_top/opu_top.gds
	@cp $(ECO1_FLOW)/abstract/opu_top.lef $(ECO1_HANDOFF)/opu_top/
	@for corner in slow typical fast; do \
	  sed '1s/^library (opu_top) {$$/library (opu_top_'$$corner') {/' $(ECO1_FLOW)/abstract/opu_top_$$corner.lib \
	    > $(ECO1_HANDOFF)/opu_top/opu_top_$$corner.lib; \
	  head -1 $(ECO1_HANDOFF)/opu_top/opu_top_$$corner.lib | grep -q "^library (opu_top_$$corner) {" \
	    || { echo "opu_top_$$corner.lib: library not renamed"; exit 1; }; \
	done
	@cp $(ECO1_FLOW)/final.v    $(ECO1_HANDOFF)/opu_top/opu_top.v
	@cp $(ECO1_FLOW)/final.spef $(ECO1_HANDOFF)/opu_top/opu_top.spef
	@cp $(ECO1_FLOW)/final.sdc  $(ECO1_HANDOFF)/opu_top/opu_top.sdc
	@for mode in $(HANDOFF_MODES); do cp constraints/opu_top_$$mode.sdc $(ECO1_HANDOFF)/opu_top/; done
	@ls -l $(ECO1_HANDOFF)/opu_top

eco1-handoff-readback:
	@mkdir -p $(ECO1_HANDOFF)/readback
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  $(call readback,$(ECO1_HANDOFF),$$mode,$(ECO1_HANDOFF)/readback/$$mode.rpt) \
	    > $(ECO1_HANDOFF)/readback/$$mode.log 2>&1 || status=1; \
	  if grep -q '^views ' $(ECO1_HANDOFF)/readback/$$mode.log; then sed -n '/^views /,$$p' $(ECO1_HANDOFF)/readback/$$mode.log; \
	  else tail -5 $(ECO1_HANDOFF)/readback/$$mode.log; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Sign-off and the project's checks on the changed top
# ----------------------------------------------------------------------

.PHONY: eco1-function signoff-top-eco1 check-targets-eco1 check-ir-eco1 check-flat-timing-eco1 \
        check-scan-top-eco1 check-xprop-eco1 regress-eco1

# The patched copy's lock, design, bench, mutants and coverage, as CI runs them
eco1-function: $(ECO1_SRC)/.applied
	$(SIGNOFF) run signoff/opu_top_eco1.toml --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/opu_top_eco1_function

signoff-top-eco1: $(ECO1_FLOW)/final.gds $(ECO1_SRC)/.applied
	$(SIGNOFF) run signoff/opu_top_eco1.toml --out $(SIGNOFF_OUT)/opu_top_eco1

ECO1_CHECKS := build/checks_eco1

check-targets-eco1:
	@$(MAKE) --no-print-directory check-targets CHECK_BUILD=$(ECO1_CHECKS) CHECK_TOP_DB=$(ECO1_FLOW)/final.odb

check-ir-eco1:
	@$(MAKE) --no-print-directory check-ir CHECK_BUILD=$(ECO1_CHECKS) CHECK_TOP_DB=$(ECO1_FLOW)/final.odb

# The flat check reads its netlists and parasitics from one folder
check-flat-timing-eco1:
	@rm -rf $(ECO1_CHECKS)/flat_inputs && mkdir -p $(ECO1_CHECKS)/flat_inputs
	@ln -s $(CURDIR)/$(ECO1_FLOW)/final.v $(ECO1_CHECKS)/flat_inputs/opu_top.v
	@ln -s $(CURDIR)/$(FLOW_BUILD)/opu_tile/final.v $(ECO1_CHECKS)/flat_inputs/opu_tile.v
	@for corner in slow fast; do \
	  ln -s $(CURDIR)/$(ECO1_FLOW)/final.spef $(ECO1_CHECKS)/flat_inputs/opu_top_$$corner.spef; \
	  ln -s $(CURDIR)/$(FLOW_BUILD)/opu_tile/final.spef $(ECO1_CHECKS)/flat_inputs/opu_tile_$$corner.spef; \
	done
	$(call flat_corners,$(ECO1_CHECKS)/flat_timing,NETLISTS=$(ECO1_CHECKS)/flat_inputs SPEF_DIR=$(ECO1_CHECKS)/flat_inputs)

check-scan-top-eco1:
	@$(MAKE) --no-print-directory check-scan-top SIM_BUILD=build/simchecks_eco1 \
	  SIM_TILE_DB=$(FLOW_BUILD)/opu_tile/final.odb SIM_TOP_DB=$(ECO1_FLOW)/final.odb

# The patched copy's four-state bench, by the patched copy's own rules
check-xprop-eco1: $(ECO1_SRC)/.applied
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/sim_checks.mk check-xprop \
	  SIM_BUILD=$(CURDIR)/build/simchecks_eco1 \
	  SIM_TILE_DB=$(CURDIR)/$(FLOW_BUILD)/opu_tile/final.odb SIM_TOP_DB=$(CURDIR)/$(ECO1_FLOW)/final.odb

regress-eco1: $(ECO1_SRC)/.applied
	$(PYTHON) scripts/regress.py --work build/regress_eco1 --design eco/opu_top_eco1.json \
	  --seeds $(REGRESS_SEEDS) --jobs $(REGRESS_JOBS)

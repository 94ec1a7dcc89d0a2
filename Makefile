# Grado-RVE implementation flow. Tool commands are in tools/tools.mk.

include tools/tools.mk

.DELETE_ON_ERROR:

THREADS ?= 4
ENGINE_DESIGN ?= designs/rve_engine.json
TOP_DESIGN ?= design.json
ENGINE_VT ?= LVT
TOP_VT ?= LVT
ENGINE_DENSITY ?= 0.60
TOP_DENSITY ?= 0.60

ENGINE = build/rve_engine
TOP = build/rve_top
design_files = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1) 2>/dev/null)
ENGINE_RTL := $(call design_files,$(ENGINE_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
ENGINE_SDC = constraints/rve_engine.func.sdc constraints/margins.sdc
TOP_SDC = constraints/rve_top.func.sdc constraints/margins.sdc
LAYOUT_SCRIPTS = flow/common.tcl flow/settings.tcl flow/scan.tcl $(LAYOUT_TOOL_FILES)
ENGINE_VIEWS = $(ENGINE)/rve_engine.lef $(ENGINE)/rve_engine_SS.lib $(ENGINE)/rve_engine_TT.lib $(ENGINE)/rve_engine_FF.lib

STAMP = python3 flow/stamp.py
ENGINE_ENV = LEVEL=rve_engine BUILD_DIR=$(ENGINE) FLOW_THREADS=$(THREADS)
TOP_ENV = LEVEL=rve_top BUILD_DIR=$(TOP) FLOW_THREADS=$(THREADS) \
  ENGINE_LEF=$(ENGINE)/rve_engine.lef ENGINE_LIB=$(ENGINE)/rve_engine_SS.lib

.PHONY: all synth floorplan place views bench \
  synth-engine floorplan-engine place-engine views-engine synth-top floorplan-top place-top \
  early check-floorplan check-stage-guard check-slvt equivalence-engine ci clean bumps check-bumps FORCE

all: place

synth: synth-engine synth-top
floorplan: floorplan-engine floorplan-top
place: place-engine place-top
views: views-engine

synth-engine: $(ENGINE)/synth.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/place.odb
views-engine: $(ENGINE_VIEWS)
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

# Each stage reruns only when the content of its inputs changed
$(ENGINE)/synth.stamp: FORCE
	@test -f $(ENGINE_DESIGN) || { echo "$(ENGINE_DESIGN) is missing"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(ENGINE_RTL) $(ENGINE_SDC) -- $(ENGINE_VT)
$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.v FORCE
	@$(STAMP) $@ $(ENGINE)/synth.v flow/floorplan.tcl flow/floorplan_rve_engine.tcl flow/pdn.tcl \
	  $(LAYOUT_SCRIPTS) $(ENGINE_SDC)
$(ENGINE)/place.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/floorplan.odb flow/place.tcl flow/stage_checks.tcl $(LAYOUT_SCRIPTS) $(ENGINE_SDC) -- $(ENGINE_DENSITY)
$(ENGINE)/views.stamp: $(ENGINE)/final.def FORCE
	@$(STAMP) $@ $(ENGINE)/final.def $(ENGINE)/final.spef flow/views.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) $(ENGINE_SDC)
$(TOP)/synth.stamp: $(ENGINE)/rve_engine_SS.lib FORCE
	@test -f $(TOP_DESIGN) || { echo "$(TOP_DESIGN) is missing"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(ENGINE)/rve_engine_SS.lib -- $(TOP_VT)
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/synth.v flow/floorplan.tcl flow/floorplan_rve_top.tcl flow/pdn.tcl \
	  $(LAYOUT_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb flow/place.tcl flow/stage_checks.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS) -- $(TOP_DENSITY)

# Engine partition
$(ENGINE)/synth.v: $(ENGINE)/synth.stamp
	$(SYNTHESIZE) rve_engine $(ENGINE) constraints/rve_engine.func.sdc $(ENGINE_VT) $(ENGINE_RTL) \
	  > $(ENGINE)/synth.log 2>&1 || (tail -20 $(ENGINE)/synth.log; exit 1)
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp $(ENGINE)/synth.v
	$(ENGINE_ENV) STAGE=floorplan $(LAYOUT) flow/floorplan.tcl > $(ENGINE)/floorplan.log 2>&1 || (tail -20 $(ENGINE)/floorplan.log; exit 1)
$(ENGINE)/place.odb: $(ENGINE)/place.stamp $(ENGINE)/floorplan.odb
	$(ENGINE_ENV) PLACE_DENSITY=$(ENGINE_DENSITY) STAGE=place $(LAYOUT) flow/place.tcl > $(ENGINE)/place.log 2>&1 || (tail -20 $(ENGINE)/place.log; exit 1)
	@cat $(ENGINE)/place.slack.rpt

# The top is built on the routed engine's views. They are written one corner
# a session, so that no corner leaks into another.
$(ENGINE_VIEWS) &: $(ENGINE)/views.stamp $(ENGINE)/final.def
	for corner in SS TT FF; do \
	  $(ENGINE_ENV) CORNER=$$corner STAGE=views $(LAYOUT) flow/views.tcl \
	    > $(ENGINE)/views_$$corner.log 2>&1 || { tail -20 $(ENGINE)/views_$$corner.log; exit 1; }; \
	done

# Top level
$(TOP)/synth.v: $(TOP)/synth.stamp $(ENGINE)/rve_engine_SS.lib
	mkdir -p $(TOP)
	$(SYNTHESIZE) rve_top $(TOP) constraints/rve_top.func.sdc $(TOP_VT) $(TOP_RTL) \
	  -macro rve_engine $(ENGINE)/rve_engine_SS.lib > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

# Release 1.3 ECO
# The patched RTL copy is synthesised as the top is, for the ECO's
# equivalence reference. Its file list is read when a recipe runs, because
# the copy may be made by the same make call.
TOP_ECO = build/rve_top_eco
ECO_DESIGN ?= build/eco/src/design.json
ECO_RTL = $(call design_files,$(ECO_DESIGN))

.PHONY: eco-synth
eco-synth: $(TOP_ECO)/synth.v

$(TOP_ECO)/synth.stamp: $(ECO_DESIGN) $(ENGINE)/rve_engine_SS.lib FORCE
	@$(STAMP) $@ tools/synth.tcl $(ECO_RTL) $(TOP_SDC) $(ENGINE)/rve_engine_SS.lib -- $(TOP_VT)
$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.stamp $(ENGINE)/rve_engine_SS.lib
	mkdir -p $(TOP_ECO)
	$(SYNTHESIZE) rve_top $(TOP_ECO)/synth constraints/rve_top.func.sdc $(TOP_VT) $(ECO_RTL) \
	  -macro rve_engine $(ENGINE)/rve_engine_SS.lib > $(TOP_ECO)/synth.log 2>&1 || (tail -20 $(TOP_ECO)/synth.log; exit 1)
	mv $(TOP_ECO)/synth/synth.v $@

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/synth.v $(ENGINE_VIEWS)
	$(TOP_ENV) STAGE=floorplan $(LAYOUT) flow/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
$(TOP)/place.odb: $(TOP)/place.stamp $(TOP)/floorplan.odb
	$(TOP_ENV) PLACE_DENSITY=$(TOP_DENSITY) STAGE=place $(LAYOUT) flow/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)
	@cat $(TOP)/place.slack.rpt

clean:
	rm -rf $(ENGINE) $(TOP)

# The top's supply bumps, generated with its floorplan, are committed for
# sign-off. The check fails when the floorplan has moved them.
bumps: $(TOP)/floorplan.odb
	cp $(TOP)/bumps.toml signoff/rve_top.bumps.toml

check-bumps: $(TOP)/floorplan.odb
	cmp $(TOP)/bumps.toml signoff/rve_top.bumps.toml || { echo "bumps moved: run make bumps"; exit 1; }

# Checks
ENGINE_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
TOP_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run -j $(THREADS) signoff/rve_top.toml -D design_file=$(TOP_DESIGN) --only $(TOP_SIGNOFF_CHECKS) --out build/signoff/rve_top.bench
	signoff run -j $(THREADS) signoff/rve_engine.toml -D design_file=$(ENGINE_DESIGN) --only $(ENGINE_SIGNOFF_CHECKS) --out build/signoff/rve_engine.bench

equivalence-engine: $(ENGINE)/place.odb
	$(EQUIVALENCE_RUN) rve_engine $(ENGINE)/place.v $(ENGINE)/stages $(ENGINE)/equivalence $(ENGINE_RTL)

early: $(ENGINE)/place.odb $(TOP)/place.odb
	signoff run -j $(THREADS) signoff/rve_engine.toml -D design_file=$(ENGINE_DESIGN) --early $(ENGINE)/place.def
	signoff run -j $(THREADS) signoff/rve_top.toml -D design_file=$(TOP_DESIGN) --early $(TOP)/place.def

check-floorplan: $(ENGINE)/place.odb $(TOP)/place.odb
	$(ENGINE_ENV) STAGE=check $(LAYOUT) flow/check_floorplan.tcl > $(ENGINE)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(ENGINE)/check_floorplan.log; exit $$status
	$(TOP_ENV) STAGE=check $(LAYOUT) flow/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(TOP)/check_floorplan.log; exit $$status
	@echo "The check must fail on a spoiled layout:"
	! $(ENGINE_ENV) STAGE=check CHECK_EDIT=tests/cases/spoiled_floorplan.tcl $(LAYOUT) flow/check_floorplan.tcl \
	  > $(ENGINE)/check_spoiled.log 2>&1
	grep -E '^FAIL' $(ENGINE)/check_spoiled.log
	! $(TOP_ENV) STAGE=check CHECK_EDIT=tests/cases/spoiled_top_floorplan.tcl $(LAYOUT) flow/check_floorplan.tcl \
	  > $(TOP)/check_spoiled.log 2>&1
	grep -E '^FAIL  crossbar registers' $(TOP)/check_spoiled.log
	grep -E '^FAIL  south pins' $(TOP)/check_spoiled.log
	grep -E '^FAIL  channel holds' $(TOP)/check_spoiled.log

# The stage checks must stop a stage whose constraints leave ports untimed.
check-stage-guard: $(ENGINE)/place.odb
	! $(ENGINE_ENV) STAGE=check CHECK_STAGE=place FLOW_SDC=tests/cases/engine_unconstrained.sdc \
	  $(LAYOUT) flow/check_stage.tcl > $(ENGINE)/check_stage_guard.log 2>&1
	grep -m1 'unconstrained endpoint' $(ENGINE)/check_stage_guard.log

check-slvt: $(ENGINE)/place.odb $(TOP)/place.odb
	python3 flow/slvt_share.py $(ENGINE)/place.v 28
	python3 flow/slvt_share.py $(TOP)/place.v 28

ci: bench check-latency check-latency-bad check-slots check-slots-bad check-backlog-bad check-bridge-hold-bad place check-stage-guard equivalence-engine early check-floorplan check-bumps check-slvt
include checks/checks.mk
include flow/backend.mk
include eco/source.mk
include flow/eco_top.mk

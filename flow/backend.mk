# Back end: clock tree, routing, an ECO round in each mode on the routed
# database, fill and GDS for each level, and the sign-off runs.

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
  $(PLATFORM)/lef/fakeregfile_64x64.lef
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
SIGNOFF_JOBS ?= 4

# Parasitics are extracted by OpenROAD, in one thread, as sign-off extracts
# them (record extraction).
EXTRACT = openroad -no_splash -no_init -threads 1 -exit
BACKEND_SCRIPTS = flow/common.tcl flow/settings.tcl $(LAYOUT_TOOL_FILES)
BACKEND_CORNERS = CORNERS="SS FF"

.PHONY: cts route final gds pictures picture-channel wire-over-engines handoff signoff signoff-engine signoff-top slack-engine slack-top \
  cts-engine route-engine final-engine gds-engine cts-top route-top final-top gds-top

cts: cts-engine cts-top
route: route-engine route-top
final: final-engine final-top
gds: gds-engine gds-top

cts-engine: $(ENGINE)/cts.odb
route-engine: $(ENGINE)/route.odb
final-engine: $(ENGINE)/final.def
gds-engine: $(ENGINE)/final.gds
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.def
gds-top: $(TOP)/final.gds

# One ECO round of a level (ENGINE or TOP) in a mode, from a saved stage
define eco_round
$($(1)_ENV) $(BACKEND_CORNERS) MODE=$(2) ECO_FROM=$(3) STAGE=eco $(LAYOUT) flow/eco.tcl \
  > $($(1))/eco_$(2).log 2>&1 || (tail -20 $($(1))/eco_$(2).log; exit 1)
@head -4 $($(1))/eco_$(2).slack.rpt
endef

# Engine partition
$(ENGINE)/cts.stamp: $(ENGINE)/place.odb FORCE
	@$(STAMP) $@ $(ENGINE)/place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(ENGINE_SDC)
$(ENGINE)/route.stamp: $(ENGINE)/cts.odb FORCE
	@$(STAMP) $@ $(ENGINE)/cts.odb flow/route.tcl flow/edges.tcl $(BACKEND_SCRIPTS) $(ENGINE_SDC)
$(ENGINE)/eco_func.stamp: $(ENGINE)/route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/route.odb flow/eco.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) $(ENGINE_SDC)
$(ENGINE)/eco_shift.stamp: $(ENGINE)/eco_func.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco_func.odb flow/eco.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) constraints/rve_engine.shift.sdc
$(ENGINE)/final.stamp: $(ENGINE)/eco_shift.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco_shift.odb flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) $(ENGINE_SDC)

$(ENGINE)/cts.odb: $(ENGINE)/cts.stamp $(ENGINE)/place.odb
	$(ENGINE_ENV) $(BACKEND_CORNERS) STAGE=cts $(LAYOUT) flow/cts.tcl > $(ENGINE)/cts.log 2>&1 || (tail -20 $(ENGINE)/cts.log; exit 1)
	@cat $(ENGINE)/cts.slack.rpt
$(ENGINE)/route.odb: $(ENGINE)/route.stamp $(ENGINE)/cts.odb
	$(ENGINE_ENV) $(BACKEND_CORNERS) STAGE=route $(LAYOUT) flow/route.tcl > $(ENGINE)/route.log 2>&1 || (tail -20 $(ENGINE)/route.log; exit 1)
	@cat $(ENGINE)/grt.slack.rpt
$(ENGINE)/eco_func.odb: $(ENGINE)/eco_func.stamp $(ENGINE)/route.odb
	$(call eco_round,ENGINE,func,route)
$(ENGINE)/eco_shift.odb: $(ENGINE)/eco_shift.stamp $(ENGINE)/eco_func.odb
	$(call eco_round,ENGINE,shift,eco_func)
$(ENGINE)/final.def: $(ENGINE)/final.stamp $(ENGINE)/eco_shift.odb
	$(ENGINE_ENV) $(BACKEND_CORNERS) STAGE=final $(LAYOUT) flow/final.tcl > $(ENGINE)/final.log 2>&1 || (tail -20 $(ENGINE)/final.log; exit 1)
	$(ENGINE_ENV) $(EXTRACT) flow/extract.tcl > $(ENGINE)/extract.log 2>&1 || (tail -20 $(ENGINE)/extract.log; exit 1)
	$(ENGINE_ENV) $(BACKEND_CORNERS) STAGE=final $(LAYOUT) flow/final_report.tcl > $(ENGINE)/final_report.log 2>&1 \
	  || (tail -20 $(ENGINE)/final_report.log; exit 1)
	@cat $(ENGINE)/final.slack.rpt
$(ENGINE)/final.gds: $(ENGINE)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $(ENGINE)/final.def --top rve_engine --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --cells $(CELL_GDS) --allow-empty 'fake.*' --out $@ > $(ENGINE)/gds.log 2>&1 \
	  || (tail -20 $(ENGINE)/gds.log; exit 1)

# Top level
$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(TOP)/cts.odb flow/route.tcl flow/edges.tcl flow/south_nets.tcl $(BACKEND_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/eco_func.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.odb flow/eco.tcl flow/edges.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/eco_shift.stamp: $(TOP)/eco_func.odb FORCE
	@$(STAMP) $@ $(TOP)/eco_func.odb flow/eco.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) constraints/rve_top.shift.sdc $(ENGINE_VIEWS)
$(TOP)/final.stamp: $(TOP)/eco_shift.odb FORCE
	@$(STAMP) $@ $(TOP)/eco_shift.odb flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/south_nets.tcl flow/common.tcl \
	  $(LAYOUT_TOOL_FILES) $(TOP_SDC) $(ENGINE_VIEWS)

$(TOP)/cts.odb: $(TOP)/cts.stamp $(TOP)/place.odb
	$(TOP_ENV) $(BACKEND_CORNERS) STAGE=cts $(LAYOUT) flow/cts.tcl > $(TOP)/cts.log 2>&1 || (tail -20 $(TOP)/cts.log; exit 1)
	@cat $(TOP)/cts.slack.rpt
$(TOP)/route.odb: $(TOP)/route.stamp $(TOP)/cts.odb
	$(TOP_ENV) $(BACKEND_CORNERS) STAGE=route $(LAYOUT) flow/route.tcl > $(TOP)/route.log 2>&1 || (tail -20 $(TOP)/route.log; exit 1)
	@cat $(TOP)/grt.slack.rpt
$(TOP)/eco_func.odb: $(TOP)/eco_func.stamp $(TOP)/route.odb
	$(call eco_round,TOP,func,route)
$(TOP)/eco_shift.odb: $(TOP)/eco_shift.stamp $(TOP)/eco_func.odb
	$(call eco_round,TOP,shift,eco_func)
$(TOP)/final.def: $(TOP)/final.stamp $(TOP)/eco_shift.odb
	$(TOP_ENV) $(BACKEND_CORNERS) STAGE=final $(LAYOUT) flow/final.tcl > $(TOP)/final.log 2>&1 || (tail -20 $(TOP)/final.log; exit 1)
	$(TOP_ENV) $(EXTRACT) flow/extract.tcl > $(TOP)/extract.log 2>&1 || (tail -20 $(TOP)/extract.log; exit 1)
	$(TOP_ENV) $(BACKEND_CORNERS) STAGE=final $(LAYOUT) flow/final_report.tcl > $(TOP)/final_report.log 2>&1 \
	  || (tail -20 $(TOP)/final_report.log; exit 1)
	@cat $(TOP)/final.slack.rpt
$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP)/final.def --top rve_top --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(ENGINE)/rve_engine.lef --cells $(CELL_GDS) --block rve_engine=$(ENGINE)/final.gds \
	  --allow-empty 'fake.*' --out $@ > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

# Crosstalk
# The router's crosstalk estimate of each routed level in both modes, setup
# at SS and hold at FF. No sign-off check covers crosstalk, so this stage
# holds its targets, and it fails on a report that it cannot read.
.PHONY: crosstalk crosstalk-engine crosstalk-top crosstalk-bad crosstalk-bad-edges
crosstalk: crosstalk-engine crosstalk-top
crosstalk-engine: $(ENGINE)/crosstalk/summary.txt
crosstalk-top: $(TOP)/crosstalk/summary.txt

define crosstalk_stage
mkdir -p $($(1))/crosstalk
for mode in func shift; do \
  $($(1)_ENV) $(BACKEND_CORNERS) MODE=$$mode STAGE=crosstalk CROSSTALK_DIR=$($(1))/crosstalk $(CROSSTALK_RUN) \
    > $($(1))/crosstalk/$$mode.log 2>&1 || { tail -20 $($(1))/crosstalk/$$mode.log; exit 1; }; \
done
$(CROSSTALK_SUMMARY) $($(1))/crosstalk --level $(2) --pending signoff/pending > $($(1))/crosstalk/summary.part; \
  status=$$?; cat $($(1))/crosstalk/summary.part; mv $($(1))/crosstalk/summary.part $@; exit $$status
endef

$(ENGINE)/crosstalk.stamp: $(ENGINE)/final.def FORCE
	@$(STAMP) $@ $(ENGINE)/final.def tools/crosstalk.tcl tools/crosstalk_summary.py $(ENGINE_SDC) \
	  constraints/rve_engine.shift.sdc $(wildcard signoff/pending)
$(TOP)/crosstalk.stamp: $(TOP)/final.def FORCE
	@$(STAMP) $@ $(TOP)/final.def tools/crosstalk.tcl tools/crosstalk_summary.py $(TOP_SDC) \
	  constraints/rve_top.shift.sdc $(ENGINE_VIEWS) $(wildcard signoff/pending)
$(ENGINE)/crosstalk/summary.txt: $(ENGINE)/crosstalk.stamp $(ENGINE)/final.def
	$(call crosstalk_stage,ENGINE,rve_engine)
$(TOP)/crosstalk/summary.txt: $(TOP)/crosstalk.stamp $(TOP)/final.def
	$(call crosstalk_stage,TOP,rve_top)

# The summary must fail on a report line that it cannot read.
crosstalk-bad: $(ENGINE)/crosstalk/summary.txt
	rm -rf build/crosstalk_bad
	cp -r $(ENGINE)/crosstalk build/crosstalk_bad
	sed -i -f tests/cases/crosstalk_spoiled.sed build/crosstalk_bad/func.crosstalk.slack.rpt
	! cmp -s $(ENGINE)/crosstalk/func.crosstalk.slack.rpt build/crosstalk_bad/func.crosstalk.slack.rpt
	! $(CROSSTALK_SUMMARY) build/crosstalk_bad --level rve_engine > build/crosstalk_bad/summary.txt 2>&1
	grep 'cannot read' build/crosstalk_bad/summary.txt

# The same for the listing of slow edges by class
crosstalk-bad-edges: $(ENGINE)/crosstalk/summary.txt
	rm -rf build/crosstalk_bad_edges
	cp -r $(ENGINE)/crosstalk build/crosstalk_bad_edges
	sed -i -f tests/cases/slow_edges_spoiled.sed build/crosstalk_bad_edges/func.slow_edges.rpt
	! cmp -s $(ENGINE)/crosstalk/func.slow_edges.rpt build/crosstalk_bad_edges/func.slow_edges.rpt
	! $(CROSSTALK_SUMMARY) build/crosstalk_bad_edges --level rve_engine > build/crosstalk_bad_edges/summary.txt 2>&1
	grep 'cannot read' build/crosstalk_bad_edges/summary.txt

# Sign-off, one whole run at a time: the engine, then the top, then the
# project's own checks on the routed levels. SIGNOFF_FLAGS can add --record.
signoff:
	$(MAKE) crosstalk-engine
	$(MAKE) signoff-engine
	$(MAKE) crosstalk-top
	$(MAKE) signoff-top
	$(MAKE) checks CHECK_STAGE=final

signoff-engine: $(ENGINE)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rve_engine.toml --out build/signoff/rve_engine

signoff-top: $(TOP)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rve_top.toml --out build/signoff/rve_top

# The ECO's frozen check starts from release 1.2's routed top.
.PHONY: signoff-eco
signoff-eco: $(TOP_ECO)/final.gds $(TOP_ECO)/synth.v $(TOP)/final.def
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rve_top_eco.toml --out $(ECO_OUT)

slack-engine: $(ENGINE)/final.def
	signoff run -j $(SIGNOFF_JOBS) signoff/rve_engine.toml --only slack,electrical --out build/signoff/rve_engine.slack

slack-top: $(TOP)/final.def
	signoff run -j $(SIGNOFF_JOBS) signoff/rve_top.toml --only slack,electrical --out build/signoff/rve_top.slack

# Layout pictures for the documents, drawn by OpenROAD from the final DEF
# The top's signal wire over each engine, by layer and net (record
# top_over_engines)
wire-over-engines: $(TOP)/final.def $(ENGINE)/rve_engine.lef
	$(PYTHON) flow/wire_over_blocks.py $(TOP)/final.def $(ENGINE)/rve_engine.lef rve_engine > $(TOP)/wire_over_engines.txt
	cat $(TOP)/wire_over_engines.txt

pictures: doc/images/rve_engine.png doc/images/rve_top.png

# The channel between the south engines, which the south nets climb
# (record south_entry)
picture-channel: $(TOP)/final.def $(ENGINE)/rve_engine.lef flow/picture.tcl
	mkdir -p doc/images
	AREA="190 0 300 130" LEVEL=rve_top ENGINE_LEF=$(ENGINE)/rve_engine.lef BUILD_DIR=$(TOP) PICTURE=doc/images/rve_top_channel.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(TOP)/picture_channel.log 2>&1 \
	  || (tail -20 $(TOP)/picture_channel.log; exit 1)

doc/images/rve_engine.png: $(ENGINE)/final.def flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=rve_engine BUILD_DIR=$(ENGINE) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ENGINE)/picture.log 2>&1 || (tail -20 $(ENGINE)/picture.log; exit 1)

doc/images/rve_top.png: $(TOP)/final.def $(ENGINE)/rve_engine.lef flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=rve_top BUILD_DIR=$(TOP) ENGINE_LEF=$(ENGINE)/rve_engine.lef PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)

# Hand-off views for chip integration
# Everything comes from the whole sign-off runs of both levels (ENGINE_OUT,
# TOP_OUT) and from the files that they judged. Those files must be as the
# runs saw them, and the sub-make is told never to rebuild them.
# HANDOFF_TOP is the build folder of the top that is handed off.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_JOBS ?= 4
HANDOFF_TOP ?= $(TOP)
SIGNED_OFF = $(ENGINE)/final.def $(ENGINE)/final.gds $(ENGINE_VIEWS) $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.gds
TOP_VIEWS = $(TOP)/rve_top.lef $(TOP)/rve_top_SS.lib $(TOP)/rve_top_TT.lib $(TOP)/rve_top_FF.lib
HANDOFF_TOP_VIEWS = $(patsubst $(TOP)/%,$(HANDOFF_TOP)/%,$(TOP_VIEWS))

.PHONY: handoff handoff-level handoff-files handoff-sdc handoff-sdc-bad

handoff:
	$(MAKE) --no-print-directory handoff-level

handoff-level:
	$(PYTHON) flow/handoff_inputs.py $(ENGINE_OUT) $(TOP_OUT) --judged $(SIGNED_OFF)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix -o ,$(SIGNED_OFF)) handoff-files handoff-sdc
	$(PYTHON) flow/handoff_manifest.py --handoff $(HANDOFF) $(ENGINE_OUT) $(TOP_OUT)
	@echo "hand-off views in $(HANDOFF)"

# The top's own views are written like the engine's, one corner a session.
$(TOP)/views.stamp: $(TOP)/final.def FORCE
	@$(STAMP) $@ $(TOP)/final.def $(TOP)/final.spef flow/views.tcl flow/common.tcl $(LAYOUT_TOOL_FILES) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP_VIEWS) &: $(TOP)/views.stamp $(TOP)/final.def $(ENGINE_VIEWS)
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner STAGE=views $(LAYOUT) flow/views.tcl \
	    > $(TOP)/views_$$corner.log 2>&1 || { tail -20 $(TOP)/views_$$corner.log; exit 1; }; \
	done

# Layout, views, netlists and parasitics
# Netlists and SPEF are the sign-off run's own, which name the same nets.
# SPEF is given at the slow and the fast corner.
handoff-files: $(HANDOFF_TOP_VIEWS)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/gds/rve_top.gds
	$(PYTHON) flow/handoff_gds.py $(HANDOFF)/gds/rve_top.gds --top rve_top --block rve_engine --copies 4 \
	  --out $(HANDOFF)/gds/contents.txt
	cp $(HANDOFF_TOP)/rve_top.lef $(ENGINE)/rve_engine.lef $(HANDOFF)/lef/
	cp $(filter %.lib,$(HANDOFF_TOP_VIEWS) $(ENGINE_VIEWS)) $(HANDOFF)/lib/
	cp $(ENGINE_OUT)/layout/final.v $(HANDOFF)/netlist/rve_engine.v
	cp $(ENGINE_OUT)/layout/final.pg.v $(HANDOFF)/netlist/rve_engine.pg.v
	cp $(TOP_OUT)/layout/final.v $(HANDOFF)/netlist/rve_top.v
	cp $(TOP_OUT)/layout/final.pg.v $(HANDOFF)/netlist/rve_top.pg.v
	for corner in SS FF; do \
	  cp $(ENGINE_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/rve_engine_$$corner.spef && \
	  cp $(TOP_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/rve_top_$$corner.spef || exit 1; \
	done
	$(PYTHON) flow/handoff_ir.py --engine-run $(ENGINE_OUT) --top-run $(TOP_OUT) --engine-lef $(ENGINE)/rve_engine.lef \
	  --supply $(IR_SUPPLY) --out $(HANDOFF)/ir
	$(PYTHON) flow/handoff_power.py --run rve_engine $(ENGINE_OUT) --run rve_top $(TOP_OUT) --out $(HANDOFF)/power.txt

# SDC
# One session of each level, mode and corner reads the project's SDC on the
# signed-off database and writes the constraints as numbers. A second session
# times the same database with the written SDC alone, and every worst slack
# (overall, between registers and at each port) must agree within the
# tolerance. The written SDC keeps four decimals of a picosecond.
HANDOFF_RUNS = $(foreach level,rve_engine rve_top,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(level).$(mode).$(corner))))
SDC_TOLERANCE_PS = 0.1
run_words = $(subst ., ,$(1))
handoff_session = LEVEL=$(word 1,$(2)) MODE=$(word 2,$(2)) CORNER=$(word 3,$(2)) BUILD_DIR=$(HANDOFF_WORK) FLOW_THREADS=1 \
  FINAL_DB=$(if $(filter rve_engine,$(word 1,$(2))),$(ENGINE_OUT),$(TOP_OUT))/layout/final.odb \
  SPEF=$(if $(filter rve_engine,$(word 1,$(2))),$(ENGINE_OUT),$(TOP_OUT))/parasitics/$(word 3,$(2)).spef \
  ENGINE_LEF=$(ENGINE)/rve_engine.lef ENGINE_LIB=$(ENGINE)/rve_engine_SS.lib SLACK_TABLE=$(1) \
  openroad -no_init -exit flow/handoff_sdc.tcl > $(1:.slack=.log) 2>&1 || { tail -5 $(1:.slack=.log); exit 1; }

$(HANDOFF_WORK)/sdc/%.project.slack: flow/handoff_sdc.tcl flow/common.tcl
	mkdir -p $(@D)
	SDC_OUT=$(@:.slack=.sdc) $(call handoff_session,$@,$(call run_words,$*))
$(HANDOFF)/sdc/%.sdc: $(HANDOFF_WORK)/sdc/%.project.slack flow/handoff_sdc.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff_sdc.py --written $(<:.slack=.sdc) --arrivals $(<:.slack=.sdc).arrivals --slack $< \
	  --level $(word 1,$(call run_words,$*)) --mode $(word 2,$(call run_words,$*)) \
	  --corner $(word 3,$(call run_words,$*)) --out $@
$(HANDOFF_WORK)/sdc/%.handoff.slack: $(HANDOFF)/sdc/%.sdc flow/handoff_sdc.tcl
	HANDOFF_SDC=$< $(call handoff_session,$@,$(call run_words,$*))

handoff-sdc: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/sdc/$(run).project.slack $(HANDOFF)/sdc/$(run).sdc \
  $(HANDOFF_WORK)/sdc/$(run).handoff.slack)
	$(PYTHON) checks/sdc_slack_match.py --tolerance $(SDC_TOLERANCE_PS) \
	  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_WORK)/sdc/$(run).project.slack=$(HANDOFF_WORK)/sdc/$(run).handoff.slack) \
	  > $(HANDOFF)/sdc/check.txt; status=$$?; cat $(HANDOFF)/sdc/check.txt; exit $$status

# The comparison must fail on a hand-off SDC whose verdict input delay has
# lost the clock arrival, as a copy of the project's SDC without its helper would.
SPOILED_RUN = rve_top.func.SS
handoff-sdc-bad: $(HANDOFF)/sdc/$(SPOILED_RUN).sdc
	mkdir -p $(HANDOFF_WORK)/bad
	sed -f tests/cases/handoff_sdc_spoiled.sed $(HANDOFF)/sdc/$(SPOILED_RUN).sdc > $(HANDOFF_WORK)/bad/$(SPOILED_RUN).sdc
	! cmp -s $(HANDOFF)/sdc/$(SPOILED_RUN).sdc $(HANDOFF_WORK)/bad/$(SPOILED_RUN).sdc
	HANDOFF_SDC=$(HANDOFF_WORK)/bad/$(SPOILED_RUN).sdc \
	  $(call handoff_session,$(HANDOFF_WORK)/bad/$(SPOILED_RUN).handoff.slack,$(call run_words,$(SPOILED_RUN)))
	! $(PYTHON) checks/sdc_slack_match.py --tolerance $(SDC_TOLERANCE_PS) \
	  $(HANDOFF_WORK)/sdc/$(SPOILED_RUN).project.slack=$(HANDOFF_WORK)/bad/$(SPOILED_RUN).handoff.slack \
	  > $(HANDOFF_WORK)/bad/check.txt
	cat $(HANDOFF_WORK)/bad/check.txt
	grep -q 'FAIL port:vd_ready' $(HANDOFF_WORK)/bad/check.txt
	@echo "handoff-sdc-bad: the input delay without its clock arrival was caught"

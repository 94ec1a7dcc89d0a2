# Back end: clock tree, routing, an ECO round in each mode on the routed
# database, fill and GDS for each level, and the sign-off runs.

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
  $(PLATFORM)/lef/fakeregfile_64x64.lef
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
SIGNOFF_JOBS ?= 4
BACKEND_SCRIPTS = flow/common.tcl flow/settings.tcl
BACKEND_CORNERS = CORNERS="SS FF"

.PHONY: cts route final gds pictures handoff signoff signoff-engine signoff-top slack-engine slack-top \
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
	@$(STAMP) $@ $(ENGINE)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS) $(ENGINE_SDC)
$(ENGINE)/eco_func.stamp: $(ENGINE)/route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/route.odb flow/eco.tcl flow/common.tcl $(ENGINE_SDC)
$(ENGINE)/eco_shift.stamp: $(ENGINE)/eco_func.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco_func.odb flow/eco.tcl flow/common.tcl constraints/rve_engine.shift.sdc
$(ENGINE)/final.stamp: $(ENGINE)/eco_shift.odb FORCE
	@$(STAMP) $@ $(ENGINE)/eco_shift.odb flow/final.tcl flow/common.tcl $(ENGINE_SDC)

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
	@cat $(ENGINE)/final.slack.rpt
$(ENGINE)/final.gds: $(ENGINE)/final.def flow/gds.py
	$(PYTHON) flow/gds.py --def $(ENGINE)/final.def --top rve_engine --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --cells $(CELL_GDS) --allow-empty 'fake.*' --out $@ > $(ENGINE)/gds.log 2>&1 \
	  || (tail -20 $(ENGINE)/gds.log; exit 1)

# Top level
$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(TOP)/cts.odb flow/route.tcl $(BACKEND_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/eco_func.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.odb flow/eco.tcl flow/common.tcl $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP)/eco_shift.stamp: $(TOP)/eco_func.odb FORCE
	@$(STAMP) $@ $(TOP)/eco_func.odb flow/eco.tcl flow/common.tcl constraints/rve_top.shift.sdc $(ENGINE_VIEWS)
$(TOP)/final.stamp: $(TOP)/eco_shift.odb FORCE
	@$(STAMP) $@ $(TOP)/eco_shift.odb flow/final.tcl flow/common.tcl $(TOP_SDC) $(ENGINE_VIEWS)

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
	@cat $(TOP)/final.slack.rpt
$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP)/final.def --top rve_top --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(ENGINE)/rve_engine.lef --cells $(CELL_GDS) --block rve_engine=$(ENGINE)/final.gds \
	  --allow-empty 'fake.*' --out $@ > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

# Sign-off, one whole run at a time: the engine, then the top, then the
# project's own checks on both routed levels. SIGNOFF_FLAGS can add --record.
signoff:
	$(MAKE) signoff-engine
	$(MAKE) signoff-top
	$(MAKE) checks CHECK_STAGE=final

signoff-engine: $(ENGINE)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rve_engine.toml --out build/signoff/rve_engine

signoff-top: $(TOP)/final.gds
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/rve_top.toml --out build/signoff/rve_top

slack-engine: $(ENGINE)/final.def
	signoff run -j $(SIGNOFF_JOBS) signoff/rve_engine.toml --only slack,electrical --out build/signoff/rve_engine.slack

slack-top: $(TOP)/final.def
	signoff run -j $(SIGNOFF_JOBS) signoff/rve_top.toml --only slack,electrical --out build/signoff/rve_top.slack

# Layout pictures for the documents, drawn by OpenROAD from the final DEF
pictures: doc/images/rve_engine.png doc/images/rve_top.png

doc/images/rve_engine.png: $(ENGINE)/final.def flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=rve_engine BUILD_DIR=$(ENGINE) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ENGINE)/picture.log 2>&1 || (tail -20 $(ENGINE)/picture.log; exit 1)

doc/images/rve_top.png: $(TOP)/final.def $(ENGINE)/rve_engine.lef flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=rve_top BUILD_DIR=$(TOP) ENGINE_LEF=$(ENGINE)/rve_engine.lef PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)

# Hand-off views for chip integration
# The top's own views are written like the engine's, one corner a session.
TOP_VIEWS = $(TOP)/rve_top.lef $(TOP)/rve_top_SS.lib $(TOP)/rve_top_TT.lib $(TOP)/rve_top_FF.lib
HANDOFF = build/handoff

$(TOP_VIEWS) &: $(TOP)/final.def flow/views.tcl flow/common.tcl $(ENGINE_VIEWS)
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner STAGE=views $(LAYOUT) flow/views.tcl \
	    > $(TOP)/views_$$corner.log 2>&1 || { tail -20 $(TOP)/views_$$corner.log; exit 1; }; \
	done

handoff: $(TOP)/final.gds $(TOP_VIEWS) $(ENGINE_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(TOP)/final.gds $(HANDOFF)/gds/rve_top.gds
	cp $(TOP)/rve_top.lef $(ENGINE)/rve_engine.lef $(HANDOFF)/lef/
	cp $(TOP)/rve_top_*.lib $(ENGINE)/rve_engine_*.lib $(HANDOFF)/lib/
	cp $(TOP)/final.v $(HANDOFF)/netlist/rve_top.v
	cp $(ENGINE)/final.v $(HANDOFF)/netlist/rve_engine.v
	cp $(TOP)/final.spef $(HANDOFF)/spef/rve_top.spef
	cp $(ENGINE)/final.spef $(HANDOFF)/spef/rve_engine.spef
	cp constraints/*.sdc $(HANDOFF)/sdc/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"

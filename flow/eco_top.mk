# Release 1.3 ECO of the top: the gate-level patch on release 1.2's routed
# database, placed, routed and repaired on the patch's own cells and nets,
# then fill, parasitics, reports, GDS and views as the release makes them.

include tools/eco.mk

TOP_ECO ?= build/rve_top_eco
ECO_START ?= $(TOP)/final.odb
ECO_PATCH ?= eco/engine_off.tcl
ECO_RELEASE_SUMS = eco/release_1_2.sha256
ECO_SCRIPTS = flow/common.tcl $(ECO_TOOL_FILES)
ECO_ENV = LEVEL=rve_top BUILD_DIR=$(TOP_ECO) FLOW_THREADS=$(THREADS) \
  ENGINE_LEF=$(ENGINE)/rve_engine.lef ENGINE_LIB=$(ENGINE)/rve_engine_SS.lib
ECO_VIEWS = $(TOP_ECO)/rve_top.lef $(TOP_ECO)/rve_top_SS.lib $(TOP_ECO)/rve_top_TT.lib $(TOP_ECO)/rve_top_FF.lib

.PHONY: eco-top eco-start eco-start-bad eco-paths eco-figures eco-patch eco-route eco-repair eco-final eco-views

eco-top: $(TOP_ECO)/final.gds $(ECO_VIEWS) $(TOP_ECO)/shift/final.slack.rpt $(TOP_ECO)/reports/eco_figures.txt
eco-start: $(TOP_ECO)/start/check.txt
eco-patch: $(TOP_ECO)/eco_patch.odb
eco-route: $(TOP_ECO)/eco_route.odb
eco-repair: $(TOP_ECO)/eco_shift.odb
eco-final: $(TOP_ECO)/final.def $(TOP_ECO)/shift/final.slack.rpt
eco-views: $(ECO_VIEWS)
eco-figures: $(TOP_ECO)/reports/eco_figures.txt

# Start
# The start must be release 1.2's top. The hand-off files that it and the
# engine's views determine are made from it as the hand-off makes them, in
# the same folders, and compared with release 1.2's sums. The GDS is
# compared with its dates cleared, since the writer stamps the time. A view
# that cannot be written (a moved cell leaves wires short of its pins, which
# the timing model refuses) is left missing and so fails the comparison.
# $(1) is the start database or DEF, $(2) the folder.
define eco_start_check
rm -rf $(2)
mkdir -p $(2)/handoff/netlist $(2)/handoff/lef $(2)/handoff/lib $(2)/handoff/gds
$(ECO_ENV) BUILD_DIR=$(2) ECO_START=$(1) STAGE=check $(ECO_LAYOUT) flow/eco_start.tcl > $(2)/start.log 2>&1 \
  || { tail -20 $(2)/start.log; exit 1; }
$(ECO_ENV) BUILD_DIR=$(2) $(EXTRACT) flow/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
for corner in SS TT FF; do \
  $(ECO_ENV) BUILD_DIR=$(2) CORNER=$$corner STAGE=views $(ECO_LAYOUT) flow/views.tcl > $(2)/views_$$corner.log 2>&1 \
    || { tail -3 $(2)/views_$$corner.log; echo "eco: no $$corner view of the start, which the comparison below counts"; }; \
done
ENGINE_LEF=$(ENGINE)/rve_engine.lef NETLIST_DEF=$(2)/final.def NETLIST_OUT=$(2)/handoff/netlist/rve_top \
  openroad -no_splash -no_init -threads $(THREADS) -exit flow/eco_netlist.tcl > $(2)/netlist_top.log 2>&1 \
  || { tail -20 $(2)/netlist_top.log; exit 1; }
NETLIST_DEF=$(ENGINE)/final.def NETLIST_OUT=$(2)/handoff/netlist/rve_engine \
  openroad -no_splash -no_init -threads $(THREADS) -exit flow/eco_netlist.tcl > $(2)/netlist_engine.log 2>&1 \
  || { tail -20 $(2)/netlist_engine.log; exit 1; }
$(PYTHON) flow/gds.py --def $(2)/final.def --top rve_top --tech $(PLATFORM)/KLayout/asap7.lyt \
  --lef $(CELL_LEFS) $(ENGINE)/rve_engine.lef --cells $(CELL_GDS) --block rve_engine=$(ENGINE)/final.gds \
  --allow-empty 'fake.*' --out $(2)/final.gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
$(PYTHON) flow/gds_undated.py $(2)/final.gds $(2)/handoff/gds/rve_top.undated.gds
cp $(2)/rve_top.lef $(ENGINE)/rve_engine.lef $(2)/handoff/lef/
cp $(2)/rve_top_SS.lib $(2)/rve_top_TT.lib $(2)/rve_top_FF.lib $(filter %.lib,$(ENGINE_VIEWS)) $(2)/handoff/lib/
grep -v '^#' $(ECO_RELEASE_SUMS) > $(2)/release_1_2.sha256
cd $(2)/handoff && sha256sum -c ../release_1_2.sha256 > ../check.part 2>&1; status=$$?; cat ../check.part; \
  if [ $$status -ne 0 ]; then echo "eco: $(1) is not release 1.2's top: the files marked FAILED differ from $(ECO_RELEASE_SUMS)"; exit 1; fi
mv $(2)/check.part $(2)/check.txt
@echo "eco: $(1) is release 1.2's top"
endef

$(TOP_ECO)/start.stamp: FORCE
	@$(STAMP) $@ $(ECO_START) $(ENGINE)/final.def $(ENGINE)/final.gds $(ENGINE_VIEWS) $(ECO_RELEASE_SUMS) \
	  flow/eco_start.tcl flow/extract.tcl flow/views.tcl flow/eco_netlist.tcl flow/gds.py flow/gds_undated.py \
	  $(ECO_SCRIPTS) $(TOP_SDC)
$(TOP_ECO)/start/check.txt: $(TOP_ECO)/start.stamp
	$(call eco_start_check,$(ECO_START),$(TOP_ECO)/start)

# The check must stop a start that differs from release 1.2's top: here a
# copy of its DEF in which two flip-flops of one size trade places.
ECO_START_BAD = $(TOP_ECO)_dev/start_bad
eco-start-bad: $(TOP)/final.def
	mkdir -p $(ECO_START_BAD)
	sed -f tests/cases/eco_start_swapped.sed $(TOP)/final.def > $(ECO_START_BAD).def
	! cmp -s $(TOP)/final.def $(ECO_START_BAD).def
	! $(MAKE) --no-print-directory eco-start-run START=$(ECO_START_BAD).def FOLDER=$(ECO_START_BAD) \
	  > $(ECO_START_BAD).log 2>&1
	cat $(ECO_START_BAD)/check.part
	grep -q 'is not release 1.2' $(ECO_START_BAD).log
	grep -q '^gds/rve_top.undated.gds: FAILED' $(ECO_START_BAD)/check.part
	@echo "eco-start-bad: the spoiled start was stopped"

.PHONY: eco-start-run
eco-start-run:
	$(call eco_start_check,$(START),$(FOLDER))

# Held routing
# The nets that a stage changed are routed in a scratch session from its DEF
# with every other net held, and spliced back into that DEF. A try that
# leaves pins without access, or violations beside held wires, frees the
# cells and nets that its log and report name for the next, four at most.
# $(1) is the stage's DEF, $(2) its changed nets, $(3) the result's name.
define eco_held_route
rm -f $(TOP_ECO)/$(3).blocked
for attempt in 1 2 3 4; do \
  $(ECO_ENV) CORNERS="SS FF" STAGE=eco_held HELD_TRY=$$attempt HELD_DEF=$(1) HELD_NETS=$(2) HELD_BLOCKED=$(TOP_ECO)/$(3).blocked \
    HELD_OUT=$(TOP_ECO)/$(3).held.def $(ECO_LAYOUT) flow/eco_held_route.tcl > $(TOP_ECO)/$(3).held.log 2>&1 && break; \
  if [ $$attempt = 4 ]; then tail -20 $(TOP_ECO)/$(3).held.log; exit 1; fi; \
  $(call eco_held_blocked,$(TOP_ECO)/$(3).held.log,$(TOP_ECO)/eco_held.drc.rpt) >> $(TOP_ECO)/$(3).blocked; \
  echo "eco: try $$attempt of $(3) left $$(sort -u $(TOP_ECO)/$(3).blocked | wc -l) cells and nets in the way"; \
done
$(PYTHON) flow/eco_splice.py $(1) $(TOP_ECO)/$(3).held.def $(TOP_ECO)/$(3).held.def.nets --out $(TOP_ECO)/$(3).spliced.def
endef
ECO_HELD = flow/eco_held_route.tcl flow/eco_splice.py flow/eco_spliced.tcl

# Patch, routing and repair, a database each
$(TOP_ECO)/eco_patch.stamp: FORCE
	@$(STAMP) $@ $(ECO_START) $(ECO_PATCH) flow/eco_patch.tcl $(ECO_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP_ECO)/eco_route.stamp: $(TOP_ECO)/eco_patch.odb FORCE
	@$(STAMP) $@ $(TOP_ECO)/eco_patch.odb $(ECO_HELD) $(ECO_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP_ECO)/eco_func.stamp: $(TOP_ECO)/eco_route.odb FORCE
	@$(STAMP) $@ $(TOP_ECO)/eco_route.odb $(TOP_ECO)/eco_patch.cells $(TOP_ECO)/eco_patch.nets flow/eco_repair.tcl $(ECO_HELD) \
	  $(ECO_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP_ECO)/eco_shift.stamp: $(TOP_ECO)/eco_func.odb FORCE
	@$(STAMP) $@ $(TOP_ECO)/eco_func.odb $(TOP_ECO)/eco_func.cells $(TOP_ECO)/eco_func.nets flow/eco_repair.tcl $(ECO_HELD) \
	  $(ECO_SCRIPTS) constraints/rve_top.shift.sdc $(ENGINE_VIEWS)

$(TOP_ECO)/eco_patch.odb: $(TOP_ECO)/eco_patch.stamp $(TOP_ECO)/start/check.txt
	$(ECO_ENV) CORNERS="SS FF" ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) STAGE=eco_patch $(ECO_LAYOUT) \
	  flow/eco_patch.tcl > $(TOP_ECO)/eco_patch.log 2>&1 || (tail -20 $(TOP_ECO)/eco_patch.log; exit 1)
	@cat $(TOP_ECO)/reports/eco_patch.txt
$(TOP_ECO)/eco_route.odb: $(TOP_ECO)/eco_route.stamp $(TOP_ECO)/eco_patch.odb
	$(call eco_held_route,$(TOP_ECO)/eco_patch.def,$(TOP_ECO)/eco_patch.nets,eco_route)
	$(ECO_ENV) CORNERS="SS FF" ECO_STAGE=eco_route STAGE=eco_route $(ECO_LAYOUT) flow/eco_spliced.tcl \
	  > $(TOP_ECO)/eco_route.log 2>&1 || (tail -20 $(TOP_ECO)/eco_route.log; exit 1)
	@cat $(TOP_ECO)/eco_route.slack.rpt
# A repair round: $(1) is the mode, $(2) the stage it starts from and $(3)
# the stage whose cell and net lists it may touch.
define eco_repair_round
$(ECO_ENV) CORNERS="SS FF" MODE=$(1) ECO_FROM=$(2) ECO_LISTS=$(3) STAGE=eco_place $(ECO_LAYOUT) \
  flow/eco_repair.tcl > $(TOP_ECO)/eco_$(1).log 2>&1 || (tail -20 $(TOP_ECO)/eco_$(1).log; exit 1)
$(call eco_held_route,$(TOP_ECO)/eco_$(1)_placed.def,$(TOP_ECO)/eco_$(1).routed,eco_$(1))
$(ECO_ENV) CORNERS="SS FF" MODE=$(1) ECO_STAGE=eco_$(1) STAGE=eco_repair $(ECO_LAYOUT) flow/eco_spliced.tcl \
  > $(TOP_ECO)/eco_$(1).spliced.log 2>&1 || (tail -20 $(TOP_ECO)/eco_$(1).spliced.log; exit 1)
@head -4 $(TOP_ECO)/eco_$(1).slack.rpt
endef

$(TOP_ECO)/eco_func.odb: $(TOP_ECO)/eco_func.stamp $(TOP_ECO)/eco_route.odb
	$(call eco_repair_round,func,eco_route,eco_patch)
$(TOP_ECO)/eco_shift.odb: $(TOP_ECO)/eco_shift.stamp $(TOP_ECO)/eco_func.odb
	$(call eco_repair_round,shift,eco_func,eco_func)

# Fill, parasitics and reports, as the release's final stage
$(TOP_ECO)/final.stamp: $(TOP_ECO)/eco_shift.odb FORCE
	@$(STAMP) $@ $(TOP_ECO)/eco_shift.odb flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/south_nets.tcl \
	  $(ECO_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(TOP_ECO)/final.def: $(TOP_ECO)/final.stamp $(TOP_ECO)/eco_shift.odb
	$(ECO_ENV) CORNERS="SS FF" STAGE=final $(ECO_LAYOUT) flow/final.tcl > $(TOP_ECO)/final.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/final.log; exit 1)
	$(ECO_ENV) $(EXTRACT) flow/extract.tcl > $(TOP_ECO)/extract.log 2>&1 || (tail -20 $(TOP_ECO)/extract.log; exit 1)
	$(ECO_ENV) CORNERS="SS FF" STAGE=final $(ECO_LAYOUT) flow/final_report.tcl > $(TOP_ECO)/final_report.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/final_report.log; exit 1)
	@cat $(TOP_ECO)/final.slack.rpt

# The same reports in shift mode, from a folder that links the final
# database and parasitics, since the report names its files by folder
$(TOP_ECO)/shift/final.slack.rpt: $(TOP_ECO)/final.def
	mkdir -p $(TOP_ECO)/shift
	ln -sfn ../final.odb $(TOP_ECO)/shift/final.odb
	ln -sfn ../final.spef $(TOP_ECO)/shift/final.spef
	$(ECO_ENV) BUILD_DIR=$(TOP_ECO)/shift CORNERS="SS FF" MODE=shift STAGE=eco_report $(ECO_LAYOUT) flow/final_report.tcl \
	  > $(TOP_ECO)/shift/final_report.log 2>&1 || (tail -20 $(TOP_ECO)/shift/final_report.log; exit 1)
	@cat $@

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(ENGINE)/final.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP_ECO)/final.def --top rve_top --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(ENGINE)/rve_engine.lef --cells $(CELL_GDS) --block rve_engine=$(ENGINE)/final.gds \
	  --allow-empty 'fake.*' --out $@ > $(TOP_ECO)/gds.log 2>&1 || (tail -20 $(TOP_ECO)/gds.log; exit 1)

# Timing views, one corner a session
$(TOP_ECO)/views.stamp: $(TOP_ECO)/final.def FORCE
	@$(STAMP) $@ $(TOP_ECO)/final.def $(TOP_ECO)/final.spef flow/views.tcl $(ECO_SCRIPTS) $(TOP_SDC) $(ENGINE_VIEWS)
$(ECO_VIEWS) &: $(TOP_ECO)/views.stamp $(TOP_ECO)/final.def $(ENGINE_VIEWS)
	for corner in SS TT FF; do \
	  $(ECO_ENV) CORNER=$$corner STAGE=views $(ECO_LAYOUT) flow/views.tcl \
	    > $(TOP_ECO)/views_$$corner.log 2>&1 || { tail -20 $(TOP_ECO)/views_$$corner.log; exit 1; }; \
	done

# Figures of the run record: cells added and removed, nets rerouted, chains
$(TOP_ECO)/reports/eco_figures.txt: $(TOP_ECO)/final.def $(TOP)/final.def flow/eco_figures.py
	$(PYTHON) flow/eco_figures.py $(TOP)/final.def $(TOP_ECO)/final.def --chains $(TOP_ECO)/reports/eco_chains.txt \
	  --out $@ > /dev/null
	@cat $@

# Paths through the new logic with the crosstalk terms, on the start and on
# the result
ECO_PATHS = $(TOP_ECO)/paths
eco-paths: $(ECO_PATHS)/start.rpt $(ECO_PATHS)/result.rpt
$(ECO_PATHS)/start.rpt: $(ECO_START) flow/eco_paths.tcl $(ECO_SCRIPTS) $(TOP_SDC)
	mkdir -p $(ECO_PATHS)
	$(ECO_ENV) BUILD_DIR=$(ECO_PATHS) CORNERS="SS FF" PATHS_DB=$(ECO_START) PATHS_REPORT=$@.part STAGE=eco_paths \
	  $(ECO_LAYOUT) flow/eco_paths.tcl > $(ECO_PATHS)/start.log 2>&1 || (tail -20 $(ECO_PATHS)/start.log; exit 1)
	mv $@.part $@
$(ECO_PATHS)/result.rpt: $(TOP_ECO)/final.def flow/eco_paths.tcl $(ECO_SCRIPTS) $(TOP_SDC)
	mkdir -p $(ECO_PATHS)
	$(ECO_ENV) BUILD_DIR=$(ECO_PATHS) CORNERS="SS FF" PATHS_DB=$(TOP_ECO)/final.odb PATHS_CELLS=$(TOP_ECO)/eco_shift.cells \
	  PATHS_REPORT=$@.part STAGE=eco_paths $(ECO_LAYOUT) flow/eco_paths.tcl > $(ECO_PATHS)/result.log 2>&1 \
	  || (tail -20 $(ECO_PATHS)/result.log; exit 1)
	mv $@.part $@

# Picture of the ECO's top, drawn as the release's picture is
.PHONY: picture-eco
picture-eco: doc/images/rve_top_eco.png

doc/images/rve_top_eco.png: $(TOP_ECO)/final.def $(ENGINE)/rve_engine.lef flow/picture.tcl
	mkdir -p $(@D)
	LEVEL=rve_top BUILD_DIR=$(TOP_ECO) ENGINE_LEF=$(ENGINE)/rve_engine.lef PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(TOP_ECO)/picture.log 2>&1 || (tail -20 $(TOP_ECO)/picture.log; exit 1)

# Checks of our own beside sign-off

# CHECK_STAGE=final reads the sign-off runs of both routed levels, and flow
# the flow's own routed netlists with its one extraction for every corner.
# place or synth reads those netlists without parasitics, for development.
CHECK_STAGE ?= final
ENGINE_OUT ?= build/signoff/rve_engine
TOP_OUT ?= build/signoff/rve_top
SIMULATE ?= tools/simulate.sh
CHECKS = build/checks/$(CHECK_STAGE)
CHECK_THREADS ?= 4

# The ECO's top is checked by a subset of the same targets on its own
# sign-off run (checks-eco), with the engine's run and views of release 1.2.
# make signoff no longer calls it; it runs at commit 94dc486.
ECO_OUT ?= build/signoff/rve_top_eco
ECO_CHECKS ?= build/checks/eco
ECO_CHECK_LIST = check-equivalence-eco check-equivalence-eco-bad check-scan \
  check-flat-timing check-ir check-crosstalk-eco check-views check-clock-balance

ifeq ($(CHECK_STAGE),final)
ENGINE_NETLIST = $(ENGINE_OUT)/layout/final.v
TOP_NETLIST = $(TOP_OUT)/layout/final.v
spef = $(if $(filter engine,$(1)),$(ENGINE_OUT),$(TOP_OUT))/parasitics/$(2).spef
else ifeq ($(CHECK_STAGE),flow)
ENGINE_NETLIST = $(ENGINE)/final.v
TOP_NETLIST = $(TOP)/final.v
spef = $(if $(filter engine,$(1)),$(ENGINE),$(TOP))/final.spef
else
ENGINE_NETLIST = $(ENGINE)/$(CHECK_STAGE).v
TOP_NETLIST = $(TOP)/$(CHECK_STAGE).v
endif

.PHONY: checks checks-bad check-scan check-scan-bad check-reset-x check-reset-x-bad \
  check-flat-timing check-flat-timing-bad check-slvt-share check-slvt-share-bad \
  check-ir check-ir-bad check-clock-balance check-clock-balance-bad check-latency check-latency-bad \
  check-slots check-slots-bad check-backlog-bad

RELEASE_CHECKS = check-scan check-reset-x check-flat-timing check-ir check-slvt-share check-clock-balance check-latency \
  check-slots check-views
checks: $(if $(filter $(ECO_OUT),$(TOP_OUT)),$(ECO_CHECK_LIST),$(RELEASE_CHECKS))
checks-bad: check-scan-bad check-reset-x-bad check-flat-timing-bad check-ir-bad check-slvt-share-bad \
  check-clock-balance-bad check-latency-bad check-slots-bad check-backlog-bad check-bridge-hold-bad crosstalk-bad crosstalk-bad-edges check-views-bad

# Inputs of the routed levels come from sign-off and are never built here.
$(ENGINE_OUT)/% $(TOP_OUT)/%:
	@echo "$@ is missing: these checks need a sign-off run of the routed level"
	@exit 1

# Cell models
# Every cell with a Liberty function becomes a model. The clock gates have a
# state table that the reader leaves out, so they get models of their own.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
CELL_MODELS = build/checks/cells.v
RTL_MODELS = sim/ICGx1_ASAP7_75t_L.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
SIM_MACROS = sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv

$(CELL_MODELS): checks/checks.mk checks/clock_gate_models.py
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBS); write_verilog -noattr $@.part"
	python3 checks/clock_gate_models.py $(CELL_LIBS) >> $@.part
	mv $@.part $@

# Taps and other physical cells have no Liberty view but stand in some netlists.
physical_stubs = grep -ohE '^ *(TAPCELL|FILL|DECAP)[A-Za-z0-9_]*' $(1) | tr -d ' ' | sort -u | sed 's/.*/module &; endmodule/' > $(2)

# Scan shift
# Chains are traced in each netlist, then shifted in simulation. The top runs
# with the engines' netlists linked in, so chains 0 to 15 pass through them.
check-scan: $(CELL_MODELS) $(ENGINE_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	python3 checks/scan_chains.py $(ENGINE_NETLIST) --top rve_engine --out $(CHECKS)/engine_chains.txt
	python3 checks/scan_chains.py $(TOP_NETLIST) --top rve_top --block rve_engine=$(CHECKS)/engine_chains.txt \
	  --out $(CHECKS)/top_chains.txt
	$(call physical_stubs,$(ENGINE_NETLIST) $(TOP_NETLIST),$(CHECKS)/physical.v)
	$(SIMULATE) $(CHECKS)/scan_engine.log scan_shift_tb $(CELL_MODELS) $(CHECKS)/physical.v $(SIM_MACROS) \
	  $(ENGINE_NETLIST) checks/scan_shift_tb.sv +chains=$(CHECKS)/engine_chains.txt
	$(SIMULATE) $(CHECKS)/scan_top.log scan_shift_tb -DSCAN_TOP $(CELL_MODELS) $(CHECKS)/physical.v $(SIM_MACROS) \
	  $(TOP_NETLIST) $(ENGINE_NETLIST) checks/scan_shift_tb.sv +chains=$(CHECKS)/top_chains.txt

check-scan-bad: $(CELL_MODELS) $(ENGINE_NETLIST)
	mkdir -p $(CHECKS)/bad
	python3 checks/scan_chains.py $(ENGINE_NETLIST) --top rve_engine --out $(CHECKS)/bad/engine_chains.txt
	sed -f tests/cases/scan_enable_cut.sed $(ENGINE_NETLIST) > $(CHECKS)/bad/engine.v
	! cmp -s $(ENGINE_NETLIST) $(CHECKS)/bad/engine.v
	$(call physical_stubs,$(ENGINE_NETLIST),$(CHECKS)/bad/physical.v)
	! $(SIMULATE) $(CHECKS)/bad/scan_engine.log scan_shift_tb $(CELL_MODELS) $(CHECKS)/bad/physical.v $(SIM_MACROS) \
	  $(CHECKS)/bad/engine.v checks/scan_shift_tb.sv +chains=$(CHECKS)/bad/engine_chains.txt
	grep -q 'SCAN FAIL' $(CHECKS)/bad/scan_engine.log
	@echo "check-scan-bad: the flop without scan enable was caught"

# Four-state reset
# The RTL runs at every stage; the netlists of the stage run as well.
check-reset-x: $(CELL_MODELS) $(ENGINE_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	$(SIMULATE) build/checks/reset_x_rtl_top.log reset_x_top_tb -Irtl $(RTL_MODELS) $(TOP_RTL) \
	  checks/reset_x_top_tb.sv
	$(SIMULATE) build/checks/reset_x_rtl_engine.log reset_x_engine_tb -Irtl $(RTL_MODELS) $(ENGINE_RTL) \
	  checks/reset_x_engine_tb.sv
	$(call physical_stubs,$(ENGINE_NETLIST) $(TOP_NETLIST),$(CHECKS)/physical.v)
	$(SIMULATE) $(CHECKS)/reset_x_top.log reset_x_top_tb $(CELL_MODELS) $(CHECKS)/physical.v $(SIM_MACROS) \
	  $(TOP_NETLIST) $(ENGINE_NETLIST) checks/reset_x_top_tb.sv
	$(SIMULATE) $(CHECKS)/reset_x_engine.log reset_x_engine_tb $(CELL_MODELS) $(CHECKS)/physical.v $(SIM_MACROS) \
	  $(ENGINE_NETLIST) checks/reset_x_engine_tb.sv

# Verdict latency at the lane registers
# The probe top wraps the bench, times every engine verdict from the edge at
# which its lanes take the window's last group, and fails unless the latency
# monitor classes and times each verdict as the probe does. It reaches inside
# the design, so it runs the bench's runs on the RTL only. Two more
# backpressure seeds give verdicts that queue behind contended ones of their
# own engine.
LATENCY_BENCH = model/rve_model_pkg.sv tb/rve_tb_pkg.sv tb/rve_tb.sv tb/rve_latency_tb.sv
LATENCY_EXTRA_RUNS = "+test=backpressure +seed=11" "+test=backpressure +seed=40"
bench_runs = python3 -c "import json; print('\n'.join(json.load(open('$(1)'))['bench']['plusargs']))"

check-latency:
	mkdir -p build/checks/latency
	{ $(call bench_runs,$(TOP_DESIGN)); printf '%s\n' $(LATENCY_EXTRA_RUNS); } | while read -r run; do \
	  log=build/checks/latency/$$(echo $$run | tr -d '+' | tr ' =' '__').log; \
	  $(SIMULATE) $$log rve_latency_tb -Irtl -Itb $(RTL_MODELS) $(TOP_RTL) $(LATENCY_BENCH) $$run \
	    > /dev/null || { tail -5 $$log; exit 1; }; \
	  grep -q 'BENCH PASS' $$log || { echo "$$log has no BENCH PASS"; exit 1; }; \
	  echo "$$run: $$(grep -h 'rve_latency_tb:' $$log)"; \
	done

# A collector that reports one cycle too few, or that counts a verdict from
# a stream skid as uncontended, must fail the probe.
check-latency-bad:
	rm -rf $(BAD_RTL)
	mkdir -p $(BAD_RTL)
	cp $(TOP_RTL) $(BAD_RTL)/
	sed -i -f tests/cases/latency_short.sed $(BAD_RTL)/rve_collect.sv
	! cmp -s rtl/rve_collect.sv $(BAD_RTL)/rve_collect.sv
	! $(SIMULATE) $(BAD_RTL)/latency.log rve_latency_tb -I$(BAD_RTL) -Itb $(RTL_MODELS) \
	  $(addprefix $(BAD_RTL)/,$(notdir $(TOP_RTL))) $(LATENCY_BENCH) +test=workload +seed=1
	grep -q 'the latency monitor took' $(BAD_RTL)/latency.log
	cp rtl/rve_collect.sv $(BAD_RTL)/
	sed -i -f tests/cases/latency_contended.sed $(BAD_RTL)/rve_collect.sv
	! cmp -s rtl/rve_collect.sv $(BAD_RTL)/rve_collect.sv
	! $(SIMULATE) $(BAD_RTL)/contended.log rve_latency_tb -I$(BAD_RTL) -Itb $(RTL_MODELS) \
	  $(addprefix $(BAD_RTL)/,$(notdir $(TOP_RTL))) $(LATENCY_BENCH) +test=backpressure +seed=7
	grep -q 'contended by this rule, uncontended by the latency monitor' $(BAD_RTL)/contended.log
	@echo "check-latency-bad: the short latency and the skid verdict counted as uncontended were caught"

# Verdicts behind a drained backlog
# A verdict queue that marks an arriving verdict contended only while its
# spare register is full must fail the backlog cases of the passes run, on
# the bench alone, at three slots and at five.
BACKLOG_BAD = build/checks/backlog_bad
BACKLOG_BENCH = model/rve_model_pkg.sv tb/rve_tb_pkg.sv tb/rve_tb.sv

# $(1) is the folder with the RTL copy
backlog_bad_run = ! $(SIMULATE) $(1)/passes.log rve_tb -I$(1) -Itb $(RTL_MODELS) \
  $(addprefix $(1)/,$(notdir $(TOP_RTL))) $(BACKLOG_BENCH) +test=passes +seed=8 > /dev/null && \
  grep -m1 'behind a drained backlog' $(1)/passes.log

check-backlog-bad:
	rm -rf $(BACKLOG_BAD)
	mkdir -p $(BACKLOG_BAD)/slots3 $(BACKLOG_BAD)/slots5
	cp $(TOP_RTL) $(BACKLOG_BAD)/slots3/
	grep -q 'localparam int SLOTS = 3;' $(BACKLOG_BAD)/slots3/rve_pkg.sv
	sed -i -f tests/cases/backlog_unmended.sed $(BACKLOG_BAD)/slots3/rve_engine_verdict.sv
	! cmp -s rtl/rve_engine_verdict.sv $(BACKLOG_BAD)/slots3/rve_engine_verdict.sv
	cp $(BACKLOG_BAD)/slots3/*.sv $(BACKLOG_BAD)/slots5/
	sed -i -f tests/cases/slots5.sed $(BACKLOG_BAD)/slots5/rve_pkg.sv
	grep -q 'localparam int SLOTS = 5;' $(BACKLOG_BAD)/slots5/rve_pkg.sv
	$(call backlog_bad_run,$(BACKLOG_BAD)/slots3)
	$(call backlog_bad_run,$(BACKLOG_BAD)/slots5)
	@echo "check-backlog-bad: LAT_MAX above 4 + SLOTS behind a drained backlog was caught at three and five slots"

# Five rule slots
# The bench itself runs three slots, so the five-slot latency is simulated on
# a copy of the RTL with SLOTS = 5. Every run must pass, and the largest
# uncontended latency over the runs, as the lanes and LAT_MAX give it, must
# be exactly 4 + 5. All runs go through before the check fails, so that one
# failing run still shows the figures of the others.
SLOTS_RTL = build/checks/slots5
SLOTS_LATENCY = 9

# $(1) is the folder with the RTL copy, $(2) a file of bench runs
slots_runs = ( status=0; lanes=0; register=0; \
  while read -r run; do \
    log=$(1)/$$(echo $$run | tr -d '+' | tr ' =' '__').log; \
    $(SIMULATE) $$log rve_latency_tb -I$(1) -Itb $(RTL_MODELS) $(addprefix $(1)/,$(notdir $(TOP_RTL))) \
      $(LATENCY_BENCH) $$run > /dev/null; \
    echo "$$run"; \
    if ! grep -q 'BENCH PASS' $$log; then grep -h -m 5 ERROR $$log; tail -5 $$log; status=1; continue; fi; \
    grep -h 'FIGURE pass_cycles' $$log; \
    grep -h 'measured from the lanes, LAT_MAX' $$log | tail -1; \
    grep -h 'rve_latency_tb:' $$log; \
    value=$$(grep -h 'measured from the lanes, LAT_MAX' $$log | tail -1 | sed 's/.*LAT_MAX //'); \
    longest=$$(grep -h 'rve_latency_tb:' $$log | sed 's/.*longest //'); \
    if [ -z "$$value" ] || [ -z "$$longest" ]; then echo "$$log has no latency figures"; status=1; continue; fi; \
    register=$$(( value > register ? value : register )); \
    lanes=$$(( longest > lanes ? longest : lanes )); \
  done < $(2); \
  echo "largest uncontended latency $$lanes at the lanes, LAT_MAX $$register, expected $(SLOTS_LATENCY)"; \
  [ $$lanes -eq $(SLOTS_LATENCY) ] && [ $$register -eq $(SLOTS_LATENCY) ] && exit $$status; exit 1 )

check-slots:
	rm -rf $(SLOTS_RTL)
	mkdir -p $(SLOTS_RTL)
	cp $(TOP_RTL) $(SLOTS_RTL)/
	sed -i -f tests/cases/slots5.sed $(SLOTS_RTL)/rve_pkg.sv
	grep -q 'localparam int SLOTS = 5;' $(SLOTS_RTL)/rve_pkg.sv
	$(call bench_runs,$(TOP_DESIGN)) > $(SLOTS_RTL)/runs.txt
	$(call slots_runs,$(SLOTS_RTL),$(SLOTS_RTL)/runs.txt)

# The RTL left at three slots must miss the five-slot figure, while its
# workload run still passes the bench.
check-slots-bad:
	rm -rf $(SLOTS_RTL)_bad
	mkdir -p $(SLOTS_RTL)_bad
	cp $(TOP_RTL) $(SLOTS_RTL)_bad/
	grep -q 'localparam int SLOTS = 3;' $(SLOTS_RTL)_bad/rve_pkg.sv
	echo '+test=workload +seed=1' > $(SLOTS_RTL)_bad/runs.txt
	! $(call slots_runs,$(SLOTS_RTL)_bad,$(SLOTS_RTL)_bad/runs.txt)
	grep -q 'BENCH PASS' $(SLOTS_RTL)_bad/test_workload_seed_1.log
	@echo "check-slots-bad: three slots against the five-slot latency were caught"

# Bridge hold
# The bench's hold check must fail a read data register that loads in every
# core cycle but EXEC, and write data taken after the request has risen.
BRIDGE_BAD = build/checks/bridge_bad
BRIDGE_BENCH = model/rve_model_pkg.sv tb/rve_tb_pkg.sv tb/rve_tb.sv

# $(1) is the RTL file, $(2) the sed script, $(3) the log's name, $(4) the
# message; the file is put back afterwards
bridge_bad_run = cp rtl/$(1) $(BRIDGE_BAD)/ && sed -i -f tests/cases/$(2) $(BRIDGE_BAD)/$(1) && \
  ! cmp -s rtl/$(1) $(BRIDGE_BAD)/$(1) && \
  ! $(SIMULATE) $(BRIDGE_BAD)/$(3).log rve_tb -I$(BRIDGE_BAD) -Itb $(RTL_MODELS) \
    $(addprefix $(BRIDGE_BAD)/,$(notdir $(TOP_RTL))) $(BRIDGE_BENCH) +test=ahb +seed=4 > /dev/null && \
  grep -m1 '$(4)' $(BRIDGE_BAD)/$(3).log && cp rtl/$(1) $(BRIDGE_BAD)/

.PHONY: check-bridge-hold-bad
check-bridge-hold-bad:
	rm -rf $(BRIDGE_BAD)
	mkdir -p $(BRIDGE_BAD)
	cp $(TOP_RTL) $(BRIDGE_BAD)/
	$(call bridge_bad_run,rve_csr.sv,bridge_rdata_exec.sed,rdata,bridge_rdata changed from .* while bridge_ack was high)
	$(call bridge_bad_run,rve_ahb_slave.sv,bridge_wdata_late.sed,wdata,bridge_wdata changed from .* while bridge_request was high)
	@echo "check-bridge-hold-bad: the read data reloaded under the acknowledge and the late write data were caught"

BAD_RTL = build/checks/bad_rtl
check-reset-x-bad:
	rm -rf $(BAD_RTL)
	mkdir -p $(BAD_RTL)
	cp $(ENGINE_RTL) $(BAD_RTL)/
	sed -i -f tests/cases/reset_x_count_unreset.sed $(BAD_RTL)/rve_engine_ctrl.sv
	! cmp -s rtl/rve_engine_ctrl.sv $(BAD_RTL)/rve_engine_ctrl.sv
	! $(SIMULATE) $(BAD_RTL)/reset_x_engine.log reset_x_engine_tb -I$(BAD_RTL) $(RTL_MODELS) \
	  $(addprefix $(BAD_RTL)/,$(notdir $(ENGINE_RTL))) checks/reset_x_engine_tb.sv
	grep -q 'RESET X FAIL' $(BAD_RTL)/reset_x_engine.log
	@echo "check-reset-x-bad: the unreset descriptor count was caught"

# Flat timing
# One sta session for each mode and corner, run side by side. Placed
# netlists have no parasitics and no clock tree, so only a routed run counts.
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_REPORTS = $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run).rpt)
# Each routed corner is timed on one SPEF in which every net that crosses an
# engine's edge is a single network (checks/view_spef.py joins the levels'
# files). With one SPEF a level, the timer dropped the wire of each such net.
FLAT_SPEF = $(foreach level,engine top,$(foreach corner,SS FF,$(call spef,$(level),$(corner))))
VIEWS = $(CHECKS)/views
JOINED_SPEF = $(if $(call spef,top,SS),$(VIEWS)/flat_SS.spef $(VIEWS)/flat_FF.spef)
flat_spef = FLAT_SPEF=$(if $(call spef,top,$(1)),$(VIEWS)/flat_$(1).spef)

$(CHECKS)/flat/%.rpt: $(ENGINE_NETLIST) $(TOP_NETLIST) $(JOINED_SPEF) checks/flat_timing.tcl FORCE
	mkdir -p $(@D)
	rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ \
	  $(call flat_spef,$(word 2,$(subst _, ,$*))) ENGINE_NETLIST=$(ENGINE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  EXTRA_SDC=$(FLAT_EXTRA_SDC) sta -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -5 $(@:.rpt=.log); exit 1; }

check-flat-timing: $(ENGINE_NETLIST) $(TOP_NETLIST) $(JOINED_SPEF)
	-$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(FLAT_REPORTS)
	python3 checks/slack_table.py $(FLAT_REPORTS) > $(CHECKS)/flat/summary.txt; status=$$?; \
	  cat $(CHECKS)/flat/summary.txt; exit $$status

check-flat-timing-bad: $(ENGINE_NETLIST) $(TOP_NETLIST) $(JOINED_SPEF)
	-$(MAKE) --no-print-directory CHECKS=$(CHECKS)/bad FLAT_EXTRA_SDC=tests/cases/flat_timing_margin.sdc \
	  $(CHECKS)/bad/flat/func_SS.rpt
	! python3 checks/slack_table.py $(CHECKS)/bad/flat/func_SS.rpt
	grep -q '^setup_slack_ns -' $(CHECKS)/bad/flat/func_SS.rpt
	@echo "check-flat-timing-bad: the negative slack was caught"

# IR per rail
# Sign-off's static analysis runs at the workload's power on the typical
# corner (0.7 V). The figures are scaled to 1.25 times that power here, and
# the engine's drop is added to the top's drop at the engine's pins.
IR_SUPPLY = 0.7
IR_INPUTS = $(foreach level,$(ENGINE_OUT) $(TOP_OUT),$(level)/ir/VDD.voltage.csv $(level)/ir/VSS.voltage.csv)

IR_MAPS ?= build/checks/final/ir

check-ir: $(IR_INPUTS) $(TOP_OUT)/layout/final.def
	mkdir -p $(IR_MAPS)
	python3 checks/ir_budget.py --engine-ir $(ENGINE_OUT)/ir --top-ir $(TOP_OUT)/ir --supply $(IR_SUPPLY) \
	  --top-def $(TOP_OUT)/layout/final.def --engine-lef $(ENGINE)/rve_engine.lef --maps $(IR_MAPS)

check-ir-bad:
	! python3 checks/ir_budget.py --engine-ir tests/cases/ir/engine --top-ir tests/cases/ir/top --supply $(IR_SUPPLY) \
	  --top-def tests/cases/ir/top.def --engine-lef tests/cases/ir/engine.lef
	@echo "check-ir-bad: the drop over the budget was caught"

# SLVT share
# The share script counts nothing in a netlist it cannot read, so a count of
# zero cells is taken as a failure here.
check-slvt-share: $(ENGINE_NETLIST) $(TOP_NETLIST)
	mkdir -p $(CHECKS)
	python3 flow/slvt_share.py $(ENGINE_NETLIST) 28 > $(CHECKS)/slvt_engine.txt; status=$$?; \
	  cat $(CHECKS)/slvt_engine.txt; grep -q '^cells [1-9]' $(CHECKS)/slvt_engine.txt && exit $$status
	python3 flow/slvt_share.py $(TOP_NETLIST) 28 > $(CHECKS)/slvt_top.txt; status=$$?; \
	  cat $(CHECKS)/slvt_top.txt; grep -q '^cells [1-9]' $(CHECKS)/slvt_top.txt && exit $$status

check-slvt-share-bad:
	! python3 flow/slvt_share.py tests/cases/slvt_heavy.v 28
	@echo "check-slvt-share-bad: the netlist over the share was caught"

# Clock balance
# The top builds its tree to the engine's insertion delay as the engine's
# timing view states it. Every register and bank clock pin of the top must
# arrive within 56 ps (5% of the clk period) of the range that the view gives
# for the engine's registers, at each engine pin and corner.
CLOCK_WINDOW_PS = 56
CLOCK_CORNERS = SS FF
CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clock/engine_$(corner).tsv $(CHECKS)/clock/top_$(corner).tsv)

$(CHECKS)/clock/%.tsv: $(ENGINE_NETLIST) $(TOP_NETLIST) $(FLAT_SPEF) checks/clock_latency.tcl FORCE
	mkdir -p $(@D)
	rm -f $@
	LEVEL=rve_$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TABLE=$@ \
	  NETLIST=$(if $(filter engine_%,$*),$(ENGINE_NETLIST),$(TOP_NETLIST)) \
	  SPEF=$(call spef,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  ENGINE_VIEW=$(ENGINE)/rve_engine_$(word 2,$(subst _, ,$*)).lib \
	  sta -no_init -no_splash -threads 1 -exit checks/clock_latency.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

check-clock-balance: $(ENGINE_NETLIST) $(TOP_NETLIST) $(FLAT_SPEF)
	-$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(CLOCK_TABLES)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  python3 checks/clock_balance.py --corner $$corner --window $(CLOCK_WINDOW_PS) \
	    --engine $(CHECKS)/clock/engine_$$corner.tsv --top $(CHECKS)/clock/top_$$corner.tsv \
	    --view $(ENGINE)/rve_engine_$$corner.lib || status=1; \
	done; exit $$status

check-clock-balance-bad:
	! python3 checks/clock_balance.py --corner SS --window $(CLOCK_WINDOW_PS) \
	  --engine tests/cases/clock_balance/engine.tsv --top tests/cases/clock_balance/top.tsv \
	  --view tests/cases/clock_balance/view.lib
	@echo "check-clock-balance-bad: the early top register was caught"

# Partition views against flat timing
# The top is timed flat and then through each level's view, one corner a
# session. Flat timing here reads one SPEF in which every net that crosses an
# engine's edge is a single network. An engine pin is judged at the top's
# gates next to it, and a port of the top at the SDC's driving cell and load.
# Every arrival, slew and slack must lie within 5 ps of flat timing.
.PHONY: check-views check-views-bad

VIEW_CORNERS = SS FF
VIEW_TOLERANCE_PS = 5
ENGINE_INSTANCES = u_engine0 u_engine1 u_engine2 u_engine3
VIEW_TABLES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/flat_$(corner).engine.tsv $(VIEWS)/engine_view_$(corner).tsv \
  $(VIEWS)/top_view_$(corner).tsv)

# The asynchronous resets are bounded by set_max_delay alone, which a timing
# model cannot hold. The hand-off SDC keeps that bound. scan_en's worst
# setup path in flat timing ends at AHB registers on hclk, under the
# set_max_delay between the two clocks, which the model cannot hold either.
VIEW_LEAVE_OUT = rst_n:slack_max hresetn:slack_max scan_en:slack_max

# $(1) is the side, $(2) the corner and $(3) the log. The caller names the
# tables and the views.
view_session = SIDE=$(1) CORNER=$(2) ENGINE_NETLIST=$(ENGINE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  FLAT_SPEF=$(VIEWS)/flat_$(2).spef TOP_SPEF=$(call spef,top,$(2)) \
  sta -no_init -no_splash -threads 1 -exit checks/view_timing.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }

$(VIEWS)/flat_%.spef: $(FLAT_SPEF) checks/view_spef.py
	@test -n "$(call spef,top,$*)" || { echo "the views are judged on routed levels: CHECK_STAGE=final or flow"; exit 1; }
	mkdir -p $(@D)
	python3 checks/view_spef.py --top $(call spef,top,$*) --engine $(call spef,engine,$*) \
	  --instances $(ENGINE_INSTANCES) --out $@.part
	mv $@.part $@

$(VIEWS)/flat_%.engine.tsv $(VIEWS)/flat_%.top.tsv: $(VIEWS)/flat_%.spef $(ENGINE_NETLIST) $(TOP_NETLIST) \
  checks/view_timing.tcl FORCE
	rm -f $(VIEWS)/flat_$*.engine.tsv $(VIEWS)/flat_$*.top.tsv
	ENGINE_TABLE=$(VIEWS)/flat_$*.engine.tsv TOP_TABLE=$(VIEWS)/flat_$*.top.tsv \
	  $(call view_session,flat,$*,$(VIEWS)/flat_$*.log)

$(VIEWS)/engine_view_%.tsv: $(TOP_NETLIST) checks/view_timing.tcl FORCE
	mkdir -p $(@D)
	rm -f $@
	ENGINE_VIEW=$(ENGINE)/rve_engine_$*.lib ENGINE_TABLE=$@ $(call view_session,engine_view,$*,$(@:.tsv=.log))

$(VIEWS)/top_view_%.tsv: checks/view_timing.tcl FORCE
	mkdir -p $(@D)
	rm -f $@
	TOP_VIEW=$(TOP_VIEW_DIR)/rve_top_$*.lib TOP_TABLE=$@ $(call view_session,top_view,$*,$(@:.tsv=.log))

# The top's own views are written from its routed database first.
TOP_VIEW_DIR ?= $(TOP)
check-views: $(ENGINE_NETLIST) $(TOP_NETLIST) $(FLAT_SPEF) $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/rve_top_$(corner).lib)
	-$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(VIEW_TABLES)
	status=0; for corner in $(VIEW_CORNERS); do \
	  python3 checks/view_compare.py --name "rve_engine $$corner" --tolerance $(VIEW_TOLERANCE_PS) \
	    --flat $(VIEWS)/flat_$$corner.engine.tsv --view $(VIEWS)/engine_view_$$corner.tsv || status=1; \
	  python3 checks/view_compare.py --name "rve_top $$corner" --tolerance $(VIEW_TOLERANCE_PS) \
	    --flat $(VIEWS)/flat_$$corner.top.tsv --view $(VIEWS)/top_view_$$corner.tsv \
	    --leave-out $(VIEW_LEAVE_OUT) || status=1; \
	done > $(VIEWS)/summary.txt; cat $(VIEWS)/summary.txt; exit $$status

# A fast engine view whose clock-to-output tables are indexed at a tenth of
# the clock slew, which puts its outputs about 15 ps late, must fail.
check-views-bad: $(ENGINE_NETLIST) $(TOP_NETLIST) $(FLAT_SPEF)
	-$(MAKE) --no-print-directory $(VIEWS)/flat_FF.engine.tsv
	mkdir -p $(VIEWS)/bad
	sed -f tests/cases/view_clock_slew.sed $(ENGINE)/rve_engine_FF.lib > $(VIEWS)/bad/rve_engine_FF.lib
	! cmp -s $(ENGINE)/rve_engine_FF.lib $(VIEWS)/bad/rve_engine_FF.lib
	ENGINE_VIEW=$(VIEWS)/bad/rve_engine_FF.lib ENGINE_TABLE=$(VIEWS)/bad/engine_view_FF.tsv \
	  $(call view_session,engine_view,FF,$(VIEWS)/bad/engine_view_FF.log)
	! python3 checks/view_compare.py --name "rve_engine FF" --tolerance $(VIEW_TOLERANCE_PS) \
	  --flat $(VIEWS)/flat_FF.engine.tsv --view $(VIEWS)/bad/engine_view_FF.tsv > $(VIEWS)/bad/summary.txt
	cat $(VIEWS)/bad/summary.txt
	grep -q '^FAIL rve_engine FF: [1-9][0-9]* pins over' $(VIEWS)/bad/summary.txt
	@echo "check-views-bad: the late clock-to-output arcs were caught"

# Release 1.3 ECO
# The RTL-only checks are those of release 1.2 and are not repeated.

.PHONY: checks-eco check-equivalence-eco check-equivalence-release check-equivalence-eco-bad check-crosstalk-eco

checks-eco:
	$(MAKE) --no-print-directory checks CHECK_STAGE=final TOP_OUT=$(ECO_OUT) CHECKS=$(ECO_CHECKS) \
	  TOP_VIEW_DIR=$(TOP_ECO) IR_MAPS=$(ECO_CHECKS)/ir

# Equivalence of the top
# The netlist is proved against the patched RTL with the engines compared at
# their pins. A copy in which the engine's bit gates take_pass with the
# wrong sense must fail the proof with a difference found: only that exit
# counts as the expected failure, since no answer is no proof either way.
# Release 1.2's netlist, or a copy that loses the OFF code, ends without an
# answer, because each difference lies behind an AHB write through the
# synchronizers, deeper than the search goes.
RELEASE_NETLIST = $(TOP)/final.v

# $(1) is the netlist, $(2) the synthesis stages, $(3) the folder and $(4) the RTL
prove_top = $(EQUIVALENCE_TOP_RUN) $(1) $(2) $(3) $(4) > $(3).log 2>&1

check-equivalence-eco: $(TOP_NETLIST) $(TOP_ECO)/synth.v
	mkdir -p $(CHECKS)
	$(call prove_top,$(TOP_NETLIST),$(TOP_ECO)/synth/stages,$(CHECKS)/equivalence,$(ECO_RTL)) \
	  || { tail -5 $(CHECKS)/equivalence.log; exit 1; }
	tail -2 $(CHECKS)/equivalence.log

check-equivalence-release: $(RELEASE_NETLIST) $(TOP)/synth.v
	mkdir -p $(CHECKS)
	$(call prove_top,$(RELEASE_NETLIST),$(TOP)/stages,$(CHECKS)/equivalence_release,$(TOP_RTL)) \
	  || { tail -5 $(CHECKS)/equivalence_release.log; exit 1; }
	tail -2 $(CHECKS)/equivalence_release.log

check-equivalence-eco-bad: $(TOP_NETLIST) $(TOP_ECO)/synth.v
	mkdir -p $(CHECKS)
	sed -f tests/cases/eco_netlist_pass_gate.sed $(TOP_NETLIST) > $(CHECKS)/equivalence_bad.v
	! cmp -s $(TOP_NETLIST) $(CHECKS)/equivalence_bad.v
	$(call prove_top,$(CHECKS)/equivalence_bad.v,$(TOP_ECO)/synth/stages,$(CHECKS)/equivalence_bad,$(ECO_RTL)); \
	  status=$$?; tail -2 $(CHECKS)/equivalence_bad.log; test $$status -eq 1
	@echo "check-equivalence-eco-bad: a netlist with the pass gate inverted was told apart from the patched RTL"

# Crosstalk
# The crosstalk stage of the top, run on the ECO's routed database. It reads
# final.odb of its build folder and writes library copies there, so it gets
# a folder of its own that links the database.
ECO_DATABASE ?= $(TOP_ECO)/final.odb
CROSSTALK_ECO = $(CHECKS)
CROSSTALK_ECO_ENV = LEVEL=rve_top BUILD_DIR=$(CHECKS)/crosstalk/database FLOW_THREADS=$(THREADS) \
  ENGINE_LEF=$(ENGINE)/rve_engine.lef ENGINE_LIB=$(ENGINE)/rve_engine_SS.lib

check-crosstalk-eco: $(CHECKS)/crosstalk/summary.txt

$(CHECKS)/crosstalk/summary.txt: $(TOP_ECO)/final.def $(ENGINE_VIEWS) FORCE
	test -f $(ECO_DATABASE) || { echo "$(ECO_DATABASE) is missing"; exit 1; }
	mkdir -p $(CHECKS)/crosstalk/database
	ln -sfn $(abspath $(ECO_DATABASE)) $(CHECKS)/crosstalk/database/final.odb
	$(call crosstalk_stage,CROSSTALK_ECO,rve_top_eco)

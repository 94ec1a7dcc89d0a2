# Release 1.3 ECO: the patched copy of the sources and its bench runs.
# The release's rtl/, model/, tb/ and design.json stay as they are; the
# patches in eco/ apply to a copy of the tracked files.

ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_SIMULATE ?= tools/simulate.sh
ECO_STAMP = python3 flow/stamp.py

# The bench may have twelve runs at most, and release 1.2 has twelve, so
# each new test runs after one of the release's tests, as in
# +test=ahb,off_checks. Pairs are release test and new test.
ECO_TESTS = match:off_engines ahb:off_checks core_reset:off_reload fabric_reset:off_fabric \
  backpressure:off_random passes:off_timing

# design.json's paths other than the copied folders are copied as they are
eco_named = $(shell python3 -c "import json; d = json.load(open('design.json')); \
  print(' '.join([d['spec'], d['model'], d['flow']['config']] + d['flow']['sdc']))" 2>/dev/null)
ECO_SOURCES := $(shell git ls-files rtl model tb sim 2>/dev/null) design.json $(eco_named)

# Copy, patches, and the copy's design.json
define ECO_DESIGN_SCRIPT
import json, os, shlex, shutil, sys
copy, pairs = sys.argv[1], dict(pair.split(":") for pair in sys.argv[2:])
design = json.load(open("design.json"))

def moved(path):
    target = os.path.join(copy, path)
    if not os.path.exists(target):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target) if os.path.isfile(path) else shutil.copytree(path, target)
    return target

bench = design["bench"]
for table, keys in ((design, ["files", "inc"]), (bench, ["files", "inc", "data"]), (design["flow"], ["sdc"])):
    for key in keys:
        table[key] = [moved(path) for path in table.get(key) or []]
for key in ["spec", "model"]:
    design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])

runs = []
for run in bench["plusargs"]:
    words = shlex.split(run)
    for n, word in enumerate(words):
        test = word.partition("=")[2] if word.startswith("+test=") else None
        if test in pairs:
            words[n] = f"+test={test},{pairs.pop(test)}"
    runs.append(" ".join(words))
if pairs or len(runs) > 12:
    sys.exit(f"eco-source: tests left without a run {sorted(pairs.values())}, or {len(runs)} runs")
bench["plusargs"] = runs
with open(os.path.join(copy, "design.json"), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export ECO_DESIGN_SCRIPT

.PHONY: eco-source eco-bench eco-bench-bad eco-slots

eco-source: $(ECO_SRC)/design.json

build/eco/src.stamp: FORCE
	@test -z "$(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))" || \
	  { echo "eco-source: $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch)) not in ECO_PATCHES"; exit 1; }
	@$(ECO_STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES) eco/source.mk -- $(ECO_TESTS)

# Built in a scratch folder and moved into place, so that a patch that does
# not apply leaves no copy behind. Fuzz 0 makes any changed context fail.
$(ECO_SRC)/design.json: build/eco/src.stamp
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	git ls-files -z rtl model tb sim | xargs -0 cp --parents -t $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "eco-source: $$patch does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)
	python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC) $(ECO_TESTS) || { rm -rf $(ECO_SRC); exit 1; }

# Bench runs
# Simulator arguments of a design.json: include folders, the macro models,
# the RTL and the bench. $(1) is the design.json, $(2) a folder that
# replaces its RTL folder, or nothing.
define ECO_ARGS_SCRIPT
import json, os, sys
design, rtl = json.load(open(sys.argv[1])), sys.argv[2:]
files = [os.path.join(rtl[0], os.path.basename(path)) for path in design["files"]] if rtl else design["files"]
folders = [os.path.dirname(files[0])] + design["bench"]["inc"]
models = [os.path.join(os.path.dirname(os.path.dirname(design["bench"]["files"][0])), "sim", name)
          for name in ["ICGx1_ASAP7_75t_L.sv", "fakeram_256x128.sv", "fakeregfile_64x64.sv"]]
print(design["bench"]["top"], " ".join(["-I" + folder for folder in folders] + models + files + design["bench"]["files"]),
      f"+period_ns={design['clocks'][0]['period_ns']:g}")
endef
export ECO_ARGS_SCRIPT
eco_args = $$(python3 -c "$$ECO_ARGS_SCRIPT" $(1) $(2))
eco_runs = python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" $(1)

# $(1) is a folder for the logs, $(2) a file of runs. Every run goes
# through before the status is given.
define eco_bench_runs
status=0; \
while read -r run; do \
  log=$(1)/$$(echo $$run | tr -d '+' | tr ' =,' '___').log; \
  if $(ECO_SIMULATE) $$log $(call eco_args,$(ECO_SRC)/design.json) $$run > /dev/null && \
     tail -1 $$log | grep -q '^BENCH PASS'; then \
    echo "pass  $$run"; \
  else \
    echo "FAIL  $$run: $$(grep -m1 -E 'ERROR|FATAL|BENCH FAIL' $$log)"; status=1; \
  fi; \
done < $(2)
endef

ECO_BENCH = build/eco/bench

eco-bench: $(ECO_SRC)/design.json
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	$(call eco_runs,$(ECO_SRC)/design.json) > $(ECO_BENCH)/runs.txt
	@$(call eco_bench_runs,$(ECO_BENCH),$(ECO_BENCH)/runs.txt); \
	  echo "eco-bench: $$(wc -l < $(ECO_BENCH)/runs.txt) runs, $$( [ $$status = 0 ] && echo all pass || echo some fail)"; \
	  exit $$status

# Bad inputs
# The new tests alone must fail on release 1.2's RTL, and each spoiled copy
# of the patched RTL must fail its test with the message that names the
# fault. A variant is a sed script or a patch in tests/cases/, applied to
# the file it names.
ECO_BAD = build/eco/bad
ECO_NEW_RUNS = "+test=off_engines +seed=2" "+test=off_checks +seed=4" "+test=off_reload +seed=5" \
  "+test=off_fabric +seed=6" "+test=off_random +seed=7" "+test=off_timing +seed=8"

# $(1) name, $(2) file in rtl/, $(3) variant, $(4) run, $(5) message
define eco_variant
rm -rf $(ECO_BAD)/$(1)
mkdir -p $(ECO_BAD)/$(1)
cp -r $(ECO_SRC)/rtl $(ECO_BAD)/$(1)/rtl
$(if $(filter %.sed,$(3)),sed -i -f $(3) $(ECO_BAD)/$(1)/rtl/$(2),patch -p1 --batch --fuzz=0 -s -d $(ECO_BAD)/$(1) -i $(CURDIR)/$(3))
! cmp -s $(ECO_SRC)/rtl/$(2) $(ECO_BAD)/$(1)/rtl/$(2)
! $(ECO_SIMULATE) $(ECO_BAD)/$(1)/run.log $(call eco_args,$(ECO_SRC)/design.json,$(ECO_BAD)/$(1)/rtl) $(4) > /dev/null
grep -m1 '$(5)' $(ECO_BAD)/$(1)/run.log
endef

eco-bench-bad: $(ECO_SRC)/design.json
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/release
	@status=0; \
	for run in $(ECO_NEW_RUNS); do \
	  log=$(ECO_BAD)/release/$$(echo $$run | tr -d '+' | tr ' =,' '___').log; \
	  if $(ECO_SIMULATE) $$log $(call eco_args,$(ECO_SRC)/design.json,rtl) $$run > /dev/null; then \
	    echo "eco-bench-bad: $$run passes on release 1.2's RTL"; status=1; \
	  else \
	    echo "fails on release 1.2's RTL: $$run: $$(grep -m1 ERROR $$log)"; \
	  fi; \
	done; \
	exit $$status
	$(call eco_variant,slot_kept,rve_dispatch.sv,tests/cases/eco_off_slot_kept.sed,+test=off_checks +seed=4,traffic not drained)
	$(call eco_variant,busy_early,rve_dispatch.sv,tests/cases/eco_busy_early.sed,+test=off_timing +seed=8,not busy)
	$(call eco_variant,off_first,rve_dispatch.sv,tests/cases/eco_off_first.sed,+test=off_checks +seed=4,expected code/offset NO_MATCH/0)
	@echo "eco-bench-bad: release 1.2's RTL fails every new test, and each spoiled copy fails its own"

# Five rule slots per engine, the largest accepted, on the patched copy
ECO_SLOTS = build/eco/slots5

eco-slots: $(ECO_SRC)/design.json
	rm -rf $(ECO_SLOTS)
	mkdir -p $(ECO_SLOTS)
	cp -r $(ECO_SRC)/rtl $(ECO_SLOTS)/rtl
	sed -i -f tests/cases/slots5.sed $(ECO_SLOTS)/rtl/rve_pkg.sv
	grep -q 'localparam int SLOTS = 5;' $(ECO_SLOTS)/rtl/rve_pkg.sv
	$(call eco_runs,$(ECO_SRC)/design.json) > $(ECO_SLOTS)/runs.txt
	@status=0; \
	while read -r run; do \
	  log=$(ECO_SLOTS)/$$(echo $$run | tr -d '+' | tr ' =,' '___').log; \
	  if $(ECO_SIMULATE) $$log $(call eco_args,$(ECO_SRC)/design.json,$(ECO_SLOTS)/rtl) $$run > /dev/null && \
	     tail -1 $$log | grep -q '^BENCH PASS'; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 -E 'ERROR|FATAL|BENCH FAIL' $$log)"; status=1; \
	  fi; \
	done < $(ECO_SLOTS)/runs.txt; \
	exit $$status

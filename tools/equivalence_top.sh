#!/bin/bash
# Proves a netlist of the top equal to its RTL with eqcheck, the engines boxed.
# Usage: tools/equivalence_top.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
# Exit: eqcheck's own, so 0 is equal and 1 a difference found.
set -euo pipefail

netlist=$1 stages=$2 work=$3
shift 3

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib")

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference, with each engine a box compared at its pins. The synthesis
# stages that guide the search name the engine too, so they get the box
# file's declaration; without it the search runs out of budget.
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top rve_top "${lib_words[@]}" --blackbox rve_engine --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "$@"
for stage in "$work"/in/stages/*.v; do
  tail -n +2 "$work/in/ref.v.boxes" >> "$stage"
done

# Netlist copy with scan_out as an inner wire, without fill and tap cells
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module rve_top")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"\bscan_out\s*,\s*", "", body, count=1)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body)
body = re.sub(r"(?m)^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", body)
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PY

# Both clocks count, so the pulse guards are off and crossings go unchecked.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rve_top'
verilog_design2_top: 'rve_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/stages']
threads: ${EQUIVALENCE_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml

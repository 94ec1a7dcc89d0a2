#!/bin/bash
# Proves a layout netlist equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh TOP NETLIST STAGES_DIR WORK_DIR RTL_FILES...
set -euo pipefail

top=$1 netlist=$2 stages=$3 work=$4
shift 4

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

# Reference
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" -I rtl "$@"

# Netlist copy with scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
top = sys.argv[3]
start = text.index(f"module {top}")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"\bscan_out\s*,\s*", "", body, count=1) if re.search(r"\(\s*[^;]*\bscan_out\b", body) else body
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body)
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PY


lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 8
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml

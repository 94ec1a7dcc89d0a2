#!/bin/bash
# Four-state simulation of a testbench with Poppy.
# Usage: tools/simulate.sh LOG TOP SOURCES_AND_OPTIONS... [+PLUSARGS]
# The exit status is the simulator's: 1 on $error, $fatal or a compile fault.
set -uo pipefail

log=$1 top=$2
shift 2
mkdir -p "$(dirname "$log")"

# Models without a timescale (Liberty cells, SRAMs) draw one warning each.
poppy sim --threads "${SIM_THREADS:-4}" --top "$top" "$@" > "$log" 2>&1
status=$?
grep -v 'has no time unit' "$log" | tail -30
exit $status

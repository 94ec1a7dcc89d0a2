# Tool commands of the flow. Synthesis is gatesyn, layout laypnr, simulation
# Poppy and equivalence eqcheck; nothing outside tools/ names them.

SYNTHESIZE = gatesyn tools/synth.tcl
# --no-guess stops a layout step at a constraint that matches nothing or at
# anything the tool would otherwise drop or guess.
LAYOUT = LAYOUT_HOOK=tools/layout_hook.tcl laypnr --no-guess -exit
# The hook's steps shape the layout, so every layout stage depends on it.
LAYOUT_TOOL_FILES = tools/layout_hook.tcl
EQUIVALENCE_RUN = tools/equivalence.sh
EQUIVALENCE_TOP_RUN = tools/equivalence_top.sh
# The router's crosstalk estimate of a routed level, and its summary
CROSSTALK_RUN = LAYOUT_HOOK=tools/layout_hook.tcl laypnr -exit tools/crosstalk.tcl
CROSSTALK_SUMMARY = python3 tools/crosstalk_summary.py

# Tool commands of the top's ECO stages. The router runs them under the ECO
# hook, which adds the checks of the ECO's own stages to the release hook.

ECO_LAYOUT = LAYOUT_HOOK=tools/eco_hook.tcl laypnr --no-guess -exit
ECO_TOOL_FILES = tools/eco_hook.tcl tools/layout_hook.tcl

# Tool commands of the top's ECO stages. The router runs them under the ECO
# hook, which adds the checks of the ECO's own stages to the release hook.

ECO_LAYOUT = LAYOUT_HOOK=tools/eco_hook.tcl laypnr --no-guess -exit
ECO_TOOL_FILES = tools/eco_hook.tcl tools/layout_hook.tcl

# Cells whose pins had no way in, and nets of the violations left, after a
# try of the held routing: $(1) is its log, $(2) its violation report.
eco_held_blocked = { sed -n 's/.*DRT-007[34]\] No access point for \([^ ]*\)\/[^/ ]* (.*/\1/p' $(1); \
  if grep -q 'violation(s) of design rules' $(1); then sed -n 's/^\tsrcs: //p' $(2) | tr ' ' '\n' | sed -n 's/^net://p'; \
    awk '/srcs:/ { held = / net:( |$$)/ } /bbox =/ && held { gsub(/[(),]/, " "); print "box", $$10, $$3, $$4, $$6, $$7 }' $(2); fi; }

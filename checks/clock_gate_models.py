#!/usr/bin/env python3
"""Models of the kit's integrated clock gates, which the Liberty reader leaves out."""
import gzip
import re
import sys

MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

"""

names = set()
for path in sys.argv[1:]:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if not kind:
            continue
        pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        if kind.group(1) != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= pins:
            sys.exit(f"{match.group(1)}: a {kind.group(1)} gate with pins {sorted(pins)} has no model here")
        names.add(match.group(1))

if not names:
    sys.exit("no clock gate cells found")
for name in sorted(names):
    sys.stdout.write(MODEL.format(name=name))

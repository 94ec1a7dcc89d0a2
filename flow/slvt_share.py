#!/usr/bin/env python3
"""Share of SLVT cells in a synthesized or placed netlist.

Usage: slvt_share.py NETLIST.v [LIMIT_PERCENT]
Exits 1 when the share is over the limit.
"""
import re
import sys
from collections import Counter

text = open(sys.argv[1]).read()
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0
# Taps and fill carry no logic and stay out of the count.
counted = Counter(re.findall(r"^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(SL|L|R|SRAM)\s", text, re.M))
total = sum(counted.values())
share = 100.0 * counted.get("SL", 0) / total if total else 0.0
print(f"cells {total}  LVT {counted.get('L', 0)}  SLVT {counted.get('SL', 0)}  share {share:.1f}% (limit {limit:.0f}%)")
sys.exit(1 if share > limit else 0)

#!/usr/bin/env python3
"""Table of worst flat slack per mode and corner; fails on a missing run or a negative slack between registers."""
import sys

failed = False
print(f"{'mode':6} {'corner':6} {'setup ns':>9} {'hold ns':>9} {'ports setup':>12} {'ports hold':>11}")
for path in sys.argv[1:]:
    figures = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    except OSError:
        print(f"FAIL {path}: no result")
        failed = True
        continue
    try:
        setup = float(figures["setup_slack_ns"])
        hold = float(figures["hold_slack_ns"])
    except (KeyError, ValueError):
        print(f"FAIL {path}: no slack in the result")
        failed = True
        continue
    # An unconstrained design reports a slack of about 1e30.
    verdict = "ok" if 0 <= setup < 1e6 and 0 <= hold < 1e6 else "FAIL"
    failed |= verdict == "FAIL"
    ports = [float(figures.get(key, "nan")) for key in ("port_setup_slack_ns", "port_hold_slack_ns")]
    print(f"{figures['mode']:6} {figures['corner']:6} {setup:9.3f} {hold:9.3f} {ports[0]:12.3f} {ports[1]:11.3f}  {verdict}")
sys.exit(1 if failed or len(sys.argv) < 2 else 0)

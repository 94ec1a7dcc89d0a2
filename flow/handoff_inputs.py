#!/usr/bin/env python3
"""Holds the hand-off to whole sign-off runs of both levels and to the very files that they judged."""
import argparse
import json
import os
import sys

from file_digest import digest

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, engine first")
parser.add_argument("--judged", nargs="+", default=[], help="files that some run must have judged as they are now")
args = parser.parse_args()


failures = []
judged = {}
for folder in args.runs:
    path = f"{folder}/report.json"
    if not os.path.exists(path):
        failures.append(f"{path} is missing: the hand-off needs a whole sign-off run of this level")
        continue
    report = json.load(open(path))
    if report.get("not_run"):
        failures.append(f"{path}: a partial run, without {', '.join(report['not_run'][:5])} and more")
    changed = [name for name, value in report.get("inputs", {}).items()
               if not os.path.exists(name) or digest(name) != value]
    for name in changed:
        failures.append(f"{name} has changed since the run in {folder}")
    judged.update(report.get("inputs", {}))
    print(f"{report.get('name', folder)}: SIGNOFF {report.get('verdict', '?')}, "
          f"{len(report.get('inputs', {})) - len(changed)} of {len(report.get('inputs', {}))} inputs as judged")

for name in args.judged:
    if name not in judged:
        failures.append(f"{name} was judged by none of the runs")

for failure in failures:
    print("FAIL", failure)
sys.exit(1 if failures else 0)

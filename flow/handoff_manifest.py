#!/usr/bin/env python3
"""Manifest of the hand-off folder: the commit, the sign-off verdicts and a checksum of every file."""
import argparse
import json
import os
import subprocess
import sys

from file_digest import digest

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("runs", nargs="+", help="sign-off output folders, engine first")
args = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no")
lines = [
    "Grado-RVE hand-off",
    "",
    f"commit {commit}" + (" with uncommitted changes to tracked files" if changes else ""),
    "",
    "Sign-off runs",
    "",
    f"{'level':11} {'verdict':8} {'setup ns':>9} {'hold ns':>9} {'IR %':>6} {'power mW':>9}  open or failed checks",
]
for folder in args.runs:
    path = f"{folder}/report.json"
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing")
    report = json.load(open(path))
    figures = report.get("figures", {})
    missed = [name for name, check in report.get("checks", {}).items() if check.get("status") not in ("pass", "n/a")]

    def figure(key, scale=1.0):
        return f"{figures[key] * scale:.4g}" if key in figures else "-"

    lines.append(f"{report['name']:11} {report['verdict']:8} {figure('setup_slack_ns'):>9} {figure('hold_slack_ns'):>9} "
                 f"{figure('ir_drop_pct'):>6} {figure('power_mw'):>9}  {', '.join(missed) or 'none'}")

files = sorted(os.path.relpath(os.path.join(root, name), args.handoff)
               for root, _, names in os.walk(args.handoff) for name in names
               if name not in ("MANIFEST.txt", "SHA256SUMS"))
sums = [f"{digest(os.path.join(args.handoff, name))}  {name}" for name in files]
lines += ["", f"Files ({len(files)}, sha256)", ""] + sums

with open(os.path.join(args.handoff, "SHA256SUMS"), "w") as out:
    out.write("\n".join(sums) + "\n")
with open(os.path.join(args.handoff, "MANIFEST.txt"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:8 + len(args.runs)]))

#!/usr/bin/env python3
# ============================================================================
# clock_power_total.py  Sign-off power run copy with a raised power_mw
# ============================================================================

# The copy links every file of the run but report.json, whose power_mw is
# raised by 2%, so the breakdown's parts no longer add up to it.
import argparse
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a sign-off power run with power_mw raised by 2%")
parser.add_argument("signoff", type=Path)
parser.add_argument("copy", type=Path)
args = parser.parse_args()

report = json.loads((args.signoff / "report.json").read_text())
if "power_mw" not in report.get("figures", {}):
    sys.exit(f"{args.signoff / 'report.json'} holds no power_mw")
if args.copy.exists():
    shutil.rmtree(args.copy)
args.copy.mkdir(parents=True)
for entry in args.signoff.iterdir():
    if entry.name != "report.json":
        (args.copy / entry.name).symlink_to(entry.resolve())
report["figures"]["power_mw"] *= 1.02
(args.copy / "report.json").write_text(json.dumps(report, indent=1) + "\n")
print(f"clock_power_total: power_mw raised to {report['figures']['power_mw']:.3f} in {args.copy}")

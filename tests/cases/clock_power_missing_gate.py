#!/usr/bin/env python3
# ============================================================================
# clock_power_missing_gate.py  Gate table copy without one clock gate
# ============================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a gate table without its first gate")
parser.add_argument("table", type=Path)
parser.add_argument("copy", type=Path)
args = parser.parse_args()

lines = args.table.read_text().splitlines()
rows = [index for index, line in enumerate(lines) if line and not line.startswith("#")]
if len(rows) < 2:
    sys.exit(f"{args.table} holds no gate")
dropped = lines.pop(rows[1])
args.copy.parent.mkdir(parents=True, exist_ok=True)
args.copy.write_text("\n".join(lines) + "\n")
print(f"clock_power_missing_gate: {dropped.split(chr(9))[0]} left out of {args.copy}")

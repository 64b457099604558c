#!/usr/bin/env python3
# ============================================================================
# sdc_grade_literal_bound.py  Constraints with one bound left at 115 MHz
# ============================================================================

# The copy bounds the raw resets by the literal 8.695 ns instead of the
# grade's core period, so make sdc-grade must miss it at 130 MHz.

import argparse
import sys
from pathlib import Path

BOUND = "set_max_delay $core_period -ignore_clock_latency -from $raw_resets\n"
LITERAL = "set_max_delay 8.695 -ignore_clock_latency -from $raw_resets\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    if text.count(BOUND) != 1:
        sys.exit(f"sdc_grade_literal_bound: {arguments.source} does not bound the raw resets by $core_period once")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(BOUND, LITERAL))
    print(f"sdc_grade_literal_bound: {arguments.output} bounds the raw resets by 8.695 ns")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# first_endpoint_rule.py  Copy of the shift constraints with the old
#                         chain-flop rule
# ============================================================================

# The copy takes a scan input's first fan-out endpoint as its chain flop,
# whether or not it has a clock pin, which was the rule before antenna
# diodes were allowed for. The chain-flop check must then fail on a layout
# with a diode ahead of the flop. Input and output may be the same file.

import argparse
import sys
from pathlib import Path

RULE = '    if {[llength [get_pins -of_objects $cell -filter "name == CLK"]]} {\n'
OLD_RULE = "    if {1} {\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("constraints", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.constraints.read_text()
    if text.count(RULE) != 1:
        sys.exit(f"first_endpoint_rule: {arguments.constraints} does not hold the chain-flop rule once")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(RULE, OLD_RULE))
    print(f"first_endpoint_rule: {arguments.output} takes the first endpoint as the chain flop")


if __name__ == "__main__":
    main()

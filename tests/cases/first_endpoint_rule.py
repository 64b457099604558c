#!/usr/bin/env python3
# ============================================================================
# first_endpoint_rule.py  Copy of the shift constraints or the ECO stage
#                         script with the old chain-flop rule
# ============================================================================

# The copy takes a scan input's first fan-out endpoint as its chain flop,
# whether or not it has a clock pin, which was the rule before antenna
# diodes were allowed for. The chain-flop checks must then fail on a layout
# with a diode ahead of the flop. Input and output may be the same file.

import argparse
import sys
from pathlib import Path

# The rule as constraints/shift.sdc and flow/eco.tcl write it, and the old one
RULES = [
    ('    if {[llength [get_pins -of_objects $cell -filter "name == CLK"]]} {\n', "    if {1} {\n"),
    ("    if {[llength $clock_pin]} {\n      break\n    }\n", "    break\n"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    found = [(rule, old_rule) for rule, old_rule in RULES if text.count(rule) == 1]
    if len(found) != 1 or any(text.count(rule) > 1 for rule, _ in RULES):
        sys.exit(f"first_endpoint_rule: {arguments.source} does not hold the chain-flop rule once")
    rule, old_rule = found[0]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(rule, old_rule))
    print(f"first_endpoint_rule: {arguments.output} takes the first endpoint as the chain flop")


if __name__ == "__main__":
    main()

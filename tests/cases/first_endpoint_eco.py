#!/usr/bin/env python3
# ============================================================================
# first_endpoint_eco.py  Copy of the ECO stage script with the old
#                        chain-flop rule
# ============================================================================

# The copy takes a scan input's first fan-out endpoint as its chain flop,
# whether or not it has a clock pin. With an antenna diode ahead of the
# flop the input then gets no minimum input delay, and eco-chain-flop must
# fail.

import argparse
import sys
from pathlib import Path

RULE = "    if {[llength $clock_pin]} {\n      break\n    }\n"
OLD_RULE = "    break\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("script", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.script.read_text()
    if text.count(RULE) != 1:
        sys.exit(f"first_endpoint_eco: {arguments.script} does not hold the chain-flop rule once")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(RULE, OLD_RULE))
    print(f"first_endpoint_eco: {arguments.output} takes the first endpoint as the chain flop")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# view_flip_direction.py  Liberty copy with one output made an input
# ============================================================================

# The port check must find the direction differing from the netlist's.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="sw_tready")
    arguments = parser.parse_args()

    text = arguments.liberty.read_text()
    pattern = re.compile(r'(\n    pin\("%s"\) \{\n      direction : )output;' % re.escape(arguments.port))
    text, count = pattern.subn(r"\1input;", text)
    if count != 1:
        print(f"ERROR view_flip_direction: {arguments.liberty} has no output pin {arguments.port}",
              file=sys.stderr)
        return 2
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"view_flip_direction: {arguments.port} is an input in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

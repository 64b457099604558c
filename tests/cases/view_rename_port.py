#!/usr/bin/env python3
# ============================================================================
# view_rename_port.py  Abstract copy with one pin renamed
# ============================================================================

# The port check must find the old name missing from the abstract.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="fr_ready")
    parser.add_argument("--name", default="fr_rdy")
    arguments = parser.parse_args()

    text = arguments.lef.read_text()
    pattern = re.compile(r"^(  PIN |  END )%s$" % re.escape(arguments.port), re.M)
    text, count = pattern.subn(lambda match: match.group(1) + arguments.name, text)
    if count != 2:
        print(f"ERROR view_rename_port: {arguments.lef} has {count} lines for the pin {arguments.port}, not 2",
              file=sys.stderr)
        return 2
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"view_rename_port: {arguments.port} is {arguments.name} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# view_block_keepout.py  Abstract copy blocked over the keep-out
# ============================================================================

# Metal1 to Metal4 are blocked over the whole die, so the process monitor
# keep-out is closed to the chip. The abstract check must find Metal1
# blocked over the keep-out.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.lef.read_text()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;$", text, re.M)
    if not size:
        print(f"ERROR view_block_keepout: {arguments.lef} has no SIZE", file=sys.stderr)
        return 2
    whole = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    pattern = re.compile(r"^(    LAYER Metal[1-4] ;\n)(?:     RECT .*\n)+", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + whole, text)
    if count != 4:
        print(f"ERROR view_block_keepout: {arguments.lef} blocks {count} of Metal1 to Metal4, not 4",
              file=sys.stderr)
        return 2
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"view_block_keepout: Metal1 to Metal4 blocked over the whole die in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

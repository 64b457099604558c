#!/usr/bin/env python3
# ============================================================================
# view_fast_output.py  Liberty copy with one clock-to-output arc earlier
# ============================================================================

# Every delay value of the port's rising_edge arc falls by the given amount.
# In a maximum model the late arrival then comes 50 ps early, so the port's
# setup slack in the wrapper rises by as much and the slack comparison must
# find it optimistic.

import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\n\s+index_1\("[^"]*"\);\n\s+values\(")([^"]*)("\))')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="fr_valid")
    parser.add_argument("--earlier", type=float, default=0.050)
    arguments = parser.parse_args()

    text = arguments.liberty.read_text()
    pin = re.search(r'\n    pin\("%s"\) \{\n(.*?)\n    \}\n' % re.escape(arguments.port), text, re.S)
    if not pin or "timing_type : rising_edge;" not in pin.group(1):
        print(f"ERROR view_fast_output: {arguments.liberty} has no clocked output {arguments.port}",
              file=sys.stderr)
        return 2

    def earlier(match):
        values = [float(value) - arguments.earlier for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

    body, count = TABLE.subn(earlier, pin.group(1))
    if count != 2:
        print(f"ERROR view_fast_output: {arguments.port} has {count} delay tables, not 2", file=sys.stderr)
        return 2
    text = text[:pin.start(1)] + body + text[pin.end(1):]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"view_fast_output: {arguments.port} clock-to-output {-arguments.earlier:+.3f} ns in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# view_early_hold.py  Liberty copy with one input's hold or setup lower
# ============================================================================

# Both values of the port's hold_rising arc, or with --check setup of its
# setup_rising arc, fall by the given amount, so the port's slack in the
# wrapper rises by as much. The slack comparison must find it optimistic.

import argparse
import re
import sys
from pathlib import Path

CHECK = (r'(      timing\(\) \{\n        related_pin : "\w+";\n        timing_type : %s_rising;\n'
         r'(?:        (?:rise|fall)_constraint\(scalar\) \{\n          values\("[^"]*"\);\n        \}\n)+)')
VALUE = re.compile(r'(values\(")([^"]*)("\))')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="sw_tvalid")
    parser.add_argument("--earlier", type=float, default=0.050)
    parser.add_argument("--check", choices=("hold", "setup"), default="hold")
    arguments = parser.parse_args()

    text = arguments.liberty.read_text()
    pin = re.search(r'\n    pin\("%s"\) \{\n(.*?)\n    \}\n' % re.escape(arguments.port), text, re.S)
    if not pin or "direction : input;" not in pin.group(1):
        print(f"ERROR view_early_hold: {arguments.liberty} has no input {arguments.port}", file=sys.stderr)
        return 2
    check = arguments.check
    arcs = re.findall(CHECK % check, pin.group(1))
    if len(arcs) != 1:
        print(f"ERROR view_early_hold: {arguments.port} has {len(arcs)} {check} arcs, not 1", file=sys.stderr)
        return 2

    def earlier(match):
        return f"{match.group(1)}{float(match.group(2)) - arguments.earlier:.5f}{match.group(3)}"

    arc, count = VALUE.subn(earlier, arcs[0])
    if count != 2:
        print(f"ERROR view_early_hold: the {check} arc of {arguments.port} has {count} values, not 2",
              file=sys.stderr)
        return 2
    body = pin.group(1).replace(arcs[0], arc)
    text = text[:pin.start(1)] + body + text[pin.end(1):]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"view_early_hold: {arguments.port} {check} {-arguments.earlier:+.3f} ns in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

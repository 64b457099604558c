#!/usr/bin/env python3
# ============================================================================
# cut_control_reset.py  Netlist copy with one control flop never reset
# ============================================================================

# The flop that drives the given output port, through buffers if the flow
# added any, gets its reset pin tied inactive. The four-state simulation
# must then see the port unknown after reset.

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", default="fr_valid")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        for pin in ("Q", "X", "Y"):
            if pin in connections:
                drivers[connections[pin]] = (cell, name, connections, match)

    net = arguments.port
    for _ in range(16):
        if net not in drivers:
            print(f"ERROR cut_control_reset: nothing drives {net}", file=sys.stderr)
            return 2
        cell, name, connections, match = drivers[net]
        if cell.startswith("sg13g2_buf_"):
            net = connections["A"]
            continue
        break
    if "RESET_B" not in connections:
        print(f"ERROR cut_control_reset: {name} ({cell}) drives {arguments.port} and has no reset pin",
              file=sys.stderr)
        return 2

    statement = match.group(0)
    cut = re.sub(r"\.RESET_B\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", statement)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[: match.start()] + cut + text[match.end():])
    print(f"cut_control_reset: reset of {name.strip()} ({cell}, drives {arguments.port}) tied inactive "
          f"in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

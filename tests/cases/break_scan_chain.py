#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py  Netlist copy with one scan chain cut in the middle
# ============================================================================

# The chain is traced from its scan input through buffers and scan data
# pins to its scan output. The scan data pin of its middle flop is then
# tied low, so that the scan shift simulation must fail on that chain.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        for pin, net in connections.items():
            loads[net].append((cell, name, pin, connections, match))

    # Trace
    # Buffers and delay cells may stand between two flops of a chain, and a
    # flop's output also feeds its functional loads, so each step searches
    # forward through buffers for the next scan data pin.
    def next_step(start):
        frontier = [start]
        seen = {start}
        while frontier:
            following = []
            for net in frontier:
                if net == end:
                    return net, None
                for cell, name, pin, connections, match in loads[net]:
                    if pin == "SCD":
                        return connections["Q"], (name, match)
                for cell, name, pin, connections, match in loads[net]:
                    if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", cell) and connections["X"] not in seen:
                        seen.add(connections["X"])
                        following.append(connections["X"])
            frontier = following
        return None

    end = f"scan_out[{arguments.chain}]"
    net = f"scan_in[{arguments.chain}]"
    flops = []
    while net != end:
        step = next_step(net)
        if step is None or len(flops) > 100000:
            print(f"ERROR break_scan_chain: chain {arguments.chain} ends at {net}", file=sys.stderr)
            return 2
        net, flop = step
        if flop:
            flops.append(flop)
    if len(flops) < 3:
        print(f"ERROR break_scan_chain: chain {arguments.chain} holds {len(flops)} flops", file=sys.stderr)
        return 2

    # Cut
    name, match = flops[len(flops) // 2]
    statement = match.group(0)
    cut = re.sub(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SCD(1'b0)", statement)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[: match.start()] + cut + text[match.end():])
    print(f"break_scan_chain: chain {arguments.chain} traced through {len(flops)} flops, scan data of "
          f"flop {len(flops) // 2 + 1} ({name.strip()}) tied low in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

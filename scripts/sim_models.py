#!/usr/bin/env python3
# ============================================================================
# sim_models.py  Icarus copy of the kit's standard-cell models
# ============================================================================

# Icarus rejects the edge-sensitive ifnone paths in the kit's specify
# blocks, so they are dropped, and each delayed_* net that a timing check
# used to drive is assigned from its pin instead. Every flip-flop primitive
# gets a clock-to-Q delay: with none, a flop behind a zero-delay clock tree
# can take its neighbour's new value in the same time step and lose a bit.

import argparse
import os
import re
import sys
from pathlib import Path

Q_DELAY_NS = 0.1


def convert(text):
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)

    def drive_delayed(match):
        body = match.group(0)
        names = []
        for declaration in re.findall(r"wire\s+(delayed_[^;]*);", body):
            names += [name.strip() for name in declaration.split(",")]
        assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        return body[: -len("endmodule")] + assigns + "endmodule"

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", drive_delayed, text, flags=re.S)
    text, flops = re.subn(r"^(\s*)(ihp_dff_\w+) \(", rf"\1\2 #({Q_DELAY_NS}) (", text, flags=re.M)
    return text, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("ERROR sim_models: PDK_ROOT is not set", file=sys.stderr)
        return 2
    source = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if not source.is_file():
        print(f"ERROR sim_models: {source} does not exist", file=sys.stderr)
        return 2

    text, flops = convert(source.read_text())
    if flops == 0 or re.search(r"\bspecify\b", text):
        print(f"ERROR sim_models: {source} no longer has the expected form", file=sys.stderr)
        return 2

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"sim_models: {flops} flip-flop primitives delayed by {Q_DELAY_NS} ns in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# metal_rtl.py  RTL and design description of a metal-only revision change
# ============================================================================
# Copies rtl/ to OUT/rtl with METAL_REVISION in wtm_pkg.sv set to the given
# value, and writes OUT/design.json and OUT/design_130.json: the project's
# design descriptions with their RTL files taken from OUT/rtl. The committed
# RTL is not changed. Exits with 2 when the package holds no METAL_REVISION
# line to change.
#
#   python3 scripts/metal_rtl.py --revision 0x02 OUT

import argparse
import json
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("out")
    args = parser.parse_args()

    revision = int(args.revision, 0)
    if not 0 <= revision <= 255:
        sys.exit(f"metal_rtl: revision {args.revision} is not an 8-bit value")
    out = pathlib.Path(args.out)
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for source in sorted(pathlib.Path("rtl").glob("*.sv")):
        shutil.copy(source, rtl / source.name)

    package = rtl / "wtm_pkg.sv"
    text = package.read_text()
    pattern = r"(parameter logic \[7:0\] METAL_REVISION = )8'h[0-9A-Fa-f]{2};"
    changed, count = re.subn(pattern, rf"\g<1>8'h{revision:02X};", text)
    if count != 1:
        print("metal_rtl: wtm_pkg.sv holds no single METAL_REVISION line", file=sys.stderr)
        sys.exit(2)
    package.write_text(changed)

    for name in ("design.json", "design_130.json"):
        design = json.loads(pathlib.Path(name).read_text())
        design["files"] = [str(rtl / pathlib.Path(f).name) if f.startswith("rtl/") else f
                           for f in design["files"]]
        (out / name).write_text(json.dumps(design, indent=1))
    print(f"metal_rtl: {rtl} with METAL_REVISION = 8'h{revision:02X}")


if __name__ == "__main__":
    main()

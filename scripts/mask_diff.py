#!/usr/bin/env python3
# ============================================================================
# mask_diff.py  Layers whose shapes differ between two GDS files
# ============================================================================
# Compares every layer and datatype of the top cells of two GDS files by an
# XOR of their merged shapes (KLayout, deep mode) and prints one line per
# layer: "changed" with the XOR area, or "same". Exits with 0 after a full
# comparison, 2 when a file cannot be read or has no single top cell.
#
#   $PYTHON_EXE scripts/mask_diff.py BASE.gds CHANGED.gds [--out FILE]

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("mask_diff: the klayout module is not available", file=sys.stderr)
    sys.exit(2)

# Names of the layers of the metal stack and of the base, by GDS number
NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD",
    (31, 0): "NWell", (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2",
    (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
    (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
}


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 - any reader failure ends the run
        print(f"mask_diff: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"mask_diff: {path} has {len(tops)} top cells", file=sys.stderr)
        sys.exit(2)
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--out")
    args = parser.parse_args()

    base, base_top = load(args.base)
    changed, changed_top = load(args.changed)
    layers = {}
    for layout, key in ((base, "base"), (changed, "changed")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[key] = index

    store = kdb.DeepShapeStore()
    lines = []
    for number in sorted(layers):
        indexes = layers[number]
        regions = []
        for layout, top, key in ((base, base_top, "base"), (changed, changed_top, "changed")):
            if key in indexes:
                regions.append(kdb.Region(top.begin_shapes_rec(indexes[key]), store))
            else:
                regions.append(kdb.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        name = NAMES.get(number, "")
        verdict = "changed" if not difference.is_empty() else "same"
        lines.append(f"{number[0]}/{number[1]}\t{name}\t{verdict}\t{area:.4f}")
    text = "layer\tname\tresult\txor_area_um2\n" + "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# check_gds.py  Macros and outline of the hand-off GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


class ViewError(Exception):
    pass


def lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;" % re.escape(macro),
                      text, re.S)
    if not match:
        raise ViewError(f"{path} gives no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


# Instances of anything that is not a kit standard cell
def netlist_macros(path):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+\S+\s*\(", re.M)
    for cell in pattern.findall(Path(path).read_text()):
        if cell in ("module", "input", "output", "inout", "wire") or cell.startswith("sg13g2_"):
            continue
        counts[cell] = counts.get(cell, 0) + 1
    if not counts:
        raise ViewError(f"{path} instantiates no macro")
    return counts


def shape_count(layout, cell):
    count = 0
    for layer in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return count


def check(arguments):
    misses = []
    for path in (arguments.gds, arguments.netlist, arguments.lef):
        if not Path(path).is_file():
            raise ViewError(f"{path} does not exist")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise ViewError(f"{arguments.gds} has the top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)

    # Outline against the abstract
    width, height = lef_size(arguments.lef, arguments.top)
    box = top.dbbox()
    print(f"check_gds: {arguments.top} is {box.width():.2f} by {box.height():.2f} um, "
          f"the abstract {width:.2f} by {height:.2f} um")
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        misses.append(f"outline {box.width():.2f} by {box.height():.2f} um, abstract {width} by {height} um")

    # Macros, each drawn in full and placed as often as the netlist has it
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for macro, wanted in sorted(netlist_macros(arguments.netlist).items()):
        count = placed.get(macro, 0)
        cell = layout.cell(macro)
        shapes = shape_count(layout, cell) if cell is not None else 0
        kit_width, kit_height = lef_size(Path(arguments.kit_lef) / f"{macro}.lef", macro)
        print(f"check_gds: {macro}, {count} of {wanted} placed, {shapes} shapes, kit outline "
              f"{kit_width} by {kit_height} um")
        if count != wanted:
            misses.append(f"{macro} placed {count} times in the GDS, {wanted} times in the netlist")
        if shapes < arguments.min_shapes:
            misses.append(f"{macro} has {shapes} shapes, so its layout was not merged")
            continue
        drawn = cell.dbbox()
        if drawn.width() + 0.01 < kit_width or drawn.height() + 0.01 < kit_height:
            misses.append(f"{macro} drawn {drawn.width():.2f} by {drawn.height():.2f} um, "
                          f"smaller than its kit outline")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--kit-lef", required=True)
    parser.add_argument("--top", default="winkle_tm")
    parser.add_argument("--min-shapes", type=int, default=1000)
    arguments = parser.parse_args()
    try:
        misses = check(arguments)
    except (ViewError, OSError, RuntimeError) as error:
        print(f"ERROR check_gds: cannot check: {error}")
        return 2
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        return 1
    print("check_gds: outline and macros match")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_ports.py  Ports of the views, and each min/max model pair
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "power", "VSS": "ground"}
LEF_PIN_WORDS = {"DIRECTION", "USE", "PORT", "LAYER", "RECT", "END", "SHAPE", "CLASS"}


class ViewError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    return path.read_text()


def bus_ranges(path, bits):
    """Scalar ports and buses from bit names, each as (msb, lsb) or None."""
    ports = {}
    indices = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            indices.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            ports[name] = (direction, None)
    for base, members in indices.items():
        numbers = sorted(number for number, _ in members)
        directions = {direction for _, direction in members}
        if numbers != list(range(numbers[0], numbers[-1] + 1)):
            raise ViewError(f"{path}: {base} has the bits {numbers}, with gaps")
        if len(directions) != 1:
            raise ViewError(f"{path}: the bits of {base} have the directions {sorted(directions)}")
        if base in ports:
            raise ViewError(f"{path}: {base} is both a bus and a scalar")
        ports[base] = (directions.pop(), (numbers[-1], numbers[0]))
    return ports


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_ports(path, macro):
    text = read(path)
    match = re.search(r"^MACRO %s\n(.*?)^END %s$" % (macro, macro), text, re.S | re.M)
    if not match:
        raise ViewError(f"{path} has no macro {macro}")
    body = match.group(1)
    bits = {}
    supplies = {}
    edges = {}
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;$", body, re.M)
    if not size:
        raise ViewError(f"{path}: {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, lines = pin.group(1), pin.group(2)
        direction = use = None
        layers = set()
        boxes = []
        for line in lines.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] not in LEF_PIN_WORDS:
                raise ViewError(f"{path}: pin {name} has the unread line '{line.strip()}'")
            if words[0] == "DIRECTION":
                direction = words[1].lower()
            elif words[0] == "USE":
                use = words[1].lower()
            elif words[0] == "LAYER":
                layers.add(words[1])
            elif words[0] == "RECT":
                boxes.append([float(value) for value in words[1:5]])
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        if use in ("power", "ground"):
            supplies[name] = (use, layers)
            continue
        bits[name] = direction
        for box in boxes:
            edges.setdefault(lef_edge(box, width, height), []).append(name)
    return bus_ranges(path, bits), supplies, edges


def lef_edge(box, width, height):
    x_low, y_low, x_high, y_high = box
    if x_low <= 0.0:
        return "west"
    if x_high >= width:
        return "east"
    if y_low <= 0.0:
        return "south"
    if y_high >= height:
        return "north"
    return "inside"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_groups(path, text):
    """Groups as (kind, name, attributes, children), from one brace-aware scan."""
    token = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    words = []
    for match in token.finditer(text):
        item = match.group(0)
        if item.startswith("/*"):
            continue
        if item == "{":
            kind, name = group_head(path, words)
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif item == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            words = []
        elif item == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:]).strip('"')
            words = []
        else:
            words.append(item)
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def group_head(path, words):
    if len(words) < 3 or words[1] != "(" or words[-1] != ")":
        raise ViewError(f"{path}: cannot read the group head {' '.join(words)}")
    name = "".join(words[2:-1]).strip('"')
    return words[0], name


def liberty_ports(path, cell_name):
    root = liberty_groups(path, read(path))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            types[group[1]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {cell_name}")
    ports = {}
    supplies = {}
    for group in cells[0][3]:
        kind, name, attributes, children = group
        if kind == "pg_pin":
            supplies[name] = attributes.get("pg_type", "")
        elif kind == "pin":
            ports[name] = (liberty_direction(path, group), None)
        elif kind == "bus":
            if attributes.get("bus_type") not in types:
                raise ViewError(f"{path}: bus {name} has no known bus_type")
            direction = liberty_direction(path, group)
            for child in children:
                if child[0] == "pin" and liberty_direction(path, child) != direction:
                    raise ViewError(f"{path}: {child[1]} differs in direction from its bus")
            ports[name] = (direction, types[attributes["bus_type"]])
    return ports, supplies, library[1]


def liberty_direction(path, group):
    direction = group[2].get("direction")
    if direction not in ("input", "output", "inout"):
        raise ViewError(f"{path}: {group[0]} {group[1]} has the direction {direction}")
    return direction


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def verilog_ports(path, module):
    text = read(path)
    match = re.search(r"^module %s \((.*?)\);\n(.*?)^endmodule" % module, text, re.S | re.M)
    if not match:
        raise ViewError(f"{path} has no module {module}")
    order = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for line in match.group(2).splitlines():
        words = line.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if not declaration:
            raise ViewError(f"{path}: cannot read the declaration '{line.strip()}'")
        direction, msb, lsb, name = declaration.groups()
        ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    if sorted(order) != sorted(ports):
        raise ViewError(f"{path}: the port list and the declarations of {module} differ")
    return ports


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def describe(port):
    direction, bits = port
    return direction if bits is None else f"{direction} [{bits[0]}:{bits[1]}]"


def compare(reference_name, reference, others):
    misses = []
    for view_name, ports in others:
        for name in sorted(set(reference) | set(ports)):
            if name not in ports:
                misses.append(f"{view_name} lacks the port {name} of {reference_name}")
            elif name not in reference:
                misses.append(f"{view_name} has the port {name}, which {reference_name} lacks")
            elif ports[name] != reference[name]:
                misses.append(f"{name} is {describe(ports[name])} in {view_name}, "
                              f"{describe(reference[name])} in {reference_name}")
    return misses


def write_wrapper(path, cell, ports):
    names = sorted(ports)
    lines = [f"// {Path(path).name}  One instance of the {cell} timing model",
             "// Generated by scripts/handoff/check_ports.py from the Liberty ports.", "",
             f"module {cell}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in names))
    lines.append(");")
    for name in names:
        direction, bits = ports[name]
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {cell} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Model pairs
# ----------------------------------------------------------------------------
# The maximum and minimum model of a corner differ only in the delays of
# their clock-to-output arcs, the late arrival never below the early one,
# and in the lines that name them. A tool that reads one of them alone
# then still finds the same setup and hold values.
def pair_lines(path):
    contexts = []
    pin = kind = table = None
    for line in read(path).split("\n"):
        match = re.fullmatch(r'    pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(1)
        elif line == "      timing() {":
            kind = table = None
        elif re.fullmatch(r"        timing_type : (\w+);", line):
            kind = line.split(":")[1].strip(" ;")
        elif re.fullmatch(r"        (\w+)\(\w+\) \{", line):
            table = line.strip().split("(")[0]
        delay = kind == "rising_edge" and table in ("cell_rise", "cell_fall") and "values(" in line
        contexts.append((line, pin, table if delay else None))
    return contexts


def named(line):
    return (line.startswith("   winkle_tm_") or line.startswith("library (") or
            re.match(r"  comment +: ", line) is not None)


def pair_misses(paths):
    misses = []
    sides = {}
    for path in paths:
        match = re.fullmatch(r"(.+)_(max|min)\.lib", Path(path).name)
        if not match:
            misses.append(f"{Path(path).name} is named as neither a maximum nor a minimum model")
            continue
        sides.setdefault(match.group(1), {})[match.group(2)] = path
    for stem, pair in sorted(sides.items()):
        if set(pair) != {"max", "min"}:
            misses.append(f"{stem} has no {'min' if 'max' in pair else 'max'} model")
            continue
        late, early = pair_lines(pair["max"]), pair_lines(pair["min"])
        names = f"{Path(pair['max']).name} and {Path(pair['min']).name}"
        found = len(misses)
        if len(late) != len(early):
            misses.append(f"{names} differ in length")
            continue
        for number, ((late_line, pin, table), (early_line, _, _)) in enumerate(zip(late, early), 1):
            if late_line == early_line or named(late_line) and named(early_line):
                continue
            late_values = re.search(r'values\("([^"]*)"\)', late_line)
            early_values = re.search(r'values\("([^"]*)"\)', early_line)
            if table is None or not late_values or not early_values:
                where = f" (pin {pin})" if pin else ""
                misses.append(f"{names} differ in line {number}{where}")
                break
            highs = [float(value) for value in late_values.group(1).split(",")]
            lows = [float(value) for value in early_values.group(1).split(",")]
            if len(highs) != len(lows) or any(low > high for low, high in zip(lows, highs)):
                misses.append(f"{pin}: the {table} delays of {Path(pair['min']).name} do not lie "
                              f"below those of {Path(pair['max']).name}")
        if len(misses) == found:
            print(f"check_ports: {names} form a pair")
    return misses


def check(arguments):
    cell = arguments.cell
    netlist = verilog_ports(arguments.netlist, cell)
    lef, lef_supplies, edges = lef_ports(arguments.lef, cell)
    views = [(Path(arguments.lef).name, lef)]
    misses = []
    libraries = []
    for path in arguments.liberty:
        ports, supplies, library = liberty_ports(path, cell)
        views.append((Path(path).name, ports))
        libraries.append((path, ports))
        for name, use in SUPPLIES.items():
            if supplies.get(name) != f"primary_{use}":
                misses.append(f"{Path(path).name} has no primary_{use} pg_pin {name}")
        print(f"check_ports: {Path(path).name}, library {library}, {len(ports)} ports")
    power = verilog_ports(arguments.power_netlist, cell)
    for name in SUPPLIES:
        if power.get(name, ("", None))[0] != "inout":
            misses.append(f"{Path(arguments.power_netlist).name} has no inout supply port {name}")
        power.pop(name, None)
    views.append((Path(arguments.power_netlist).name, power))

    for name, use in SUPPLIES.items():
        found = lef_supplies.get(name)
        if found is None or found[0] != use or "TopMetal2" not in found[1]:
            misses.append(f"{Path(arguments.lef).name} has no {use} pin {name} on TopMetal2")
    misses += compare(Path(arguments.netlist).name, netlist, views)
    misses += pair_misses(arguments.liberty)

    inputs = sum(1 for port in netlist.values() if port[0] == "input")
    outputs = sum(1 for port in netlist.values() if port[0] == "output")
    bits = sum(1 if port[1] is None else port[1][0] - port[1][1] + 1 for port in netlist.values())
    print(f"check_ports: {Path(arguments.netlist).name}, {len(netlist)} ports ({inputs} in, "
          f"{outputs} out, {bits} bits), compared with {len(views)} views")
    print("check_ports: abstract pins by edge: " +
          ", ".join(f"{edge} {len(set(names))}" for edge, names in sorted(edges.items())))

    if not misses and arguments.wrapper:
        write_wrapper(arguments.wrapper, cell, libraries[0][1])
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="winkle_tm")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--wrapper", help="wrapper netlist to write once the ports agree")
    arguments = parser.parse_args()
    try:
        misses = check(arguments)
    except (ViewError, OSError, KeyError, ValueError) as error:
        print(f"ERROR check_ports: cannot compare: {error}")
        return 2
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        return 1
    print("check_ports: every view has the same ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# fix_cones.py  Changed registers and their new fan-in cones
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ANONYMOUS = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def fail(message):
    print(f"ERROR fix_cones: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    elif cell and kind == "bus" and len(stack) == 3:
                        cell.widths[name] = 0
                    elif cell and kind == "pin" and len(stack) == 4 and stack[2][0] == "bus":
                        indices = [int(v) for v in re.findall(r"\d+", name[len(stack[2][1]):])]
                        cell.widths[stack[2][1]] = max([cell.widths[stack[2][1]]] + [v + 1 for v in indices])
                    line = line[opened.end():]
                matched = direction.match(line)
                if cell and matched and len(stack) == 3:
                    cell.directions[stack[2][1]] = matched.group(1)
                if "clock_gating_integrated_cell" in line and cell:
                    cell.sequential = True
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    if not cells:
        fail("no cell found in " + " ".join(paths))
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.name = ""
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bare(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    netlist = Netlist()
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";" or tokens[position - 1] == "\\":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def bits(expression):
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{,}":
                index += 1
                continue
            if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
                width, value = token.split("'")
                value = value[1:].replace("_", "")
                result += ["1'b" + v for v in value.rjust(int(width), value[0] if value[0] in "xXzZ" else "0")]
                index += 1
                continue
            name = bare(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                close = expression.index("]", index)
                part = "".join(expression[index + 2:close])
                index = close + 1
                if ":" in part:
                    high, low = (int(v) for v in part.split(":"))
                    step = -1 if high >= low else 1
                    result += [f"{name}[{b}]" for b in range(high, low + step, step)]
                else:
                    result.append(f"{name}[{part}]")
                continue
            if name in netlist.widths:
                high, low = netlist.widths[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{b}]" for b in range(high, low + step, step)]
            else:
                result.append(name)
            index += 1
        return result

    while position < len(tokens):
        words = statement() if tokens[position] != "endmodule" else [tokens[position]]
        if words == ["endmodule"]:
            position += 1
            continue
        keyword = words[0]
        if keyword == "module":
            netlist.name = bare(words[1])
        elif keyword in ("input", "output", "wire", "inout"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = "".join(rest[1:close]).split(":")
                width = (int(high), int(low))
                rest = rest[close + 1:]
            for token in rest:
                if token == ",":
                    continue
                name = bare(token)
                if width:
                    netlist.widths[name] = width
                if keyword in ("input", "output"):
                    getattr(netlist, keyword + "s").extend(bits([token]))
        elif keyword == "assign":
            equal = words.index("=")
            netlist.assigns.append((bits(words[1:equal]), bits(words[equal + 1:])))
        else:
            master, name = keyword, bare(words[1])
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = bits(words[index + 3:end])
                    index = end + 1
                else:
                    index += 1
            netlist.instances[name] = (master, pins)
    if not netlist.instances:
        fail(f"no instance read from {path}")
    return netlist


def pin_bits(cell, pin, nets):
    if len(nets) == 1 and pin not in cell.widths:
        return [(pin, nets[0])]
    width = cell.widths.get(pin, len(nets))
    if width != len(nets):
        fail(f"{cell.name} pin {pin} has {width} bits and {len(nets)} nets")
    return [(f"{pin}[{width - 1 - i}]", net) for i, net in enumerate(nets)]


# A register goes by its instance name without the flop type that Yosys
# appends. Registers without a name of their own are numbered in the
# order of their instance numbers, which follows the RTL. A wrong pairing
# shows as a change, so it can only widen the copied cones.
def register_keys(netlist, cells):
    keys = {}
    anonymous = []
    for name, (master, pins) in netlist.instances.items():
        if not master.startswith("sg13g2_") or not cells[master].sequential:
            continue
        if ANONYMOUS.match(name):
            anonymous.append(name)
        else:
            keys[name] = SUFFIX.sub("", name)
    for index, name in enumerate(sorted(anonymous, key=lambda n: int(n.strip("_")))):
        keys[name] = f"unnamed.{index}"
    if len(set(keys.values())) != len(keys):
        fail("two registers share a name")
    return keys


# Synthesis keeps one of several equal registers, and the patched RTL can
# make it keep another bit of the same bus. A register that only the
# patched netlist has takes the name of one of the same bus that only the
# released netlist has, so that its cone is built on the layout's copy.
# The comparison then proves or rejects that pairing like any other point.
# Released registers left without a partner are unread in the patched
# design. They stay in the layout, since removing them would cut a scan
# chain. Any other new register is not supported.
def paired_keys(old, new, cells):
    old_keys = register_keys(old, cells)
    new_keys = register_keys(new, cells)
    old_names = set(old_keys.values())
    gone = sorted(old_names - set(new_keys.values()))
    for name, key in sorted(new_keys.items()):
        if key in old_names:
            continue
        bus = re.sub(r"\[\d+\]$", "", key)
        partners = [other for other in gone if re.sub(r"\[\d+\]$", "", other) == bus]
        if not partners:
            fail(f"register {key} is new in the patched netlist, and the layout has no register to take its place")
        print(f"fix_cones: {key} of the patched netlist is built on the layout's {partners[0]}")
        new_keys[name] = partners[0]
        gone.remove(partners[0])
    for key in gone:
        print(f"fix_cones: {key} is not in the patched netlist and stays in the layout unread")
    return old_keys, new_keys, gone


# ----------------------------------------------------------------------------
# Combinational view for the comparison
# ----------------------------------------------------------------------------
# Every register, clock gate and macro is cut out: its outputs become
# inputs named after it and its inputs become outputs, so that each output
# is one register pin's next state as a function of register, macro and
# port values. Internal nets get a prefix of their own side, so that only
# the cut points are matched between the two sides. BLIF is written
# because Yosys reads it far faster than Verilog at this size.
def combinational(netlist, cells, keys, prefix):
    inputs = []
    outputs = []
    lines = []

    def net(bit):
        if bit.startswith("1'b"):
            return f"{prefix}:constant{bit[-1]}"
        return f"{prefix}:{bit}"

    def connect(target, source):
        lines.append(f".names {source} {target}\n1 1")

    for value in "01":
        lines.append(f".names {prefix}:constant{value}" + ("\n1" if value == "1" else ""))
    for bit in netlist.inputs:
        inputs.append(f"port:{bit}")
        connect(net(bit), f"port:{bit}")
    for bit in netlist.outputs:
        outputs.append(f"port:{bit}")
        connect(f"port:{bit}", net(bit))
    for targets, sources in netlist.assigns:
        for target, source in zip(targets, sources):
            connect(net(target), net(source))

    for name, (master, pins) in sorted(netlist.instances.items()):
        if master not in cells:
            fail(f"{name}: {master} is in no Liberty file")
        cell = cells[master]
        macro = not master.startswith("sg13g2_")
        if cell.sequential or macro:
            key = name if macro else keys[name]
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    fail(f"{master} has no pin {pin}")
                for bit_pin, bit in pin_bits(cell, pin, nets):
                    point = f"cut:{key}/{bit_pin}"
                    if cell.directions[pin] == "output":
                        inputs.append(point)
                        if not bit.startswith("1'b"):
                            connect(net(bit), point)
                    else:
                        outputs.append(point)
                        connect(point, net(bit))
            continue
        connections = []
        for pin, nets in pins.items():
            if len(nets) != 1:
                fail(f"{name} pin {pin} is a bus")
            connections.append(f"{pin}={net(nets[0])}")
        lines.append(f".subckt {master} {' '.join(connections)}")

    for name in inputs + outputs:
        if re.search(r"[\s#=\\]", name):
            fail(f"name {name} cannot be written to BLIF")
    return inputs, outputs, lines


# Both sides get every cut input and only the outputs that both have,
# since the miter wants equal interfaces.
def blif(module, inputs, outputs, lines):
    return (f".model {module}\n.inputs {' '.join(inputs)}\n.outputs {' '.join(outputs)}\n" +
            "\n".join(lines) + "\n.end\n")


def compare(arguments):
    cells = read_liberty(arguments.liberty)
    old = read_netlist(arguments.old)
    new = read_netlist(arguments.new)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    old_keys, new_keys, unread = paired_keys(old, new, cells)
    old_registers = set(old_keys.values())
    old_inputs, old_outputs, old_lines = combinational(old, cells, old_keys, "o")
    new_inputs, new_outputs, new_lines = combinational(new, cells, new_keys, "n")
    inputs = sorted(set(old_inputs) | set(new_inputs))
    outputs = sorted(set(old_outputs) & set(new_outputs))
    for point in sorted(set(old_outputs) ^ set(new_outputs)):
        if not any(point.startswith(f"cut:{key}/") for key in unread):
            print(f"MISS  {point} is on one side only")
            return 1
    (work / "released.blif").write_text(blif("released", inputs, outputs, old_lines))
    (work / "patched.blif").write_text(blif("patched", inputs, outputs, new_lines))

    # Miter of the two views, with one output per point that is 1 where
    # both sides agree. ABC's SAT sweep turns every proven point into the
    # constant 1, and the rest are changed. A point that the sweep cannot
    # settle within its conflict limit also counts as changed, which can
    # only widen the copy.
    script = work / "compare.ys"
    script.write_text(
        f"read_liberty -ignore_miss_func {arguments.liberty[0]}\n"
        f"read_blif {work / 'released.blif'}\n"
        f"read_blif {work / 'patched.blif'}\n"
        "hierarchy -check\n"
        "flatten\n"
        "miter -equiv -flatten -make_outcmp released patched miter\n"
        "hierarchy -top miter\n"
        "opt_clean -purge\n"
        "techmap\n"
        "opt -fast\n"
        "aigmap\n"
        "opt_clean -purge\n"
        f"write_aiger -symbols {work / 'miter.aig'}\n")
    for path in (work / "miter.aig", work / "swept.blif"):
        path.unlink(missing_ok=True)
    log = work / "compare.log"
    with open(log, "w") as stream:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=stream, stderr=subprocess.STDOUT).returncode
        if status == 0:
            status = subprocess.run(["yosys-abc", "-c", f"read {work / 'miter.aig'}; print_stats; "
                                     f"fraig -C 1000000; print_stats; write_blif {work / 'swept.blif'}"],
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "swept.blif").is_file():
        fail(f"the comparison did not finish, see {log}")

    text = (work / "swept.blif").read_text().replace("\\\n", " ")
    declared = re.search(r"^\.outputs (.*)$", text, re.M)
    if not declared:
        fail(f"{work / 'swept.blif'} has no outputs")
    points = declared.group(1).split()
    constant = set()
    for block in re.split(r"\n(?=\.)", text):
        lines = block.strip().split("\n")
        signals = lines[0].split()
        if signals[0] == ".names" and len(signals) == 2 and [line.strip() for line in lines[1:]] == ["1"]:
            constant.add(signals[1])

    changed = set()
    unmatched = []
    for point in points:
        if point in constant or point == "trigger":
            continue
        point = point.removeprefix("cmp_")
        cut = re.match(r"cut:(.+)/([A-Z_]+)(\[\d+\])?$", point)
        if cut and cut.group(1) in old_registers:
            changed.add(cut.group(1))
        elif cut or point.startswith("port:"):
            unmatched.append(point)
        else:
            fail(f"unexpected point {point}")
    for point in unmatched:
        print(f"MISS  {point} differs, and only registers may change")

    Path(arguments.out).write_text("".join(f"{key}\n" for key in sorted(changed)))
    print(f"fix_cones: {len(points) - 1} points compared, {len(changed)} registers changed")
    for key in sorted(changed):
        print(f"  {key}")
    return 1 if unmatched else 0


# ----------------------------------------------------------------------------
# Expected list
# ----------------------------------------------------------------------------
def expect(arguments):
    def names(path):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
        return {line.strip().lstrip("\\") for line in Path(path).read_text().splitlines() if line.strip()}

    found = names(arguments.found)
    expected = names(arguments.expected)
    for key in sorted(expected - found):
        print(f"MISS  {key} is listed with the patch but its next state is unchanged")
    for key in sorted(found - expected):
        print(f"MISS  {key} changes but is not listed with the patch")
    if found != expected:
        return 1
    print(f"fix_cones: the {len(found)} changed registers match {arguments.expected}")
    return 0


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# Each changed register's D input is traced back through the patched
# netlist to register outputs, macro outputs and input ports. Synthesis
# buffers are passed through, since the repair sizes the copy on its own
# wires. The plan names each boundary by the released netlist's register
# and macro instance names, which the layout keeps.
def cones(arguments):
    cells = read_liberty(arguments.liberty)
    old = read_netlist(arguments.old)
    new = read_netlist(arguments.new)
    changed = [line.strip() for line in Path(arguments.changed).read_text().splitlines() if line.strip()]

    old_keys, new_keys, _ = paired_keys(old, new, cells)
    old_registers = {key: name for name, key in old_keys.items()}
    new_registers = {key: name for name, key in new_keys.items()}

    drivers = {}
    for name, (master, pins) in new.instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            for bit_pin, bit in pin_bits(cell, pin, nets):
                if cell.directions.get(pin) == "output" and not bit.startswith("1'b"):
                    drivers[bit] = (name, bit_pin)
    for targets, sources in new.assigns:
        for target, source in zip(targets, sources):
            drivers[target] = ("assign", source)
    inputs = set(new.inputs)
    copied = {}

    def source(bit):
        while True:
            if bit.startswith("1'b"):
                fail("the cone reads a constant, which the netlist should have as a tie cell")
            if bit in drivers:
                name, pin = drivers[bit]
                if name == "assign":
                    bit = pin
                    continue
                master, pins = new.instances[name]
                cell = cells[master]
                if not master.startswith("sg13g2_"):
                    return ("macro", f"{name}/{pin}")
                if cell.sequential:
                    key = new_keys[name]
                    if key not in old_registers:
                        fail(f"the cone reaches register {key}, which the layout does not have")
                    return ("register", f"{old_registers[key]}/{pin}")
                if BUFFER.match(master):
                    bit = pins["A"][0]
                    continue
                return ("cell", name, bit)
            if bit in inputs:
                return ("port", bit)
            fail(f"net {bit} has no driver")

    def visit(bit):
        found = source(bit)
        if found[0] != "cell":
            return found
        name = found[1]
        if name not in copied:
            copied[name] = None
            master, pins = new.instances[name]
            cell = cells[master]
            connections = []
            for pin, nets in pins.items():
                if cell.directions.get(pin) == "output":
                    connections.append((pin, ("net", nets[0])))
                else:
                    connections.append((pin, visit(nets[0])))
            copied[name] = (master, connections)
        return ("net", found[2])

    targets = []
    for key in changed:
        if key not in new_registers or key not in old_registers:
            fail(f"changed register {key} is not in both netlists")
        master, pins = new.instances[new_registers[key]]
        targets.append((old_registers[key], visit(pins["D"][0])))

    def reference(item):
        return f"{item[0]} {{{item[1]}}}"

    lines = []
    for index, (name, (master, connections)) in enumerate(sorted(copied.items())):
        pins = " ".join(f"{pin} {{{reference(item)}}}" for pin, item in connections)
        lines.append(f"lappend ::fix_cells [list fix_cell_{index} {master} {{{name}}} {{{pins}}}]")
    for register, item in targets:
        lines.append(f"lappend ::fix_registers [list {{{register}}} {{{reference(item)}}}]")
    Path(arguments.out).write_text("set ::fix_cells {}\nset ::fix_registers {}\n" + "\n".join(lines) + "\n")
    print(f"fix_cones: {len(copied)} cells in the cones of {len(targets)} registers")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--work", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("expect")
    command.add_argument("--found", required=True)
    command.add_argument("--expected", required=True)

    command = commands.add_parser("cones")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return {"compare": compare, "expect": expect, "cones": cones}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())

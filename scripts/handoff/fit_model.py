#!/usr/bin/env python3
# ============================================================================
# fit_model.py  Nominal model arcs moved onto the flat timing
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_ports


class FitError(Exception):
    pass


def read_rows(path):
    path = Path(path)
    if not path.is_file():
        raise FitError(f"{path} does not exist")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "#" and len(fields) == 3:
            continue
        if fields[0] != "arc" or len(fields) != 6:
            raise FitError(f"{path}:{number}: cannot read '{line}'")
        key = tuple(fields[1:5])
        if key in rows:
            raise FitError(f"{path}:{number}: {' '.join(key)} is listed twice")
        try:
            rows[key] = float(fields[5])
        except ValueError:
            raise FitError(f"{path}:{number}: '{fields[5]}' is no number") from None
    if not rows:
        raise FitError(f"{path} lists no arc")
    return rows


# The derates that the hand-off constraints put on cell delays
def cell_derates(path):
    derates = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)( -cell_delay)?", line.strip())
        if not match:
            raise FitError(f"{path}: cannot read '{line}'")
        if match.group(1) in derates:
            raise FitError(f"{path} sets the {match.group(1)} cell derate twice")
        derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise FitError(f"{path} has no early and late cell derate")
    return derates


def write_wrapper(arguments):
    ports, _, _ = check_ports.liberty_ports(arguments.liberty, arguments.cell)
    check_ports.write_wrapper(arguments.output, arguments.cell, ports)
    print(f"fit_model: {arguments.output}, {len(ports)} ports of {Path(arguments.liberty).name}")


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
# Every arc carries the block's own 5% derates, as sign-off timed the block,
# and the chip sets no derate on the model. A single clock-to-output table
# cannot then give both the late and the early arrival, which lie about 10%
# apart, so each corner is written twice: a maximum model with the late
# arrivals and a minimum model with the early ones, read as a min/max pair.
# Setup and hold values are the same in both.
#
# The wrapper times the nominal model with the constraints' derates on it.
# A setup or hold value moves by the slack that the wrapper reads apart from
# the flat layout. A clock-to-output table is scaled by the late or early
# derate, so that its load slope is derated as the output stage is, and then
# moves so that the arrival equals the flat one at the budgeted load.
def moves(flat, wrapped):
    if set(flat) != set(wrapped):
        raise FitError(f"arcs only on the flat layout: {sorted(set(flat) - set(wrapped))}, "
                       f"only in the wrapper: {sorted(set(wrapped) - set(flat))}")
    checks = {}
    tables = {}
    for key in flat:
        pin, clock, kind, edge = key
        if kind in ("setup", "hold"):
            checks[key] = wrapped[key] - flat[key]
        elif kind in ("max", "min"):
            tables[key] = flat[key] - wrapped[key]
        else:
            raise FitError(f"{' '.join(key)} is of no known kind")
    for pin, clock, kind, edge in tables:
        other = {"max": "min", "min": "max"}[kind]
        if (pin, clock, other, edge) not in tables:
            raise FitError(f"{pin} has a {kind} arrival to {clock} for {edge} data and no {other} one")
    return checks, tables


def model_values(model, checks, tables, derates):
    """Lines of the nominal model, with each value line split into its max and min form."""
    lines = Path(model).read_text().split("\n")
    maximum = list(lines)
    minimum = list(lines)
    used = set()
    pin = clock = kind = table = None
    for number, line in enumerate(lines):
        match = re.fullmatch(r'    pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(1)
            continue
        if line == "      timing() {":
            clock = kind = table = None
            continue
        match = re.fullmatch(r'        related_pin : "(\w+)";', line)
        if match:
            clock = match.group(1)
            continue
        match = re.fullmatch(r"        timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
            continue
        match = re.fullmatch(r"        (\w+)\(\w+\) \{", line)
        if match:
            table = match.group(1)
            continue
        match = re.fullmatch(r'(          values\(")([^"]*)("\);)', line)
        if not match or kind is None:
            continue
        values = [float(value) for value in match.group(2).split(",")]
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if table not in ("cell_rise", "cell_fall"):
                continue
            # Insertion delays enter no check, and carry the derate of their side.
            scale = derates["early" if kind.startswith("min") else "late"]
            late = early = [value * scale for value in values]
            keys = []
        elif clock is None:
            raise FitError(f"{model}: {pin} has a {kind} arc without a related pin")
        elif kind in ("setup_rising", "hold_rising") and table in ("rise_constraint", "fall_constraint"):
            key = (pin, clock, kind.split("_")[0], table.split("_")[0])
            if key not in checks:
                raise FitError(f"{model}: {pin} has a {table} table to {clock} that was not timed")
            late = early = [value + checks[key] for value in values]
            keys = [key]
        elif kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
            edge = table.split("_")[1]
            key = (pin, clock, "max", edge)
            if key not in tables:
                raise FitError(f"{model}: {pin} has a {table} table to {clock} that was not timed")
            keys = [key, (pin, clock, "min", edge)]
            late = [value * derates["late"] + tables[keys[0]] for value in values]
            early = [value * derates["early"] + tables[keys[1]] for value in values]
        elif kind in ("setup_rising", "hold_rising", "rising_edge"):
            continue
        else:
            raise FitError(f"{model}: {pin} has a {kind} arc, which the fit does not handle")
        if used & set(keys):
            raise FitError(f"{model}: {pin} has two {table} tables to {clock}")
        used.update(keys)
        maximum[number] = match.group(1) + ",".join(f"{value:.5f}" for value in late) + match.group(3)
        minimum[number] = match.group(1) + ",".join(f"{value:.5f}" for value in early) + match.group(3)
    unused = (set(checks) | set(tables)) - used
    if unused:
        raise FitError(f"{model} has no table for {sorted(unused)}")
    return maximum, minimum


# The library, its banner and its comment name the side of the model.
def renamed(lines, model, output, side):
    text = "\n".join(lines)
    name = Path(model).name.split(".")[0]
    library = Path(output).name.split(".")[0]
    words = {"max": "maximum model, late arrivals", "min": "minimum model, early arrivals"}[side]
    replacements = [
        (rf"\n   {re.escape(name)}\.lib  Timing model of winkle_tm, (\S+)\n",
         lambda match: f"\n   {library}.lib  Timing model of winkle_tm, {match.group(1)}, {side}\n"),
        (rf"\nlibrary \({re.escape(name)}\) \{{\n", lambda match: f"\nlibrary ({library}) {{\n"),
        (r'\n(  comment +: "[^"]*), mode func";\n', lambda match: f'\n{match.group(1)}, mode func, {words}";\n'),
    ]
    for pattern, replacement in replacements:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise FitError(f"{model}: '{pattern}' matches {count} times, not once")
    return text


def fit(arguments):
    flat = read_rows(arguments.flat)
    wrapped = read_rows(arguments.wrapped)
    derates = cell_derates(arguments.sdc)
    checks, tables = moves(flat, wrapped)
    maximum, minimum = model_values(arguments.model, checks, tables, derates)

    for lines, output, side in ((maximum, arguments.output_max, "max"), (minimum, arguments.output_min, "min")):
        Path(output).write_text(renamed(lines, arguments.model, output, side))
    largest = max(list(checks.items()) + list(tables.items()), key=lambda item: abs(item[1]))
    print(f"fit_model: {arguments.output_max} and {arguments.output_min}, {len(checks)} setup and hold "
          f"values and {len(tables) // 2} delay tables of each side moved, derates {derates['early']} "
          f"and {derates['late']}")
    print(f"fit_model: largest move {largest[1]:+.4f} ns ({' '.join(largest[0])})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="wrapper netlist around one instance of the model")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--cell", default="winkle_tm")
    wrapper.add_argument("--output", required=True)
    moved = commands.add_parser("fit", help="max and min models with their arcs moved onto the flat timing")
    moved.add_argument("--model", required=True)
    moved.add_argument("--flat", required=True)
    moved.add_argument("--wrapped", required=True)
    moved.add_argument("--sdc", required=True)
    moved.add_argument("--output-max", required=True)
    moved.add_argument("--output-min", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            write_wrapper(arguments)
        else:
            fit(arguments)
    except (FitError, check_ports.ViewError, OSError) as error:
        print(f"ERROR fit_model: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

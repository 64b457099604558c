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


# The derates that the chip's constraints put on the model's delay arcs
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
# A setup or hold value moves by the slack that the wrapper reads more than
# the flat layout. A clock-to-output table moves so that the late arrival
# in the wrapper equals the flat one. One table serves the early arrival
# too, which then lies off by the difference of the two moves.
def moves(flat, wrapped, derates):
    if set(flat) != set(wrapped):
        raise FitError(f"arcs only on the flat layout: {sorted(set(flat) - set(wrapped))}, "
                       f"only in the wrapper: {sorted(set(wrapped) - set(flat))}")
    checks = {}
    tables = {}
    spread = (0.0, None)
    for key in flat:
        pin, clock, kind, edge = key
        if kind in ("setup", "hold"):
            checks[key] = wrapped[key] - flat[key]
        elif kind == "max":
            late = (flat[key] - wrapped[key]) / derates["late"]
            minimum = (pin, clock, "min", edge)
            early = (flat[minimum] - wrapped[minimum]) / derates["early"]
            tables[(pin, clock, edge)] = late
            if spread[1] is None or abs(late - early) > abs(spread[0]):
                spread = (late - early, pin)
    return checks, tables, spread


def fit(arguments):
    flat = read_rows(arguments.flat)
    wrapped = read_rows(arguments.wrapped)
    checks, tables, spread = moves(flat, wrapped, cell_derates(arguments.sdc))

    lines = Path(arguments.model).read_text().split("\n")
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
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}.get(match.group(1))
            continue
        match = re.fullmatch(r"        (\w+)\(\w+\) \{", line)
        if match:
            table = match.group(1)
            continue
        match = re.fullmatch(r'(          values\(")([^"]*)("\);)', line)
        if not match or kind is None or clock is None:
            continue
        if kind in ("setup", "hold") and table in ("rise_constraint", "fall_constraint"):
            key = (pin, clock, kind, table.split("_")[0])
            move = checks.get(key)
        elif kind == "delay" and table in ("cell_rise", "cell_fall"):
            key = (pin, clock, table.split("_")[1])
            move = tables.get(key)
        else:
            continue
        if move is None:
            raise FitError(f"{arguments.model}: {pin} has a {table} table to {clock} that was not timed")
        if key in used:
            raise FitError(f"{arguments.model}: {pin} has two {table} tables to {clock}")
        used.add(key)
        values = [float(value) + move for value in match.group(2).split(",")]
        lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
    unused = (set(checks) | set(tables)) - used
    if unused:
        raise FitError(f"{arguments.model} has no table for {sorted(unused)}")

    Path(arguments.output).write_text("\n".join(lines))
    largest = max(list(checks.items()) + list(tables.items()), key=lambda item: abs(item[1]))
    print(f"fit_model: {arguments.output}, {len(checks)} setup and hold values and {len(tables)} delay tables moved")
    print(f"fit_model: largest move {largest[1]:+.4f} ns ({' '.join(largest[0])}), early clock-to-output "
          f"arrivals off by up to {spread[0]:+.4f} ns ({spread[1]})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="wrapper netlist around one instance of the model")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--cell", default="winkle_tm")
    wrapper.add_argument("--output", required=True)
    moved = commands.add_parser("fit", help="model with its arcs moved onto the flat timing")
    moved.add_argument("--model", required=True)
    moved.add_argument("--flat", required=True)
    moved.add_argument("--wrapped", required=True)
    moved.add_argument("--sdc", required=True)
    moved.add_argument("--output", required=True)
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

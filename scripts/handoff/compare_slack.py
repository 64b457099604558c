#!/usr/bin/env python3
# ============================================================================
# compare_slack.py  Model port slacks against the flat layout's
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class SlackError(Exception):
    pass


def read_slacks(path, width):
    path = Path(path)
    if not path.is_file():
        raise SlackError(f"{path} does not exist")
    ports = {}
    metadata = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "#" and len(fields) == 3:
            metadata[fields[1]] = fields[2]
        elif fields[0] == "reference" and len(fields) == 5:
            continue
        elif fields[0] == "port" and len(fields) == width:
            ports[fields[1]] = fields[2:]
        else:
            raise SlackError(f"{path}:{number}: cannot read '{line}'")
    if not ports:
        raise SlackError(f"{path} lists no port")
    return ports, metadata


def number(path, port, text):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise SlackError(f"{path}: {port} has the slack '{text}'") from None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.3f}"


def compare(arguments):
    flat, flat_metadata = read_slacks(arguments.flat, 5)
    model, model_metadata = read_slacks(arguments.model, 6)
    for metadata, path in ((flat_metadata, arguments.flat), (model_metadata, arguments.model)):
        if metadata.get("corner") != arguments.corner:
            raise SlackError(f"{path} is of the corner {metadata.get('corner')}, not {arguments.corner}")

    misses = []
    if set(flat) != set(model):
        misses.append(f"ports only on the flat layout: {sorted(set(flat) - set(model))}, "
                      f"only in the model: {sorted(set(model) - set(flat))}")

    # Ports with a budget, grouped by bus. A model slack above the flat one
    # is optimistic, below it pessimistic.
    groups = {}
    for port, (direction, setup, hold, clock) in sorted(model.items()):
        if clock == "-" or port not in flat:
            continue
        base = re.sub(r"\[\d+\]$", "", port)
        group = groups.setdefault(base, {"clock": clock, "direction": direction, "bits": 0,
                                         "flat": [[], []], "model": [[], []], "optimism": 0.0, "pessimism": 0.0})
        group["bits"] += 1
        for index, (flat_text, model_text) in enumerate(zip(flat[port][1:3], (setup, hold))):
            flat_slack = number(arguments.flat, port, flat_text)
            model_slack = number(arguments.model, port, model_text)
            check = ("setup", "hold")[index]
            if (flat_slack is None) != (model_slack is None):
                misses.append(f"{port} {check}: slack {show(flat_slack)} ns on the flat layout, "
                              f"{show(model_slack)} ns in the model")
                continue
            group["flat"][index].append(flat_slack)
            group["model"][index].append(model_slack)
            if flat_slack is None:
                continue
            difference = model_slack - flat_slack
            group["optimism"] = max(group["optimism"], difference)
            group["pessimism"] = max(group["pessimism"], -difference)
            if difference > arguments.optimism:
                misses.append(f"{port} {check}: slack {model_slack:.3f} ns in the model, "
                              f"{flat_slack:.3f} ns on the flat layout, {difference:.3f} ns optimistic")
            elif -difference > arguments.pessimism:
                misses.append(f"{port} {check}: slack {model_slack:.3f} ns in the model, "
                              f"{flat_slack:.3f} ns on the flat layout, {-difference:.3f} ns pessimistic")
    if not groups:
        raise SlackError(f"{arguments.model} has no port with a budget")

    print(f"compare_slack: {arguments.corner} corner, {Path(model_metadata.get('model', '?')).name} "
          f"against {flat_metadata.get('layout', '?')} with {flat_metadata.get('extraction', '?')}, "
          f"at most {arguments.optimism:.3f} ns optimistic and {arguments.pessimism:.3f} ns pessimistic")
    header = ("port", "clock", "dir", "bits", "setup flat", "setup model", "hold flat", "hold model",
              "optimism", "pessimism")
    rows = [header]
    for base, group in groups.items():
        rows.append((base, group["clock"], group["direction"][:3], str(group["bits"]),
                     show(worst(group["flat"][0])), show(worst(group["model"][0])),
                     show(worst(group["flat"][1])), show(worst(group["model"][1])),
                     f"{group['optimism']:.4f}", f"{group['pessimism']:.4f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    unbudgeted = sorted({re.sub(r"\[\d+\]$", "", port) for port, fields in model.items() if fields[3] == "-"})
    print(f"compare_slack: not compared, since no port delay is set on them: {', '.join(unbudgeted)}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ns a model slack may lie above the flat one")
    parser.add_argument("--pessimism", type=float, required=True, help="ns a model slack may lie below the flat one")
    arguments = parser.parse_args()
    try:
        misses = compare(arguments)
    except SlackError as error:
        print(f"ERROR compare_slack: cannot compare: {error}")
        return 2
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"compare_slack: {len(misses)} slacks of the {arguments.corner} model outside the bounds")
        return 1
    print(f"compare_slack: every budgeted port of the {arguments.corner} model within the bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

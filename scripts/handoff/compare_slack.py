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


# Arc class behind each slack of a budgeted port: an input's setup and hold
# slacks come from its setup and hold arcs, an output's from the late and
# the early arrival of its clock-to-output arc.
CLASSES = {
    ("input", 0): "input setup",
    ("input", 1): "input hold",
    ("output", 0): "output late",
    ("output", 1): "output early",
}
CHECKS = {
    "input setup": "setup",
    "input hold": "hold",
    "output late": "setup, clock-to-output late",
    "output early": "hold, clock-to-output early",
}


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

    # Ports with a budget, grouped by bus and by arc class. A model slack
    # above the flat one is optimistic, below it pessimistic. A slack on
    # one side only is a miss. A port that no path reaches on either side
    # (an unused input bit) is listed, and bounds no arc class.
    groups = {}
    pathless = []
    classes = {name: {"slacks": 0, "optimism": None, "pessimism": None} for name in CHECKS}
    for port, (direction, setup, hold, clock) in sorted(model.items()):
        if clock == "-" or port not in flat:
            continue
        if direction not in ("input", "output"):
            misses.append(f"{port} has a budget and the direction {direction}")
            continue
        base = re.sub(r"\[\d+\]$", "", port)
        group = groups.setdefault(base, {"clock": clock, "direction": direction, "bits": 0,
                                         "flat": [[], []], "model": [[], []], "optimism": 0.0, "pessimism": 0.0})
        group["bits"] += 1
        for index, (flat_text, model_text) in enumerate(zip(flat[port][1:3], (setup, hold))):
            flat_slack = number(arguments.flat, port, flat_text)
            model_slack = number(arguments.model, port, model_text)
            name = CLASSES[(direction, index)]
            check = CHECKS[name]
            if flat_slack is None and model_slack is None:
                pathless.append(f"{port} {check}")
                continue
            if flat_slack is None or model_slack is None:
                misses.append(f"{port} {check}: slack {show(flat_slack)} ns on the flat layout, "
                              f"{show(model_slack)} ns in the model")
                continue
            group["flat"][index].append(flat_slack)
            group["model"][index].append(model_slack)
            difference = model_slack - flat_slack
            group["optimism"] = max(group["optimism"], difference)
            group["pessimism"] = max(group["pessimism"], -difference)
            summary = classes[name]
            summary["slacks"] += 1
            if summary["optimism"] is None or difference > summary["optimism"][0]:
                summary["optimism"] = (difference, port)
            if summary["pessimism"] is None or -difference > summary["pessimism"][0]:
                summary["pessimism"] = (-difference, port)
            if difference > arguments.optimism:
                misses.append(f"{port} {check}: slack {model_slack:.3f} ns in the model, "
                              f"{flat_slack:.3f} ns on the flat layout, {difference:.3f} ns optimistic")
            elif -difference > arguments.pessimism:
                misses.append(f"{port} {check}: slack {model_slack:.3f} ns in the model, "
                              f"{flat_slack:.3f} ns on the flat layout, {-difference:.3f} ns pessimistic")
    if not groups:
        raise SlackError(f"{arguments.model} has no port with a budget")
    for name, summary in classes.items():
        if not summary["slacks"]:
            misses.append(f"no {name} slack was compared, so that arc class is unbounded")

    models = ", ".join(Path(model_metadata[key]).name for key in ("model", "minimum") if key in model_metadata)
    print(f"compare_slack: {arguments.corner} corner, {models or '?'} "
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
    print_table(rows)

    # Largest difference in each direction of every arc class, in ns. A
    # negative figure means that every slack of the class lies on the other
    # side of the flat one.
    rows = [("arc class", "slacks", "optimism", "port", "pessimism", "port")]
    for name, summary in classes.items():
        optimism, pessimism = summary["optimism"], summary["pessimism"]
        rows.append((name, str(summary["slacks"]),
                     "-" if optimism is None else f"{optimism[0]:+.4f}", "-" if optimism is None else optimism[1],
                     "-" if pessimism is None else f"{pessimism[0]:+.4f}", "-" if pessimism is None else pessimism[1]))
    print_table(rows)
    unbudgeted = sorted({re.sub(r"\[\d+\]$", "", port) for port, fields in model.items() if fields[3] == "-"})
    print(f"compare_slack: not compared, since no port delay is set on them: {', '.join(unbudgeted)}")
    if pathless:
        print(f"compare_slack: not compared, since no path reaches them, neither in the model nor on the flat layout: "
              f"{', '.join(pathless)}")
    return misses


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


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

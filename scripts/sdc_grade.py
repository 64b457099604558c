#!/usr/bin/env python3
# ============================================================================
# sdc_grade.py  Core period and its bounds at each speed grade
# ============================================================================

# Each mode's constraints are read on the layout in an OpenROAD session of
# their own at each grade, and the SDC that OpenSTA writes back is judged.
# Every set_max_delay of both modes is one core period long, so each must
# equal the grade's period, even in mode shift, whose clocks run at 40 ns.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

GRADES = {"115 MHz": "8.695", "130 MHz": "7.692"}
MODES = ("func", "shift")
TOLERANCE = 0.0005
SESSION_TIMEOUT = 900
UNSET_MESSAGE = "CORE_PERIOD_NS is not set"


def session(arguments, mode, period, output, log):
    environment = dict(os.environ, GRADE_ODB=str(arguments.odb), GRADE_SDC=str(getattr(arguments, mode)),
                       GRADE_OUT=str(output))
    environment.pop("CORE_PERIOD_NS", None)
    if period is not None:
        environment["CORE_PERIOD_NS"] = period
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               "scripts/sdc_grade.tcl"]
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nsdc_grade: session stopped after {SESSION_TIMEOUT} s\n")
            return "time-out"
        except OSError as error:
            stream.write(f"\nsdc_grade: {error}\n")
            return "no openroad"


# write_sdc breaks long commands over lines ending in a backslash.
def commands(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def objects(command, option):
    match = re.search(r"%s (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])" % option, command)
    if not match:
        return ""
    names = re.findall(r"\{([^}]*)\}", match.group(1))
    return names[0] + (f" and {len(names) - 1} more" if len(names) > 1 else "")


def bound_name(command):
    ends = [f"{option} {objects(command, option)}" for option in ("-from", "-to") if objects(command, option)]
    return " ".join(ends) or command[:60]


# clk_core's period and every set_max_delay as (value, endpoints)
def read_written(path):
    period = None
    bounds = []
    for command in commands(path):
        words = command.split()
        if words[0] == "create_clock" and "-name clk_core" in command:
            match = re.search(r"-period (\S+)", command)
            period = float(match.group(1)) if match else None
        elif words[0] == "set_max_delay":
            try:
                value = float(words[-1])
            except ValueError:
                raise ValueError(f"{path}: no value at the end of '{command[:80]}'")
            bounds.append((words[-1], value, bound_name(command)))
    if period is None:
        raise ValueError(f"{path} creates no clk_core with a period")
    return period, bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--func", required=True, type=Path, help="constraints of mode func")
    parser.add_argument("--shift", required=True, type=Path, help="constraints of mode shift")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    misses = {}
    results = {}

    def miss(key, text):
        misses.setdefault(key, []).append(text)
        print(f"MISS  {text}")

    for path in (arguments.odb, arguments.func, arguments.shift):
        if not path.is_file():
            print(f"MISS  {path} does not exist")
            return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    # ------------------------------------------------------------------------
    # Each grade and mode
    # ------------------------------------------------------------------------
    for grade, period in GRADES.items():
        tag = grade.replace(" ", "").lower()
        for mode in MODES:
            key = (grade, mode)
            output = arguments.work / f"{mode}_{tag}.sdc"
            log = arguments.work / f"{mode}_{tag}.log"
            output.unlink(missing_ok=True)
            status = session(arguments, mode, period, output, log)
            if status != 0 or not output.is_file():
                miss(key, f"{grade} {mode}: {getattr(arguments, mode)} did not read and write back "
                          f"(exit {status}), see {log}")
                continue
            try:
                clock_period, bounds = read_written(output)
            except ValueError as error:
                miss(key, f"{grade} {mode}: {error}")
                continue
            results[key] = (clock_period, bounds)

            if mode == "func" and abs(clock_period - float(period)) > TOLERANCE:
                miss(key, f"{grade} {mode}: clk_core -period {clock_period:.4f}, not {period}")
            if not bounds:
                miss(key, f"{grade} {mode}: {output} holds no set_max_delay")
            for text, value, ends in bounds:
                if abs(value - float(period)) > TOLERANCE:
                    miss(key, f"{grade} {mode}: set_max_delay {ends} is {text} ns, not one core period of {period}")

    # ------------------------------------------------------------------------
    # Both grades alike
    # ------------------------------------------------------------------------
    # The bounds must be the same set at either grade, and the shift clocks
    # must not follow the grade.
    low, high = GRADES
    for mode in MODES:
        if (low, mode) not in results or (high, mode) not in results:
            continue
        counts = [len(results[(grade, mode)][1]) for grade in (low, high)]
        if counts[0] != counts[1]:
            for grade in (low, high):
                miss((grade, mode), f"{grade} {mode}: {counts[0]} set_max_delay at {low} "
                                    f"but {counts[1]} at {high}")
        periods = [results[(grade, mode)][0] for grade in (low, high)]
        if mode == "shift" and abs(periods[0] - periods[1]) > TOLERANCE:
            for grade in (low, high):
                miss((grade, mode), f"{grade} {mode}: clk_core -period {periods[0]:.4f} at {low} "
                                    f"but {periods[1]:.4f} at {high}")

    # ------------------------------------------------------------------------
    # No grade
    # ------------------------------------------------------------------------
    for mode in MODES:
        output = arguments.work / f"{mode}_unset.sdc"
        log = arguments.work / f"{mode}_unset.log"
        output.unlink(missing_ok=True)
        status = session(arguments, mode, None, output, log)
        if status == 0 or output.is_file():
            miss(("unset", mode), f"{mode}: {getattr(arguments, mode)} was read without CORE_PERIOD_NS")
        elif UNSET_MESSAGE not in log.read_text():
            miss(("unset", mode), f"{mode}: the session without CORE_PERIOD_NS failed (exit {status}) "
                                  f"without '{UNSET_MESSAGE}', see {log}")
        else:
            print(f"sdc_grade: {mode} without CORE_PERIOD_NS stops with '{UNSET_MESSAGE}'")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    for grade, period in GRADES.items():
        for mode in MODES:
            key = (grade, mode)
            if key in results and key not in misses:
                clock_period, bounds = results[key]
                print(f"PASS  {grade} {mode}: clk_core -period {clock_period:.4f}, "
                      f"{len(bounds)} set_max_delay at {period}")
    if misses:
        count = sum(len(texts) for texts in misses.values())
        print(f"sdc_grade: {count} {'miss' if count == 1 else 'misses'}, written files in {arguments.work}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

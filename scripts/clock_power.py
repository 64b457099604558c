#!/usr/bin/env python3
# ============================================================================
# clock_power.py  Clock power breakdown of a sign-off power run
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TOLERANCE = 0.01
SESSION_SECONDS = 3600

# Parts of the block's power, in table order. A clock-network cell holds its
# internal and leakage power, and the switching power that the timer books
# on it as the driver of a clock net goes to the net part.
CLOCK_PARTS = [
    ("register_clock", "Register clock pins"),
    ("gate", "Clock-gate cells"),
    ("buffer", "Clock buffers and inverters"),
    ("dummy_load", "Tree dummy loads"),
    ("delay", "Balance pads"),
    ("macro_branch", "Macro clock branches"),
    ("net_switching", "Clock net switching"),
]
OTHER_PARTS = [
    ("register_data", "Register data"),
    ("macro", "Macros"),
    ("combinational", "Combinational logic"),
    ("rest", "Other cells"),
]
NETWORK = ["gate", "buffer", "dummy_load", "delay", "macro_branch", "net_switching"]
CELL_KINDS = {"gate": "gate", "buffer": "buffer", "inverter": "buffer", "dummy_load": "dummy_load",
              "delay": "delay", "macro_branch": "macro_branch"}
KIND_NAMES = {"gate": "clock gates", "buffer": "buffers", "inverter": "inverters", "dummy_load": "dummy loads",
              "delay": "balance pads", "macro_branch": "macro-branch cells"}
OTHER_KINDS = {"macro": "macro", "unclocked_macro": "macro", "combinational": "combinational",
               "tie": "rest", "physical": "rest", "clock_diode": "rest", "unclocked_register": "rest"}


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------
def tcl_string(word):
    if len(word) >= 2 and word[0] == word[-1] == '"':
        word = word[1:-1]
    return re.sub(r"\\(.)", r"\1", word)


def read_signoff(folder):
    power = folder / "power"
    for path in (power / "power.tcl", power / "instances.tsv", power / "clocks.log",
                 power / "unannotated.txt", folder / "report.json"):
        if not path.is_file():
            raise BreakdownError(f"{path} is missing; is {folder} the output folder of a sign-off power run?")

    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise BreakdownError(f"the power check of {folder} did not pass (status {check.get('status')})")
    for name in ("power_mw", "clock_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise BreakdownError(f"{folder / 'report.json'} holds no figure {name}")

    judged = re.search(r'^set ::so::odb (.+)$', (power / "power.tcl").read_text(), re.M)
    if not judged:
        raise BreakdownError(f"{power / 'power.tcl'} names no database")

    instances = {}
    lines = (power / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{power / 'instances.tsv'} has no header of the known form")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            instances[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            raise BreakdownError(f"{power / 'instances.tsv'}:{number}: cannot read '{line}'")

    groups = {}
    clocks = []
    for line in (power / "clocks.log").read_text().splitlines():
        if match := re.match(r"^GROUP (\w+) (\S+)$", line):
            groups[match[2]] = match[1]
        elif match := re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line):
            clocks.append(match[1])
    if not clocks:
        raise BreakdownError(f"{power / 'clocks.log'} lists no clock")

    return {
        "power_mw": figures["power_mw"],
        "clock_power_mw": figures["clock_power_mw"],
        "odb": Path(tcl_string(judged[1].strip())),
        "inputs": report.get("inputs", {}),
        "instances": instances,
        "groups": groups,
        "domains": list(dict.fromkeys(clocks)),
        "unannotated": len((power / "unannotated.txt").read_text().splitlines()),
    }


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def database_mismatch(database, signoff):
    """Empty when the database is the one the power run judged, else why not."""
    judged = signoff["odb"]
    given = sha256(database)
    recorded = [digest for name, digest in signoff["inputs"].items() if name.endswith(".odb")]
    if judged.is_file():
        expected = sha256(judged)
    elif len(recorded) == 1:
        expected = recorded[0]
    else:
        return f"cannot tell whether {database} is the database {judged} that the power run judged"
    if given != expected:
        return f"{database} is not the database {judged} that the power run judged (checksums differ)"
    return ""


# ----------------------------------------------------------------------------
# Timer session
# ----------------------------------------------------------------------------
def run_session(args, mismatch):
    args.work.mkdir(parents=True, exist_ok=True)
    for name in ("instances.tsv", "gates.tsv", "registers.tsv"):
        (args.work / name).unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_POWER_SIGNOFF=str(args.signoff.resolve()),
                       CLOCK_POWER_ODB=str(args.database.resolve()), CLOCK_POWER_WORK=str(args.work.resolve()),
                       CLOCK_POWER_MISMATCH=mismatch)
    log = args.work / "clock_power.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(HERE / "clock_power.tcl")]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise BreakdownError(f"the timer session ran past {SESSION_SECONDS} s (see {log})")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^(?:\[ERROR [^\]]*\]|Error:)\s*(.*)$", text, re.M)
    if status != 0 or "CLOCK_POWER finished" not in text:
        reason = errors[-1] if errors else f"openroad exited with {status} before the end of the script"
        raise BreakdownError(f"{reason} (see {log})")
    if lost := re.search(r"\.spef line \d+, (.* not found)", text):
        raise BreakdownError(f"the parasitics do not fit the database ({lost[1]}); see {log}")
    unannotated = int(re.search(r"^CLOCK_POWER unannotated (\d+)$", text, re.M)[1])
    return unannotated, time.monotonic() - start


def read_table(path, columns):
    if not path.is_file():
        raise BreakdownError(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise BreakdownError(f"{path} has no header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(row, key, path):
    try:
        value = float(row[key])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise BreakdownError(f"{path}: {key} of {row.get('instance') or row.get('copy')} is '{row[key]}'")
    return value


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
class Breakdown:
    def __init__(self, domains):
        self.domains = domains
        self.watts = {}
        self.cells = {}
        self.switching_by_kind = {}

    def add(self, part, domain, watts, cells=1):
        key = (part, domain)
        self.watts[key] = self.watts.get(key, 0.0) + watts
        self.cells[key] = self.cells.get(key, 0) + cells

    def part(self, part, domain=None):
        return sum(watts for (name, place), watts in self.watts.items()
                   if name == part and (domain is None or place == domain))

    def count(self, part, domain=None):
        return sum(cells for (name, place), cells in self.cells.items()
                   if name == part and (domain is None or place == domain))

    def total(self, parts=None, domain=None):
        names = parts or [name for name, _ in CLOCK_PARTS + OTHER_PARTS]
        return sum(self.part(name, domain) for name in names)


def build(work, signoff):
    instance_rows = read_table(work / "instances.tsv", ["instance", "cell", "kind", "domain", "gate",
                                                        "internal_w", "switching_w", "leakage_w"])
    register_rows = read_table(work / "registers.tsv", ["instance", "domain", "gate", "clock_internal_w",
                                                        "switching_w"])
    gate_rows = read_table(work / "gates.tsv", ["copy", "gate", "domain", "registers", "gate_rate", "gate_duty",
                                                "clk_rate", "clk_duty", "gclk_rate", "gclk_duty"])

    clock_internal = {}
    for row in register_rows:
        if number(row, "switching_w", work / "registers.tsv") != 0.0:
            raise BreakdownError(f"{row['instance']} still switches its output with its data pins held still")
        clock_internal[row["instance"]] = number(row, "clock_internal_w", work / "registers.tsv")

    breakdown = Breakdown(signoff["domains"])
    mine = {}
    kinds = {}
    for row in instance_rows:
        name, kind, domain = row["instance"], row["kind"], row["domain"]
        internal, switching, leakage = (number(row, key, work / "instances.tsv")
                                        for key in ("internal_w", "switching_w", "leakage_w"))
        mine[name] = internal + switching + leakage
        kinds[name] = kind
        if kind in CELL_KINDS:
            breakdown.add(CELL_KINDS[kind], domain, internal + leakage)
            breakdown.add("net_switching", domain, switching)
            key = (kind, domain)
            breakdown.switching_by_kind[key] = breakdown.switching_by_kind.get(key, 0.0) + switching
        elif kind == "register":
            if name not in clock_internal:
                raise BreakdownError(f"register {name} has no clock-pin power")
            if clock_internal[name] > internal * (1 + 1e-6):
                raise BreakdownError(f"register {name} draws more internal power at its clock pin alone "
                                     f"({clock_internal[name]:.4g} W) than in the workload ({internal:.4g} W)")
            breakdown.add("register_clock", domain, clock_internal[name])
            breakdown.add("register_data", domain, internal + switching + leakage - clock_internal[name])
        elif kind in OTHER_KINDS:
            breakdown.add(OTHER_KINDS[kind], domain, internal + switching + leakage)
        else:
            raise BreakdownError(f"{name} is of no known kind ({kind})")

    if missing := sorted(clock_internal.keys() - {name for name, kind in kinds.items() if kind == "register"}):
        raise BreakdownError(f"{len(missing)} registers of the clock-pin run are no registers here: {missing[:3]}")
    registers = [(row["domain"], row["gate"]) for row in register_rows]
    return breakdown, mine, kinds, registers, gate_rows


def compare_with_signoff(signoff, breakdown, mine, kinds):
    theirs = signoff["instances"]
    if mine.keys() != theirs.keys():
        only = sorted(mine.keys() ^ theirs.keys())
        raise BreakdownError(f"the database and the power run name {len(only)} instances differently, e.g. {only[:3]}")
    total = breakdown.total()
    if not total > 0:
        raise BreakdownError("the parts add up to no power")
    error = total * 1e3 / signoff["power_mw"] - 1
    if abs(error) > TOLERANCE:
        raise BreakdownError(f"the parts add up to {total * 1e3:.3f} mW, {100 * error:+.2f}% from sign-off's "
                             f"power_mw of {signoff['power_mw']:.3f} mW (at most {100 * TOLERANCE:.0f}%)")
    worst = max(theirs, key=lambda name: abs(mine[name] - theirs[name]))

    # Sign-off's clock group: the last GROUP line of an instance, macros apart
    group = {name: signoff["groups"].get(name, "combinational") for name in theirs}
    group |= {name: "macro" for name, kind in kinds.items() if kind in ("macro", "unclocked_macro")}
    signoff_only, mine_only = {}, {}
    for name, kind in kinds.items():
        in_theirs = group[name] == "clock"
        in_mine = kind in CELL_KINDS
        if in_theirs and not in_mine:
            entry = signoff_only.setdefault(kind, [0, 0.0])
        elif in_mine and not in_theirs:
            entry = mine_only.setdefault(f"{kind} in {group[name]}", [0, 0.0])
        else:
            continue
        entry[0] += 1
        entry[1] += theirs[name]
    network = breakdown.total(NETWORK)
    common = sum(mine[name] - theirs[name] for name, kind in kinds.items() if kind in CELL_KINDS)
    cells = sum(1 for kind in kinds.values() if kind in CELL_KINDS)
    return {"total": total, "error": error, "worst": (worst, mine[worst] - theirs[worst]), "cells": cells,
            "signoff_only": signoff_only, "mine_only": mine_only, "network": network, "common": common}


def gate_table(gate_rows, registers):
    gates = {}
    for row in gate_rows:
        values = {key: number(row, key, "gates.tsv") for key in ("gate_duty", "clk_rate", "gclk_rate", "gclk_duty")}
        if values["clk_rate"] <= 0:
            raise BreakdownError(f"the clock pin of {row['copy']} does not toggle in the workload")
        entry = gates.setdefault(row["gate"], {"domain": row["domain"], "copies": 0, "registers": 0,
                                               "duty": [], "rate": [], "high": []})
        if entry["domain"] != row["domain"]:
            raise BreakdownError(f"the copies of {row['gate']} lie in two clock domains")
        entry["copies"] += 1
        entry["registers"] += int(row["registers"])
        entry["duty"].append(values["gate_duty"])
        entry["rate"].append(values["gclk_rate"] / values["clk_rate"])
        entry["high"].append(values["gclk_duty"])
    for name, entry in gates.items():
        # The copies share one enable net, so their figures must agree.
        for key in ("duty", "rate"):
            if max(entry[key]) - min(entry[key]) > 1e-3:
                raise BreakdownError(f"the copies of {name} disagree on their {key}: {min(entry[key]):.4f} "
                                     f"to {max(entry[key]):.4f}")
        for key in ("duty", "rate", "high"):
            entry[key] = sum(entry[key]) / len(entry[key])
    if sum(entry["registers"] for entry in gates.values()) != sum(1 for _, gate in registers if gate):
        raise BreakdownError("the gates' register counts do not add up to the gated registers")
    return gates


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def heading(number, text):
    title = f"{number} {text}"
    return f"{title}\n{'=' * len(title)}"


def wrap(text, width=76):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return "\n".join(lines + [line])


def signed_percent(fraction):
    text = f"{100 * fraction:+.3f}%"
    return "+0.000%" if text == "-0.000%" else text


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "none"


def write_rst(path, args, command, signoff, breakdown, comparison, registers, gates, unannotated):
    domains = breakdown.domains
    total = comparison["total"]
    rows = []
    for part, label in CLOCK_PARTS:
        rows.append([label] + [mw(breakdown.part(part, domain)) for domain in domains]
                    + [mw(breakdown.part(part)), percent(breakdown.part(part), total)])
    network_with_pins = NETWORK + ["register_clock"]
    rows.append(["Clock network"] + [mw(breakdown.total(NETWORK, domain)) for domain in domains]
                + [mw(comparison["network"]), percent(comparison["network"], total)])
    rows.append(["Clock network and register clock pins"]
                + [mw(breakdown.total(network_with_pins, domain)) for domain in domains]
                + [mw(breakdown.total(network_with_pins)), percent(breakdown.total(network_with_pins), total)])
    for part, label in OTHER_PARTS:
        rows.append([label] + [mw(breakdown.part(part, domain)) if breakdown.count(part, domain) else ""
                               for domain in domains]
                    + [mw(breakdown.part(part)), percent(breakdown.part(part), total)])
    rows.append(["Sum of the parts"] + [""] * len(domains) + [mw(total), ""])
    rows.append(["Sign-off power_mw"] + [""] * len(domains) + [f"{signoff['power_mw']:.3f}", ""])
    breakdown_table = rst_table(["Part (mW)"] + domains + ["Block", "Share"], rows)

    counts = []
    for label, part in (("Registers", "register_clock"), ("Clock-gate copies", "gate"),
                        ("Clock buffers and inverters", "buffer"), ("Tree dummy loads", "dummy_load"),
                        ("Balance pads", "delay"), ("Macro-branch cells", "macro_branch")):
        counts.append([label] + [f"{breakdown.count(part, domain):,}" for domain in domains]
                      + [f"{breakdown.count(part):,}"])
    gated = [sum(1 for place, gate in registers if place == domain and gate) for domain in domains]
    clocked = [sum(1 for place, _ in registers if place == domain) for domain in domains]
    counts.append(["Registers behind a clock gate"] + [f"{count:,}" for count in gated] + [f"{sum(gated):,}"])
    counts.append(["Gated share"] + [percent(count, whole) for count, whole in zip(gated, clocked)]
                  + [percent(sum(gated), sum(clocked))])
    count_table = rst_table(["Cells"] + domains + ["Block"], counts)

    switching_rows = []
    for kind in ("gate", "buffer", "inverter", "delay", "macro_branch"):
        values = [breakdown.switching_by_kind.get((kind, domain), 0.0) for domain in domains]
        switching_rows.append([f"Nets driven by {KIND_NAMES[kind]}"] + [mw(value) for value in values] + [mw(sum(values))])
    switching_table = rst_table(["Clock net switching (mW)"] + domains + ["Block"], switching_rows)

    difference = [["Sign-off clock_power_mw", f"{signoff['clock_power_mw']:.3f}"]]
    for kind, (count, watts) in sorted(comparison["signoff_only"].items()):
        difference.append([f"Less {count:,} instances of kind {kind} in sign-off's clock group only", f"-{mw(watts)}"])
    for kind, (count, watts) in sorted(comparison["mine_only"].items()):
        difference.append([f"Plus {count:,} clock-network cells ({kind}) outside sign-off's clock group",
                           f"+{mw(watts)}"])
    difference.append(["Recomputed less sign-off's power of the clock-network cells",
                       "+0.000" if abs(comparison["common"]) < 5e-7 else f"{comparison['common'] * 1e3:+.3f}"])
    difference.append(["Clock network of this breakdown", mw(comparison["network"])])
    difference_table = rst_table(["Step", "mW"], difference)

    gate_rows = []
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    for name, entry in sorted(gates.items(), key=lambda item: (-item[1]["registers"], natural(item[0]))):
        gate_rows.append([f"``{name}``", entry["domain"], str(entry["copies"]), str(entry["registers"]),
                          f"{entry['duty']:.4f}", f"{entry['rate']:.4f}"])
    gates_table = rst_table(["Clock gate", "Domain", "Copies", "Registers", "Enable duty", "GCLK rate"], gate_rows)

    worst, delta = comparison["worst"]
    title = "Winkle-TM Clock Power Breakdown"
    text = [
        f".. Generated by scripts/clock_power.py from the sign-off power run and its database. Do not edit.",
        f".. Command: {command}",
        "",
        "=" * len(title), title, "=" * len(title), "",
        wrap(f"The figures were measured on {args.run}. Sign-off's power check simulated its workload on the "
             f"final netlist and timed it at the typical corner with its own extraction, and this breakdown "
             f"takes that run's Liberty files, parasitics, port loads and pin activity unchanged. The parts add "
             f"up to {total * 1e3:.3f} mW against sign-off's power_mw of {signoff['power_mw']:.3f} mW "
             f"({signed_percent(comparison['error'])}, the limit is {100 * TOLERANCE:.0f}%). The largest difference "
             f"of one instance from sign-off's own figure is {delta * 1e3:+.2e} mW ({worst}). " +
             ("Every pin had activity from the workload." if not unannotated else
              f"{unannotated} pins had no activity from the workload, as in the sign-off run.")),
        "",
        heading(1, "Method"), "",
        wrap("The clock network is found by walking every clock net from the clock ports that sign-off lists "
             "for the power mode. Every pin on a clock net must be the clock input of a clock gate "
             "(sg13g2_slgcp), buffer, inverter or delay cell (sg13g2_dlygate), the clock pin of a register or "
             "SRAM macro, or an antenna diode. Any other cell stops the breakdown with an error. A cell whose "
             "clock reaches SRAM clock pins and no register belongs to a macro clock branch, whatever its own "
             "kind. A buffer or inverter whose output drives nothing is a dummy load, which the tree builder "
             "adds to even out its branches. The balance pads are the delay cells of the register trees and "
             "the buffers that the balance steps insert, which they name clock_balance_N, eco_balance_N and "
             "eco_modem_N. A register is behind a clock gate when a gate lies on its clock path, and it counts "
             "for the nearest one."),
        "",
        wrap("Each clock-network cell is charged with its internal and leakage power. The switching power of "
             "the net that it drives, which the timer books on the driver, is given as clock net switching. "
             "The clock-pin power of the registers comes from a second evaluation in the same session, with "
             "every register pin except the clock pin held at zero toggles and at its workload duty. The "
             "internal power then left in a register is that of its clock pin, weighted by the workload's "
             "states through the state-dependent tables of that pin, and at the clock slew of the parasitics. "
             "The Liberty tables were not read by hand, because the timer already holds the annotated slew and "
             "the state weights. Register data power is the rest of a register's power, with its leakage and "
             "the switching of its output net."),
        "",
        heading(2, "Breakdown"), "",
        wrap("The table below gives each part of the block's power by clock domain. Parts without a domain "
             "are given for the block only."),
        "", breakdown_table, "",
        wrap(f"The clock network and the register clock pins take {mw(breakdown.total(network_with_pins))} mW of "
             f"the block's {total * 1e3:.3f} mW. Other cells are tie cells, antenna diodes and cells without signal outputs, together with any "
             "register or macro that no clock reaches. The count of each kind of cell is given below, with the "
             "share of registers that lie behind a clock gate."),
        "", count_table, "",
        "The clock net switching is split below by the kind of its driving cell.",
        "", switching_table, "",
        heading(3, "Against sign-off's clock power"), "",
        wrap("Sign-off's clock_power_mw is the power of every instance that has an output pin carrying a clock, "
             "with the switching power of its output net. That is the clock network of this breakdown without "
             "the register clock pins, which sign-off counts with the registers. " + (
                 f"Sign-off's clock group and the clock-network cells of this breakdown are the same "
                 f"{comparison['cells']:,} instances, so the two figures differ by the register clock pins alone. "
                 if not comparison["signoff_only"] and not comparison["mine_only"] else
                 "The instances that only one of them counts are listed by kind. ") +
             "The table below goes from one figure to the other."),
        "", difference_table, "",
        heading(4, "Clock gates"), "",
        wrap("The flow copies each clock gate of the netlist (NAME) as NAME_copyN, and the copies share the "
             "enable. The table below gives every gate with its copies and the registers below them. The "
             "enable duty is the fraction of the workload during which GATE is high, and the GCLK rate is the "
             "toggle rate of GCLK relative to that of the gate's clock pin."),
        "", gates_table, "",
        heading(5, "Limits"), "",
        wrap("The activity comes from a simulation without cell delays, so glitch power is left out, as in "
             "sign-off. The split of register power assumes, as the timer does, that the states in the "
             "clock-pin tables are independent of the clock. Leakage of the registers is counted as data "
             "power. The clock ports' own nets are driven by the ports and carry no instance, so their "
             "switching power is in neither figure."),
        "",
    ]
    path.write_text("\n".join(text))


def write_tsv(path, command, signoff, breakdown, comparison):
    lines = [f"# Generated by scripts/clock_power.py: {command}",
             f"# signoff_power_mw\t{signoff['power_mw']:.6f}",
             f"# signoff_clock_power_mw\t{signoff['clock_power_mw']:.6f}",
             f"# parts_mw\t{comparison['total'] * 1e3:.6f}",
             "domain\tpart\tcells\ttotal_mw"]
    for domain in breakdown.domains + [""]:
        for part, _ in CLOCK_PARTS + OTHER_PARTS:
            if breakdown.count(part, domain):
                lines.append(f"{domain or 'none'}\t{part}\t{breakdown.count(part, domain)}\t"
                             f"{breakdown.part(part, domain) * 1e3:.6f}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_gate_duty(path, command, run, gates):
    lines = ["# " + "=" * 76,
             "# gate_duty.tsv  Clock-gate enable duty and gated clock rate",
             "# " + "=" * 76,
             f"# Generated by scripts/clock_power.py from {run}. Do not edit.",
             f"# Command: {command}",
             "# gclk_rate is the GCLK toggle rate over the gate's clock rate, and",
             "# enable_duty and gclk_duty the fractions of time GATE and GCLK are high.",
             "gate\tclock\tcopies\tregisters\tenable_duty\tgclk_rate\tgclk_duty"]
    for name, entry in sorted(gates.items()):
        lines.append(f"{name}\t{entry['domain']}\t{entry['copies']}\t{entry['registers']}\t"
                     f"{entry['duty']:.6f}\t{entry['rate']:.6f}\t{entry['high']:.6f}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock power breakdown of a sign-off power run")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of the sign-off power run")
    parser.add_argument("--database", type=Path, required=True, help="routed database that the run judged")
    parser.add_argument("--run", required=True, help="words that name the run and layout in the documents")
    parser.add_argument("--rst", type=Path, default=Path("build/reports/clock_power.rst"))
    parser.add_argument("--tsv", type=Path, default=Path("build/reports/clock_power.tsv"))
    parser.add_argument("--gate-duty", type=Path, default=Path("build/reports/gate_duty.tsv"))
    parser.add_argument("--work", type=Path, default=Path("build/clock_power"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    command = "python3 scripts/clock_power.py " + shlex.join(sys.argv[1:])

    try:
        if not args.database.is_file():
            raise BreakdownError(f"{args.database} does not exist")
        signoff = read_signoff(args.signoff)
        unannotated, seconds = run_session(args, database_mismatch(args.database, signoff))
        if unannotated != signoff["unannotated"]:
            raise BreakdownError(f"{unannotated} pins lack workload activity here, {signoff['unannotated']} "
                                 "in the sign-off run, so the sessions differ")
        breakdown, mine, kinds, registers, gate_rows = build(args.work, signoff)
        comparison = compare_with_signoff(signoff, breakdown, mine, kinds)
        gates = gate_table(gate_rows, registers)
    except BreakdownError as error:
        print(f"clock_power: FAIL {error}", file=sys.stderr)
        return 1

    for path in (args.rst, args.tsv, args.gate_duty):
        path.parent.mkdir(parents=True, exist_ok=True)
    write_rst(args.rst, args, command, signoff, breakdown, comparison, registers, gates, unannotated)
    write_tsv(args.tsv, command, signoff, breakdown, comparison)
    write_gate_duty(args.gate_duty, command, args.run, gates)
    network_with_pins = breakdown.total(NETWORK + ["register_clock"])
    print(f"clock_power: parts {comparison['total'] * 1e3:.3f} mW, sign-off power_mw {signoff['power_mw']:.3f} mW "
          f"({signed_percent(comparison['error'])})")
    print(f"clock_power: clock network {comparison['network'] * 1e3:.3f} mW (sign-off clock_power_mw "
          f"{signoff['clock_power_mw']:.3f} mW), with register clock pins {network_with_pins * 1e3:.3f} mW")
    print(f"clock_power: {len(gates)} clock gates, session {seconds:.0f} s; wrote {args.rst}, {args.tsv}, {args.gate_duty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

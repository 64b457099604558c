#!/usr/bin/env python3
# ============================================================================
# skew_table.py  Skew schedule tables from the skew and path reports
# ============================================================================

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ("slow", "fast")
PATH_VIEWS = (("slow", "func"), ("fast", "func"), ("fast", "shift"))
SCHEDULE_COLUMNS = ["group", "clock", "instances", "target_ns", "reason"]
REPORT_COLUMNS = ["clock", "measure", "group", "sinks", "target_ns",
                  "value_ns", "limit_ns", "result", "detail"]
PATH_COLUMNS = ["clock", "group", "side", "check", "slack_ns", "launch_ns",
                "capture_ns", "startpoint", "endpoint"]
HOLD_COLUMNS = ["name", "master", "area_um2", "stage", "cause", "side", "macro", "clock"]


class TableError(Exception):
    pass


def read_tsv(path, columns, comments=False):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    metadata = {}
    rows = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#") and comments:
            continue
        if line.startswith("#"):
            fields = line[1:].strip().split("\t")
            if len(fields) < 2:
                raise TableError(f"{path}:{number}: cannot read the comment '{line}'")
            metadata.setdefault(fields[0], []).append(fields[1:])
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != columns:
                raise TableError(f"{path}:{number}: header is {header}, expected {columns}")
            continue
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if header is None or not rows:
        raise TableError(f"{path} holds no rows")
    return metadata, rows


def single(metadata, key, path):
    if key not in metadata or len(metadata[key]) != 1 or len(metadata[key][0]) != 1:
        raise TableError(f"{path} does not name its {key} once")
    return metadata[key][0][0]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text, mark, over=False):
    rule = mark * len(text)
    return f"{rule}\n{text}\n{rule}" if over else f"{text}\n{rule}"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76)


def signed(value):
    return f"{value:+.3f}"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Measurement:
    def __init__(self, schedule_path, report_dir, hold_path):
        _, self.schedule = read_tsv(schedule_path, SCHEDULE_COLUMNS, comments=True)
        databases = set()

        self.skew = {}
        self.skew_parasitics = {}
        for corner in CORNERS:
            path = report_dir / f"skew_{corner}.tsv"
            metadata, rows = read_tsv(path, REPORT_COLUMNS)
            if single(metadata, "corner", path) != corner:
                raise TableError(f"{path} is not marked as corner {corner}")
            databases.add(single(metadata, "database", path))
            self.skew_parasitics[corner] = single(metadata, "parasitics", path)
            self.skew[corner] = rows

        self.paths = {}
        for corner, mode in PATH_VIEWS:
            path = report_dir / f"skew_paths_{corner}_{mode}.tsv"
            metadata, rows = read_tsv(path, PATH_COLUMNS)
            if single(metadata, "corner", path) != corner or single(metadata, "mode", path) != mode:
                raise TableError(f"{path} is not marked as corner {corner}, mode {mode}")
            databases.add(single(metadata, "database", path))
            if single(metadata, "parasitics", path) != self.skew_parasitics[corner]:
                raise TableError(f"{path} was not timed on the parasitics of skew_{corner}.tsv")
            self.paths[(corner, mode)] = rows

        metadata, self.hold = read_tsv(hold_path, HOLD_COLUMNS)
        databases.add(single(metadata, "database", hold_path))
        if len(databases) != 1:
            raise TableError(f"the reports were made on different databases: {sorted(databases)}")
        self.database = databases.pop()

        # The last group of each clock is its reference, with no offset.
        self.clocks = []
        self.references = {}
        for row in self.schedule:
            if row["clock"] not in self.clocks:
                self.clocks.append(row["clock"])
            self.references[row["clock"]] = row["group"]
        self.offsets = [row for row in self.schedule if self.references[row["clock"]] != row["group"]]
        if not self.offsets:
            raise TableError(f"{schedule_path} schedules no offset")
        # Registers behind a late-capture buffer of the ECO stage, the same
        # ones at both corners, with their paths in every view
        self.late = {}
        for corner in CORNERS:
            for row in self.skew[corner]:
                if row["measure"] == "late_capture":
                    self.late.setdefault(row["group"], {})[corner] = row
        for name, corners in self.late.items():
            if set(corners) != set(CORNERS):
                raise TableError(f"late-capture register {name} is not listed at both corners")
            for corner, mode in PATH_VIEWS:
                self.late_path(corner, mode, name, "capture", "setup" if corner == "slow" else "hold")
            self.late_path("slow", "func", name, "capture", "hold")
            self.late_path("slow", "func", name, "launch", "setup")
        for group in self.offsets:
            for corner in CORNERS:
                found = self.skew_row(corner, group["clock"], "offset", group["group"])
                target = number(found["target_ns"], f"skew_{corner}.tsv {group['group']}")
                if abs(target - number(group["target_ns"], f"{schedule_path} {group['group']}")) > 1e-6:
                    raise TableError(f"skew_{corner}.tsv was measured against a target of {target} ns "
                                     f"for {group['group']}, the schedule now says {group['target_ns']} ns")

    def skew_row(self, corner, clock, measure, group=None):
        found = [row for row in self.skew[corner] if row["clock"] == clock and row["measure"] == measure
                 and (group is None or row["group"] == group)]
        if len(found) != 1:
            raise TableError(f"skew_{corner}.tsv has {len(found)} {measure} rows for {clock} {group or ''}")
        return found[0]

    def path_row(self, corner, mode, clock, group, side, check):
        found = [row for row in self.paths[(corner, mode)] if row["clock"] == clock and
                 row["group"] == group and row["side"] == side and row["check"] == check]
        if len(found) != 1:
            raise TableError(f"skew_paths_{corner}_{mode}.tsv has {len(found)} {check} rows "
                             f"for {clock} {group} {side}")
        return found[0]

    def late_path(self, corner, mode, name, side, check):
        clock = self.late[name]["slow"]["clock"]
        return self.path_row(corner, mode, clock, "late_capture", f"{side}:{name}", check)

    def late_lead(self, corner, name):
        return number(self.late[name][corner]["value_ns"], f"skew_{corner}.tsv {name}")

    def offset(self, corner, group):
        row = self.skew_row(corner, group["clock"], "offset", group["group"])
        return number(row["value_ns"], f"skew_{corner}.tsv {group['group']}")

    def group_of_macro(self, clock, macro):
        for row in self.offsets:
            if row["clock"] == clock and any(fnmatch.fnmatchcase(macro, pattern)
                                             for pattern in row["instances"].split()):
                return row["group"]
        raise TableError(f"hold buffer list names macro {macro}, which is in no group of {clock}")

    def hold_buffers(self, clock, group, side):
        count = 0
        for row in self.hold:
            if row["clock"] != clock:
                continue
            if row["cause"] == "macro":
                if side in ("read", "input") and row["side"] == side and \
                        self.group_of_macro(clock, row["macro"]) == group:
                    count += 1
            elif side == row["cause"] and group == self.references[clock]:
                count += 1
            elif row["cause"] not in ("functional", "scan"):
                raise TableError(f"hold buffer {row['name']} has the unknown cause '{row['cause']}'")
        return count

    def group_verdict(self, group):
        verdicts = [self.skew_row("slow", group["clock"], "offset_error", group["group"])["result"]]
        for corner in CORNERS:
            verdicts.append(self.skew_row(corner, group["clock"], "offset", group["group"])["result"])
        return "met" if all(verdict == "pass" for verdict in verdicts) else "missed"

    def nominal_verdict(self, clock):
        verdicts = []
        for corner in CORNERS:
            for measure in ("insertion", "unintended_skew"):
                verdicts.append(self.skew_row(corner, clock, measure)["result"])
        return "met" if all(verdict == "pass" for verdict in verdicts) else "missed"


# The late-capture rule: its delay, margin and hold as flow/late_capture.tcl
# sets them, and each round's window as its ECO script sets it
ECO_RULE = {
    "delay": r"^set late_delay +([0-9.]+)e-9$",
    "margin": r"^set late_margin +([0-9.]+)e-9$",
    "hold": r"^ +if \{\[llength \$hold\] && \[get_property \[lindex \$hold 0\] slack\] < ([0-9.]+)\} \{$",
}
ECO_WINDOW = {"window": r"^set late_window +([0-9.]+)$"}


def read_settings(path, patterns):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    text = path.read_text()
    found_all = {}
    for key, pattern in patterns.items():
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            raise TableError(f"{path} does not set the late-capture {key} once")
        found_all[key] = float(found[0])
    return found_all


def read_eco_rule(rule_path, round_path):
    return {**read_settings(rule_path, ECO_RULE), **read_settings(round_path, ECO_WINDOW)}


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

LABELS = {
    "insertion": "Insertion delay",
    "offset": "Offset from nominal",
    "offset_error": "Offset from target",
    "unintended_skew": "Unintended skew",
    "port_registers": "Port registers from the mean",
}


def source_sentence(measurement, run, commit):
    layout = f"run {run}, commit {commit}" if run else f"commit {commit}"
    heads = []
    files = []
    for corner in CORNERS:
        head, found, path = measurement.skew_parasitics[corner].partition("read from ")
        heads.append(head.strip().rstrip(","))
        files.append(Path(path).name if found else "")
    if all(files) and heads[0] == heads[1]:
        origin = f" {heads[0]}" if heads[0] else ""
        parasitics = (f"the parasitics{origin} ({files[0]} at the slow corner and "
                      f"{files[1]} at the fast one)")
    else:
        parasitics = " and ".join(f"parasitics {measurement.skew_parasitics[corner]} at the {corner} corner"
                                  for corner in CORNERS)
    return (f"The figures were measured on the routed layout of {layout} "
            f"({Path(measurement.database).name}), with {parasitics}.")


def offsets_section(measurement):
    tolerance = measurement.skew_row("slow", measurement.offsets[0]["clock"], "offset_error",
                                     measurement.offsets[0]["group"])["limit_ns"]
    bound = measurement.skew_row("slow", measurement.offsets[0]["clock"], "offset",
                                 measurement.offsets[0]["group"])["limit_ns"]
    rows = []
    for group in measurement.schedule:
        clock = group["clock"]
        if group in measurement.offsets:
            rows.append([group["group"], clock, f"{number(group['target_ns'], group['group']):+.2f}",
                         signed(measurement.offset("slow", group)), signed(measurement.offset("fast", group)),
                         measurement.group_verdict(group), group["reason"]])
        else:
            if clock in late_clocks(measurement):
                rows.append(late_row(measurement, clock))
            rows.append([group["group"], clock, "+0.00", "reference", "reference",
                         measurement.nominal_verdict(clock), group["reason"]])
    text = f"""
        An offset is the mean clock arrival of a group less the mean arrival of the
        nominal group of its domain. The specification's rule is that every offset
        lies within {bound} ns of nominal at both corners. The schedule also holds each
        offset within {tolerance} ns of its target at the slow corner, where the offsets
        serve setup, and a target is met when both hold. A nominal group is met when
        the insertion delay and the unintended skew of its domain are within their
        limits at both corners (section 4). The table below gives the target and the
        achieved offset of every group.
    """
    header = ["Group", "Domain", "Target (ns)", "Slow (ns)", "Fast (ns)", "Result", "Reason"]
    tail = ""
    if measurement.late:
        skew_limits = sorted({measurement.skew_row("slow", clock, "unintended_skew")["limit_ns"]
                              for clock in late_clocks(measurement)})
        tail = "\n\n" + paragraph(f"""
            The late_capture row is not a group of the schedule. It holds the
            {len(measurement.late)} registers whose clock pin the ECO stage put behind a buffer,
            each with its own lead on the nominal group (section 5), given here as the range
            over them. They have no target and keep their place in the nominal group, so
            their leads are counted in the unintended skew of their domain (section 4), whose
            limit of {' and '.join(skew_limits)} ns is not eased for them.
        """)
    return paragraph(text) + "\n\n" + rst_table(header, rows) + tail


def late_clocks(measurement):
    return sorted({corners["slow"]["clock"] for corners in measurement.late.values()})


def late_row(measurement, clock):
    names = [name for name, corners in measurement.late.items() if corners["slow"]["clock"] == clock]
    ranges = []
    for corner in CORNERS:
        leads = sorted(measurement.late_lead(corner, name) for name in names)
        ranges.append(f"{signed(leads[0])} to {signed(leads[-1])}")
    return ["late_capture", clock, "none", ranges[0], ranges[1], "counted",
            f"{len(names)} registers behind an ECO clock buffer (section 5)"]


def setup_section(measurement):
    rows = []
    for group in measurement.offsets:
        clock = group["clock"]
        offset = measurement.offset("slow", group)
        read = measurement.path_row("slow", "func", clock, group["group"], "read", "setup")
        into = measurement.path_row("slow", "func", clock, group["group"], "input", "setup")
        read = number(read["slack_ns"], group["group"])
        into = number(into["slack_ns"], group["group"])
        rows.append([group["group"], signed(offset), signed(read), signed(read + offset),
                     signed(into), signed(into - offset)])
    nominal = []
    for clock in measurement.clocks:
        row = measurement.path_row("slow", "func", clock, measurement.references[clock], "internal", "setup")
        nominal.append(f"{signed(number(row['slack_ns'], clock))} ns in {clock}")
    text = """
        An early macro clock launches the read data sooner and captures the address
        and write data sooner. The offset is therefore gained on the read side, every
        path launched by the group's macro clock pins, and spent on the input side,
        every path into the address, data, enable and mask pins of its macros. The
        table below gives the worst setup slack of each side at the slow corner in
        mode func, and the slack that the side would have without the offset. That
        is the slack plus the offset on the read side and the slack less the offset
        on the input side, with the offsets signed as in section 1. The estimate
        leaves out the change of the clock-path derate.
    """
    header = ["Group", "Offset (ns)", "Read side (ns)", "Read, no offset (ns)",
              "Input side (ns)", "Input, no offset (ns)"]
    tail = (f"The worst paths between the other registers of each domain, recovery checks "
            f"included, keep "
            f"{', '.join(nominal[:-1])} and {nominal[-1]}.")
    return paragraph(text) + "\n\n" + rst_table(header, rows) + "\n\n" + paragraph(tail)


def hold_section(measurement):
    rows = []
    for group in measurement.schedule:
        clock = group["clock"]
        name = group["group"]
        sides = ["read", "input"] if group in measurement.offsets else ["internal"]
        for side in sides:
            func = measurement.path_row("fast", "func", clock, name, side, "hold")
            shift = measurement.path_row("fast", "shift", clock, name, side, "hold")
            slow = measurement.path_row("slow", "func", clock, name, side, "hold")
            lead = number(func["capture_ns"], name) - number(func["launch_ns"], name)
            if side == "internal":
                buffers = measurement.hold_buffers(clock, name, "functional")
                scan = measurement.hold_buffers(clock, name, "scan")
                label = "registers"
            else:
                buffers = measurement.hold_buffers(clock, name, side)
                scan = 0
                label = side
            rows.append([name, clock, label, signed(number(func["slack_ns"], name)),
                         signed(number(shift["slack_ns"], name)), signed(lead),
                         signed(number(slow["slack_ns"], name)), str(buffers), str(scan)])
    for clock in late_clocks(measurement):
        names = [name for name, corners in measurement.late.items() if corners["slow"]["clock"] == clock]
        views = {}
        for corner, mode in (("fast", "func"), ("fast", "shift"), ("slow", "func")):
            views[(corner, mode)] = min((measurement.late_path(corner, mode, name, "capture", "hold")
                                         for name in names), key=lambda row: number(row["slack_ns"], clock))
        func = views[("fast", "func")]
        lead = number(func["capture_ns"], clock) - number(func["launch_ns"], clock)
        rows.append(["late_capture", clock, "registers", signed(number(func["slack_ns"], clock)),
                     signed(number(views[("fast", "shift")]["slack_ns"], clock)), signed(lead),
                     signed(number(views[("slow", "func")]["slack_ns"], clock)), "-", "-"])
    text = """
        Every offset also moves the hold checks at the edges of its group. The early
        macro clock shortens the read-side hold paths, which the macro access time
        covers, and lengthens the input-side ones. The table below gives the worst
        hold slack of each side at the fast corner, in mode func and in mode shift
        (the shift-mode constraints, in which every flip-flop takes its scan input),
        with the clock lead of the worst path in mode func. The lead is the clock
        arrival at the capturing register less that at the launching one, so a
        positive lead takes hold slack. Sign-off also checks hold at the slow corner,
        where the macros' own hold time is longest, and its worst slack in mode func
        is given as well. The hold buffers are those of the hold-buffer report on
        paths into the group's macros, out of them, or between the other registers
        of the domain, the last split into functional and scan data paths.
    """
    header = ["Group", "Domain", "Side", "Func (ns)", "Shift (ns)", "Lead (ns)", "Slow (ns)",
              "Buffers", "Scan buffers"]
    tail = ""
    if measurement.late:
        tail = "\n\n" + paragraph("""
            The late_capture row gives the worst hold slack into the data pins of the
            registers behind an ECO clock buffer, over all of them (section 5 gives each
            one). Their hold buffers are not told apart from those of the nominal group.
        """)
    return paragraph(text) + "\n\n" + rst_table(header, rows) + tail


def late_section(measurement, rule, second):
    rows = []
    for name in sorted(measurement.late, key=lambda name: -measurement.late_lead("slow", name)):
        capture = measurement.late_path("slow", "func", name, "capture", "setup")
        launch = measurement.late_path("slow", "func", name, "launch", "setup")
        hold = measurement.late_path("fast", "func", name, "capture", "hold")
        shift = measurement.late_path("fast", "shift", name, "capture", "hold")
        rows.append([f"``{name}``", measurement.late[name]["slow"]["clock"],
                     signed(measurement.late_lead("slow", name)), signed(measurement.late_lead("fast", name)),
                     signed(number(capture["slack_ns"], name)), f"``{capture['startpoint']}``",
                     signed(number(launch["slack_ns"], name)),
                     signed(number(hold["slack_ns"], name)), signed(number(shift["slack_ns"], name))])
    text = f"""
        The ECO stage delays the clock of a capture register by putting a
        sg13g2_buf_1 in front of its clock pin (eco_late_*), a deliberate offset that
        the groups of section 1 do not hold. Its rule, after the setup repair: every
        setup end within {rule['window']:.2f} ns of zero slack is a candidate; the register
        is taken if its clock arrives at least {rule['delay'] + rule['margin']:.2f} ns (the
        {rule['delay']:.2f} ns of the buffer and a {rule['margin']:.2f} ns margin) before the
        latest register of its domain at the slow corner, so the spread of the domain
        does not grow, if the paths that it launches keep at least that much setup
        slack, and if its hold slack is at least {rule['hold']:.2f} ns. The setup end of
        a clock gate is left alone, since a buffer in front of the gate would move every
        register behind it. The hold repair of the ECO stage follows. The reason of each
        register is the setup end it relieves: the worst setup path into its data pins
        at the slow corner in mode func, given below with its startpoint, beside the
        worst path that it launches, which the later edge costs: to a register of its
        domain, or to a port or another domain where it launches none to its own.
        The lead is the register's clock arrival less the mean arrival of the nominal
        group of its domain, so a positive lead is a later edge. The leads are counted
        in the unintended skew of the domain (section 4).
        The hold slack is the worst into the register's data pins at the fast corner.
        A second round (flow/eco_late.tcl, buffers eco_late2_*) reads the extraction of
        the first round's routed result and takes by the same rule every setup end
        within {second['window']:.2f} ns of zero slack, since the first round chooses
        on the resizer's estimate before its own changes are routed.
    """
    header = ["Register", "Domain", "Lead slow (ns)", "Lead fast (ns)", "Setup end (ns)",
              "From", "Launched (ns)", "Hold func (ns)", "Hold shift (ns)"]
    return paragraph(text) + "\n\n" + rst_table(header, rows)


def domains_section(measurement, with_ports):
    measures = ["insertion", "unintended_skew"] + (["port_registers"] if with_ports else [])
    rows = []
    for clock in measurement.clocks:
        for measure in measures:
            cells = [clock, LABELS[measure]]
            for corner in CORNERS:
                row = measurement.skew_row(corner, clock, measure)
                cells.append(f"{row['value_ns']} {row['result']}")
            cells.insert(2, row["limit_ns"])
            rows.append(cells)
    text = """
        The insertion delay of a domain is the mean clock arrival at its nominal
        group, and its unintended skew is taken over every sink of the domain as the
        arrival less the scheduled offset, latest minus earliest. Both are given below
        at both corners with their limits.
    """
    if with_ports:
        text += " The port registers are given as the largest distance from the domain mean."
    result = paragraph(text) + "\n\n" + rst_table(["Domain", "Figure", "Limit (ns)", "Slow (ns)", "Fast (ns)"], rows)

    # Spare flip-flops of the spare groups, one row a domain
    spare_rows = []
    for clock in measurement.clocks:
        cells = [clock]
        for corner in CORNERS:
            row = measurement.skew_row(corner, clock, "spare_flops")
            if corner == CORNERS[0]:
                cells += [row["sinks"], row["group"] or "none"]
            cells.append(row["value_ns"] if row["sinks"] != "0" else "-")
        spare_rows.append(cells)
    total = sum(int(row[1]) for row in spare_rows)
    spare_text = f"""
        The spare groups hold {total} spare flip-flops, each a sink of the tree of the
        domain whose registers are nearest. Each is in the schedule group that its name
        falls in, the nominal group, and is counted in the unintended skew above, whose
        limit is not eased for them. The table gives their count per domain and the
        largest distance of their arrival from the domain mean.
    """
    result += "\n\n" + paragraph(spare_text) + "\n\n" + rst_table(
        ["Domain", "Spare flip-flops", "Group", "Slow (ns)", "Fast (ns)"], spare_rows)
    return result


def paths_section(measurement):
    rows = []
    for corner, mode in PATH_VIEWS:
        for row in measurement.paths[(corner, mode)]:
            rows.append([row["group"], row["clock"], row["side"], f"{row['check']} {corner} {mode}",
                         signed(number(row["slack_ns"], row["group"])),
                         f"``{row['startpoint']}``", f"``{row['endpoint']}``"])
    text = "The worst path of each side, corner and mode is given below."
    header = ["Group", "Domain", "Side", "Check", "Slack (ns)", "Startpoint", "Endpoint"]
    return text + "\n\n" + rst_table(header, rows)


def misses_section(measurement):
    rows = []
    for corner in CORNERS:
        for row in measurement.skew[corner]:
            if row["result"] == "miss":
                rows.append([corner, row["clock"], LABELS.get(row["measure"], row["measure"]), row["group"],
                             row["value_ns"], row["limit_ns"], f"``{row['detail']}``"])
    if not rows:
        return "Every limit is met at both corners."
    header = ["Corner", "Domain", "Figure", "Group", "Value (ns)", "Limit (ns)", "Detail"]
    return "The limits below are missed.\n\n" + rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", type=Path, default=Path("flow/skew_schedule.tsv"))
    parser.add_argument("--reports", type=Path, default=Path("build/reports"))
    parser.add_argument("--hold-buffers", type=Path, default=Path("build/reports/hold_buffers.tsv"))
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--doc", type=Path, default=Path("doc/skew_schedule.rst"))
    parser.add_argument("--runs", type=Path, default=Path("runs/skew_schedule.rst"))
    parser.add_argument("--rule", type=Path, default=Path("flow/late_capture.tcl"))
    parser.add_argument("--eco", type=Path, default=Path("flow/eco.tcl"))
    parser.add_argument("--eco-late", type=Path, default=Path("flow/eco_late.tcl"))
    arguments = parser.parse_args()

    try:
        if not arguments.commit.strip():
            raise TableError("no commit given")
        measurement = Measurement(arguments.schedule, arguments.reports, arguments.hold_buffers)
        header = (f".. Generated by scripts/skew_table.py from {arguments.schedule}, the skew and path "
                  f"reports of both corners, the hold-buffer list and the late-capture rule of "
                  f"{arguments.rule} with the windows of {arguments.eco} and {arguments.eco_late}. Do not edit.")
        design = """
            The clock tree of clk_core clocks the four buffer banks and the two context
            macros early against the other registers of the domain. The early macro
            clock moves setup time from the address and write-data paths into the
            macros, which have several nanoseconds to spare, to their read paths, which
            carry the macro access time. clk_modem and pclk have no macro and no offset.
        """
        source = paragraph(source_sentence(measurement, arguments.run, arguments.commit))

        doc = "\n\n".join([
            header,
            title("Winkle-TM Skew Schedule", "=", over=True),
            paragraph(design) + "\n\n" + source,
            title("1 Offsets", "="),
            offsets_section(measurement),
            title("2 Setup on both sides of the macros", "="),
            setup_section(measurement),
            title("3 Hold at the group edges", "="),
            hold_section(measurement),
            title("4 Domains", "="),
            domains_section(measurement, with_ports=False),
        ] + ([
            title("5 Late capture clocks", "="),
            late_section(measurement, read_eco_rule(arguments.rule, arguments.eco),
                         read_eco_rule(arguments.rule, arguments.eco_late)),
        ] if measurement.late else [])) + "\n"

        runs = "\n\n".join([
            header,
            title("Winkle-TM Skew Measurement", "=", over=True),
            source,
            title("1 Offsets", "="),
            offsets_section(measurement),
            title("2 Domains", "="),
            domains_section(measurement, with_ports=True),
            title("3 Worst paths", "="),
            paths_section(measurement),
            title("4 Misses", "="),
            misses_section(measurement),
        ]) + "\n"
    except TableError as error:
        print(f"ERROR skew_table: {error}", file=sys.stderr)
        return 2

    for path, text in ((arguments.doc, doc), (arguments.runs, runs)):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"skew_table: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

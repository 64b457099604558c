#!/usr/bin/env python3
# ============================================================================
# skew_table.py  Skew schedule tables from both corners' skew reports
# ============================================================================

import argparse
import sys
import textwrap
from pathlib import Path

CORNERS = ("slow", "fast")
SCHEDULE_COLUMNS = ["group", "clock", "instances", "target_ns", "reason"]
REPORT_COLUMNS = ["clock", "measure", "group", "sinks", "target_ns",
                  "value_ns", "limit_ns", "result", "detail"]


class TableError(Exception):
    pass


def read_tsv(path, columns):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    metadata = {}
    rows = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            fields = line[1:].strip().split("\t")
            if len(fields) == 2:
                metadata[fields[0]] = fields[1]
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


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def load(schedule_path, report_dir):
    _, schedule = read_tsv(schedule_path, SCHEDULE_COLUMNS)
    reports = {}
    for corner in CORNERS:
        path = report_dir / f"skew_{corner}.tsv"
        metadata, rows = read_tsv(path, REPORT_COLUMNS)
        if metadata.get("corner") != corner:
            raise TableError(f"{path} is marked as corner '{metadata.get('corner')}'")
        for key in ("database", "parasitics"):
            if key not in metadata:
                raise TableError(f"{path} does not name its {key}")
        reports[corner] = (metadata, rows)

    databases = {reports[corner][0]["database"] for corner in CORNERS}
    if len(databases) != 1:
        raise TableError(f"the corners were measured on different databases: {sorted(databases)}")

    # The last group of each clock is its reference, with no offset.
    references = {}
    for row in schedule:
        references[row["clock"]] = row["group"]
    offsets = [row for row in schedule if references[row["clock"]] != row["group"]]
    if not offsets:
        raise TableError(f"{schedule_path} schedules no offset")

    achieved = {}
    for corner in CORNERS:
        rows = reports[corner][1]
        for group in offsets:
            found = [row for row in rows if row["measure"] == "offset" and
                     row["clock"] == group["clock"] and row["group"] == group["group"]]
            if len(found) != 1:
                raise TableError(f"skew_{corner}.tsv has {len(found)} offset rows for {group['group']}")
            target = number(found[0]["target_ns"], f"skew_{corner}.tsv {group['group']}")
            if abs(target - number(group["target_ns"], f"{schedule_path} {group['group']}")) > 1e-6:
                raise TableError(f"skew_{corner}.tsv was measured against a target of {target} ns "
                                 f"for {group['group']}, the schedule now says {group['target_ns']} ns")
            achieved[(corner, group["clock"], group["group"])] = number(
                found[0]["value_ns"], f"skew_{corner}.tsv {group['group']}")
        for clock in references:
            if not any(row["clock"] == clock and row["measure"] == "insertion" for row in rows):
                raise TableError(f"skew_{corner}.tsv has no insertion delay for {clock}")
    return offsets, achieved, reports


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


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76)


def find(rows, clock, measure, group=None):
    found = [row for row in rows if row["clock"] == clock and row["measure"] == measure and
             (group is None or row["group"] == group)]
    if len(found) != 1:
        raise TableError(f"{len(found)} {measure} rows for {clock} {group or ''}")
    return found[0]


def schedule_section(offsets, achieved, reports):
    metadata = reports["slow"][0]
    slow_rows = reports["slow"][1]
    rows = []
    for group in offsets:
        verdicts = [find(slow_rows, group["clock"], "offset_error", group["group"])["result"]]
        for corner in CORNERS:
            verdicts.append(find(reports[corner][1], group["clock"], "offset", group["group"])["result"])
        rows.append([
            group["group"],
            group["clock"],
            f"{number(group['target_ns'], group['group']):+.2f}",
            f"{achieved[('slow', group['clock'], group['group'])]:+.3f}",
            f"{achieved[('fast', group['clock'], group['group'])]:+.3f}",
            "met" if all(verdict == "pass" for verdict in verdicts) else "missed",
            group["reason"],
        ])
    tolerance = find(slow_rows, offsets[0]["clock"], "offset_error", offsets[0]["group"])["limit_ns"]
    bound = find(slow_rows, offsets[0]["clock"], "offset", offsets[0]["group"])["limit_ns"]
    text = f"""
        The clock tree clocks the macro groups below early or late against the
        other registers of their domain, which form its nominal group. An offset
        is the mean clock arrival of a group less the mean arrival of the nominal
        group. A target is met when the offset lies within {tolerance} ns of it at
        the slow corner, where the offsets serve setup, and within {bound} ns of
        nominal at both corners. The offsets were measured on
        {Path(metadata['database']).name}, with parasitics {metadata['parasitics']}.
    """
    header = ["Group", "Domain", "Target (ns)", "Slow (ns)", "Fast (ns)", "Result", "Reason"]
    return paragraph(text) + "\n\n" + rst_table(header, rows)


def figures_section(reports):
    clocks = []
    for row in reports["slow"][1]:
        if row["clock"] not in clocks:
            clocks.append(row["clock"])
    rows = []
    for clock in clocks:
        for measure in ("insertion", "unintended_skew", "port_registers"):
            cells = [clock, LABELS[measure]]
            for corner in CORNERS:
                row = find(reports[corner][1], clock, measure)
                cells.append(f"{row['value_ns']} {row['result']}")
            cells.insert(2, row["limit_ns"])
            rows.append(cells)
    text = "The figures of each domain at both corners are given below with their limits."
    return text + "\n\n" + rst_table(["Domain", "Figure", "Limit (ns)", "Slow (ns)", "Fast (ns)"], rows)


def misses_section(reports):
    rows = []
    for corner in CORNERS:
        for row in reports[corner][1]:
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
    parser.add_argument("--doc", type=Path, default=Path("doc/skew_schedule.rst"))
    parser.add_argument("--runs", type=Path, default=Path("runs/skew_schedule.rst"))
    arguments = parser.parse_args()

    try:
        offsets, achieved, reports = load(arguments.schedule, arguments.reports)
        header = (f".. Generated by scripts/skew_table.py from {arguments.schedule} and the skew "
                  "reports of both corners. Do not edit.")

        doc = "\n\n".join([
            header,
            title("Winkle-TM Skew Schedule", "=", over=True),
            title("1 Offsets", "="),
            schedule_section(offsets, achieved, reports),
        ]) + "\n"

        runs = "\n\n".join([
            header,
            title("Winkle-TM Skew Measurement", "=", over=True),
            title("1 Offsets", "="),
            schedule_section(offsets, achieved, reports),
            title("2 Domains", "="),
            figures_section(reports),
            title("3 Misses", "="),
            misses_section(reports),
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

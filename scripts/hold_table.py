#!/usr/bin/env python3
# ============================================================================
# hold_table.py  Hold-buffer report from the hold-buffer list
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

HOLD_COLUMNS = ["name", "master", "area_um2", "stage", "cause", "side", "macro", "clock"]
BUDGET_PCT = 8.0

STAGE_LABELS = {
    "cts": "Clock tree",
    "global_route": "Global route",
    "routed": "Detailed route and fill",
    "eco": "ECO",
}

CLASS_LABELS = [
    ("logic", "Logic, registers, ties and repair buffers", True),
    ("clock", "Clock tree: buffers, delay cells, clock gates, dummy loads", True),
    ("hold", "Hold buffers", True),
    ("antenna", "Antenna diodes", True),
    ("spare_buffer", "Spare buffers and delay cells (spare groups)", False),
    ("spare", "Other spare cells: flip-flops, gates, diodes, ties", False),
    ("fill", "Fill and decap cells", False),
    ("tap", "Tap and end cells (the kit has none)", False),
    ("macro", "SRAM macros", False),
]


class TableError(Exception):
    pass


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


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_list(path):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    database = None
    stages = None
    classes = {}
    rows = []
    header = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if not line.strip():
            continue
        fields = line.split("\t")
        if line.startswith("# database\t") and len(fields) == 2:
            database = fields[1]
        elif line.startswith("# stages\t") and len(fields) == 2:
            stages = fields[1].split()
        elif line.startswith("# area\t") and len(fields) == 4:
            classes[fields[1]] = (int(fields[2]), number(fields[3], where))
        elif line.startswith("#"):
            raise TableError(f"{where}: cannot read '{line}'")
        elif header is None:
            header = fields
            if header != HOLD_COLUMNS:
                raise TableError(f"{where}: header is {header}, expected {HOLD_COLUMNS}")
        elif len(fields) != len(HOLD_COLUMNS):
            raise TableError(f"{where}: {len(fields)} fields, expected {len(HOLD_COLUMNS)}")
        else:
            row = dict(zip(HOLD_COLUMNS, fields))
            row["area"] = number(row["area_um2"], where)
            rows.append(row)
    if database is None or stages is None or header is None:
        raise TableError(f"{path} lacks its database, its stages or its header")
    missing = [name for name, _, _ in CLASS_LABELS if name not in classes]
    if missing:
        raise TableError(f"{path} gives no area for {', '.join(missing)}")
    for row in rows:
        if row["stage"] not in stages:
            raise TableError(f"{path}: {row['name']} is put in stage '{row['stage']}', not one of {stages}")
        if row["cause"] not in ("functional", "macro", "scan"):
            raise TableError(f"{path}: {row['name']} has the unknown cause '{row['cause']}'")
    if len(rows) != classes["hold"][0]:
        raise TableError(f"{path} lists {len(rows)} hold buffers and counts {classes['hold'][0]}")
    return database, stages, classes, rows


# The repair of a stage is the first repair_timing command for hold in its
# log or script.
def repair_command(stage, path):
    if not path.is_file():
        raise TableError(f"the repair source of stage {stage}, {path}, does not exist")
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if re.match(r"^repair_timing\s", line) and "hold" in line:
            return " ".join(word for word in line.split() if word != "-verbose")
    raise TableError(f"{path} holds no repair_timing command for hold")


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def stage_section(stages, rows, repairs, databases):
    table = []
    for stage in stages:
        members = [row for row in rows if row["stage"] == stage]
        if stage in repairs:
            repair = f"``{repairs[stage]}``"
        elif members:
            raise TableError(f"stage {stage} holds {len(members)} hold buffers and no repair is named for it")
        else:
            repair = "none"
        table.append([STAGE_LABELS.get(stage, stage), databases.get(stage, "after the last stage"),
                      str(len(members)), f"{sum(row['area'] for row in members):,.0f}", repair])
    text = f"""
        repair_timing names every buffer that it inserts for hold hold<N>, in every
        stage, and numbers on from the highest such name in the database. A hold
        buffer is therefore an instance named hold<N>. It is put down to the first of
        the stage databases below that holds it, and to the last stage when none does,
        since that stage repairs the routed database with its own repair_timing.
        Every hold buffer of this layout is a {', '.join(sorted({row['master'] for row in rows}))}.
        The table below gives the buffers that each stage put in and the repair that
        inserted them.
    """
    header = ["Stage", "Database", "Buffers", "Area (um2)", "Repair"]
    return paragraph(text) + "\n\n" + rst_table(header, table)


def area_section(classes, rows):
    counted = sum(classes[name][1] for name, _, included in CLASS_LABELS if included)
    hold_area = classes["hold"][1]
    table = []
    for name, label, included in CLASS_LABELS:
        count, area = classes[name]
        table.append([label, f"{count:,}", f"{area:,.0f}", "yes" if included else "no"])
    share = 100.0 * hold_area / counted
    verdict = "within" if share < BUDGET_PCT else "over"
    text = """
        The hold-buffer share is the area of the hold buffers divided by the
        standard-cell area. That area holds every placed cell of the layout, the hold
        buffers and the clock tree included, and leaves out fill and decap cells, tap
        and end cells, the macros and the spare groups. The spare groups' buffers and
        delay cells are listed apart from the hold buffers and are not judged against
        the budget. The table below gives the area of each class of cell and whether
        it is counted.
    """
    tail = f"""
        The {len(rows):,} hold buffers take {hold_area:,.0f} um2 of {counted:,.0f} um2
        of standard cells, {share:.2f}%, which is {verdict} the specification's budget of
        under {BUDGET_PCT:.0f}%.
    """
    header = ["Cells", "Count", "Area (um2)", "Counted"]
    return paragraph(text) + "\n\n" + rst_table(header, table) + "\n\n" + paragraph(tail), counted


def cause_section(rows, counted):
    groups = [
        ("Functional paths", lambda row: row["stage"] != "eco" and row["cause"] == "functional"),
        ("Macro inputs (offset boundaries)", lambda row: row["stage"] != "eco" and row["cause"] == "macro"
         and row["side"] == "input"),
        ("Macro reads (offset boundaries)", lambda row: row["stage"] != "eco" and row["cause"] == "macro"
         and row["side"] == "read"),
        ("Scan shift", lambda row: row["stage"] != "eco" and row["cause"] == "scan"),
        ("ECO stage", lambda row: row["stage"] == "eco"),
    ]
    table = []
    for label, test in groups:
        members = [row for row in rows if test(row)]
        area = sum(row["area"] for row in members)
        table.append([label, f"{len(members):,}", f"{area:,.0f}", f"{100.0 * area / counted:.2f}"])
    text = """
        A hold buffer is put down to the checks that its delay serves, found from the
        pins that its output reaches and the registers that launch its input. One that
        reaches an input of a macro, or is launched by a macro, serves a boundary of a
        skew group. At a macro input the delay is asked for by the macro's own hold
        time, and an early macro clock lengthens these paths, so it reduces the need.
        One that reaches only scan data pins serves scan shift, and one that reaches
        any other register or port input serves a functional path. The table below
        gives the area of each cause as a share of the standard-cell area. The ECO
        stage has a row of its own.
    """
    eco = [row for row in rows if row["stage"] == "eco"]
    parts = []
    for cause, label in (("functional", "functional paths"), ("macro", "macro boundaries"),
                         ("scan", "scan data paths")):
        count = sum(1 for row in eco if row["cause"] == cause)
        if count:
            parts.append((count, label))
    if not eco:
        tail = "The ECO stage put in no hold buffer."
    elif len(parts) == 1:
        tail = f"All {len(eco)} hold buffers of the ECO stage lie on {parts[0][1]}."
    else:
        listed = [f"{parts[0][0]} lie on {parts[0][1]}"] + [f"{count} on {label}" for count, label in parts[1:]]
        tail = (f"Of the {len(eco)} hold buffers of the ECO stage, {', '.join(listed[:-1])} "
                f"and {listed[-1]}.")
    macros = {}
    for row in rows:
        if row["cause"] == "macro":
            key = (row["macro"], row["side"])
            macros[key] = macros.get(key, 0) + 1
    macro_rows = [[f"``{macro}``", side, str(count)] for (macro, side), count in sorted(macros.items())]
    macro_text = "The macro boundary buffers of every stage are given below by macro."
    return (paragraph(text) + "\n\n" + rst_table(["Cause", "Buffers", "Area (um2)", "Share (%)"], table) +
            "\n\n" + paragraph(tail) + "\n\n" + macro_text + "\n\n" +
            rst_table(["Macro", "Side", "Buffers"], macro_rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", type=Path, default=Path("build/reports/hold_buffers.tsv"))
    parser.add_argument("--stage", action="append", default=[],
                        help="STAGE=DATABASE, as given to hold_buffers.tcl")
    parser.add_argument("--repair", action="append", default=[],
                        help="STAGE=FILE, the log or script holding the stage's hold repair")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--doc", type=Path, default=Path("doc/hold_buffers.rst"))
    arguments = parser.parse_args()

    try:
        if not arguments.commit.strip():
            raise TableError("no commit given")
        database, stages, classes, rows = read_list(arguments.buffers)
        databases = {}
        for entry in arguments.stage:
            stage, _, path = entry.partition("=")
            if not path:
                raise TableError(f"--stage '{entry}' is not STAGE=DATABASE")
            databases[stage] = "/".join(Path(path).parts[-2:])
        repairs = {}
        for entry in arguments.repair:
            stage, _, path = entry.partition("=")
            if not path:
                raise TableError(f"--repair '{entry}' is not STAGE=FILE")
            repairs[stage] = repair_command(stage, Path(path))

        layout = f"run {arguments.run}, commit {arguments.commit}" if arguments.run else \
            f"commit {arguments.commit}"
        design = f"""
            Hold buffers are the delay cells that timing repair puts on paths that are
            too short for the hold check. The early macro clocks of the skew schedule,
            the hold time of the SRAM macros and the scan chains all create such paths.
            The figures below were measured on the routed layout of {layout}
            ({Path(database).name}).
        """
        area_text, counted = area_section(classes, rows)
        doc = "\n\n".join([
            ".. Generated by scripts/hold_table.py from the hold-buffer list of "
            "scripts/hold_buffers.tcl. Do not edit.",
            title("Winkle-TM Hold Buffers", "=", over=True),
            paragraph(design),
            title("1 Identification", "="),
            stage_section(stages, rows, repairs, databases),
            title("2 Share of the standard-cell area", "="),
            area_text,
            title("3 Causes", "="),
            cause_section(rows, counted),
        ]) + "\n"
    except TableError as error:
        print(f"ERROR hold_table: {error}", file=sys.stderr)
        return 2

    arguments.doc.parent.mkdir(parents=True, exist_ok=True)
    arguments.doc.write_text(doc)
    print(f"hold_table: wrote {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

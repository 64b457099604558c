#!/usr/bin/env python3
# ============================================================================
# spef_match.py  Extraction records by database checksum
# ============================================================================

# A record FILE.database holds one line, the sha256 and the path of the
# database that FILE was made from, as sha256sum prints them.

import argparse
import hashlib
import json
import sys
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def database_sum(path):
    if not path.is_file():
        print(f"ERROR spef_match: the database {path} does not exist")
        sys.exit(2)
    return checksum(path)


def counted(count):
    return f"{count} file" if count == 1 else f"{count} files"


def record(arguments):
    total = database_sum(arguments.database)
    for path in arguments.files:
        if not path.is_file():
            print(f"ERROR spef_match: {path} does not exist")
            return 2
        Path(f"{path}.database").write_text(f"{total}  {arguments.database}\n")
    print(f"spef_match: {counted(len(arguments.files))} recorded as made from {arguments.database}")
    return 0


def recorded_sum(path):
    record_path = Path(f"{path}.database")
    if not path.is_file():
        return None, f"{path} does not exist"
    if not record_path.is_file():
        return None, f"{path} has no record of its database ({record_path})"
    fields = record_path.read_text().split(maxsplit=1)
    if len(fields) != 2 or len(fields[0]) != 64:
        return None, f"cannot read the record {record_path}"
    return fields[0], None


def check(arguments):
    total = database_sum(arguments.database)
    misses = 0
    for path in arguments.files:
        found, problem = recorded_sum(path)
        if problem is None and found != total:
            problem = f"{path} was extracted from {found}, not from {arguments.database} ({total})"
        if problem is not None:
            print(f"MISS  {problem}")
            misses += 1
    if misses:
        return 1
    print(f"spef_match: {counted(len(arguments.files))} made from {arguments.database}")
    return 0


# Sign-off records the sha256 of every file it read. Its SPEF files were
# extracted from the one database among them.
def check_signoff(arguments):
    total = database_sum(arguments.database)
    report = arguments.signoff / "report.json"
    parasitics = arguments.signoff / "parasitics"
    try:
        inputs = json.loads(report.read_text())["inputs"]
        found = [value for name, value in inputs.items() if name.endswith(".odb")]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"MISS  {report} gives no inputs ({error})")
        return 1
    if len(found) != 1:
        print(f"MISS  {report} names {len(found)} databases, not one")
        return 1
    if found[0] != total:
        print(f"MISS  {parasitics} was extracted from {found[0]}, not from {arguments.database} ({total})")
        return 1
    print(f"spef_match: {parasitics} was extracted from {arguments.database}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("record", help="write FILE.database for each file")
    command.add_argument("--database", required=True, type=Path)
    command.add_argument("files", nargs="+", type=Path)
    command.set_defaults(run=record)

    command = commands.add_parser("check", help="compare each FILE.database with the database")
    command.add_argument("--database", required=True, type=Path)
    command.add_argument("files", nargs="+", type=Path)
    command.set_defaults(run=check)

    command = commands.add_parser("check-signoff", help="compare a sign-off run's database with the database")
    command.add_argument("--signoff", required=True, type=Path)
    command.add_argument("--database", required=True, type=Path)
    command.set_defaults(run=check_signoff)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())

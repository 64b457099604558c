#!/usr/bin/env python3
# ============================================================================
# text_copy.py  Shared part of the bad cases that copy a text file with one
#               edit
# ============================================================================

# A case names itself and gives an edit, a function from the source's text
# to the copy's text that raises CaseError when the source does not hold
# what it edits. The case is then called with the source and the output,
# which may be the same file.

import argparse
import sys
from pathlib import Path


class CaseError(Exception):
    """The source does not hold the text that the case edits."""


def run(name, edit, done):
    parser = argparse.ArgumentParser(prog=name)
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    try:
        text = edit(arguments.source.read_text())
    except CaseError as error:
        sys.exit(f"{name}: {arguments.source} {error}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"{name}: {arguments.output} {done}")

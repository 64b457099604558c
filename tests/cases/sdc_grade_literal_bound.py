#!/usr/bin/env python3
# ============================================================================
# sdc_grade_literal_bound.py  Constraints with one bound left at 115 MHz
# ============================================================================

# The copy bounds the raw resets by the literal 8.695 ns instead of the
# grade's core period, so make sdc-grade must miss it at 130 MHz.

from text_copy import CaseError, run

BOUND = "set_max_delay $core_period -ignore_clock_latency -from $raw_resets\n"
LITERAL = "set_max_delay 8.695 -ignore_clock_latency -from $raw_resets\n"


def edit(text):
    if text.count(BOUND) != 1:
        raise CaseError("does not bound the raw resets by $core_period once")
    return text.replace(BOUND, LITERAL)


if __name__ == "__main__":
    run("sdc_grade_literal_bound", edit, "bounds the raw resets by 8.695 ns")

#!/usr/bin/env python3
# ============================================================================
# full_buffer_late_release.py  Copy of the bench whose full_buffer race
#                              releases the read-out only after the probe
# ============================================================================

# In the copy, each point of the full_buffer run's race offers its probe
# while egress is still frozen and releases the read-out after it, so no
# probe meets the freeing of the last segments: every probe is a sure drop
# and none has free acceptance. The run must then stop on its check that
# both outcomes occurred. Input and output may be the same file.

from text_copy import CaseError, run

RACE = ("    thaw();\n"
        "    idle_core(delay);\n"
        "    send(probe, 1'b0, verdict);\n")
LATE = ("    idle_core(delay);\n"
        "    send(probe, 1'b0, verdict);\n"
        "    thaw();\n")


def edit(text):
    if text.count(RACE) != 1:
        raise CaseError("does not hold the release of the full_buffer race once")
    return text.replace(RACE, LATE)


if __name__ == "__main__":
    run("full_buffer_late_release", edit, "releases the read-out after each probe")

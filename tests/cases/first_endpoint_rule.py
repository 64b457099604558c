#!/usr/bin/env python3
# ============================================================================
# first_endpoint_rule.py  Copy of the shift constraints or the ECO stage
#                         script with the old chain-flop rule
# ============================================================================

# The copy takes a scan input's first fan-out endpoint as its chain flop,
# whether or not it has a clock pin, which was the rule before antenna
# diodes were allowed for. The chain-flop checks must then fail on a layout
# with a diode ahead of the flop. Input and output may be the same file.

from text_copy import CaseError, run

# The rule as constraints/shift.sdc and flow/eco.tcl write it, and the old one
RULES = [
    ('    if {[llength [get_pins -of_objects $cell -filter "name == CLK"]]} {\n', "    if {1} {\n"),
    ("    if {[llength $clock_pin]} {\n      break\n    }\n", "    break\n"),
]


def edit(text):
    found = [(rule, old_rule) for rule, old_rule in RULES if text.count(rule) == 1]
    if len(found) != 1 or any(text.count(rule) > 1 for rule, _ in RULES):
        raise CaseError("does not hold the chain-flop rule once")
    rule, old_rule = found[0]
    return text.replace(rule, old_rule)


if __name__ == "__main__":
    run("first_endpoint_rule", edit, "takes the first endpoint as the chain flop")

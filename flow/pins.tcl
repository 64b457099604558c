# ============================================================================
# pins.tcl  Pins of release 1.3.1
# ============================================================================

# From release 1.4 on, every signal pin stays where release 1.3.1 has it, so
# that the LEF's outline and pins do not change for the chip. Each pin is
# placed by place_pin at its release 1.3.1 place (pins_release_1_3_1.tcl,
# made from that release's LEF by scripts/lef_pins.py), which fixes it, and
# the pin placer that runs after this hook then has no pin left to move.
#
# Release 1.3.1's places came from pin regions by interface and edge (this
# file up to commit 1c4bedf): the switch on the west edge, the framer on the
# east edge below the keep-out, APB, profile, clocks and resets on the
# south edge with clk_core at the centre, and scan on the north edge west of
# the list macros. With those regions left in place as well, the pin placer
# stops on an assertion once every pin is already placed, so only the
# places are given here.
source [file join [file dirname [info script]] pins_release_1_3_1.tcl]

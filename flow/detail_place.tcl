# ============================================================================
# detail_place.tcl  Settings of the detailed placement step
# ============================================================================

source [file join [file dirname [info script]] place.tcl]

# The flow's detailed placement step ends with optimize_mirroring, which
# flips cells about their axes to shorten wires. On the tool as installed
# its result follows the process environment: the same resized database
# gave 3,218 or 3,219 mirrored cells, as MX or R180, when only an
# environment variable that no tool reads changed in length, and the
# Liberty views of the two results differ near the framer ports by more
# than sign-off's rebuild check allows (tests/probes/placement_env.sh,
# runs 25 to 27). Without it, the step gave the same bytes under every
# environment tried. It gained 0.035% of wire length (2,767,240.5 um to
# 2,766,278.3 um on run 23's placement), so it is left out, and a rebuild
# on any machine or path places every cell alike. The message below is
# what the probe looks for in the step's log.
proc ::optimize_mirroring {args} {
  puts "detail_place.tcl: optimize_mirroring left out, no cell mirrored"
}

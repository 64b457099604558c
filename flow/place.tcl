# ============================================================================
# place.tcl  Placement settings shared by every placement step
# ============================================================================

source [file join [file dirname [info script]] macro_latency.sdc]

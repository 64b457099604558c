# ============================================================================
# layer_rc.tcl  Wire parasitics for estimates, fitted to extraction
# ============================================================================

# Fitted by scripts/fit_layer_rc.py to the typical-corner SPEF of run 07's
# sign-off (8,548 routed nets of 100 um or more, least squares on the
# routed length and via count per layer). Metal2 to Metal5 read 0.44 ohm/um
# and each via 20 ohm, as the kit's rules and LEF give, where the
# platform's figures had up to 2.5 ohm/um and 2 ohm a via. Vias outweigh
# the wire on most nets, so the per-micron figures for placement include
# them. Metal1 carries no routes and takes the kit's resistance with
# Metal2's capacitance. Sign-off times the slow corner at 1.12 times the
# extracted capacitance and the fast corner at 0.88 times, and so do the
# estimates.
if {![llength [sta::scenes]]} {
  utl::error FLW 991 "No corners are defined, so no wire parasitics can be set."
}
foreach corner [sta::scenes] {
  set scale [expr {$corner eq "slow" ? 1.12 : $corner eq "fast" ? 0.88 : 1.0}]
  foreach {layer ohms farads} {
    Metal1 6.875E-04 1.445E-04
    Metal2 4.400E-04 1.445E-04
    Metal3 4.400E-04 1.665E-04
    Metal4 4.400E-04 1.516E-04
    Metal5 4.400E-04 1.819E-04
  } {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
  }
  set_wire_rc -signal -resistance 1.013E-03 -capacitance [expr {1.660E-04 * $scale}] -corner $corner
  set_wire_rc -clock  -resistance 1.715E-03 -capacitance [expr {1.556E-04 * $scale}] -corner $corner

  set_layer_rc -via Via1    -resistance 20.0E-3 -corner $corner
  set_layer_rc -via Via2    -resistance 20.0E-3 -corner $corner
  set_layer_rc -via Via3    -resistance 20.0E-3 -corner $corner
  set_layer_rc -via Via4    -resistance 20.0E-3 -corner $corner
  set_layer_rc -via TopVia1 -resistance 4.0E-3  -corner $corner
  set_layer_rc -via TopVia2 -resistance 2.2E-3  -corner $corner
}

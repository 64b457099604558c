# ============================================================================
# scan_connect.tcl  Scan enable and placeholder scan data on every flop
# ============================================================================

set block      [ord::get_db_block]
set scan_en    [$block findNet scan_en]
set scan_flops 0

# Each flop shifts its own output until the chains are stitched after
# placement, so no scan data pin is left open or tied.
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set data   [$inst findITerm SCD]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en
  }
  if {[$data getNet] eq "NULL"} {
    $data connect [[$inst findITerm Q] getNet]
  }
  incr scan_flops
}

utl::info FLW 901 "Scan enable and data tied on $scan_flops flops."

# The revision field's ties are dont_touch from here on, so that dead-logic
# removal, tie fanout repair and tie sharing leave both ties of every bit
# in place, the unused one included.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match *u_metal_revision* [$inst getName]] &&
      [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  utl::error FLW 902 "Revision field: $revision_ties tie cells found, 16 expected."
}
utl::info FLW 903 "Revision field: 16 tie cells kept and made dont_touch."

# Netlist for sign-off, with the scan pins as the later stages see them
write_verilog $::env(RESULTS_DIR)/1_synth.v

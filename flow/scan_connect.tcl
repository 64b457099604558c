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

# Netlist for sign-off, with the scan pins as the later stages see them
write_verilog $::env(RESULTS_DIR)/1_synth.v

# ============================================================================
# macro_in_keepout.tcl  Damaged copy of a placed block for the floorplan check
# ============================================================================

# Moves buf_ram0 into the north-east keep-out of a copy, so that the
# floorplan check must reject it.
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])buf_ram0[./]sram$} [$inst getName]]} {
    set macro [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - [$macro getWidth]}] [expr {[$core yMax] - [$macro getHeight]}]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(BAD_ODB)

# ============================================================================
# moved_cell.tcl  Database copy with one hold buffer moved
# ============================================================================

# The first hold buffer moves one site east, as a late repair would leave
# the layout after its extraction. Every SPEF of the original layout, and
# the sign-off run on it, must then be refused for this copy.
read_db $::env(SPEF_ODB)

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "$::env(SPEF_ODB) holds no hold buffer"
}

set site [[lindex [$block getRows] 0] getSite]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [$site getWidth]}] $y

puts "moved_cell: [$moved getName] moved by [$site getWidth] database units"
write_db $::env(BAD_ODB)

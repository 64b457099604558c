# ============================================================================
# keepout_shape.tcl  Database copy with a cell and a wire in the keep-out
# ============================================================================

# A buffer is placed at the centre of the process monitor keep-out and a new
# net gets a Metal2 wire across it. The keep-out query must report both and
# fail on them.
read_db $::env(KEEPOUT_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage to damage"
}
set centre_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set centre_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

# Cell
set master [[ord::get_db] findMaster sg13g2_buf_1]
set cell   [odb::dbInst_create $block $master keepout_intruder_cell]
$cell setLocation $centre_x $centre_y
$cell setPlacementStatus PLACED

# Metal2 wire
# Metal2 is vertical in the kit, so the wire runs north to south through
# the centre at the layer's default width.
set net     [odb::dbNet_create $block keepout_intruder_net]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $centre_x [expr {[$keepout yMin] + 1000}]
$encoder addPoint $centre_x [expr {[$keepout yMax] - 1000}]
$encoder end

puts "keepout_shape: [$cell getName] and a Metal2 wire on [$net getName] at x [expr {$centre_x / 1000.0}] um"
write_db $::env(BAD_ODB)

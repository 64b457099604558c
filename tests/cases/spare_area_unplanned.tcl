# ============================================================================
# spare_area_unplanned.tcl  Placed database copy without the planned spare area
# ============================================================================
# The floorplan's record of the planned spare area is deleted, as in a
# floorplan that measured the utilization before the spares existed. The
# copy is written to BAD_ODB.
#   CHECK_ODB=<database> BAD_ODB=<copy> openroad -no_init -exit tests/cases/spare_area_unplanned.tcl
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set property [odb::dbDoubleProperty_find $block wtm_spare_area]
if {$property eq "NULL"} {
  error "the database has no planned spare area to delete"
}
odb::dbProperty_destroy $property
puts "spare_area_unplanned: the planned spare area deleted"
write_db $::env(BAD_ODB)

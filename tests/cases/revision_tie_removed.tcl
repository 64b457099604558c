# ============================================================================
# revision_tie_removed.tcl  Database copy without the unused tie of bit 1
# ============================================================================
# Bit 1 of the revision reads 0 from its tie-low. Its tie-high, which a
# metal-only change would join, is removed, as dead-logic removal would
# remove a tie that drives nothing. The copy is written to BAD_ODB.
#   SPARE_ODB=<database> BAD_ODB=<copy> openroad -no_init -exit tests/cases/revision_tie_removed.tcl
read_db $::env(SPARE_ODB)

set block [ord::get_db_block]
set inst  [$block findInst "u_registers.u_metal_revision.rev_bit\\\[1\\\].tie_hi"]
if {$inst eq "NULL"} {
  error "no tie-high for revision bit 1"
}
set net [[$inst findITerm L_HI] getNet]
if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
  error "the tie-high of revision bit 1 drives a load; it is not the unused tie"
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
if {$net ne "NULL"} {
  odb::dbNet_destroy $net
}
puts "revision_tie_removed: the unused tie-high of bit 1 removed"
write_db $::env(BAD_ODB)

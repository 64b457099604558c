# ============================================================================
# read_abstract.tcl  Hand-off abstract read on the kit's technology
# ============================================================================

# Run from the repository root in a fresh OpenROAD session:
#   HANDOFF_LEF=<abstract> openroad -no_init -exit scripts/handoff/read_abstract.tcl

source [file join [file dirname [info script]] corners.tcl]

set lef [require_file [require_env HANDOFF_LEF]]

read_lef [require_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
read_lef $lef

set master [[ord::get_db] findMaster winkle_tm]
if {$master eq "NULL"} {
  error "$lef defines no macro winkle_tm"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "read_abstract: %s, %.2f by %.2f um, %d pins, blocked on %s" [file tail $lef] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength [$master getMTerms]] [join $layers {, }]]

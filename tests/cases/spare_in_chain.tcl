# ============================================================================
# spare_in_chain.tcl  Database copy with a spare flip-flop stitched into chain 0
# ============================================================================
# The first spare group's flip-flop is put between the first two flip-flops
# of the chain from scan_in[0], as a stitching that took spare_* into its
# selection would put it. The copy is written to BAD_ODB.
#   SPARE_ODB=<database> BAD_ODB=<copy> openroad -no_init -exit tests/cases/spare_in_chain.tcl
read_db $::env(SPARE_ODB)

set block [ord::get_db_block]
proc scan_pin_after {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [scan_pin_after [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set first [scan_pin_after [[$block findBTerm "scan_in\[0\]"] getNet]]
if {$first eq ""} {
  error "no chain starts at scan_in\[0\]"
}
set first_q [[[$first getInst] findITerm Q] getNet]
set second  [scan_pin_after $first_q]
set spare   [$block findInst spare_g00_flop]
if {$second eq "" || $spare eq "NULL"} {
  error "no second flip-flop on chain 0 or no spare_g00_flop"
}
set spare_scd [$spare findITerm SCD]
if {[$spare_scd getNet] ne "NULL"} {
  [$spare_scd getNet] setDoNotTouch 0
}
$spare_scd disconnect
$spare_scd connect $first_q
set spare_q [$spare findITerm Q]
if {[$spare_q getNet] eq "NULL"} {
  $spare_q connect [odb::dbNet_create $block spare_g00_flop_scan]
}
$second disconnect
$second connect [$spare_q getNet]
puts "spare_in_chain: spare_g00_flop stitched after [[$first getInst] getName]"
write_db $::env(BAD_ODB)

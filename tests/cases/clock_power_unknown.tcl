# ============================================================================
# clock_power_unknown.tcl  Database copy with an AND gate in a clock net
# ============================================================================

# The first register below the first clock gate takes its clock through a
# new sg13g2_and2_1 with both inputs on the gated clock. The power
# breakdown knows no such clock-network cell and must refuse the copy.
read_db $::env(POWER_ODB)

set block    [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set register [$iterm getInst]
      break
    }
  }
  if {$register ne ""} {
    break
  }
}
if {$register eq ""} {
  error "$::env(POWER_ODB) holds no register below a clock gate"
}

set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] planted_clock_and]
set net      [odb::dbNet_create $block planted_clock_and_net]
$net setSigType CLOCK
[$and_gate findITerm A] connect $gated
[$and_gate findITerm B] connect $gated
[$and_gate findITerm X] connect $net
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $net
$and_gate setLocation {*}[$register getLocation]
$and_gate setPlacementStatus PLACED

puts "clock_power_unknown: planted_clock_and drives the clock of [$register getName] from [$gated getName]"
write_db $::env(BAD_ODB)

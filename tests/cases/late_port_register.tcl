# ============================================================================
# late_port_register.tcl  Database copy with one port register clocked late
# ============================================================================

# Two delay cells are put in front of the clock pin of the flop that drives
# apb_pready, about 1 ns at the slow corner. The skew script must then
# find the port register outside its window and the pclk domain's
# unintended skew over its limit.
read_db $::env(SKEW_ODB)

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "nothing drives [$net getName]"
}

# Port buffers are passed on the way to the flop.
set output [driver [[$block findBTerm apb_pready] getNet]]
while {[[$output getInst] findITerm CLK] eq "NULL"} {
  set output [driver [[[$output getInst] findITerm A] getNet]]
}
set flop  [$output getInst]
set pin   [$flop findITerm CLK]
set net   [$pin getNet]
$pin disconnect

# The leaf clock net is left unrouted, so that extraction gives it no
# parasitics rather than a tree with a pin that its wires no longer reach.
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}

foreach index {0 1} {
  set cell [odb::dbInst_create $block $delay late_clock_$index]
  $cell setLocation {*}[$flop getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net

puts "late_port_register: two delay cells before [$flop getName]/CLK"
write_db $::env(BAD_ODB)

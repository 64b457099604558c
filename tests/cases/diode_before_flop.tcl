# ============================================================================
# diode_before_flop.tcl  Copy of a block with an antenna diode ahead of a
#                        scan input's chain flop
# ============================================================================

# Run from the repository root:
#   CHAIN_ODB=<placed or routed .odb> BAD_ODB=<copy> CHAIN_PORT=<scan input> \
#   openroad -no_init -exit tests/cases/diode_before_flop.tcl
# Adds an sg13g2_antennanp on the scan input's net, as antenna repair does,
# then makes the chain flop a new instance of the same cell in the same
# place with the same connections and name. The timer lists endpoints in
# the order their instances were made, so the diode becomes the first
# endpoint of the port's fan-out, ahead of the flop. The copy is written
# only if that order is reached.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(CHAIN_ODB)

set block [ord::get_db_block]
set port  $::env(CHAIN_PORT)
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "diode_before_flop: $port is not a connected port of [$block getName]"
}
set net [$bterm getNet]

proc endpoints {port} {
  return [get_fanout -from [get_ports $port] -endpoints_only -flat]
}

proc has_clock_pin {pin} {
  return [llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]]
}

# The chain flop before the change
set flop ""
foreach end [endpoints $port] {
  if {[has_clock_pin $end]} {
    set flop [sta::sta_to_db_inst [get_cells -of_objects $end]]
    break
  }
}
if {$flop eq ""} {
  error "diode_before_flop: no endpoint of $port has a clock pin"
}
set flop_name [$flop getName]

# Diode on the port's net
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] chain_test_diode]
[$diode findITerm A] connect $net
$diode setLocation {*}[$flop getLocation]
$diode setPlacementStatus PLACED

# The flop made again after the diode
set copy [odb::dbInst_create $block [$flop getMaster] ${flop_name}_chain_test]
$copy setOrient [$flop getOrient]
$copy setLocation {*}[$flop getLocation]
set connections 0
foreach iterm [$flop getITerms] {
  set pin_net [$iterm getNet]
  if {$pin_net eq "NULL"} {
    continue
  }
  set mterm [[$iterm getMTerm] getName]
  $iterm disconnect
  [$copy findITerm $mterm] connect $pin_net
  incr connections
}
set status [$flop getPlacementStatus]
odb::dbInst_destroy $flop
$copy rename $flop_name
$copy setPlacementStatus $status

# The first endpoint must now be the diode, and the flop must still be there
set ends [endpoints $port]
set first [lindex $ends 0]
if {$first eq "" || [has_clock_pin $first]} {
  error "diode_before_flop: the first endpoint of $port is [get_full_name $first], not the diode"
}
set flop_found 0
foreach end $ends {
  if {[has_clock_pin $end] && [sta::sta_to_db_inst [get_cells -of_objects $end]] eq $copy} {
    set flop_found 1
  }
}
if {!$flop_found} {
  error "diode_before_flop: $flop_name is no longer an endpoint of $port"
}
puts "diode_before_flop: $port reaches [join [lmap end $ends {get_full_name $end}] {, }] ($connections pins of $flop_name moved)"
write_db $::env(BAD_ODB)

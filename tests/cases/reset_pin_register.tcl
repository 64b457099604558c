# ============================================================================
# reset_pin_register.tcl  Database copy with one macro address flop reset
# ============================================================================

# The flop behind A_ADDR[0] of buf_ram0 gets its RESET_B moved from the tie
# to the reset net of another egress flop. The pin rule check must then
# find the pin driven by a flop with reset.
read_db $::env(PINRULE_ODB)

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "nothing drives [$net getName]"
}

proc tied {net} {
  return [expr {[[[[driver $net] getInst] getMaster] getName] eq "sg13g2_tiehi"}]
}

# Hold and repair buffers are passed on the way to the flop.
set macro  [$block findInst u_egress.u_buffer.buf_ram0.sram]
set output [driver [[$macro findITerm {A_ADDR[0]}] getNet]]
while {[[$output getInst] findITerm CLK] eq "NULL"} {
  set output [driver [[[$output getInst] findITerm A] getNet]]
}
set flop [$output getInst]
set pin  [$flop findITerm RESET_B]
if {$pin eq "NULL" || ![tied [$pin getNet]]} {
  error "[$flop getName] has no tied RESET_B to move"
}

set reset NULL
foreach inst [$block getInsts] {
  set other [$inst findITerm RESET_B]
  if {$other ne "NULL" && [string match u_egress.* [$inst getName]] && ![tied [$other getNet]]} {
    set reset [$other getNet]
    break
  }
}
if {$reset eq "NULL"} {
  error "no egress flop has a reset net"
}

$pin disconnect
$pin connect $reset

puts "reset_pin_register: [$flop getName]/RESET_B on [$reset getName]"
write_db $::env(BAD_ODB)

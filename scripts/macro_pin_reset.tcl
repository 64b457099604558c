# ============================================================================
# macro_pin_reset.tcl  Macro input pins driven by flops without reset
# ============================================================================

# Run from the repository root:
#   PINRULE_ODB=<routed database> openroad -no_init -exit scripts/macro_pin_reset.tcl
# A broken rule exits with 1, a run that cannot decide with 2.

# ----------------------------------------------------------------------------
# Macros and pin groups
# ----------------------------------------------------------------------------
set macros {
  u_ingress.ctx_ram_lo.sram               RM_IHPSG13_1P_512x64_c2_bm_bist
  u_ingress.ctx_ram_hi.sram               RM_IHPSG13_1P_512x64_c2_bm_bist
  u_egress.u_buffer.buf_ram0.sram         RM_IHPSG13_1P_512x64_c2_bm_bist
  u_egress.u_buffer.buf_ram1.sram         RM_IHPSG13_1P_512x64_c2_bm_bist
  u_egress.u_buffer.buf_ram2.sram         RM_IHPSG13_1P_512x64_c2_bm_bist
  u_egress.u_buffer.buf_ram3.sram         RM_IHPSG13_1P_512x64_c2_bm_bist
  u_egress.u_queue_manager.desc_ram.sram  RM_IHPSG13_2P_256x32_c2_bm_bist
  link_ram.sram                           RM_IHPSG13_2P_256x16_c2_bm_bist
}

set checked_groups {ADDR DIN BM MEN WEN REN}

# The BIST pins are held inactive and the delay pins tied, so the rule
# leaves them out.
set excluded_groups {
  CLK   "clock"
  BIST  "BIST input"
  DLY   "read delay setting"
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# The delay cells are hold buffers put in by the flow and pass the value
# unchanged, so they count as buffers.
set buffer_pattern   {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$}
set inverter_pattern {^sg13g2_inv_[0-9]+$}

set source_names {
  port   "a port"
  macro  "a macro output"
  latch  "a latch"
  logic  "a logic cell"
}

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc only_driver {net} {
  if {$net eq "NULL"} {
    error "an unconnected pin"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] == 0} {
    error "net [$net getName] has no driver"
  }
  if {[llength $drivers] > 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc input_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# Follows a net back through buffers and inverters. The result is a list of
# kind, value or object, and the cell path. Kinds: tie, flop, port, macro,
# latch, logic. Anything else is an error, so that the run cannot pass on a
# net it did not understand.
proc trace {net} {
  set path {}
  set invert 0
  set seen {}
  while 1 {
    set driver [only_driver $net]
    if {[string match "*dbBTerm*" $driver]} {
      lappend path "port [$driver getName]"
      return [list port [$driver getName] $path]
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    set output [[$driver getMTerm] getName]
    if {[dict exists $seen [$inst getName]]} {
      error "a loop of buffers through [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend path "[$inst getName] ($cell)"

    if {[$master isBlock]} {
      return [list macro [$inst getName] $path]
    }
    if {$output eq "L_HI"} {
      return [list tie [expr {1 ^ $invert}] $path]
    }
    if {$output eq "L_LO"} {
      return [list tie [expr {0 ^ $invert}] $path]
    }
    if {[$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
      return [list latch $inst $path]
    }
    if {[$master findMTerm CLK] ne "NULL" && $output in {Q Q_N}} {
      return [list flop $inst $path]
    }
    if {[regexp $::buffer_pattern $cell] && $output eq "X"} {
      set net [[input_pin $inst A] getNet]
      continue
    }
    if {[regexp $::inverter_pattern $cell] && $output eq "Y"} {
      set invert [expr {!$invert}]
      set net [[input_pin $inst A] getNet]
      continue
    }
    return [list logic $inst $path]
  }
}

# A flop has no reset when it has no reset or set pin, or when each of them
# is tied inactive (high), through buffers and inverters if any.
proc reset_source {flop} {
  foreach name {RESET_B SET_B} {
    set iterm [[$flop getMaster] findMTerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [trace [[input_pin $flop $name] getNet]] kind value
    if {$kind ne "tie" || $value != 1} {
      set net [[[$flop findITerm $name] getNet] getName]
      return "$name on $net"
    }
  }
  return ""
}

proc pin_group {pin} {
  if {![regexp {^([AB])_(BIST_)?([A-Z]+)(\[[0-9]+\])?$} $pin -> port bist name]} {
    return ""
  }
  if {$bist ne ""} {
    return [list $port BIST]
  }
  return [list $port $name]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
proc check_macro {block name expected} {
  global checked_groups excluded_groups

  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name is missing"
  }
  set cell [[$inst getMaster] getName]
  if {$cell ne $expected} {
    error "$name is a $cell, expected $expected"
  }

  # Pins by group, in the master's order
  set groups {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    set group [pin_group $pin]
    lassign $group port function
    if {$group eq "" || ($function ni $checked_groups && ![dict exists $excluded_groups $function])} {
      error "$name has the input pin $pin, which belongs to no known group"
    }
    dict lappend groups "${port}_$function" [$inst findITerm $pin]
  }

  foreach group [lsort [dict keys $groups]] {
    set function [lindex [split $group _] 1]
    set pins [dict get $groups $group]
    set count [llength $pins]

    # Excluded pins must still have a driver. Their ties are counted only
    # for the record.
    if {[dict exists $excluded_groups $function]} {
      set ties 0
      foreach iterm $pins {
        set pin [[$iterm getMTerm] getName]
        if {[catch {only_driver [$iterm getNet]} result]} {
          error "$name $pin: $result"
        }
        if {$function ne "CLK" && ![catch {trace [$iterm getNet]} result] && [lindex $result 0] eq "tie"} {
          incr ties
        }
      }
      set reason [dict get $excluded_groups $function]
      if {$function ne "CLK"} {
        append reason ", $ties tied"
      }
      puts [format "EXCL  %-40s %-7s %4d  %s" $name $group $count $reason]
      continue
    }

    set flops 0
    set ties 0
    set bad 0
    foreach iterm $pins {
      set pin [[$iterm getMTerm] getName]
      if {[catch {trace [$iterm getNet]} result]} {
        error "$name $pin: $result"
      }
      lassign $result kind source path
      switch $kind {
        tie {
          incr ties
        }
        flop {
          if {[catch {reset_source $source} reset]} {
            error "$name $pin: reset pin of [$source getName]: $reset"
          }
          if {$reset eq ""} {
            incr flops
          } else {
            incr bad
            miss "$name $pin driven by [$source getName] ([[$source getMaster] getName]), which has $reset"
          }
        }
        default {
          incr bad
          miss "$name $pin reaches [dict get $::source_names $kind], path [join $path { <- }]"
        }
      }
    }
    set verdict [expr {$bad ? "FAIL" : "PASS"}]
    puts [format "%s  %-40s %-7s %4d  %d from flops without reset, %d tied, %d broken" \
      $verdict $name $group $count $flops $ties $bad]
  }
}

proc run {} {
  if {![info exists ::env(PINRULE_ODB)] || ![file readable $::env(PINRULE_ODB)]} {
    error "PINRULE_ODB names no readable file"
  }
  read_db $::env(PINRULE_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(PINRULE_ODB) holds no block"
  }
  foreach {name expected} $::macros {
    check_macro $block $name $expected
  }
}

if {[catch run message]} {
  puts "ERROR macro_pin_reset: cannot decide: $message"
  exit 2
}
if {[llength $misses]} {
  puts "macro_pin_reset: [llength $misses] macro input [expr {[llength $misses] == 1 ? "pin breaks" : "pins break"}] the rule"
  exit 1
}
puts "macro_pin_reset: every checked input pin of the [expr {[llength $macros] / 2}] macros is tied or driven by a flop without reset"
exit 0

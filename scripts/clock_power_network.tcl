# ============================================================================
# clock_power_network.tcl  Clock network walk for the power scripts
# ============================================================================

# Needs a database and the Liberty of its cells. Names are the leaf
# instance names without escapes, as the timer and sign-off print them.
namespace eval clock_network {
  variable masters {}
  variable cells   {}
  variable sinks   {}
  variable loads   {}

  # Pad names of clock_balance.tcl and its two rounds in eco_balance.tcl.
  # Most pads are sg13g2_buf_1, so the master alone does not find them.
  variable balance_pads {^(clock_balance|eco_balance|eco_modem)_[0-9]+$}
}

proc clock_network::plain {name} {
  return [string map {\\ {}} $name]
}

# What a master does on a clock net: pass the clock on (gate, buffer,
# inverter, delay), take it (register, macro), only load it (diode), or
# other.
proc clock_network::master_info {master} {
  variable masters
  set name [$master getName]
  if {[dict exists $masters $name]} {
    return [dict get $masters $name]
  }

  set info       [dict create kind other input "" output "" clock_pins {}]
  set lib_cell   [lindex [get_lib_cells -quiet */$name] 0]
  set inputs     {}
  set outputs    {}
  set clock_pins {}
  if {$lib_cell ne ""} {
    foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
      set pin_name [get_property $lib_pin name]
      switch [get_property $lib_pin direction] {
        input  { lappend inputs $pin_name }
        output { lappend outputs $pin_name }
      }
      if {[get_property $lib_pin is_register_clock]} {
        lappend clock_pins $pin_name
      }
    }
  }
  dict set info clock_pins $clock_pins

  if {$lib_cell eq ""} {
    dict set info kind no_liberty
  } elseif {[$master isBlock]} {
    # Clock pins by the LEF, because sign-off's power run reads macro
    # Liberty whose clocked arcs are made combinational.
    set clock_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clock_pins [$mterm getName]
      }
    }
    dict set info kind macro
    dict set info clock_pins $clock_pins
  } elseif {[string match sg13g2_slgcp_* $name]} {
    dict set info kind gate
    dict set info input CLK
    dict set info output GCLK
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 &&
            ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    if {[get_property $lib_cell is_inverter]} {
      dict set info kind inverter
    } elseif {[string match sg13g2_dlygate* $name]} {
      dict set info kind delay
    } else {
      dict set info kind buffer
    }
    dict set info input  [lindex $inputs 0]
    dict set info output [lindex $outputs 0]
  } elseif {[llength $clock_pins]} {
    dict set info kind register
  } elseif {$name eq "sg13g2_antennanp"} {
    dict set info kind diode
  }
  dict set masters $name $info
  return $info
}

# ----------------------------------------------------------------------------
# Walk from the clock ports
# ----------------------------------------------------------------------------
# Every input pin on a clock net must be the clock input of a gate, buffer,
# inverter or delay cell, the clock pin of a register or macro, or an
# antenna diode. Anything else stops the walk with an error, because its
# power could not be put down to any part of the clock network. A buffer or
# inverter that drives nothing is a dummy load of the tree builder.
#
# cells: name -> kind, domain, master, parent cell, nearest clock gate
#   above it, inversion at its input, whether it inverts, input and output
#   pins
# sinks: name -> type (register or macro), domain, clock pins, parent cell,
#   nearest clock gate, inversion
# loads: antenna diode name -> domain
proc clock_network::walk {roots} {
  variable cells
  variable sinks
  variable loads
  variable balance_pads
  set cells   {}
  set sinks   {}
  set loads   {}
  set unknown {}
  set block   [ord::get_db_block]

  set queue {}
  foreach root $roots {
    set port [$block findBTerm $root]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock port $root is not in the database"
    }
    lappend queue [list [$port getNet] $root "" "" 0]
  }

  for {set at 0} {$at < [llength $queue]} {incr at} {
    lassign [lindex $queue $at] net domain parent gate inverted
    foreach port [$net getBTerms] {
      if {[$port getIoType] ne "INPUT"} {
        lappend unknown "port [$port getName] on [plain [$net getName]]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set name   [plain [$inst getName]]
      set pin    [[$iterm getMTerm] getName]
      set info   [master_info [$inst getMaster]]
      set kind   [dict get $info kind]
      set where  "$name/$pin ([[$inst getMaster] getName]) on [plain [$net getName]]"
      switch $kind {
        gate - buffer - inverter - delay {
          if {$pin ne [dict get $info input] || [dict exists $cells $name]} {
            lappend unknown $where
            continue
          }
          set below_gate [expr {$kind eq "gate" ? $name : $gate}]
          set flipped    [expr {$inverted ^ ($kind eq "inverter")}]
          set output     [[$inst findITerm [dict get $info output]] getNet]
          set fanout     [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] + [llength [$output getBTerms]] - 1}]
          set inverts    [expr {$kind eq "inverter"}]
          if {$kind ne "gate" && $fanout == 0} {
            set kind dummy_load
          } elseif {$kind eq "buffer" && [regexp $balance_pads $name]} {
            set kind delay
          }
          dict set cells $name [dict create kind $kind domain $domain \
            master [[$inst getMaster] getName] parent $parent gate $gate \
            inverted $inverted inverts $inverts input $pin output [dict get $info output]]
          if {$output ne "NULL"} {
            lappend queue [list $output $domain $name $below_gate $flipped]
          }
        }
        register - macro {
          if {$pin ni [dict get $info clock_pins] ||
              ([dict exists $sinks $name] && [dict get $sinks $name domain] ne $domain)} {
            lappend unknown $where
            continue
          }
          if {[dict exists $sinks $name]} {
            dict with sinks $name {
              lappend pins $pin
            }
          } else {
            dict set sinks $name [dict create type $kind domain $domain pins [list $pin] \
              parent $parent gate $gate inverted $inverted]
          }
        }
        diode {
          dict set loads $name $domain
        }
        default {
          lappend unknown $where
        }
      }
    }
  }

  if {[llength $unknown]} {
    error "cannot classify the clock network: [llength $unknown] pins on clock nets belong to no known\
      kind of clock-network cell: [join [lrange $unknown 0 9] {; }][expr {[llength $unknown] > 10 ? " and more" : ""}]"
  }
  mark_macro_branches
}

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------
# A cell whose clock reaches SRAM clock pins and no register is part of a
# macro branch, whatever its own kind.
proc clock_network::mark_macro_branches {} {
  variable cells
  variable sinks
  set reaches {}
  dict for {name sink} $sinks {
    set type  [dict get $sink type]
    set above [dict get $sink parent]
    while {$above ne "" && ![dict exists $reaches $above $type]} {
      dict set reaches $above $type 1
      set above [dict get $cells $above parent]
    }
  }
  dict for {name cell} $cells {
    if {[dict exists $reaches $name macro] && ![dict exists $reaches $name register]} {
      dict set cells $name kind macro_branch
    }
  }
}

proc clock_network::original_gate {name} {
  regsub {_copy[0-9]+$} $name {} original
  return $original
}

# ============================================================================
# clock_power_stage.tcl  Clock network power estimate at the tree stage
# ============================================================================

# Sourced in a flow session that holds the built tree, the clocks of the
# SDC, Liberty with power tables and estimated parasitics (after
# estimate_parasitics -global_routing). CLOCK_POWER_REPORT names the report.
# CLOCK_POWER_DUTY may name another gate table than flow/gate_duty.tsv, and
# CLOCK_POWER_SCENE the scene to report, by default the session's own. The
# flow loads the slow and fast corners, and only the typical corner
# compares with sign-off's power. The activity set here is removed at the
# end.
source [file join [file dirname [file normalize [info script]]] clock_power_network.tcl]

namespace eval clock_power_stage {
  variable home  [file dirname [file dirname [file normalize [info script]]]]
  variable parts {gate buffer dummy_load delay macro_branch net_switching register_clock}
  variable labels {
    gate           "Clock-gate cells"
    buffer         "Clock buffers and inverters"
    dummy_load     "Tree dummy loads"
    delay          "Balance pads"
    macro_branch   "Macro clock branches"
    net_switching  "Clock net switching"
    register_clock "Register clock pins"
  }
}

# The work runs in a proc, so that none of its variables is left in the
# flow's session.
proc clock_power_stage::run {} {
  variable home
  variable parts
  variable labels
  set table  [expr {[info exists ::env(CLOCK_POWER_DUTY)] ? $::env(CLOCK_POWER_DUTY) : "$home/flow/gate_duty.tsv"}]
  set report $::env(CLOCK_POWER_REPORT)
  set scene  [sta::cmd_scene]
  set scene_name "the session's own scene"
  if {[info exists ::env(CLOCK_POWER_SCENE)] && $::env(CLOCK_POWER_SCENE) ne ""} {
    set scene_name "scene $::env(CLOCK_POWER_SCENE)"
    set scene [sta::find_scene $::env(CLOCK_POWER_SCENE)]
    if {$scene eq "NULL" || $scene eq ""} {
      error "clock_power_stage: no $scene_name"
    }
  }

  # Gate table
  if {![file readable $table]} {
    error "clock_power_stage: cannot read the gate table $table"
  }
  set file  [open $table]
  set lines [split [read $file] \n]
  close $file
  set gates  {}
  set header ""
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      if {[lrange $header 0 6] ne {gate clock copies registers enable_duty gclk_rate gclk_duty}} {
        error "clock_power_stage: $table has no header of the known form"
      }
      continue
    }
    lassign $fields gate clock copies registers enable_duty gclk_rate gclk_duty
    if {![string is double -strict $gclk_rate] || ![string is double -strict $gclk_duty]} {
      error "clock_power_stage: $table cannot read '$line'"
    }
    dict set gates $gate [list $gclk_rate $gclk_duty]
  }

  # Clock roots and rates
  set roots {}
  set rates {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      lappend roots $port
      dict set rates $port [expr {2.0 / [sta::time_ui_sta [get_property $clock period]]}]
    }
  }
  if {![llength $roots]} {
    error "clock_power_stage: the session holds no clock"
  }
  clock_network::walk $roots

  set missing {}
  dict for {name cell} $clock_network::cells {
    if {[dict get $cell kind] eq "gate" && ![dict exists $gates [clock_network::original_gate $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "clock_power_stage: [llength $missing] clock gates are not in $table:\
      [join [lrange $missing 0 4] {, }][expr {[llength $missing] > 5 ? " and more" : ""}]"
  }

  # Clock activity. A pin below a gate toggles at the gate's measured GCLK
  # rate, every other clock pin at the clock's full rate.
  set instances {}
  foreach inst [sta::network_leaf_instances] {
    dict set instances [clock_network::plain [get_full_name $inst]] $inst
  }
  set settings {}
  foreach group [list $clock_network::cells $clock_network::sinks] {
    dict for {name entry} $group {
      set inst  [dict get $instances $name]
      set rate  [dict get $rates [dict get $entry domain]]
      set clock_pins [expr {[dict exists $entry pins] ? [dict get $entry pins] : [dict get $entry input]}]
      foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
          continue
        }
        set pin_name [get_property $pin lib_pin_name]
        set gate     [dict get $entry gate]
        set inverted [dict get $entry inverted]
        if {[dict exists $entry output] && $pin_name eq [dict get $entry output]} {
          if {[dict get $entry kind] eq "gate"} {
            set gate $name
          }
          set inverted [expr {$inverted ^ [dict get $entry inverts]}]
        } elseif {$pin_name ni $clock_pins} {
          # A register's other pins are held still, so that its internal
          # power is that of its clock pin alone.
          if {[dict exists $entry type] && [dict get $entry type] eq "register"} {
            lappend settings $pin 0 [lindex [get_property $pin activity] 1]
          }
          continue
        }
        lassign {1.0 0.5} factor duty
        if {$gate ne ""} {
          lassign [dict get $gates [clock_network::original_gate $gate]] factor duty
        }
        if {$inverted} {
          set duty [expr {1.0 - $duty}]
        }
        lappend settings $pin [expr {$rate * $factor}] $duty
      }
    }
  }

  # Every duty is read before the first change, because a read after a
  # change propagates the activity through the whole design again.
  foreach {pin density duty} $settings {
    sta::set_power_pin_activity $pin $density $duty
  }

  # Power by part and domain
  set watts {}
  set count {}
  foreach root $roots {
    foreach part $parts {
      dict set watts $root $part 0.0
      dict set count $root $part 0
    }
  }
  dict for {name cell} $clock_network::cells {
    lassign [sta::instance_power [dict get $instances $name] $scene] internal switching leakage
    set part [expr {[dict get $cell kind] eq "inverter" ? "buffer" : [dict get $cell kind]}]
    set domain [dict get $cell domain]
    dict set watts $domain $part [expr {[dict get $watts $domain $part] + $internal + $leakage}]
    dict set watts $domain net_switching [expr {[dict get $watts $domain net_switching] + $switching}]
    dict set count $domain $part [expr {[dict get $count $domain $part] + 1}]
    dict set count $domain net_switching [expr {[dict get $count $domain net_switching] + 1}]
  }
  dict for {name sink} $clock_network::sinks {
    if {[dict get $sink type] ne "register"} {
      continue
    }
    set internal [lindex [sta::instance_power [dict get $instances $name] $scene] 0]
    set domain   [dict get $sink domain]
    dict set watts $domain register_clock [expr {[dict get $watts $domain register_clock] + $internal}]
    dict set count $domain register_clock [expr {[dict get $count $domain register_clock] + 1}]
  }
  foreach {pin density duty} $settings {
    sta::unset_power_pin_activity $pin
  }

  # Report
  set text    "Clock network power at $scene_name, gate table $table\n\n"
  append text [format "%-28s" "Part (mW)"]
  foreach root $roots {
    append text [format " %10s" $root]
  }
  append text [format " %10s %8s\n" Block Cells]
  set network 0.0
  set pins    0.0
  foreach part $parts {
    append text [format "%-28s" [dict get $labels $part]]
    set sum   0.0
    set cells 0
    foreach root $roots {
      append text [format " %10.3f" [expr {1e3 * [dict get $watts $root $part]}]]
      set sum   [expr {$sum + [dict get $watts $root $part]}]
      incr cells [dict get $count $root $part]
    }
    append text [format " %10.3f %8d\n" [expr {1e3 * $sum}] $cells]
    if {$part eq "register_clock"} {
      set pins $sum
    } else {
      set network [expr {$network + $sum}]
    }
  }
  set summary [format "clock_power_stage: clock network %.3f mW, register clock pins %.3f mW" \
    [expr {1e3 * $network}] [expr {1e3 * $pins}]]
  append text "\n$summary\n"
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  puts $summary
}

clock_power_stage::run

# ============================================================================
# clock_power.tcl  Instance power of a sign-off run, clock pins apart
# ============================================================================

# Run by scripts/clock_power.py, which reads the tables written here.
set signoff  $::env(CLOCK_POWER_SIGNOFF)
set database $::env(CLOCK_POWER_ODB)
set work     $::env(CLOCK_POWER_WORK)
source [file join [file dirname [file normalize [info script]]] clock_power_network.tcl]

# ----------------------------------------------------------------------------
# Session of the sign-off power run
# ----------------------------------------------------------------------------
# The power run's own script names its Liberty files (the macro ones with
# their clocked arcs made combinational), its parasitics and its activity.
# Only those settings are taken from it.
namespace eval ::so {}
set script [open [file join $signoff power power.tcl]]
set taken {}
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(libs|spef|annotate) } $line -> variable]} {
    eval $line
    lappend taken $variable
  }
}
close $script
if {[llength [lsort -unique $taken]] != 3} {
  error "[file join $signoff power power.tcl] does not set libs, spef and annotate"
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The roots are the clock sources that sign-off listed for the power mode.
set roots {}
set clocks_log [open [file join $signoff power clocks.log]]
foreach line [split [read $clocks_log] \n] {
  if {[regexp {^CLOCK (\S+) (\S+) (\d+)$} $line -> source period]} {
    lappend roots $source
  }
}
close $clocks_log
if {![llength $roots]} {
  error "[file join $signoff power clocks.log] lists no clock"
}
clock_network::walk [lsort -unique $roots]

# The walk comes first, so that a database of unknown clock cells is
# refused for that reason before its identity is judged.
if {$::env(CLOCK_POWER_MISMATCH) ne ""} {
  error $::env(CLOCK_POWER_MISMATCH)
}

# ----------------------------------------------------------------------------
# Parasitics, port loads and activity
# ----------------------------------------------------------------------------
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $signoff power ports.sdc]
source $::so::annotate

set instances {}
foreach inst [sta::network_leaf_instances] {
  dict set instances [clock_network::plain [get_full_name $inst]] $inst
}

set unannotated 0
dict for {name inst} $instances {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}

# ----------------------------------------------------------------------------
# Kinds of instance
# ----------------------------------------------------------------------------
# Clock-network cells and sinks by the walk, the rest by their Liberty.
proc instance_kind {name inst} {
  if {[dict exists $clock_network::cells $name]} {
    return [dict get $clock_network::cells $name kind]
  }
  if {[dict exists $clock_network::sinks $name]} {
    return [dict get $clock_network::sinks $name type]
  }
  if {[dict exists $clock_network::loads $name]} {
    return clock_diode
  }
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return unclocked_macro
  }
  if {[dict get [clock_network::master_info $master] kind] eq "register"} {
    return unclocked_register
  }
  if {[$inst liberty_cell] eq "NULL"} {
    return physical
  }
  set outputs [get_lib_pins -quiet -of_objects [$inst liberty_cell] -filter "direction == output"]
  if {![llength $outputs]} {
    return physical
  }
  if {[string match sg13g2_tie* [get_property $inst ref_name]]} {
    return tie
  }
  return combinational
}

proc domain_of {name} {
  foreach table [list $clock_network::cells $clock_network::sinks] {
    if {[dict exists $table $name]} {
      return [dict get $table $name domain]
    }
  }
  if {[dict exists $clock_network::loads $name]} {
    return [dict get $clock_network::loads $name]
  }
  return ""
}

proc gate_of {name} {
  foreach table [list $clock_network::cells $clock_network::sinks] {
    if {[dict exists $table $name]} {
      return [dict get $table $name gate]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------
file mkdir $work
set table [open [file join $work instances.tsv] w]
puts $table "instance\tcell\tkind\tdomain\tgate\tinternal_w\tswitching_w\tleakage_w"
dict for {name inst} $instances {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $table [join [list $name [get_property $inst ref_name] [instance_kind $name $inst] \
    [domain_of $name] [gate_of $name] $internal $switching $leakage] \t]
}
close $table

# ----------------------------------------------------------------------------
# Clock gates in the workload
# ----------------------------------------------------------------------------
# Each pin's toggles per second and fraction of time high, as the activity
# file gives them. The timer prints only three digits of a duty.
proc workload_activity {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  return {}
}

set below {}
dict for {name sink} $clock_network::sinks {
  if {[dict get $sink type] eq "register" && [dict get $sink gate] ne ""} {
    dict incr below [dict get $sink gate]
  }
}
set table [open [file join $work gates.tsv] w]
puts $table "copy\tgate\tdomain\tregisters\tgate_rate\tgate_duty\tclk_rate\tclk_duty\tgclk_rate\tgclk_duty"
dict for {name cell} $clock_network::cells {
  if {[dict get $cell kind] ne "gate"} {
    continue
  }
  set row [list $name [clock_network::original_gate $name] [dict get $cell domain] \
    [expr {[dict exists $below $name] ? [dict get $below $name] : 0}]]
  set gate_pins {}
  foreach pin [get_pins -of_objects [dict get $instances $name]] {
    dict set gate_pins [get_property $pin lib_pin_name] $pin
  }
  foreach pin_name {GATE CLK GCLK} {
    set activity [workload_activity [dict get $gate_pins $pin_name]]
    if {![llength $activity]} {
      error "$name/$pin_name has no activity from the workload"
    }
    lappend row {*}$activity
  }
  puts $table [join $row \t]
}
close $table

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
# Every register pin but the clock is held still at its workload duty, so
# that the state-dependent tables of the clock pin keep their weights. The
# internal power left is then that of the clock pin alone. All duties are
# read before the first change, because every read after a change
# propagates the activity through the whole design again.
set held {}
dict for {name sink} $clock_network::sinks {
  if {[dict get $sink type] ne "register"} {
    continue
  }
  foreach pin [get_pins -of_objects [dict get $instances $name]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] in [dict get $sink pins]} {
      continue
    }
    set activity [workload_activity $pin]
    if {![llength $activity]} {
      set activity [get_property $pin activity]
    }
    lappend held $pin [lindex $activity 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}

set table [open [file join $work registers.tsv] w]
puts $table "instance\tdomain\tgate\tclock_internal_w\tswitching_w"
dict for {name sink} $clock_network::sinks {
  if {[dict get $sink type] ne "register"} {
    continue
  }
  lassign [sta::instance_power [dict get $instances $name] [sta::cmd_scene]] internal switching
  puts $table [join [list $name [dict get $sink domain] [dict get $sink gate] $internal $switching] \t]
}
close $table

puts "CLOCK_POWER unannotated $unannotated"
puts "CLOCK_POWER finished"

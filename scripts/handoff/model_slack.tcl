# ============================================================================
# model_slack.tcl  Port slacks of the Liberty model in a wrapper
# ============================================================================

# Run from the repository root, once for each corner:
#   CHECK_CORNER=slow|typ|fast CHECK_MODEL_MAX=<maximum model> CHECK_MODEL_MIN=<minimum model> \
#   CHECK_WRAPPER=<wrapper netlist> HANDOFF_SDC=<hand-off func SDC> CHECK_REFERENCE=<port_slack.tcl output> \
#   CHECK_SLACKS=<output> sta -no_init -exit scripts/handoff/model_slack.tcl
# The wrapper holds one instance of the model and times it with the port
# constraints of the hand-off SDC, as the chip reads it.

source [file join [file dirname [info script]] corners.tcl]

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

proc run {} {
  set corner    [require_env CHECK_CORNER]
  set model     [require_file [require_env CHECK_MODEL_MAX]]
  set minimum   [require_file [require_env CHECK_MODEL_MIN]]
  set wrapper   [require_file [require_env CHECK_WRAPPER]]
  set sdc       [require_file [require_env HANDOFF_SDC]]
  set reference [require_file [require_env CHECK_REFERENCE]]
  set output    [require_env CHECK_SLACKS]

  read_corner_liberty $corner {}
  read_liberty -max $model
  read_liberty -min $minimum
  read_verilog $wrapper
  link_design winkle_tm_wrapper

  # --------------------------------------------------------------------------
  # Reference arrivals of the flat layout
  # --------------------------------------------------------------------------
  set arrivals {}
  foreach line [split [read_text $reference] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      if {[llength $fields] != 5} {
        error "$reference: cannot read '$line'"
      }
      dict set arrivals [lindex $fields 1] [lrange $fields 3 4]
    }
  }
  if {![dict size $arrivals]} {
    error "$reference gives no reference arrival"
  }

  # --------------------------------------------------------------------------
  # Wrapper constraints
  # --------------------------------------------------------------------------
  # The model has no registers to refer to, so each port delay that counts
  # from a reference register is moved by that register's arrival on the
  # flat layout. Exceptions on inner pins have nothing to match here.
  set text [string map [list "\\\n" " "] [read_text $sdc]]
  set budgeted {}
  set commands 0
  foreach command [split $text \n] {
    if {[string match #* $command] || [string trim $command] eq "" ||
        [string match "current_design *" $command]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $command]} {
      set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{([^\}]+)\}\])$}
      if {![regexp $pattern $command -> kind value clock side ports port]} {
        error "$sdc: cannot read the port delay '$command'"
      }
      if {![dict exists $arrivals $clock]} {
        error "$reference has no arrival for $clock"
      }
      lassign [dict get $arrivals $clock] late early
      set arrival [expr {$side eq "max" ? $late : $early}]
      set value   [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
      set command "set_${kind}_delay $value -clock \[get_clocks {$clock}\] -$side -add_delay $ports"
      dict set budgeted $port $clock
    } elseif {[string first get_pins $command] >= 0} {
      continue
    }
    eval $command
    incr commands
  }
  if {![dict size $budgeted]} {
    error "$sdc gives no port delay"
  }

  # The model carries the block's derates, so its instance gets none.
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay -cell_check 1.0 [get_cells u_block]
  }

  # --------------------------------------------------------------------------
  # Ports
  # --------------------------------------------------------------------------
  set rows [list [list # generator scripts/handoff/model_slack.tcl] [list # corner $corner] [list # model [file tail $model]] \
    [list # minimum [file tail $minimum]]]
  foreach port [get_ports *] {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    switch -- $direction {
      input   { set side -from }
      output  { set side -to }
      default { continue }
    }
    set clock [expr {[dict exists $budgeted $name] ? [dict get $budgeted $name] : "-"}]
    lappend rows [list port $name $direction \
      [worst_slack $side $port -path_delay max] [worst_slack $side $port -path_delay min] $clock]
  }

  set channel [open $output w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "model_slack: $output, $commands constraints, [dict size $budgeted] ports with a budget"
}

if {[catch run message]} {
  puts "ERROR model_slack: cannot time the model: $message"
  exit 2
}
exit 0

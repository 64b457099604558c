# ============================================================================
# late_capture.tcl  Late capture clocks for setup ends near zero
# ============================================================================

# Sourced by eco.tcl (first ECO round, on the resizer's estimate of the
# slack) and by eco_late.tcl (second round, on the exact extracted slack),
# after their databases and parasitics are loaded and with the sign-off
# clock arrival helpers (clock_arrival) in scope.
#
# The rule: a buffer in front of the capture register's clock pin moves its
# edge later, within the domain's latest register arrival so that the
# spread does not grow, as long as the paths that the register launches and
# its hold keep the delay and a margin. Only a register is given one. A
# clock gate's setup end (its GATE pin) is left as it is, since a buffer in
# front of the gate's clock pin would move every register behind the gate
# as well; on run 28 the first round took one
# (u_registers.g_staging[0].u_staging.g_lane[1].u_gate.gate_copy4), and the
# skew tables, which take one register behind each late capture buffer,
# could not be written.

set late_delay  0.15e-9
set late_margin 0.05e-9

# A cell whose output drives a clock net is a clock gate or a clock buffer.
proc late_drives_clock {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# Gives a late capture clock to each setup end within `window` ns of zero
# that the rule allows, with buffers and nets named from `prefix`, and
# returns how many it gave.
proc late_capture {window prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set late_latest [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [lmap {pin corners} $pins {expr {[dict exists $corners slow] ? [dict get $corners slow] : -1}}]
    if {[llength $times]} {
      dict set late_latest $name [tcl::mathfunc::max {*}$times]
    }
  }

  # Path objects do not outlive the next search, so the ends are listed by
  # name first.
  set late_ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $window] {
    if {[get_property $path endpoint_clock] ne ""} {
      lappend late_ends [list [get_full_name [get_property $path endpoint]] \
                           [get_name [get_property $path endpoint_clock]] [get_property $path slack]]
    }
  }
  utl::info FLW 971 "Setup ends within $window ns of zero: [llength $late_ends]."

  set added 0
  foreach entry $late_ends {
    lassign $entry end_name clock slack
    set end_pin [get_pins -quiet $end_name]
    if {![llength $end_pin]} {
      continue
    }
    set cell      [get_cells -of_objects $end_pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {![llength $clock_pin]} {
      utl::warn FLW 972 "$end_name: no clock pin, left as it is."
      continue
    }
    if {[late_drives_clock $cell]} {
      utl::warn FLW 972 "$end_name: a clock gate, left as it is."
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $times $clock slow] || ![dict exists $late_latest $clock]} {
      utl::warn FLW 972 "$end_name: no arrival of $clock, left as it is."
      continue
    }
    set room [expr {[dict get $late_latest $clock] - [dict get $times $clock slow]}]
    if {$room < $::late_delay + $::late_margin} {
      utl::warn FLW 972 [format "%s: %.3f ns before the latest %s register, too close, left as it is." \
        $end_name [expr {$room * 1e9}] $clock]
      continue
    }
    set need [expr {($::late_delay + $::late_margin) * 1e9}]
    set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if {[llength $launched] && [get_property [lindex $launched 0] slack] < $need} {
      utl::warn FLW 972 "$end_name: its launched paths lack the margin, left as it is."
      continue
    }
    # The buffer delays the clock by about 0.06 ns at the fast corner,
    # where hold binds, and the caller's hold repair mends what is left.
    set hold [find_timing_paths -path_delay min -to $end_pin -group_path_count 1]
    if {[llength $hold] && [get_property [lindex $hold 0] slack] < 0.10} {
      utl::warn FLW 972 "$end_name: its hold lacks the margin, left as it is."
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    [$iterm getNet] setSigType CLOCK
    utl::info FLW 975 [format "%s: slack %.3f ns, capture clock delayed, %.3f ns before the latest %s register." \
      [get_full_name $cell] $slack [expr {$room * 1e9}] $clock]
    incr added
  }
  return $added
}

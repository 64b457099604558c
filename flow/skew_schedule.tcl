# ============================================================================
# skew_schedule.tcl  Macro clock branches padded to their skew targets
# ============================================================================

# The macro clock pins were taken off the clock nets before the tree was
# built (cts_prepare.tcl), so the tree balances registers alone. Each macro
# now gets its own branch from a tap buffer at the clock port: a buffer
# every 500 um along an L-shaped path to the channel in front of
# the macro, delay cells, and a last buffer that drives the clock pins.
# The delay cells are chosen again in each round until the arrival at the
# slow corner lies within 50 ps of the register mean plus the target.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set ::block   $block
set ::dbu     $dbu
set step      [expr {round(500.0 * $dbu)}]
set approach  [expr {round(60.0 * $dbu)}]
set tolerance 0.05e-9
set rounds    8

# ----------------------------------------------------------------------------
# Schedule table
# ----------------------------------------------------------------------------
set schedule_file $::env(FLOW_DIR)/skew_schedule.tsv
set groups  {}
set header  ""
set channel [open $schedule_file]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    if {$header ne {group clock instances target_ns reason}} {
      utl::error FLW 951 "$schedule_file has the header '$header'."
    }
    continue
  }
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
    utl::error FLW 952 "$schedule_file has an unreadable row '$line'."
  }
  lappend groups $fields
}
close $channel

# ----------------------------------------------------------------------------
# Timing helpers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Arrivals follow the sign-off definition: midway between early and late,
# per corner, with registers alone in the mean.
proc pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 953 "$pin_name has no $clock arrival at the $corner corner."
  }
  return [dict get $times $clock $corner]
}

proc register_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 954 "$clock has no register arrival at the $corner corner."
  }
  return [dict get $means $corner]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
clock_estimate

set branches {}
set taps     [dict create]
set by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm clock
  dict lappend by_macro [[$iterm getInst] getName] $iterm
  dict set macro_clock [[$iterm getInst] getName] $clock
}

dict for {macro iterms} $by_macro {
  set inst  [[lindex $iterms 0] getInst]
  set clock [dict get $macro_clock $macro]
  set group ""
  foreach row $groups {
    lassign $row name row_clock patterns target
    foreach pattern $patterns {
      if {$group eq "" && $row_clock eq $clock && [string match $pattern $macro]} {
        set group  $name
        set offset [expr {$target * 1e-9}]
      }
    }
  }
  if {$group eq "" || $group eq "nominal"} {
    utl::error FLW 955 "$macro is in no skew group of $clock in $schedule_file."
  }

  # Approach point in the channel in front of the clock pins
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set box  [$inst getBBox]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set end_y [expr {[$box yMin] - $approach}]
  } else {
    set end_y [expr {[$box yMax] + $approach}]
  }
  set end_x $pin_x

  # Tap at the clock port, then buffers up and across
  set port   [$block findBTerm $clock]
  set root   [[lindex [$port getBPins] 0] getBBox]
  set root_x [expr {([$root xMin] + [$root xMax]) / 2}]
  set root_y [expr {[[$block getCoreArea] yMin]}]
  set stem   [lindex [split $macro .] end-1]
  set points [list [list $root_x $root_y]]
  set length [expr {abs($end_y - $root_y) + abs($end_x - $root_x)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {double($length) * $stage / $stages}]
    set rise   [expr {abs($end_y - $root_y)}]
    if {$walked <= $rise} {
      lappend points [list $root_x [expr {$root_y + ($end_y > $root_y ? 1 : -1) * round($walked)}]]
    } else {
      lappend points [list [expr {$root_x + ($end_x > $root_x ? 1 : -1) * round($walked - $rise)}] $end_y]
    }
  }

  # One tap at the clock port feeds every branch of the clock, so the port
  # keeps within the fanout limit.
  if {![dict exists $taps $clock]} {
    set tap [new_cell sg13g2_buf_16 "${clock}_macro_tap" $root_x $root_y]
    [$tap findITerm A] connect [$port getNet]
    dict set taps $clock [new_net "${clock}_macro_tap_net"]
    [$tap findITerm X] connect [dict get $taps $clock]
  }
  set net [dict get $taps $clock]
  set index 0
  foreach point [lrange $points 0 end-1] {
    set cell [new_cell sg13g2_buf_8 "${stem}_clock_$index" {*}$point]
    [$cell findITerm A] connect $net
    set net [new_net "${stem}_clock_net_$index"]
    [$cell findITerm X] connect $net
    incr index
  }
  set last [new_cell sg13g2_buf_4 "${stem}_clock_pin" {*}[lindex $points end]]
  set pin_net [new_net "${stem}_clock_pin_net"]
  [$last findITerm X] connect $pin_net
  foreach iterm $iterms {
    $iterm connect $pin_net
  }
  [$last findITerm A] connect $net

  lappend branches [dict create macro $macro group $group clock $clock offset $offset stem $stem \
    pin "$macro/[[[lindex $iterms 0] getMTerm] getName]" trunk $net last $last \
    point [lindex $points end] pads {} padding 0.0]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Rough slow-corner delays choose the cells, and each round corrects the
# padding by the error it measured.
set ::pad_cells {sg13g2_dlygate4sd3_1 0.66e-9 sg13g2_dlygate4sd2_1 0.38e-9 sg13g2_dlygate4sd1_1 0.29e-9 sg13g2_buf_1 0.10e-9}

proc set_padding {branch} {
  foreach pad [dict get $branch pads] {
    set output [[$pad findITerm X] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  set last  [dict get $branch last]
  set input [$last findITerm A]
  $input disconnect
  set net   [dict get $branch trunk]
  set left  [dict get $branch padding]
  set pads  {}
  foreach {master delay} $::pad_cells {
    while {$left >= 0.75 * $delay} {
      set name "[dict get $branch stem]_clock_pad_[llength $pads]"
      set pad  [new_cell $master $name {*}[dict get $branch point]]
      [$pad findITerm A] connect $net
      set net  [new_net "${name}_net"]
      [$pad findITerm X] connect $net
      lappend pads $pad
      set left [expr {$left - $delay}]
    }
  }
  $input connect $net
  dict set branch pads $pads
  return $branch
}

# ----------------------------------------------------------------------------
# Padding rounds
# ----------------------------------------------------------------------------
for {set round 1} {$round <= $rounds} {incr round} {
  clock_estimate
  set means [dict create]
  set changed 0
  set updated {}
  foreach branch $branches {
    set clock [dict get $branch clock]
    if {![dict exists $means $clock]} {
      dict set means $clock [register_mean $clock slow]
    }
    set arrival [pin_arrival [dict get $branch pin] $clock slow]
    set error   [expr {$arrival - [dict get $means $clock] - [dict get $branch offset]}]
    dict set branch error $error
    if {![dict exists $branch best_error] || abs($error) < abs([dict get $branch best_error])} {
      dict set branch best_error   $error
      dict set branch best_padding [dict get $branch padding]
    }
    set padding [expr {max(0.0, [dict get $branch padding] - $error)}]
    if {abs($error) > $tolerance && $padding != [dict get $branch padding]} {
      dict set branch padding $padding
      set branch [set_padding $branch]
      set changed 1
    }
    lappend updated $branch
  }
  set branches $updated
  set worst 0.0
  foreach branch $branches {
    set worst [expr {max($worst, abs([dict get $branch error]))}]
  }
  utl::info FLW 958 [format "Padding round %d: worst offset error %.3f ns." $round [expr {$worst * 1e9}]]
  if {!$changed} {
    break
  }
}

# Delay cells come in steps of about 0.1 ns, so the rounds can swing about
# the target. Each branch keeps the padding that came closest.
set updated {}
foreach branch $branches {
  if {[dict get $branch padding] != [dict get $branch best_padding]} {
    dict set branch padding [dict get $branch best_padding]
    set branch [set_padding $branch]
  }
  lappend updated $branch
}
set branches $updated

# Delay cells move a branch in steps of 0.1 ns or more. A branch still off
# target tries each size of its last buffer and keeps the closest.
clock_estimate
foreach branch $branches {
  set clock  [dict get $branch clock]
  set pin    [dict get $branch pin]
  set mean   [register_mean $clock slow]
  set offset [dict get $branch offset]
  set last   [dict get $branch last]
  set best_error  [expr {[pin_arrival $pin $clock slow] - $mean - $offset}]
  set best_master [[$last getMaster] getName]
  if {abs($best_error) <= $tolerance} {
    continue
  }
  foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {$size eq [[$last getMaster] getName]} {
      continue
    }
    $last swapMaster [[ord::get_db] findMaster $size]
    clock_estimate
    set error [expr {[pin_arrival $pin $clock slow] - $mean - $offset}]
    if {abs($error) < abs($best_error)} {
      set best_error  $error
      set best_master $size
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best_master]
  utl::info FLW 990 [format "%s: last branch buffer %s, offset error %.3f ns." \
    [dict get $branch macro] $best_master [expr {$best_error * 1e9}]]
}

# The branch cells are kept out of later timing repair, which would undo
# the padding. Their nets stay free, because antenna repair adds diodes.
# Supplies are joined first, since global_connect skips dont_touch cells.
global_connect
foreach branch $branches {
  set stem [dict get $branch stem]
  foreach inst [$block getInsts] {
    if {[string match "${stem}_clock_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Achieved offsets
# ----------------------------------------------------------------------------
clock_estimate
set report [open $::env(REPORTS_DIR)/4_skew_schedule.rpt w]
puts $report [format "%-40s %-10s %10s %10s %10s %6s" macro group aim_ns slow_ns fast_ns pads]
set missed 0
foreach branch $branches {
  set clock  [dict get $branch clock]
  set pin    [dict get $branch pin]
  set slow   [expr {[pin_arrival $pin $clock slow] - [register_mean $clock slow]}]
  set fast   [expr {[pin_arrival $pin $clock fast] - [register_mean $clock fast]}]
  set target [dict get $branch offset]
  puts $report [format "%-40s %-10s %10.3f %10.3f %10.3f %6d" [dict get $branch macro] [dict get $branch group] \
    [expr {$target * 1e9}] [expr {$slow * 1e9}] [expr {$fast * 1e9}] [llength [dict get $branch pads]]]
  if {abs($slow - $target) > 1.5 * $tolerance} {
    utl::warn FLW 956 [format "%s is clocked %.3f ns from the register mean, target %.3f ns." \
      [dict get $branch macro] [expr {$slow * 1e9}] [expr {$target * 1e9}]]
    incr missed
  }
}
foreach clock [lsort -unique [lmap branch $branches {dict get $branch clock}]] {
  puts $report [format "\nRegister mean arrival of %s: %.3f ns slow, %.3f ns fast" $clock \
    [expr {[register_mean $clock slow] * 1e9}] [expr {[register_mean $clock fast] * 1e9}]]
}
close $report
utl::info FLW 957 "Macro clock branches built for [llength $branches] macros, $missed off target."

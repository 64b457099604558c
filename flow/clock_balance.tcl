# ============================================================================
# clock_balance.tcl  Delay cells on early clock branches
# ============================================================================

# The tree builder balances its own delay model, not the timer. On this
# block it left registers of clk_core spread over 0.9 ns at the slow corner
# once placed: the gated branches carry the gate's delay on top of the
# tree, and the west half sits behind longer trunks. Every register that
# arrives more than a window before the latest one is moved up by delay
# cells. The delay one branch needs is taken from all registers below it,
# so a cell goes as high in the tree as it can serve, and only the rest is
# added further down. The roots count too, which balances the register
# tree against the tree of the clock gates. A few rounds correct the step
# size of the cells.

set block          [ord::get_db_block]
set ::block        $block
set balance_window 0.30e-9
set balance_floor  0.08e-9
set balance_rounds 6

# A chain of delay cells is slower than the sum of their single delays, and
# a branch padded too far cannot be taken back, so each round pads only
# part of what a branch lacks.
set balance_share  0.6

# The ECO stage balances once more on extracted parasitics, with settings
# of its own (eco.tcl).
if {[info exists ::balance_settings]} {
  dict with ::balance_settings {}
}
set ::balance_prefix [expr {[info exists balance_prefix] ? $balance_prefix : "clock_balance"}]
set ::balance_pads   0
set ::balance_applied [dict create]

# Slow-corner delays with one clock buffer as load, as placed
set ::balance_cells {sg13g2_dlygate4sd3_1 0.66e-9 sg13g2_dlygate4sd2_1 0.37e-9 sg13g2_dlygate4sd1_1 0.30e-9 sg13g2_buf_1 0.15e-9}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Puts delay cells worth about `amount` seconds in front of the pin `iterm`,
# placed on top of its instance for the legaliser to spread, and returns
# the delay put in.
proc pad_pin {iterm amount} {
  set net  [$iterm getNet]
  set box  [[$iterm getInst] getBBox]
  set cells {}
  set left $amount
  foreach {master delay} $::balance_cells {
    while {$left >= 0.75 * $delay} {
      lappend cells $master
      set left [expr {$left - $delay}]
    }
  }
  if {![llength $cells]} {
    return 0.0
  }
  $iterm disconnect
  foreach master $cells {
    set name "${::balance_prefix}_$::balance_pads"
    set pad  [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    incr ::balance_pads
  }
  $iterm connect $net
  return [expr {$amount - $left}]
}

# The need of a branch is the least need of the registers and branches
# below it.
proc need {key} {
  upvar 1 want want children children
  if {[dict exists $want $key]} {
    return [dict get $want $key]
  }
  set least 1.0
  foreach child [dict get $children $key] {
    set least [expr {min($least, [need $child])}]
  }
  dict set want $key $least
  return $least
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
# The target is set by the latest register, and every register earlier
# than the window below it is padded. On the trial trees a few late
# branches, about 1% of the registers, sat 0.2 ns beyond the rest behind
# overloaded tree buffers, so nearly every other register would have been
# padded. The two buffers above each register later than the 99th
# percentile are upsized instead, a step per round.
set_propagated_clock [all_clocks]
set upsize {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
if {![info exists tail_rounds]} {
  set tail_rounds 3
}
for {set round 1} {$round <= $tail_rounds} {incr round} {
  clock_estimate
  set sized {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [lsort -real [lmap {pin corners} $pins {dict get $corners slow}]]
    if {[llength $times] < 100} {
      continue
    }
    set bound [lindex $times [expr {int(0.99 * [llength $times])}]]
    dict for {pin corners} $pins {
      if {[dict get $corners slow] <= $bound} {
        continue
      }
      set net   [[sta::sta_to_db_pin $pin] getNet]
      set found 0
      while {$found < 2} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        set input [clock_input $driver]
        if {$input eq "" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
          break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] && ![$driver isDoNotTouch]} {
          incr found
          if {[dict exists $upsize $master] && [lsearch $sized $driver] < 0} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
            lappend sized $driver
          }
        }
        set net [$input getNet]
      }
    }
  }
  utl::info FLW 985 "Late branch round $round: [llength $sized] clock buffers upsized."
  if {![llength $sized]} {
    break
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set targets [dict create]

for {set round 1} {$round <= $balance_rounds} {incr round} {
  clock_estimate
  set added 0
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      continue
    }

    # Register arrivals and the branch above each of them
    set want     [dict create]
    set sink_pin [dict create]
    set parent   [dict create]
    set children [dict create]
    set sinks    {}
    set stack    {}
    set latest   -1.0
    set earliest 1.0
    dict for {pin corners} $pins {
      set arrival [dict get $corners slow]
      if {$arrival > $latest} {
        set latest_pin [get_full_name $pin]
      }
      set latest   [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      lappend sinks [list [sta::sta_to_db_pin $pin] $arrival]
    }
    if {![dict exists $targets $name]} {
      dict set targets $name [expr {$latest - $balance_window}]
    }
    set target [dict get $targets $name]
    utl::info FLW 981 [format "Balance round %d, %s: registers from %.3f to %.3f ns (%s), target %.3f ns." \
      $round $name [expr {$earliest * 1e9}] [expr {$latest * 1e9}] $latest_pin [expr {$target * 1e9}]]

    foreach sink $sinks {
      lassign $sink iterm arrival
      set key "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set want $key [expr {max(0.0, $balance_share * ($target - $arrival))}]
      dict set sink_pin $key $iterm
      set node [net_driver [$iterm getNet]]
      set up   [expr {$node eq "" ? "" : [$node getName]}]
      dict set parent $key $up
      dict lappend children $up $key
      while {$node ne "" && ![dict exists $parent $up]} {
        set input [clock_input $node]
        if {$input eq "" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
          dict set parent $up ""
          break
        }
        set above [net_driver [$input getNet]]
        if {$above eq "" || [clock_input $above] eq ""} {
          dict set parent $up ""
          break
        }
        dict set parent $up [$above getName]
        dict lappend children [$above getName] $up
        set node $above
        set up   [$above getName]
      }
    }

    # Delay cells where a branch needs more than the branch above it
    dict for {key up} $parent {
      if {$up eq ""} {
        need $key
      }
    }
    foreach key [dict keys $parent] {
      if {[dict get $parent $key] eq ""} {
        lappend stack [list $key 0.0]
      }
    }
    while {[llength $stack]} {
      lassign [lindex $stack end] key applied
      set stack [lrange $stack 0 end-1]
      set extra [expr {[dict get $want $key] - $applied}]
      if {$extra >= $balance_floor} {
        if {[dict exists $sink_pin $key]} {
          set iterm [dict get $sink_pin $key]
        } else {
          set iterm [clock_input [$block findInst $key]]
        }
        set before $::balance_pads
        set applied [expr {$applied + [pad_pin $iterm $extra]}]
        incr added [expr {$::balance_pads - $before}]
      }
      if {[dict exists $sink_pin $key]} {
        dict lappend ::balance_applied $name $applied
      }
      if {[dict exists $children $key]} {
        foreach child [dict get $children $key] {
          lappend stack [list $child $applied]
        }
      }
    }
  }
  utl::info FLW 982 "Balance round $round: $added delay cells added."
  if {!$added} {
    break
  }
}

# The delay cells are kept out of later timing repair, which would undo the
# balance. Supplies are joined first, since global_connect skips dont_touch
# cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match ${::balance_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
clock_estimate
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {dict get $corners slow}]
  utl::info FLW 983 [format "Balanced %s: registers from %.3f to %.3f ns at the slow corner." $name \
    [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}
utl::info FLW 984 "Clock balance: $::balance_pads delay cells."

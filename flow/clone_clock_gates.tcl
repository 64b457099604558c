# ============================================================================
# clone_clock_gates.tcl  One clock gate per four nearby registers
# ============================================================================

# The tree builder times each gate's own subtree apart from the rest, and
# a gate that clocks a hundred registers spread over the die ends up to a
# nanosecond later than a gate with eight. Every gate with more than four
# registers, or with registers more than 50 um apart, is therefore copied,
# each copy with the same enable and test enable, so that one gate clocks
# at most four registers that lie close together. The tree then reaches
# every gated register through one gate and one short net, which the gate
# drives itself (-clk_nets). With six loads, 78 clock pins came out at up to
# 170 ps of slew at the typical corner, over the 150 ps limit.

set block     [ord::get_db_block]
set gate_load 4

# Halves a set of sinks across its longer side until each part holds at
# most gate_load sinks within a 50 um square, which keeps every part
# compact.
set ::gate_load $gate_load
set ::gate_span [expr {round(50.0 * [$block getDbUnitsPerMicron])}]

proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 ||
      ([llength $sinks] <= $::gate_load && max($width, $height) <= $::gate_span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  if {[llength $sinks] > $::gate_load} {
    set cut [expr {$::gate_load * (([llength $sinks] + $::gate_load - 1) / $::gate_load / 2)}]
  } else {
    set cut [expr {[llength $sinks] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 $cut-1]] [split_sinks [lrange $sorted $cut end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set groups [split_sinks $sinks]
  if {[llength $groups] == 1} {
    continue
  }

  set master [$gate getMaster]
  set part   0
  foreach group $groups {
    if {$part == 0} {
      set copy $gate
      set net  $gated_net
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$part"]
      set net  [odb::dbNet_create $block "[$gated_net getName]_copy$part"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      if {$net ne $gated_net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
                      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr part
  }
}

utl::info FLW 936 "Clock gates copied: [llength $gates] gates, $copies copies, at most $gate_load registers each."

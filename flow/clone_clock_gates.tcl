# ============================================================================
# clone_clock_gates.tcl  One clock gate per four nearby registers
# ============================================================================

# The tree builder times each gate's own subtree apart from the rest, and
# a gate that clocks a hundred registers spread over the die ends up to a
# nanosecond later than a gate with eight. Every gate with more than four
# registers, or with registers more than 50 um apart, is therefore copied,
# each copy with the same enable and test enable and placed at the centre
# of its registers, so that one gate clocks at most four registers that lie
# close together. The tree then reaches every gated register through one
# gate and one short net, which the gate drives itself (-clk_nets). With
# six loads, 78 clock pins came out at up to 170 ps of slew at the typical
# corner, over the 150 ps limit.
#
# Copies for 64 registers within 150 um, each with a leaf buffer for every
# eight registers, were tried at the tree stage (runs/r15_clock_power.rst).
# They left 935 gates where this gives 2,413, but needed 1,642 leaf
# buffers, padding on 1,172 branches and 0.3 ns more insertion delay, since
# every gated register then sat two cells behind the tree.
set block     [ord::get_db_block]
set gate_load 4

# Halves a set of sinks across its longer side until each part holds at
# most gate_load sinks within a 50 um square.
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
  set cut    [expr {[llength $sinks] / 2}]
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
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }

  set master [$gate getMaster]
  set part   0
  foreach group [split_sinks $sinks] {
    if {$part == 0} {
      set copy $gate
      set net  $gated_net
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$part"]
      set net  [odb::dbNet_create $block "[$gated_net getName]_copy$part"]
      $net setSigType CLOCK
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

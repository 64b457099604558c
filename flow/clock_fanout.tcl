# ============================================================================
# clock_fanout.tcl  Clock buffers split to the fanout limit
# ============================================================================

# The tree builder left a root buffer with 16 loads (clkbuf_0_pclk_regs),
# over Liberty's limit of 8, which binds clock nets too. Such a buffer gets
# copies on its own input net, each taking at most eight of the loads that
# lie together, sorted along the longer side of their spread.
set block      [ord::get_db_block]
set fanout_max 8
set copies     0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] <= $fanout_max} {
    continue
  }

  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set input [[$inst findITerm A] getNet]
  for {set first $fanout_max} {$first < [llength $loads]} {incr first $fanout_max} {
    set group [lrange $loads $first [expr {$first + $fanout_max - 1}]]
    set copy  [odb::dbInst_create $block $master "[$inst getName]_split$copies"]
    set net   [odb::dbNet_create $block "[$output getName]_split$copies"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}

global_connect
utl::info FLW 938 "Clock buffers copied for fanout: $copies."

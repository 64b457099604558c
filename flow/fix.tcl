# ============================================================================
# fix.tcl  Patched register cones copied into the released layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(RESULTS_DIR)/fix_cones.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The layout keeps the netlist's bus names with escaped brackets.
proc find_object {block kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  utl::error FLW 960 "The layout has no [string tolower $kind] $name."
}

# Input pins and output ports on a net, without antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Cell snapshot
set snapshot [cell_state $block]
set report   [open $::env(REPORTS_DIR)/6_fix_cells.rpt w]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Released cones
# ----------------------------------------------------------------------------
# Each changed register's D input is cut. A logic cell whose output then
# reaches no input but antenna diodes is removed with those diodes, and
# its own inputs are looked at in turn. Logic that unchanged registers
# still read stays.
set pending {}
foreach entry $::fix_registers {
  set d_pin [[find_object $block Inst [lindex $entry 0]] findITerm D]
  lappend pending [[$d_pin getNet] getName]
  $d_pin disconnect
}

set removed 0
set emptied [dict create]
while {[llength $pending]} {
  set net     [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {[llength [net_loads $net]] || $driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" || \
      [[[$driver getInst] getMaster] isSequential]} {
    dict set emptied [$net getName] 1
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getName] ni $pending} {
      lappend pending [$input getName]
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      puts $report "removed [$load getName] [[$load getMaster] getName]"
      odb::dbInst_destroy $load
      incr removed
    }
  }
  puts $report "removed [$inst getName] [[$inst getMaster] getName]"
  dict unset emptied [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# A net that lost loads keeps its driver and is routed again.
set rerouted 0
dict for {name -} $emptied {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 961 "Cells removed: $removed. Nets cut back: [dict size $emptied], of which $rerouted unrouted."

# ----------------------------------------------------------------------------
# Patched cones
# ----------------------------------------------------------------------------
# Cut points are the layout's own register, macro and port nets. Nets
# inside the copy are new.
set ::fix_nets [dict create]
proc boundary_net {block reference} {
  lassign $reference kind name
  switch $kind {
    net {
      if {![dict exists $::fix_nets $name]} {
        dict set ::fix_nets $name [odb::dbNet_create $block fix_net_[dict size $::fix_nets]]
      }
      return [dict get $::fix_nets $name]
    }
    register -
    macro {
      set split [string last / $name]
      set iterm [[find_object $block Inst [string range $name 0 [expr {$split - 1}]]] \
                   findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm eq "NULL"} {
        utl::error FLW 962 "The layout has no pin $name."
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block fix_net_[dict size $::fix_nets]]
        dict set ::fix_nets $name [$iterm getNet]
      }
      return [$iterm getNet]
    }
    port {
      set net [[find_object $block BTerm $name] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 963 "Port $name has no net."
      }
      return $net
    }
    default {
      utl::error FLW 964 "Unknown cut point $reference."
    }
  }
}

set added [dict create]
foreach entry $::fix_cells {
  lassign $entry name master source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "Cannot create $name ($master)."
  }
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [boundary_net $block $reference]
  }
  dict set added $name $inst
  puts $report "added $name $master $source"
}
foreach entry $::fix_registers {
  lassign $entry register reference
  [[find_object $block Inst $register] findITerm D] connect [boundary_net $block $reference]
}
utl::info FLW 966 "Cells added: [dict size $added], registers reconnected: [llength $::fix_registers]."

# ----------------------------------------------------------------------------
# Released nets over the fanout limit
# ----------------------------------------------------------------------------
# Repair may not buffer a released net, so one that the copy takes beyond
# Liberty's fanout limit of 8 gets a new buffer for the new loads. The
# buffer hangs on the least loaded net of the released buffer tree from
# the same driver, so that the released net gains one load at most.
set max_fanout 8
set boundary   0
foreach net [$block getNets] {
  set loads [net_loads $net]
  set driver [$net getFirstOutput]
  if {[llength $loads] <= $max_fanout || $driver eq "NULL" || [dict exists $added [[$driver getInst] getName]]} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} {
    continue
  }

  set best      $net
  set best_load [expr {[llength $loads] - [llength $new_loads]}]
  set tree      [list $net]
  while {[llength $tree]} {
    set member [lindex $tree 0]
    set tree   [lrange $tree 1 end]
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && \
          ![dict exists $added [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend tree $output
          set count [llength [net_loads $output]]
          if {$count < $best_load} {
            set best      $output
            set best_load $count
          }
        }
      }
    }
  }
  if {$best_load >= $max_fanout} {
    utl::warn FLW 968 "[$net getName]: no net of its buffer tree has room for a buffer."
  }

  set name   fix_boundary_$boundary
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
  set output [odb::dbNet_create $block fix_boundary_net_$boundary]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $output
  foreach load $new_loads {
    $load disconnect
    $load connect $output
  }
  dict set added $name $buffer
  puts $report "added $name sg13g2_buf_1 [$net getName]"
  utl::info FLW 969 "[$net getName]: [llength $new_loads] new loads moved behind $name on [$best getName]."
  incr boundary
}

# ----------------------------------------------------------------------------
# First placement of the copy
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of its neighbours: the placed pins on
# its nets and the other new cells, which move with it. The legaliser
# then finds it free sites near that point.
set anchors   [dict create]
set neighbors [dict create]
dict for {name inst} $added {
  dict set anchors $name {}
  dict set neighbors $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $added [$other_inst getName]]} {
        dict lappend neighbors $name [$other_inst getName]
      } elseif {[$other_inst isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          dict lappend anchors $name [list $x $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        dict lappend anchors $name [list $x $y]
      }
    }
  }
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name points} $anchors {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
if {!$count} {
  utl::error FLW 967 "No new cell connects to a placed pin."
}
set positions [dict create]
dict for {name -} $added {
  dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  dict for {name -} $added {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbors $name] {
      lappend points [dict get $positions $other]
    }
    if {![llength $points]} {
      dict set next $name [dict get $positions $name]
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set positions $next
}
dict for {name inst} $added {
  lassign [dict get $positions $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalising and routing
# ----------------------------------------------------------------------------
set route_args [route_changes $block $snapshot $::env(REPORTS_DIR)/6_fix_drc.rpt]

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_fix_antennas.log

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report
write_db $::env(RESULTS_DIR)/6_0_fix.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_fix.sdc

# ============================================================================
# scan_stitch.tcl  Scan chains by clock domain and location
# ============================================================================

set block       [ord::get_db_block]
set ::block     $block
set chain_limit 500

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------
# A clock pin is traced back through clock gates and buffers to its port.
# The tree is not built yet, so an inverter on the way would mean a
# falling-edge register, which a chain of rising-edge flops cannot hold.
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match sg13g2_inv* [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create]
set parents [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  # Spare flip-flops (spares.tcl) are in no chain and in no count.
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$clock eq ""} {
    utl::error FLW 941 "[$inst getName] has no rising clock from a port."
  }
  dict lappend domains $clock $inst
  set name [$inst getName]
  dict lappend parents [string range $name 0 [string last . $name]] $inst
  incr flop_count
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# The stages of one synchronizer bit stay together in their own order, so
# that every stage but the last feeds only the next one, in shift as well.
# No chain therefore ends on a first or middle stage. Synchronizers are the
# instances whose registers are all named stage, q, meta or held.
set ::next_stage  [dict create]
set ::later_stage [dict create]
dict for {parent members} $parents {
  set is_sync 1
  foreach inst $members {
    set local [string range [$inst getName] [string length $parent] end]
    if {![regexp {^(stage|q|meta|held)(\\\[|\$)} $local]} {
      set is_sync 0
    }
  }
  if {!$is_sync || [llength $members] < 2} {
    continue
  }
  foreach inst $members {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    foreach iterm [$data getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [$driver getName] ne [$inst getName] && $driver in $members} {
        dict set ::next_stage $driver $inst
        dict set ::later_stage $inst 1
      }
    }
  }
}

# A unit is one register, or one synchronizer bit from first stage to last.
proc units_of {flops} {
  set units {}
  foreach inst $flops {
    if {[dict exists $::later_stage $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $::next_stage [lindex $unit end]]} {
      lappend unit [dict get $::next_stage [lindex $unit end]]
    }
    lassign [centre $inst] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every scan port pair is used. Each domain first gets the chains that its
# limit needs, and each spare pair then goes to the domain with the longest
# chains, which shortens the shift.
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set chains [dict create]
dict for {clock flops} $domains {
  dict set chains $clock [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
}
set needed [tcl::mathop::+ {*}[dict values $chains]]
if {$needed > $ports} {
  utl::error FLW 942 "$flop_count scan flops need $needed chains of at most $chain_limit, the block has $ports scan ports."
}
for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {clock count} $chains {
    set length [expr {double([llength [dict get $domains $clock]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Registers are ordered along a Hilbert curve over the core, which keeps
# neighbours on the curve close on the die, and each domain's curve is cut
# into chains of equal length. Every chain then covers one compact region.
# Only the SRAMs carry clock offsets, so every chained register is in the
# nominal skew group and location alone sets the order.
proc hilbert_index {x y} {
  set index 0
  for {set size [expr {1 << 10}]; set half [expr {$size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set upper [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core_box [$block getCoreArea]
set cell_size [expr {max([$core_box dx], [$core_box dy]) / 1024.0}]
set ordered_chains {}
dict for {clock flops} $domains {
  set curve {}
  foreach unit [units_of $flops] {
    lassign $unit x y
    set grid_x [expr {min(1023, int(($x - [$core_box xMin]) / $cell_size))}]
    set grid_y [expr {min(1023, int(($y - [$core_box yMin]) / $cell_size))}]
    lappend curve [list [hilbert_index $grid_x $grid_y] {*}$unit]
  }
  set curve [lsort -integer -index 0 $curve]

  set count [dict get $chains $clock]
  set total [llength $flops]
  set order {}
  set done  0
  set index 1
  foreach point $curve {
    lassign $point - x y unit
    lappend order [list $x $y $unit]
    incr done [llength $unit]
    if {$done >= round(double($total) * $index / $count) || $point eq [lindex $curve end]} {
      # A synchronizer never takes the scan input as its first stage.
      set first [lindex $order 0]
      foreach candidate $order {
        if {[llength [lindex $candidate 2]] == 1} {
          set first $candidate
          break
        }
      }
      set order [linsert [lsearch -all -inline -not -exact $order $first] 0 $first]

      set chain_flops {}
      foreach candidate $order {
        lappend chain_flops {*}[lindex $candidate 2]
      }
      if {[llength $chain_flops] > $chain_limit} {
        utl::error FLW 943 "A $clock chain holds [llength $chain_flops] flops, over the limit of $chain_limit."
      }
      lappend ordered_chains [list [lindex $first 0] $clock $chain_flops]
      set order {}
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Chains take the port pairs from west to east by where they start, like
# the pins on the north edge. Each port gets its own buffer, placed inside
# the core below its pin.
set ::buffer [[ord::get_db] findMaster sg13g2_buf_2]
set ::core   [$block getCoreArea]

proc port_buffer {name port} {
  set box  [[lindex [$port getBPins] 0] getBBox]
  set inst [odb::dbInst_create $::block $::buffer $name]
  set x    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax] - [$::buffer getWidth])}]
  set y    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core yMin]), [$::core yMax] - [$::buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tclock\tflops\tfirst\tlast"
set chain 0
foreach entry [lsort -integer -index 0 $ordered_chains] {
  lassign $entry start_x clock flops

  # Scan input through its buffer to the first flop
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set input    [port_buffer "scan_in_buffer_$chain" $scan_in]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm A] connect [$scan_in getNet]
  [$input findITerm X] connect $previous

  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # Last flop through a buffer to the scan output, in place of its tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set output [port_buffer "scan_out_buffer_$chain" $scan_out]
  [$output findITerm A] connect $previous
  [$output findITerm X] connect $port_net

  puts $table [join [list $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
  incr chain
}
close $table

set stitched 0
foreach entry $ordered_chains {
  incr stitched [llength [lindex $entry 2]]
}
if {$stitched != $flop_count} {
  utl::error FLW 944 "$stitched of $flop_count scan flops were stitched."
}
set summary {}
dict for {clock count} $chains {
  lappend summary "$clock [llength [dict get $domains $clock]] flops in $count"
}
utl::info FLW 945 "Scan chains: [join $summary {, }]."

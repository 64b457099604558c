# ============================================================================
# check_spares.tcl  Spare-cell groups, scan chains and revision field
# ============================================================================
# Run from the repository root:
#   SPARE_ODB=<database> [SPARE_REPORT=<file>] [SPARE_REVISION=0x01] \
#   [SPARE_CHAINS=0] openroad -no_init -exit scripts/check_spares.tcl
# SPARE_CHAINS=0 leaves the chain rule out, for a placed database whose
# chains are not stitched yet; the report then says that it was not judged.
#
# Reports every spare group (place, contents, flip-flop clock), the worst
# reach from any standard cell to a group, the spare count and area, the scan
# chains traced from scan_in to scan_out, and each revision bit's ties and
# load. A miss prints "MISS  ..." and exits with 1; a run that cannot decide
# exits with 2. The database is only read.
#
# Rules:
#  - groups: each spare_gNN holds the contents of flow/spare_grid.tcl, is
#    placed FIRM or FIXED, its ties drive at most eight loads and only loads
#    of the group, the flip-flop's data, scan input and scan enable are held
#    low and its reset high, its clock comes from a clock port, the diodes
#    are unconnected and every supply pin is joined;
#  - reach: every standard cell (fill cells aside) lies within 250 um
#    (Manhattan) of a group's centre;
#  - channels: each bank-pair channel and the context channel holds a group;
#  - chains: no spare flip-flop is on a chain traced from a scan input;
#  - revision: each bit has one tie-high and one tie-low, one of them drives
#    the bit's one load and the other nothing, the two lie within four rows
#    and 20 um of each other and within four rows and 30 um of the load, and
#    the bits read SPARE_REVISION (0x01 if not given).

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS  $text"
}
proc cannot {text} {
  puts "ERROR $text"
  exit 2
}

if {![info exists ::env(SPARE_ODB)] || ![file exists $::env(SPARE_ODB)]} {
  cannot "SPARE_ODB names no database"
}
set expected_revision [expr {[info exists ::env(SPARE_REVISION)] ? $::env(SPARE_REVISION) : "0x01"}]
if {[catch {expr {int($expected_revision)}} expected_value]} {
  cannot "SPARE_REVISION $expected_revision is no number"
}

read_db $::env(SPARE_ODB)
source flow/spare_grid.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot "the database holds no block"
}
set dbu   [$block getDbUnitsPerMicron]
set row_h [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set report {}
proc out {line} {
  lappend ::report $line
  puts $line
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_(.+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  } elseif {[string match spare_* [$inst getName]]} {
    miss "spare cell [$inst getName] belongs to no group"
  }
}
if {![dict size $groups]} {
  miss "the database holds no spare group"
}

set expected [dict create]
foreach {role master row} $spare::contents {
  dict set expected $role $master
}
set tie_of [dict create]
foreach {tie loads} $spare::tied_inputs {
  foreach {role pin} $loads {
    dict set tie_of "$role/$pin" $tie
  }
}

set group_points {}
set spare_area 0.0
set spare_cells 0
set domains [dict create]
out "group      x (um)   y (um)   cells  flip-flop clock"
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  foreach role [dict keys $expected] {
    if {![dict exists $cells $role]} {
      miss "$group has no $role ([dict get $expected $role])"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne [dict get $expected $role]} {
      miss "$group $role is [[[dict get $cells $role] getMaster] getName], not [dict get $expected $role]"
    }
  }
  set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
  dict for {role inst} $cells {
    if {![dict exists $expected $role]} {
      miss "$group holds an unplanned cell [$inst getName]"
    }
    set status [$inst getPlacementStatus]
    if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "FIXED"} {
      miss "$group $role is $status, not fixed in place"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr spare_cells
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      set net  [$iterm getNet]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {$net eq "NULL" || ![$net isSpecial]} {
          miss "$group $role [[$iterm getMTerm] getName]: supply pin not joined"
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq "sg13g2_antennanp"} {
        if {$net ne "NULL"} {
          miss "$group $role: diode joined to [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal] || ($role eq "flop" && $pin eq "CLK")} {
        continue
      }
      # Every other input is held by the group's own tie
      if {$net eq "NULL"} {
        miss "$group $role/$pin is open"
        continue
      }
      set driver [driver_of $net]
      set want   [expr {[dict exists $tie_of "$role/$pin"] ? [dict get $tie_of "$role/$pin"] : ""}]
      if {$driver eq "" || $want eq "" || $driver ne [dict get $cells $want]} {
        miss "$group $role/$pin is driven by [expr {$driver eq {} ? {nothing} : [$driver getName]}], not by ${group}_$want"
      }
    }
  }
  # Ties: at most eight loads, all in the group
  foreach role [dict keys $cells] {
    set inst [dict get $cells $role]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      miss "$group $role drives nothing"
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      incr loads
      if {![string match ${group}_* [[$iterm getInst] getName]]} {
        miss "$group $role also drives [[$iterm getInst] getName], a load outside the group"
      }
    }
    if {[llength [$net getBTerms]]} {
      miss "$group $role drives a port"
    }
    if {$loads > 8} {
      miss "$group $role drives $loads loads, more than eight"
    }
  }
  # The flip-flop's clock, traced back to its port
  set clock "none"
  if {[dict exists $cells flop]} {
    set flop [dict get $cells flop]
    set net  [[$flop findITerm CLK] getNet]
    set hops 0
    while {$net ne "NULL" && ![llength [$net getBTerms]] && $hops < 64} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      incr hops
    }
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set clock [[lindex [$net getBTerms] 0] getName]
    }
    if {$clock ni {clk_core clk_modem pclk}} {
      miss "$group flip-flop has no clock from a clock port"
    }
    dict incr domains $clock
  }
  set gx [expr {($x0 + $x1) / 2.0 / $dbu}]
  set gy [expr {($y0 + $y1) / 2.0 / $dbu}]
  lappend group_points [list $gx $gy]
  out [format "%-9s %8.1f %8.1f %6d  %s" $group $gx $gy [dict size $cells] $clock]
}

# ----------------------------------------------------------------------------
# Reach and channels
# ----------------------------------------------------------------------------
set places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] ||
      [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] ||
      ![$inst isPlaced]} {
    continue
  }
  lappend places [concat [centre $inst] [list [$inst getName]]]
}
if {![llength $places]} {
  cannot "the database holds no placed standard cell"
}
lassign [spare::worst_reach $places $group_points] worst where
if {$worst > $spare::reach_limit} {
  miss [format "reach: %s lies %.1f um from the nearest group, over %.0f um" [lindex $where 2] $worst $spare::reach_limit]
}

dict for {name box} [spare::channels $block] {
  lassign $box cx0 cy0 cx1 cy1
  set held {}
  foreach group [lsort [dict keys $groups]] point $group_points {
    lassign $point px py
    if {$px > $cx0 && $px < $cx1 && $py > $cy0 && $py < $cy1} {
      lappend held $group
    }
  }
  if {![llength $held]} {
    miss "channel $name holds no spare group"
  }
  out "channel $name: [expr {[llength $held] ? [join $held {, }] : {none}}]"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set domain_text {}
dict for {domain count} $domains {
  lappend domain_text "$domain $count"
}
out [format "spares: %d groups, %d cells, %.0f um2 (%.2f%% of the core); flip-flops on %s" \
  [dict size $groups] $spare_cells $spare_area [expr {100.0 * $spare_area / $core_area}] [join $domain_text {, }]]
out [format "reach: worst %.1f um (limit %.0f), from %s" $worst $spare::reach_limit [lindex $where 2]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input port to the scan data pin that
# each net feeds, directly or through buffers and delay cells (port and hold
# buffers), then on from that flip-flop's output.
proc next_scan_pins {net} {
  set found {}
  set frontier [list $net]
  set visited [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      if {[dict exists $visited $current]} {
        continue
      }
      dict set visited $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend following [$out getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return $found
}

if {[info exists ::env(SPARE_CHAINS)] && $::env(SPARE_CHAINS) eq "0"} {
  out "chains: not judged (SPARE_CHAINS=0, a database whose chains are not stitched yet)"
} else {
  set chains 0
  set chain_flops 0
  set on_chain [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
      set next [next_scan_pins $net]
      if {[llength $next] > 1} {
        miss "chain from [$bterm getName]: [llength $next] scan data pins follow [$net getName]"
        break
      }
      if {![llength $next]} {
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain $inst]} {
        miss "chain from [$bterm getName] meets [$inst getName] a second time"
        break
      }
      dict set on_chain $inst 1
      incr length
      if {[string match spare_* [$inst getName]]} {
        miss "chain from [$bterm getName] holds the spare flip-flop [$inst getName]"
      }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$length} {
      incr chains
      incr chain_flops $length
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {!$chains} {
    miss "no scan chain starts at a scan input port"
  } elseif {$chain_flops != $scan_flops} {
    miss "chains hold $chain_flops flip-flops, the design has $scan_flops scan flip-flops besides the spares"
  }
  out "chains: $chains traced from scan_in, $chain_flops of $scan_flops design flip-flops, no spare among them"
}

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------
set value 0
for {set bit 0} {$bit < 8} {incr bit} {
  set ties [dict create]
  foreach kind {tie_hi tie_lo} master {sg13g2_tiehi sg13g2_tielo} {
    set inst [$block findInst "u_registers.u_metal_revision.rev_bit\\\[$bit\\\].$kind"]
    if {$inst eq "NULL"} {
      miss "revision bit $bit has no $kind cell"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      miss "revision bit $bit $kind is [[$inst getMaster] getName]"
      continue
    }
    dict set ties $kind $inst
  }
  if {[dict size $ties] != 2} {
    continue
  }
  set used {}
  set load ""
  dict for {kind inst} $ties {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads] > 1} {
      miss "revision bit $bit $kind drives [llength $loads] loads"
    }
    if {[llength $loads] == 1} {
      lappend used $kind
      set load [[lindex $loads 0] getInst]
    }
  }
  if {[llength $used] != 1} {
    miss "revision bit $bit: [llength $used] of its ties drive a load, not one"
    continue
  }
  lassign [centre [dict get $ties tie_hi]] hx hy
  lassign [centre [dict get $ties tie_lo]] lx ly
  lassign [centre $load] ox oy
  set near_pair [expr {abs($hy - $ly) <= 4 * $row_h + 0.01 && abs($hx - $lx) <= 20.0}]
  set near_load [expr {abs(($hy + $ly) / 2.0 - $oy) <= 4 * $row_h + 0.01 && abs(($hx + $lx) / 2.0 - $ox) <= 30.0}]
  if {!$near_pair} {
    miss [format "revision bit %d: ties %.1f um apart in x and %.1f in y" $bit [expr {abs($hx - $lx)}] [expr {abs($hy - $ly)}]]
  }
  if {!$near_load} {
    miss [format "revision bit %d: ties far from their load %s" $bit [$load getName]]
  }
  if {[lindex $used 0] eq "tie_hi"} {
    set value [expr {$value | (1 << $bit)}]
  }
  out [format "revision bit %d: reads %d from %s, load %s, ties at (%.1f, %.1f) and (%.1f, %.1f)" \
    $bit [expr {[lindex $used 0] eq "tie_hi"}] [lindex $used 0] [$load getName] $hx $hy $lx $ly]
}
if {$value != $expected_value} {
  miss [format "revision reads 0x%02x, not %s" $value $expected_revision]
}
out [format "revision: 0x%02x" $value]

if {[info exists ::env(SPARE_REPORT)]} {
  set file [open $::env(SPARE_REPORT) w]
  puts $file [join $report \n]
  close $file
}
if {$misses} {
  puts "check_spares: $misses miss(es)"
  exit 1
}
puts "check_spares: all rules hold"
exit 0

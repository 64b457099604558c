# ============================================================================
# eco_balance.tcl  Clock balance on extracted parasitics
# ============================================================================

# The tree stage balances on global-routing estimates, which detailed
# routing does not follow exactly: on run 07 the clk_core registers spread
# over 0.82 ns once extracted. Early register branches get delay cells once
# more, measured on sign-off's parasitics, and each macro branch is delayed
# by the mean shift of its domain's registers, so that the macro offsets
# hold. The changed nets are routed here, and eco.tcl repairs on a fresh
# extraction, antennas included.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_route.odb 6_0_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_route.tcl

set block [ord::get_db_block]
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco_$scene.spef
}

set snapshot [cell_state $block]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# One pass with the tree stage's window pads each early branch by all it
# lacks, since delay cells chosen by their single delays fell short by up
# to 0.15 ns on run 07's layout. The tree's own delay cells are freed for
# the walk and kept out of repair again afterwards. clock_balance.tcl runs in this scope, so the cell
# snapshot is named apart from its variables.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
proc clock_estimate {} {}
set ::balance_settings {balance_window 0.30e-9 balance_rounds 1 balance_share 1.0 balance_prefix eco_balance tail_rounds 0}
source $::env(FLOW_DIR)/clock_balance.tcl

set shifts [dict create]
dict for {clock applied} $::balance_applied {
  dict set shifts $clock [expr {[tcl::mathop::+ {*}$applied] / [llength $applied]}]
  utl::info FLW 978 [format "%s registers move by %.3f ns on average." $clock [expr {[dict get $shifts $clock] * 1e9}]]
}

# clk_modem has no macro, and three of its framer registers sit 600 to
# 900 um from their leaf buffer, 0.32 ns after the domain mean on run 08,
# where the port registers must lie within 0.3 ns. Its other registers are
# padded in a second pass with a 0.2 ns window, which the first pass left
# untouched, so its parasitics are still exact. The pass sees clk_modem
# alone. The first pass may have padded a clk_modem branch too (run 23),
# and its cells are dont_touch by then, so they are freed for this pass;
# both passes' cells are made dont_touch again below.
foreach inst [$block getInsts] {
  if {[string match eco_balance_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
rename all_clocks sta_all_clocks
proc all_clocks {} {
  return [get_clocks clk_modem]
}
set ::balance_settings {balance_window 0.20e-9 balance_rounds 1 balance_share 1.0 balance_prefix eco_modem tail_rounds 0}
source $::env(FLOW_DIR)/clock_balance.tcl
rename all_clocks {}
rename sta_all_clocks all_clocks
set followed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch $followed $driver] >= 0} {
      continue
    }
    set pin    [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || ![dict exists $shifts [get_name $clocks]]} {
      continue
    }
    set shift [dict get $shifts [get_name $clocks]]
    lappend followed $driver
    set start [get_property $pin arrival_max_rise]
    pad_pin [$driver findITerm A] $shift

    # Delay cells come in steps of 0.15 ns, so the rest is made up by the
    # size of the branch's last buffer, which drives only the macro pins.
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set best_master $master
      set best_gap    [expr {abs($shift * 1e9 - ([get_property $pin arrival_max_rise] - $start))}]
      foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set gap [expr {abs($shift * 1e9 - ([get_property $pin arrival_max_rise] - $start))}]
        if {$gap < $best_gap} {
          set best_gap    $gap
          set best_master $size
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $best_master]
    }
    utl::info FLW 977 [format "%s: macro branch delayed %.3f ns for a register shift of %.3f ns." \
      [$inst getName] [expr {[get_property $pin arrival_max_rise] - $start}] [expr {$shift * 1e9}]]
  }
}
# ----------------------------------------------------------------------------
# Macro offsets on the extraction
# ----------------------------------------------------------------------------
# The tree stage aims each macro branch at its target on global-routing
# estimates, and the routed branches of run 18 came out 0.03 to 0.12 ns
# late, which at 130 MHz takes that time from the macro's read. Each
# macro's offset is measured here as the skew check measures it, at the
# slow corner, and a late branch has the cells that drive it alone swapped
# for faster ones, one swap at a time, while that brings the offset nearer
# its target.
set schedule {}
set channel [open $::env(FLOW_DIR)/skew_schedule.tsv]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq "" || [string match group\t* $line]} {
    continue
  }
  lassign [split $line \t] group clock patterns target
  if {$group ne "nominal"} {
    lappend schedule [list $clock $patterns [expr {$target * 1e-9}]]
  }
}
close $channel

set faster {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16
}
set offset_tolerance 0.02e-9

# The swapped cells drive one macro's clock pins alone, so the register means
# stay.
set register_means [dict create]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict exists $means slow]} {
    dict set register_means $name [dict get $means slow]
  }
}

# A net reaches one macro alone when every pin on it but its driver's is a
# pin of that macro. A two-port macro (link_ram, desc_ram) has both clock
# pins on one net, and on run 28 this stage looked only at nets of one
# load, so desc_ram, 0.144 ns late from the tree stage, was never pulled
# and the sram_list offset came out at +0.107 ns against 0.1.
proc macro_net {net inst} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {$owner ne $inst && $owner ne $driver} {
      return 0
    }
  }
  return 1
}

proc macro_offset {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock slow] - [dict get $::register_means $clock]}]
}

set offset_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![macro_net $net $inst]
        || [lsearch -exact $offset_nets $net] >= 0} {
      continue
    }
    lappend offset_nets $net
    set pin   [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clock [get_name [get_property $pin clocks]]
    set target ""
    foreach row $schedule {
      lassign $row row_clock patterns row_target
      foreach pattern $patterns {
        if {$target eq "" && $row_clock eq $clock && [string match $pattern [$inst getName]]} {
          set target $row_target
        }
      }
    }
    if {$target eq ""} {
      continue
    }

    # Cells whose output reaches this macro's clock pins alone
    set chain {}
    set load $iterm
    while {1} {
      set driver [net_driver [$load getNet]]
      if {$driver eq "" || ($load ne $iterm && [llength [[$load getNet] getITerms]] != 2)} {
        break
      }
      lappend chain $driver
      set load [$driver findITerm A]
      if {$load eq "NULL"} {
        break
      }
    }

    set before [macro_offset $pin $clock]
    set error  [expr {$before - $target}]
    set swaps  0
    while {$error > $offset_tolerance} {
      set best_error $error
      set best ""
      foreach cell $chain {
        set master [[$cell getMaster] getName]
        if {![dict exists $faster $master]} {
          continue
        }
        set quicker [dict get $faster $master]
        $cell swapMaster [[ord::get_db] findMaster $quicker]
        set trial [expr {[macro_offset $pin $clock] - $target}]
        $cell swapMaster [[ord::get_db] findMaster $master]
        if {abs($trial) < abs($best_error)} {
          set best_error $trial
          set best [list $cell $quicker]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best cell quicker
      $cell swapMaster [[ord::get_db] findMaster $quicker]
      set error $best_error
      incr swaps
    }
    utl::info FLW 979 [format "%s: offset %.3f ns, %.3f ns after %d swaps on %d cells, target %.3f ns." \
      [$inst getName] [expr {$before * 1e9}] [expr {($error + $target) * 1e9}] $swaps [llength $chain] \
      [expr {$target * 1e9}]]
  }
}

global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match eco_balance_* [$inst getName]] || [string match eco_modem_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Routing, fill and write
# ----------------------------------------------------------------------------
route_changes $block $snapshot $::env(REPORTS_DIR)/6_balance_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc

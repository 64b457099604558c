# ============================================================================
# hold_buffers.tcl  Hold-buffer area and starting utilization
# ============================================================================

# Run from the repository root:
#   HOLD_ODB=<final database> FLOORPLAN_ODB=<floorplan database> \
#   HOLD_LOGS=<flow log folder> openroad -no_init -exit scripts/hold_buffers.tcl
# A missed budget exits with 1, a run that cannot measure with 2.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set hold_budget_pct   8.0
set utilization_pct   52.0
set utilization_slack 0.5

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable names no readable file"
  }
  return $::env($variable)
}

# Fill and decap cells are spacers in the kit's LEF. The kit has no tap or
# end cells, but they would be left out as well.
proc standard_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

proc area {master dbu} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc run {} {
  global hold_budget_pct utilization_pct utilization_slack

  set final     [require_file HOLD_ODB]
  set floorplan [require_file FLOORPLAN_ODB]
  if {![info exists ::env(HOLD_LOGS)] || ![file isdirectory $::env(HOLD_LOGS)]} {
    error "HOLD_LOGS names no folder"
  }

  # --------------------------------------------------------------------------
  # Hold buffers in the final database
  # --------------------------------------------------------------------------
  # repair_timing names the buffers it inserts for hold hold<N>.
  read_db $final
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [area $master $dbu]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + [area $master $dbu]}]
      incr hold_count
    }
  }
  if {$cell_area <= 0.0} {
    error "$final holds no standard cell"
  }

  # The flow's logs give the number inserted, so that a change of naming
  # cannot make the area look like zero. They are no upper bound: when
  # repair_timing undoes and retries moves, RSZ-0032 counts its last pass
  # only (3 against 517 new buffers at global route in run 07), and the
  # ECO stage logs in its own variant.
  set inserted 0
  set logs [lsearch -all -inline -not [glob -nocomplain -directory $::env(HOLD_LOGS) *.log] *.tmp.log]
  if {![llength $logs]} {
    error "$::env(HOLD_LOGS) holds no log"
  }
  foreach log $logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
        incr inserted $count
      }
    }
    close $channel
  }
  if {$inserted > 0 && $hold_count == 0} {
    error "the logs report $inserted hold buffers, and no instance is named hold<N>"
  }

  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold_buffers: %s, %d hold buffers (%d inserted), %.0f um2 of %.0f um2 of standard cells, %.2f%%" \
    [file tail $final] $hold_count $inserted $hold_area $cell_area $hold_pct]
  if {$hold_pct >= $hold_budget_pct} {
    miss [format "hold-buffer area %.2f%% of the standard-cell area, budget under %.1f%%" $hold_pct $hold_budget_pct]
  }

  # --------------------------------------------------------------------------
  # Starting utilization in the floorplan database
  # --------------------------------------------------------------------------
  set db [odb::dbDatabase_create]
  odb::read_db $db $floorplan
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set start_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master $dbu]}]
    } elseif {[standard_cell $master]} {
      set start_area [expr {$start_area + [area $master $dbu]}]
    }
  }
  if {$core_area <= 0.0 || $macro_area <= 0.0} {
    error "$floorplan has no core or no macro"
  }
  set start_pct [expr {100.0 * ($start_area + $macro_area) / $core_area}]
  puts [format "hold_buffers: %s, %.0f um2 of standard cells and %.0f um2 of macros in %.0f um2 of core, %.2f%%" \
    [file tail $floorplan] $start_area $macro_area $core_area $start_pct]
  if {abs($start_pct - $utilization_pct) > $utilization_slack} {
    miss [format "starting utilization %.2f%%, target %.1f%% within %.1f points" \
      $start_pct $utilization_pct $utilization_slack]
  }
}

if {[catch run message]} {
  puts "ERROR hold_buffers: cannot measure: $message"
  exit 2
}
if {[llength $misses]} {
  puts "hold_buffers: [llength $misses] [expr {[llength $misses] == 1 ? "budget" : "budgets"}] missed"
  exit 1
}
puts "hold_buffers: every budget met"
exit 0

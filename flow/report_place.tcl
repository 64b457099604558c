# ============================================================================
# report_place.tcl  Placed timing and utilization summary
# ============================================================================

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt

# ----------------------------------------------------------------------------
# Setup slack per path group at the slow corner
# ----------------------------------------------------------------------------
# Path groups are the capturing clocks, plus one for each kind of check
# that no clock owns (recovery, bounded crossings).
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -format end
set endpoints [sta::redirect_string_end]

set group  ""
set groups {}
foreach line [split $endpoints \n] {
  if {[regexp {group (.+\S)\s*$} $line -> group]} {
    dict set groups $group {wns 1e9 tns 0.0 failing 0 count 0}
  } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    dict with groups $group {
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
      incr count
    }
  }
}

set summary [format "%-24s %9s %11s %9s %9s\n" "Path group" "WNS (ns)" "TNS (ns)" "Failing" "Endpoints"]
dict for {group figures} $groups {
  dict with figures {
    append summary [format "%-24s %9.3f %11.3f %9d %9d\n" $group $wns $tns $failing $count]
  }
}

# ----------------------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set die        [$block getDieArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set buffers    0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
}

append summary [format "\nDie %.1f x %.1f um, core %.0f um2\n" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
append summary [format "Standard cells %d (%d buffers), %.0f um2; macros %.0f um2\n" \
  $cells $buffers $cell_area $macro_area]
append summary [format "Utilization %.1f%%\n" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
set paths [sta::redirect_string_end]

set channel [open $report_file w]
puts $channel "Placed timing, slow corner, macro offsets of macro_latency.sdc applied\n"
puts $channel $summary
puts $channel $paths
close $channel

puts $summary
utl::info FLW 921 "Placed timing written to $report_file."

# ============================================================================
# report_stage.tcl  Slack per clock and corner, cells and utilization
# ============================================================================

# The caller sets ::report_stage to the stage name (4_cts, 5_grt, 6_final).
# It may also set ::report_views, a list of {mode corner scene}, and
# ::report_constraints. Otherwise the session's own constraints are
# reported as the mode flow.
source /opt/signoff/sdc.tcl

set views       {{flow slow slow} {flow fast fast}}
set constraints "flow/flow.sdc, both modes with scan_en free"
if {[info exists ::report_views]} {
  set views       $::report_views
  set constraints $::report_constraints
}
set summary "Constraints: $constraints\n"

# ----------------------------------------------------------------------------
# Slack per path group
# ----------------------------------------------------------------------------
# Path groups are the capturing clocks, plus one for each kind of check
# that no clock owns (recovery, bounded crossings). Each group is named
# after its mode.
proc slack_table {path_delay mode corner scene} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3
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

  set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
  set table ""
  dict for {group figures} $groups {
    dict with figures {
      append table [format "%-6s %-5s %-24s %9.3f %11.3f %8d %9d\n" \
        $check $corner $mode/$group $wns $tns $failing $count]
    }
  }
  return $table
}

append summary [format "%-6s %-5s %-24s %9s %11s %8s %9s\n" \
  Check Corner "Mode/path group" "WNS (ns)" "TNS (ns)" Failing Endpoints]
foreach path_delay {max min} {
  foreach view $views {
    append summary [slack_table $path_delay {*}$view]
  }
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# Arrivals are measured in the first mode, at the scenes of its corners.
set arrival_views [lsearch -all -inline -index 0 $views [lindex $views 0 0]]
append summary "\nRegister clock arrival (ns, mode [lindex $views 0 0]): mean, earliest and latest\n"
foreach clock {clk_core clk_modem pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set row [format "%-10s" $clock]
  foreach view $arrival_views {
    lassign $view - corner scene
    if {![dict exists $means $scene]} {
      error "no $clock arrival at the scene $scene"
    }
    set times [lmap {pin scenes} $pins {dict get $scenes $scene}]
    append row [format " %s %.3f %.3f %.3f" $corner [expr {[dict get $means $scene] * 1e9}] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
  append summary "$row\n"
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# func.sdc bounds each stitched scan output by one core period.
sta::redirect_string_begin
report_checks -path_delay max -scenes [lindex $arrival_views 0 2] -to [get_ports {scan_out[*]}] \
  -group_path_count 100 -endpoint_path_count 1 -format end
set scan_paths [sta::redirect_string_end]
set bounded [regexp -all -line {^scan_out\[\d+\]\s} $scan_paths]
append summary [format "\nScan outputs with a bounded path: %d of %d\n" $bounded [llength [get_ports {scan_out[*]}]]]

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set hold_area  0.0
set cells      0
set hold       0
set fill       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold
  }
}

append summary [format "\nStandard cells %d, %.0f um2 (fill cells %d not counted); macros %.0f um2\n" \
  $cells $cell_area $fill $macro_area]
append summary [format "Hold buffers %d, %.0f um2, %.2f%% of the standard-cell area\n" \
  $hold $hold_area [expr {100.0 * $hold_area / $cell_area}]]
append summary [format "Utilization %.1f%%\n" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set report_file $::env(REPORTS_DIR)/${::report_stage}_summary.rpt
set channel [open $report_file w]
puts $channel $summary
close $channel
puts $summary
utl::info FLW 971 "Stage summary written to $report_file."

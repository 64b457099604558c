# ============================================================================
# eco_late.tcl  Second repair round on the routed database: late capture
# ============================================================================

# Runs in the flow's environment (make run, FLOW_VARIANT=eco, CORNERS with
# typ added) on the result of eco.tcl (6_1_eco.odb), extracted again as
# sign-off extracts it (eco_extract.tcl). eco.tcl chooses its late capture
# registers on the slack that the resizer estimates before its own changes
# are routed; on run 28 routing them gave back up to 0.07 ns, and two
# setup ends of the ingress compare (result_compress[0] and [2]) were left
# at -0.007 ns on the extraction, clocked 0.39 ns before the latest
# clk_core register, with 4.8 ns of slack on the paths they launch. This
# round reads the exact slack of the routed layout and gives each end that
# misses or lies within late_window of zero a late capture clock by the
# rule of eco.tcl (a buffer in front of the capture register's clock pin,
# within the domain's latest register arrival, the launched paths and the
# hold keeping the delay and a margin). It then repairs hold, routes the
# changed nets and fills, and writes 6_1_fill.odb, which the final report
# reads. No end qualifies when the layout has none near zero, and the
# database then leaves unchanged but for fill.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_1_eco.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco_$scene.spef
}

set snapshot [cell_state $block]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Late capture on the exact slack
# ----------------------------------------------------------------------------
# The window is small, since the slack is sign-off's and only the routing
# of the new clock buffer and its wire remains to be done.
source /opt/signoff/sdc.tcl
set late_delay  0.15e-9
set late_margin 0.05e-9
set late_window 0.03
set late_latest [dict create]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {expr {[dict exists $corners slow] ? [dict get $corners slow] : -1}}]
  if {[llength $times]} {
    dict set late_latest $name [tcl::mathfunc::max {*}$times]
  }
}

set late_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $late_window] {
  if {[get_property $path endpoint_clock] ne ""} {
    lappend late_ends [list [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]] \
                         [get_property $path slack]]
  }
}
utl::info FLW 971 "Setup ends within $late_window ns of zero: [llength $late_ends]."

set late_added 0
foreach entry $late_ends {
  lassign $entry end_name clock slack
  set end_pin [get_pins -quiet $end_name]
  if {![llength $end_pin]} {
    continue
  }
  set cell      [get_cells -of_objects $end_pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {![llength $clock_pin]} {
    utl::warn FLW 972 "$end_name: no clock pin, left as it is."
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $times $clock slow] || ![dict exists $late_latest $clock]} {
    utl::warn FLW 972 "$end_name: no arrival of $clock, left as it is."
    continue
  }
  set room [expr {[dict get $late_latest $clock] - [dict get $times $clock slow]}]
  if {$room < $late_delay + $late_margin} {
    utl::warn FLW 972 [format "%s: %.3f ns before the latest %s register, too close, left as it is." \
      $end_name [expr {$room * 1e9}] $clock]
    continue
  }
  set need [expr {($late_delay + $late_margin) * 1e9}]
  set launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  if {[llength $launched] && [get_property [lindex $launched 0] slack] < $need} {
    utl::warn FLW 972 "$end_name: its launched paths lack the margin, left as it is."
    continue
  }
  set hold [find_timing_paths -path_delay min -to $end_pin -group_path_count 1]
  if {[llength $hold] && [get_property [lindex $hold 0] slack] < 0.10} {
    utl::warn FLW 972 "$end_name: its hold lacks the margin, left as it is."
    continue
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_late2_$late_added -net_name eco_late2_net_$late_added
  [$iterm getNet] setSigType CLOCK
  utl::info FLW 975 [format "%s: slack %.3f ns, capture clock delayed, %.3f ns before the latest %s register." \
    [get_full_name $cell] $slack [expr {$room * 1e9}] $clock]
  incr late_added
}
utl::info FLW 974 "Registers with a late capture clock in this round: $late_added."

repair_timing -hold -hold_margin 0.03 -verbose

# ----------------------------------------------------------------------------
# Legalising and routing of the changes, fill and write
# ----------------------------------------------------------------------------
set route_args [route_changes $block $snapshot $::env(REPORTS_DIR)/6_eco_late_drc.rpt]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_late_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

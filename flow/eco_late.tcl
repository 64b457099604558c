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
source $::env(FLOW_DIR)/late_capture.tcl
set late_window 0.03
set late_added [late_capture $late_window eco_late2]
utl::info FLW 974 "Registers with a late capture clock in this round: $late_added."

repair_timing -hold -hold_margin 0.03 -verbose

# ----------------------------------------------------------------------------
# Spare cells fixed again
# ----------------------------------------------------------------------------
# The spare flip-flops are not dont_touch, since the tree builder needs them
# free, and the repairs of global routing and routing leave some of them
# PLACED at their places. They are fixed again here, in the last round, so
# that no later legalization moves them, that of a metal-only change among
# them.
set refixed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr refixed
  }
}
utl::info FLW 873 "Spare cells fixed in place again: $refixed."

# ----------------------------------------------------------------------------
# Legalising and routing of the changes, fill and write
# ----------------------------------------------------------------------------
finish_eco $block $snapshot 6_eco_late 6_1_fill

# ============================================================================
# cts_prepare.tcl  Netlist edits on the placed block before the tree
# ============================================================================

source $::env(FLOW_DIR)/share_ties.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/clone_clock_gates.tcl

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The flow leaves scan_en free from here on, so that repair sees the shift
# paths and mends their hold together with the functional paths. Sign-off
# holds it in each mode. Its buffer tree is built now.
unset_case_analysis [get_ports scan_en]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree is built for the registers alone. The SRAM clock pins are hung
# from their own branches afterwards (skew_schedule.tcl).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] &&
        [[lindex [$net getBTerms] 0] getName] in $clock_ports} {
      lappend ::macro_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins taken off the clock nets."

global_connect
detailed_placement

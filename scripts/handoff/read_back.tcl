# ============================================================================
# read_back.tcl  Hand-off SDC read on the hand-off netlist
# ============================================================================

# Run from the repository root in a fresh sta session:
#   HANDOFF_NETLIST=<netlist> HANDOFF_SDC=<hand-off SDC> sta -no_init -exit scripts/handoff/read_back.tcl
# Any error stops the session with exit status 1, and make rejects a log
# with a warning in it.

source [file join [file dirname [info script]] corners.tcl]

set netlist [require_file [require_env HANDOFF_NETLIST]]
set sdc     [require_file [require_env HANDOFF_SDC]]

# Every instance type that is not a kit cell is a macro with a view.
set macros {}
foreach {- cell} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s+\(} [read_text $netlist]] {
  if {$cell ni {module input output inout wire} && ![string match sg13g2_* $cell]} {
    lappend macros $cell
  }
}
set macros [lsort -unique $macros]
if {![llength $macros]} {
  error "$netlist instantiates no macro"
}

read_corner_liberty slow $macros
read_verilog $netlist
link_design winkle_tm
read_sdc $sdc

set clocks [llength [all_clocks]]
if {!$clocks} {
  error "$sdc creates no clock"
}
puts "read_back: [file tail $sdc] on [file tail $netlist], $clocks clocks, macros $macros"

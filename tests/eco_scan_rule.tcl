# ============================================================================
# eco_scan_rule.tcl  Scan-input hold rule of the ECO stage on a database
# ============================================================================

# Run from the repository root:
#   LOAD_ODB=<.odb> LOAD_SDC=<flow constraints> ECO_SCRIPT=flow/eco.tcl \
#   LOAD_OUT=<written .sdc> openroad -no_init -exit tests/eco_scan_rule.tcl
# Runs the scan-input loop of ECO_SCRIPT, taken from the script itself so
# that the lines under test are the ones the stage runs, then writes the
# constraints. The run fails when the loop is not found whole.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(LOAD_ODB)
read_sdc $::env(LOAD_SDC)

# The loop, from its first line to the line that closes it
set script [open $::env(ECO_SCRIPT)]
set rule ""
set found 0
while {[gets $script line] >= 0} {
  if {!$found && [string trim $line] eq "foreach port \[get_ports {scan_in\[*\]}\] \{"} {
    set found 1
  }
  if {$found} {
    append rule $line "\n"
    if {[info complete $rule]} {
      break
    }
  }
}
close $script
if {!$found || ![info complete $rule]} {
  error "eco_scan_rule: no whole scan-input loop in $::env(ECO_SCRIPT)"
}

uplevel #0 $rule
write_sdc -no_timestamp $::env(LOAD_OUT)
puts "eco_scan_rule: the scan-input loop of $::env(ECO_SCRIPT) ([llength [split [string trim $rule] \n]] lines) on [file tail $::env(LOAD_ODB)] written to $::env(LOAD_OUT)"

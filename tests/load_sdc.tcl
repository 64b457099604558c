# ============================================================================
# load_sdc.tcl  Constraints of a mode loaded on a database and written back
# ============================================================================

# Run from the repository root:
#   LOAD_ODB=<.odb> LOAD_SDC=<constraints> LOAD_OUT=<written .sdc> \
#   openroad -no_init -exit tests/load_sdc.tcl
# An error while the constraints load ends the run with a non-zero exit.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(LOAD_ODB)
source $::env(LOAD_SDC)
write_sdc -no_timestamp $::env(LOAD_OUT)
puts "load_sdc: $::env(LOAD_SDC) on [file tail $::env(LOAD_ODB)] written to $::env(LOAD_OUT)"

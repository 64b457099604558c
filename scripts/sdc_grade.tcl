# ============================================================================
# sdc_grade.tcl  Constraints of one mode written back at one grade
# ============================================================================

# Run from the repository root by scripts/sdc_grade.py, once for each grade
# and mode:
#   CORE_PERIOD_NS=<grade> GRADE_ODB=<routed database> GRADE_SDC=<constraints> \
#   GRADE_OUT=<written .sdc> openroad -no_init -exit scripts/sdc_grade.tcl
# The constraints stop the session when CORE_PERIOD_NS is unset or no grade.

source [file join [file dirname [info script]] handoff corners.tcl]

set odb    [require_file [require_env GRADE_ODB]]
set sdc    [require_file [require_env GRADE_SDC]]
set output [require_env GRADE_OUT]

# ----------------------------------------------------------------------------
# Layout, slow corner
# ----------------------------------------------------------------------------
# No extraction is read, because only the clocks and the exceptions are
# wanted back.
read_db $odb
read_corner_liberty slow [block_macros]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp -digits 4 $output
puts "sdc_grade: [file tail $sdc] at CORE_PERIOD_NS=$::env(CORE_PERIOD_NS) written to $output"

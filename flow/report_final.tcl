# ============================================================================
# report_final.tcl  Stage summary on the extracted final layout
# ============================================================================

set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Flow session
# ----------------------------------------------------------------------------
# The flow's final report extracts its design once. Sign-off scales the
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so
# each corner gets its own copy here.
if {![info exists ::env(REPORT_MODE_SESSION)]} {
  # adjust_rc scales the extracted values, not the last adjusted ones, so
  # each factor is given against the typical extraction.
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $results/6_final_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $results/6_final_fast.spef

  # Extraction records
  # The session wrote 6_final.odb just before it extracted the design.
  exec python3 $::env(PROJECT_DIR)/scripts/spef_match.py record --database $results/6_final.odb \
    $results/6_final.spef $results/6_final_slow.spef $results/6_final_fast.spef >@ stdout

  # This session holds the flow's constraints, which time both modes at
  # once with scan_en free, and so also paths that no single mode has.
  # Each mode is timed with its own constraints in a new session started
  # from this file, because OpenSTA replaces a session's unnamed mode when
  # a mode is first named, and this session has timed that mode already.
  set ::env(REPORT_MODE_SESSION) 1
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
  unset ::env(REPORT_MODE_SESSION)
  return
}

# ----------------------------------------------------------------------------
# Mode session
# ----------------------------------------------------------------------------
# The session's first mode is named before anything is read. Each mode
# then gets a scene per corner on the same parasitics.
set_mode func
foreach library [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $library
}
read_db $results/6_final.odb
foreach corner {slow fast} {
  read_spef -name $corner $results/6_final_$corner.spef
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast

  # The SDC helper keeps one list of input delays with a reference pin for
  # the whole session, and refuses a second delay on a listed port. Each
  # mode has delays of its own, so the list is emptied before each mode.
  set ::clock_arrival::referenced {}
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set_mode func
set ::report_views {{func slow func_slow} {func fast func_fast} {shift slow shift_slow} {shift fast shift_fast}}
set ::report_constraints "constraints/func.sdc and constraints/shift.sdc, each mode on its own"
set ::report_stage 6_final
source $::env(FLOW_DIR)/report_stage.tcl

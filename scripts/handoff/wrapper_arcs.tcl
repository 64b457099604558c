# ============================================================================
# wrapper_arcs.tcl  Port timing of a nominal model in a wrapper
# ============================================================================

# Run from the repository root, once for each corner:
#   HANDOFF_CORNER=slow|typ|fast HANDOFF_LIB=<nominal model> HANDOFF_WRAPPER=<wrapper netlist> \
#   HANDOFF_SDC=<hand-off func SDC> HANDOFF_ARCS=<write_model.tcl's flat timing> \
#   HANDOFF_WRAPPED=<output> sta -no_init -exit scripts/handoff/wrapper_arcs.tcl
# The arcs of the flat timing are timed again on the model, with the drivers,
# loads and derates that the chip's constraints put around it.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] arcs.tcl]

set corner  [require_env HANDOFF_CORNER]
set model   [require_file [require_env HANDOFF_LIB]]
set wrapper [require_file [require_env HANDOFF_WRAPPER]]
set sdc     [require_file [require_env HANDOFF_SDC]]
set flat    [require_file [require_env HANDOFF_ARCS]]
set output  [require_env HANDOFF_WRAPPED]

read_corner_liberty $corner {}
read_liberty $model
read_verilog $wrapper
link_design winkle_tm_wrapper

# ----------------------------------------------------------------------------
# Constraints around the model
# ----------------------------------------------------------------------------
# Commands on inner pins have nothing to match here, and the port delays
# count from inner registers, so both are left out.
set commands 0
foreach command [split [string map [list "\\\n" " "] [read_text $sdc]] \n] {
  if {[string match #* $command] || [string trim $command] eq "" || [string match "current_design *" $command] ||
      [string first get_pins $command] >= 0 || [regexp {^set_(input|output)_delay } $command]} {
    continue
  }
  eval $command
  incr commands
}

set arcs [read_arcs $flat]
zero_port_delays $arcs
write_rows $output [list generator scripts/handoff/wrapper_arcs.tcl corner $corner model [file tail $model]] \
  [arc_rows $arcs]
puts "wrapper_arcs: $output, [llength $arcs] arcs of [file tail $model] timed with $commands constraints"

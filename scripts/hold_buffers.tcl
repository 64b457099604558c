# ============================================================================
# hold_buffers.tcl  Hold-buffer area and starting utilization
# ============================================================================

# Run from the repository root:
#   HOLD_ODB=<final database> FLOORPLAN_ODB=<floorplan database> \
#   HOLD_LOGS=<flow log folder> HOLD_STAGES="<stage>=<database> ..." \
#   HOLD_REPORTS=<folder> openroad -no_init -exit scripts/hold_buffers.tcl
# HOLD_STAGES lists the databases after each repair stage, earliest first.
# A hold buffer is put down to the first of them that holds it, and to the
# last stage (HOLD_LAST_STAGE, eco unless set) when none does. A missed budget exits with 1, a run that cannot
# measure with 2.

source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set hold_budget_pct   8.0
set utilization_pct   52.0
set utilization_slack 0.5
set utilization_max   52.4

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable names no readable file"
  }
  return $::env($variable)
}

# Fill and decap cells are spacers in the kit's LEF. The kit has no tap or
# end cells, but they would be left out as well.
proc cell_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  # Spare groups (flow/spares.tcl): their buffers and delay cells are kept
  # apart from the hold buffers, and no spare cell counts in the
  # standard-cell area that the hold buffers are judged against.
  if {[string match spare_* [$inst getName]]} {
    return [expr {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] ? "spare_buffer" : "spare"}]
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    return fill
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return hold
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return antenna
  }

  # Clock tree cells drive a clock net, or load one as dummy loads of the
  # tree builder with their output left open. Registers only load one.
  set drives_clock 0
  set loads_clock  0
  set drives       0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set drives 1
      if {[$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    } elseif {[$net getSigType] eq "CLOCK"} {
      set loads_clock 1
    }
  }
  if {$drives_clock || ($loads_clock && !$drives)} {
    return clock
  }
  return logic
}

proc area {master dbu} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc instance_names {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $db
  return $names
}

# ----------------------------------------------------------------------------
# Path of a hold buffer
# ----------------------------------------------------------------------------
# What a buffer's delay serves follows from the pins it reaches and the
# registers it is launched from. A macro input or a macro launch makes it a
# macro boundary buffer (input or read side), any other register or port
# input a functional one, and scan data pins alone a scan shift one.
# Antenna diodes are loads without a check.
proc clock_of {pin} {
  return [get_name [lindex [get_property $pin clocks] 0]]
}

proc register_clock {cell port} {
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock] &&
        [get_property $candidate name] in [list CLK ${port}_CLK]} {
      return $candidate
    }
  }
  return ""
}

proc hold_path {name} {
  set cause   ""
  set side    -
  set macro   -
  set domain  -
  set checked 0
  foreach pin [get_fanout -from [get_pins $name/X] -endpoints_only -flat -trace_arcs all] {
    if {[$pin is_top_level_port]} {
      incr checked
      if {$cause ne "macro"} {
        set cause functional
      }
      continue
    }
    set cell      [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match sg13g2_antenna* $reference]} {
      continue
    }
    incr checked
    set clock_pin [register_clock $cell [string index [get_property $pin name] 0]]
    if {[string match RM_IHPSG13_* $reference]} {
      if {$cause ne "macro"} {
        set side   input
        set macro  [get_full_name $cell]
        set domain [expr {$clock_pin eq "" ? "-" : [clock_of $clock_pin]}]
      }
      set cause macro
      continue
    }
    if {$domain eq "-" && $clock_pin ne ""} {
      set domain [clock_of $clock_pin]
    }
    if {[get_property $pin name] eq "SCD"} {
      if {$cause eq ""} {
        set cause scan
      }
    } elseif {$cause ne "macro"} {
      set cause functional
    }
  }
  if {!$checked || $cause eq ""} {
    error "hold buffer $name reaches no timing check"
  }

  # A macro read launches the path, or a port output takes the clock of
  # its launch.
  foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$cause ne "macro" && [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      set cause  macro
      set side   read
      set macro  [get_full_name $cell]
      set domain [clock_of $pin]
    }
    if {$domain eq "-"} {
      set domain [clock_of $pin]
    }
  }
  return [list $cause $side $macro $domain]
}

proc run {} {
  global hold_budget_pct utilization_pct utilization_slack utilization_max

  set final     [require_file HOLD_ODB]
  set floorplan [require_file FLOORPLAN_ODB]
  if {![info exists ::env(HOLD_LOGS)] || ![file isdirectory $::env(HOLD_LOGS)]} {
    error "HOLD_LOGS names no folder"
  }
  set reports [expr {[info exists ::env(HOLD_REPORTS)] ? $::env(HOLD_REPORTS) : "build/reports"}]
  set stages  {}
  foreach entry [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : ""}] {
    if {![regexp {^([a-z_]+)=(.+)$} $entry -> stage path] || ![file readable $path]} {
      error "HOLD_STAGES entry '$entry' is not <stage>=<readable database>"
    }
    lappend stages $stage $path
  }
  if {![llength $stages]} {
    error "HOLD_STAGES names no stage database"
  }
  set last_stage [expr {[info exists ::env(HOLD_LAST_STAGE)] ? $::env(HOLD_LAST_STAGE) : "eco"}]

  # --------------------------------------------------------------------------
  # Hold buffers in the final database
  # --------------------------------------------------------------------------
  # repair_timing names the buffers it inserts for hold hold<N>, in every
  # stage, and numbers on from the highest name in the database.
  read_corner fast $final constraints/func.sdc
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set classes [dict create]
  foreach class {logic clock hold antenna spare_buffer spare fill tap macro} {
    dict set classes $class [list 0 0.0]
  }
  set hold_names {}
  foreach inst [$block getInsts] {
    set class [cell_class $inst]
    lassign [dict get $classes $class] count total
    dict set classes $class [list [incr count] [expr {$total + [area [$inst getMaster] $dbu]}]]
    if {$class eq "hold"} {
      lappend hold_names [$inst getName]
    }
  }
  set cell_area 0.0
  foreach class {logic clock hold antenna} {
    set cell_area [expr {$cell_area + [lindex [dict get $classes $class] 1]}]
  }
  if {$cell_area <= 0.0} {
    error "$final holds no standard cell"
  }
  lassign [dict get $classes hold] hold_count hold_area

  # The flow's logs give the number inserted, so that a change of naming
  # cannot make the area look like zero. They are no upper bound: when
  # repair_timing undoes and retries moves, RSZ-0032 counts its last pass
  # only (3 against 517 new buffers at global route in run 07), and the
  # ECO stage logs in its own variant.
  set inserted 0
  set logs [lsearch -all -inline -not [glob -nocomplain -directory $::env(HOLD_LOGS) *.log] *.tmp.log]
  if {![llength $logs]} {
    error "$::env(HOLD_LOGS) holds no log"
  }
  foreach log $logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
        incr inserted $count
      }
    }
    close $channel
  }
  if {$inserted > 0 && $hold_count == 0} {
    error "the logs report $inserted hold buffers, and no instance is named hold<N>"
  }

  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold_buffers: %s, %d hold buffers (%d inserted), %.0f um2 of %.0f um2 of standard cells, %.2f%%" \
    [file tail $final] $hold_count $inserted $hold_area $cell_area $hold_pct]
  if {$hold_pct >= $hold_budget_pct} {
    miss [format "hold-buffer area %.2f%% of the standard-cell area, budget under %.1f%%" $hold_pct $hold_budget_pct]
  }

  # --------------------------------------------------------------------------
  # Stage and path of each hold buffer
  # --------------------------------------------------------------------------
  set stage_names {}
  foreach {stage path} $stages {
    lappend stage_names $stage [instance_names $path]
  }
  file mkdir $reports
  set path [file join $reports hold_buffers.tsv]
  set channel [open $path w]
  puts $channel "# database\t$final"
  puts $channel "# stages\t[join [dict keys $stages] { }] $last_stage"
  foreach class {logic clock hold antenna spare_buffer spare fill tap macro} {
    lassign [dict get $classes $class] count total
    puts $channel [format "# area\t%s\t%d\t%.1f" $class $count $total]
  }
  puts $channel [join {name master area_um2 stage cause side macro clock} \t]
  set causes [dict create]
  foreach name [lsort -dictionary $hold_names] {
    set inst  [$block findInst $name]
    set stage $last_stage
    foreach {candidate names} $stage_names {
      if {[dict exists $names $name]} {
        set stage $candidate
        break
      }
    }
    lassign [hold_path $name] cause side macro domain
    dict incr causes $cause
    puts $channel [join [list $name [[$inst getMaster] getName] [format %.2f [area [$inst getMaster] $dbu]] \
      $stage $cause $side $macro $domain] \t]
  }
  close $channel
  spef_match record --database $final $path
  puts "hold_buffers: [join [lmap {cause count} $causes {expr {"$count $cause"}}] {, }], wrote $path"

  # --------------------------------------------------------------------------
  # Starting utilization in the floorplan database
  # --------------------------------------------------------------------------
  set db [odb::dbDatabase_create]
  odb::read_db $db $floorplan
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set start_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class eq "macro"} {
      set macro_area [expr {$macro_area + [area [$inst getMaster] $dbu]}]
    } elseif {$class ni {fill tap}} {
      set start_area [expr {$start_area + [area [$inst getMaster] $dbu]}]
    }
  }
  if {$core_area <= 0.0 || $macro_area <= 0.0} {
    error "$floorplan has no core or no macro"
  }
  # The spare groups are made after global placement; the floorplan records
  # their planned area, which the starting utilization counts.
  set spare_property [odb::dbDoubleProperty_find $block wtm_spare_area]
  if {$spare_property eq "NULL"} {
    error "$floorplan records no planned spare area"
  }
  set spare_area [$spare_property getValue]
  set start_pct [expr {100.0 * ($start_area + $spare_area + $macro_area) / $core_area}]
  puts [format "hold_buffers: %s, %.0f um2 of standard cells, %.0f um2 of planned spares and %.0f um2 of macros in %.0f um2 of core, %.2f%%" \
    [file tail $floorplan] $start_area $spare_area $macro_area $core_area $start_pct]
  if {abs($start_pct - $utilization_pct) > $utilization_slack || $start_pct > $utilization_max} {
    miss [format "starting utilization %.2f%%, target %.1f%% within %.1f points and at most %.1f%%" \
      $start_pct $utilization_pct $utilization_slack $utilization_max]
  }
}

if {[catch run message]} {
  puts "ERROR hold_buffers: cannot measure: $message"
  exit 2
}
if {[llength $misses]} {
  puts "hold_buffers: [llength $misses] [expr {[llength $misses] == 1 ? "budget" : "budgets"}] missed"
  exit 1
}
puts "hold_buffers: every budget met"
exit 0

# ============================================================================
# corners.tcl  Corners, keep-out and files of the hand-off scripts
# ============================================================================

# The SRAM views are characterized at -55 C, the cells at -40 C.
set cell_views {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
set sram_views {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc corner_view {corner} {
  if {![dict exists $::cell_views $corner]} {
    error "corner $corner is not slow, typ or fast"
  }
  return [dict get $::cell_views $corner]
}

# The flow's final report extracts the layout with the kit's rules and cut
# resistances, and writes the slow and fast copies with the capacitance
# scaled by 1.12 and 0.88, which is how sign-off's corners differ.
set corner_spefs {
  slow  6_final_slow.spef
  typ   6_final.spef
  fast  6_final_fast.spef
}

proc corner_spef {results corner} {
  corner_view $corner
  return [require_file $results/[dict get $::corner_spefs $corner]]
}

# Macros that the routed database instantiates
proc block_macros {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend names [$master getName]
    }
  }
  return [lsort -unique $names]
}

# The keep-out is the hard placement blockage that ends at the north-east
# core corner. Its routing obstructions carry on through the core margin,
# so the region runs on to the die corner. Returned in database units.
proc keepout_region {block} {
  set core    [$block getCoreArea]
  set die     [$block getDieArea]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "no hard placement blockage ends at the north-east core corner"
  }
  return [list [$keepout xMin] [$keepout yMin] [$die xMax] [$die yMax]]
}

proc read_corner_liberty {corner macros {scene ""}} {
  set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[corner_view $corner].lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set paths [list $cell_lib]
  foreach macro $macros {
    lappend paths $sram_dir/${macro}_[dict get $::sram_views $corner].lib
  }
  foreach path $paths {
    require_file $path
    if {$scene eq ""} {
      read_liberty $path
    } else {
      read_liberty -corner $scene $path
    }
  }
}

# Writes text to a file with a first comment block naming its generator.
proc write_with_header {path header text} {
  set channel [open $path w]
  fconfigure $channel -translation lf
  puts -nonewline $channel $header
  puts -nonewline $channel $text
  close $channel
}

proc read_text {path} {
  set channel [open [require_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

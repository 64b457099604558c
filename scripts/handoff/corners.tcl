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

# Sign-off reads the flow's typical extraction at every corner, with the
# capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one
# in the C_UNIT line of the header. The flow's own fast copy carries
# 0.88/1.12 of the typical capacitance instead, so each corner here is
# written from the typical file as sign-off writes it.
set spef_scales {
  slow  1.12
  typ   1
  fast  0.88
}

proc corner_spef {results corner folder} {
  set view    [corner_view $corner]
  set typical [require_file $results/6_final.spef]
  set scale   [dict get $::spef_scales $corner]
  if {$scale == 1} {
    return $typical
  }

  set channel [open $typical]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  set header [string range $text 0 999]
  if {[regsub {\n\*C_UNIT 1 PF\n} $header "\n*C_UNIT $scale PF\n" header] != 1} {
    error "$typical has no C_UNIT of 1 PF in its header"
  }

  set path [file join $folder winkle_tm_$view.spef]
  set channel [open $path w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $header
  puts -nonewline $channel [string range $text 1000 end]
  close $channel
  return $path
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

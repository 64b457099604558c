# ============================================================================
# parasitics.tcl  Corner views and parasitics as sign-off takes them
# ============================================================================

set ::macro_masters      {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::spef_match_script [file join [file dirname [file normalize [info script]]] spef_match.py]

# Sign-off names its SPEF files after the standard-cell view of the corner.
proc corner_views {corner} {
  switch -- $corner {
    slow    { return {slow_1p08V_125C slow_1p08V_125C 1.12} }
    fast    { return {fast_1p32V_m40C fast_1p32V_m55C 0.88} }
    default { error "corner is '$corner', not slow or fast" }
  }
}

proc readable {description path} {
  if {$path eq "" || ![file readable $path]} {
    error "$description names no readable file ($path)"
  }
}

# ----------------------------------------------------------------------------
# Design at one corner and in one mode
# ----------------------------------------------------------------------------
# The committed constraints give the clocks, case analysis, drivers and
# derates as sign-off reads them.
proc read_corner {corner odb sdc} {
  lassign [corner_views $corner] cell_view sram_view
  set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  readable "the $corner cell view" $lib_dir/sg13g2_stdcell_${cell_view}.lib
  read_liberty $lib_dir/sg13g2_stdcell_${cell_view}.lib
  foreach macro $::macro_masters {
    readable "the $corner view of $macro" $sram_dir/${macro}_${sram_view}.lib
    read_liberty $sram_dir/${macro}_${sram_view}.lib
  }
  readable "the database" $odb
  read_db $odb
  readable "the constraints" $sdc
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  return [ord::get_db_block]
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Runs spef_match.py and returns its MISS lines, empty when every record
# names the database. A run that cannot compare is an error.
proc spef_match {args} {
  if {![catch {exec python3 $::spef_match_script {*}$args} output]} {
    return ""
  }
  if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 1} {
    return [lsearch -all -inline [split $output \n] MISS*]
  }
  error "spef_match.py $args: $output"
}

# A named SPEF comes first and must carry the record of this database. The
# sign-off run's SPEF of the corner is taken only when its report names
# this database. Otherwise a routed database is extracted here, and a
# placed one estimated. Returns the sentence that the reports print.
proc read_parasitics {block odb corner reports signoff spef} {
  lassign [corner_views $corner] cell_view - cap_scale
  set routed [is_routed $block]
  set reason ""
  set origin ""
  if {$spef ne ""} {
    readable "SPEF" $spef
    set misses [spef_match check --database $odb $spef]
    if {[llength $misses]} {
      error [join $misses "; "]
    }
    set origin "recorded for this database, "
  } elseif {$signoff ne ""} {
    set candidate [file join $signoff parasitics $cell_view.spef]
    set misses    {}
    if {[file readable $candidate]} {
      set misses [spef_match check-signoff --signoff $signoff --database $odb]
    }
    if {![file readable $candidate]} {
      set reason ", since $candidate does not exist"
    } elseif {[llength $misses]} {
      foreach line $misses {
        puts "parasitics: [regsub {^MISS\s+} $line {}]"
      }
      set reason ", since the sign-off report does not name this database"
    } else {
      set spef   $candidate
      set origin "of the sign-off run on this database, "
    }
  }

  if {$spef ne ""} {
    read_spef $spef
    set text "${origin}read from $spef"
  } elseif {$routed} {
    extract_as_signoff $block $odb [file join $reports ${corner}_extracted.spef] $cap_scale
    set text "extracted here as sign-off extracts them (kit rules, cut resistances of the kit's\
      technology LEF, capacitance times $cap_scale)$reason"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
  }
  if {$routed} {
    check_annotation $block
  }
  return $text
}

# Sign-off extracts with the kit's OpenRCX rules, which are nominal, and
# scales every capacitance by 1.12 for the slow corner and 0.88 for the
# fast one. Resistance is not scaled, and cuts take the resistance of the
# kit's technology LEF.
proc extract_as_signoff {block odb path cap_scale} {
  set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  readable "the kit's technology LEF" $tech_lef
  readable "the kit's extraction rules" $rules

  set cut_layer ""
  set cuts 0
  set channel [open $tech_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set cut_layer $name
    } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT"} {
      set cut_layer ""
    } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set layer [[ord::get_db_tech] findLayer $cut_layer]
      if {$layer ne "NULL"} {
        $layer setResistance $ohms
        incr cuts
      }
      set cut_layer ""
    } elseif {[regexp {^END\s} $line]} {
      set cut_layer ""
    }
  }
  close $channel
  if {!$cuts} {
    error "no cut resistance found in $tech_lef"
  }

  # OpenRCX leaves a capacitance table in the working folder.
  file mkdir [file dirname $path]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
  write_spef $path
  file delete [$block getName].totCap
  spef_match record --database $odb $path
  read_spef $path
}

# Every routed net must have parasitics, so that a SPEF of another layout
# cannot pass. Drivers of nets without wires (unread outputs, unrouted
# test edits) are left out.
proc check_annotation {block} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated} $line -> count] && $count > 0} {
      error "$count drivers are only partly annotated"
    }
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      error "cannot read the annotation report line '$line'"
    }
    set name  [string trim $line]
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      error "unannotated driver '$name' is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] routed nets have no parasitics (first [lindex $missing 0])"
  }
}

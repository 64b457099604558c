# ============================================================================
# check_floorplan.tcl  Floorplan, pin and constraint checks on a placed block
# ============================================================================

# Run from the repository root:
#   CHECK_ODB=<placed .odb> openroad -no_init -exit scripts/check_floorplan.tcl
# Any failed or unrunnable check ends the run with a non-zero exit.

set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures check(s) failed"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  database              CHECK_ODB names no file"
  exit 1
}
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set um2    [expr {double($dbu) * $dbu}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The floorplan stores the cell area it sized the die from and the area of
# the spare groups that it planned (flow/spare_grid.tcl); the starting
# utilization counts both. It must lie inside 52% +/- 0.5 and stay at most
# 52.4%, which leaves a margin for later synthesis changes. Placement adds
# port and repair buffers on top, which are reported but not judged.
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
set cell_property  [odb::dbDoubleProperty_find $block wtm_cell_area]
set macro_property [odb::dbDoubleProperty_find $block wtm_macro_area]
set spare_property [odb::dbDoubleProperty_find $block wtm_spare_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  verdict utilization 0 "the database has no starting cell area from floorplan.tcl"
} elseif {$spare_property eq "NULL"} {
  verdict utilization 0 "the database has no planned spare area from floorplan.tcl"
} else {
  set spare_area [$spare_property getValue]
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue] + $spare_area) / $core_area}]
  set placed_area 0.0
  set placed_spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set placed_spares [expr {$placed_spares + $area}]
    }
  }
  set placed [expr {100.0 * $placed_area / $core_area}]
  verdict utilization [expr {abs($start - 52.0) <= 0.5 && $start <= 52.4}] \
    [format "starting %.2f%% with %.0f um2 of planned spares (target 52%%, at most 52.4%%), placed %.1f%%" \
      $start $spare_area $placed]
  verdict spare_area [expr {abs($placed_spares - $spare_area) < 1.0}] \
    [format "%.0f um2 of spare cells placed, %.0f um2 planned" $placed_spares $spare_area]
}

set aspect [expr {[$die dx] / double([$die dy])}]
verdict outline [expr {abs($aspect - 1.6) <= 0.005}] \
  [format "die %.1f x %.1f um, %.3f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# ----------------------------------------------------------------------------
# Process monitor keep-out
# ----------------------------------------------------------------------------
# A square of one fifth of the core height at the north-east core corner,
# carried on through the margin to the die edge.
set side    [expr {round([$core dy] / 5.0)}]
set keepout [odb::Rect]
$keepout init [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$die xMax] [$die yMax]
set inner   [odb::Rect]
$inner init [expr {[$core xMax] - $side + 1}] [expr {[$core yMax] - $side + 1}] [expr {[$core xMax] - 1}] [expr {[$core yMax] - 1}]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$inner xMin] && [$box yMin] <= [$inner yMin] &&
      [$box xMax] >= [$inner xMax] && [$box yMax] >= [$inner yMax]} {
    set blocked 1
  }
}
verdict keepout_placement $blocked "hard placement blockage over the square"

set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer &&
        [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
        [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing $layer
  }
}
verdict keepout_routing [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "no routing blockage on $missing" : "routing blockages on Metal1 to Metal4"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $inner]} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] instances inside, first [lindex $intruders 0]" : "no instance inside"}]

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $inner]} {
    incr rows_inside
  }
}
set rails_inside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && [overlaps $box $inner]} {
        incr rails_inside
      }
    }
  }
}
verdict keepout_rails [expr {$rows_inside == 0 && $rails_inside == 0}] \
  "$rows_inside rows and $rails_inside Metal1 supply shapes inside"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Upper banks face down (R0) and lower banks face up (MX), so that every
# pair faces its channel. The north macros face south.
set expected {
  buf_ram0   R0
  buf_ram1   MX
  buf_ram2   R0
  buf_ram3   MX
  ctx_ram_lo R0
  ctx_ram_hi MX
  desc_ram   R0
  link_ram   R0
}
set halo [expr {40 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set found {}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set wrapper ""
  regexp {(?:^|[./])([A-Za-z0-9_]+)[./]sram$} $name -> wrapper
  if {[dict exists $expected $wrapper]} {
    lappend found $wrapper
    set wanted [dict get $expected $wrapper]
  } else {
    set wanted "R0 or MX"
  }
  set legal [expr {[$inst isPlaced] && $inside && [lsearch $wanted $orient] >= 0}]
  verdict macro_$wrapper $legal [format "%s at (%.1f, %.1f), %s, %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient \
    [expr {$inside ? "inside the core" : "outside the core"}]]
}
set absent {}
foreach {wrapper orient} $expected {
  if {[lsearch $found $wrapper] < 0} {
    lappend absent $wrapper
  }
}
verdict macro_count [expr {![llength $absent] && [llength $macros] == 8}] \
  [expr {[llength $absent] ? "missing $absent" : "[llength $macros] macros"}]

# Two macros share at most one halo between them.
set clashes {}
set close   {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {[overlaps $a $b]} {
      lappend clashes $pair
    } elseif {max($gap_x, $gap_y) < $halo} {
      lappend close $pair
    }
  }
}
verdict macro_overlap [expr {![llength $clashes]}] \
  [expr {[llength $clashes] ? [lindex $clashes 0] : "no two macros overlap"}]
verdict macro_spacing [expr {![llength $close]}] \
  [expr {[llength $close] ? "less than 40 um between [lindex $close 0]" : "at least 40 um between any two macros"}]

# No standard cell may sit within 40 um of a macro edge.
set crowded 0
set first ""
foreach inst $macros {
  set box  [$inst getBBox]
  set zone [odb::Rect]
  $zone init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
             [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps [$cell getBBox] $zone]} {
      incr crowded
      if {$first eq ""} {
        set first "[$cell getName] near [$inst getName]"
      }
    }
  }
}
verdict macro_halo [expr {$crowded == 0}] \
  [expr {$crowded ? "$crowded cells within 40 um of a macro, first $first" : "no cell within 40 um of a macro"}]

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
set sides {
  sw_*        west
  fr_*        east
  apb_*       south
  prof_*      south
  clk_core    south
  clk_modem   south
  pclk        south
  rst_*       south
  scan_*      north
}
set misplaced {}
set counted 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  dict set pin_layers [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName] 1
  set at ""
  if {[$box xMin] <= [$die xMin]} { set at west }
  if {[$box xMax] >= [$die xMax]} { set at east }
  if {[$box yMin] <= [$die yMin]} { set at south }
  if {[$box yMax] >= [$die yMax]} { set at north }
  if {$want eq "" || $at ne $want || [overlaps $box $keepout]} {
    lappend misplaced "$name on the [expr {$at eq "" ? "inside" : $at}] side"
  }
  incr counted
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "$counted pins on their interface's edge"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5; the flow's settings and the pins say so.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set stray [lsearch -all -inline -not -regexp [dict keys $pin_layers] "^([join $signal_layers |])\$"]
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set settings  [file_text flow/config.mk]
set top_ok    [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $settings]
set fastroute [file_text flow/fastroute.tcl]
set range_ok [regexp {set_routing_layers -signal Metal[1-5]-Metal5\M} $fastroute]
verdict routing_layers [expr {![llength $stray] && $top_ok && $range_ok}] \
  "pins on [lsort [dict keys $pin_layers]], MAX_ROUTING_LAYER [expr {$top_ok ? "Metal5" : "not Metal5"}], set_routing_layers [expr {$range_ok ? "within Metal1 to Metal5" : "outside Metal1 to Metal5"}]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read as sign-off reads them, at the slow corner with ideal clocks. A name
# that matches nothing shows as a warning while reading; check_setup lists
# unconstrained endpoints and the rest.
set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}

set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set reading [sta::redirect_string_end]
set unmatched [regexp -all -line {not found} $reading]
verdict sdc_names_[file rootname [file tail $sdc_file]] [expr {!$read_error && !$unmatched}] \
  [expr {$read_error ? "read_sdc failed: $message" : "$unmatched names match nothing in $sdc_file"}]

# Inputs without an input delay are left to sign-off, which accepts the
# bounded resets and the scan inputs that only shift mode times.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [sta::redirect_string_end]

# check_setup also lists endpoints that a set_max_delay from an unclocked
# port bounds (a raw reset in shift mode). An endpoint counts as
# unconstrained only if no path to it has a required time.
set complaints {}
set heading ""
foreach line [split $setup \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $heading]} {
    sta::redirect_string_begin
    report_checks -to [get_pins $pin_name] -format end
    set bounded [regexp {\((MET|VIOLATED)\)} [sta::redirect_string_end]]
    if {$bounded} {
      continue
    }
  }
  lappend complaints "$heading $pin_name"
}
verdict check_setup_[file rootname [file tail $sdc_file]] [expr {!$read_error && ![llength $complaints]}] \
  [expr {[llength $complaints] ? "[llength $complaints] items, first [lindex $complaints 0]" : "no unconstrained endpoint, clock or loop warning"}]

# The shift constraints are read in a session of their own, because a
# second SDC cannot replace the first in one session.
if {$sdc_file eq "constraints/func.sdc"} {
  set ::env(CHECK_SDC) constraints/shift.sdc
  catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} shift_log
  set judged 0
  foreach line [split $shift_log \n] {
    if {[regexp {^(PASS|FAIL)  (sdc_names|check_setup)_shift} $line -> result]} {
      puts $line
      incr judged
      if {$result eq "FAIL"} {
        incr failures
      }
    }
  }
  verdict shift_session [expr {$judged == 2}] "constraints/shift.sdc read in a session of its own"
}

finish

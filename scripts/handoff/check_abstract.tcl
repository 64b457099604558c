# ============================================================================
# check_abstract.tcl  Abstract blockages against the process monitor keep-out
# ============================================================================

# Run from the repository root:
#   HANDOFF_ODB=<routed database> CHECK_LEF=<abstract> openroad -no_init -exit scripts/handoff/check_abstract.tcl
# A blockage or pin against the rule exits with 1, a run that cannot decide
# with 2.

source [file join [file dirname [info script]] corners.tcl]

set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS  $text"
}

# Blocked area inside and outside the region, in database units squared and
# summed over the grid that every box edge cuts the die into, so that
# overlapping boxes count once and the sums are exact.
proc blocked_area {boxes region width height} {
  lassign $region x0 y0 x1 y1
  set xs [list 0 $width $x0 $x1]
  set ys [list 0 $height $y0 $y1]
  foreach box $boxes {
    lassign $box left bottom right top
    lappend xs [expr {min(max($left, 0), $width)}] [expr {min(max($right, 0), $width)}]
    lappend ys [expr {min(max($bottom, 0), $height)}] [expr {min(max($top, 0), $height)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set inside  0
  set outside 0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$left < $x && $x < $right && $bottom < $y && $y < $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        continue
      }
      set area [expr {($xb - $xa) * ($yb - $ya)}]
      if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
        incr inside $area
      } else {
        incr outside $area
      }
    }
  }
  return [list $inside $outside]
}

proc square_microns {area} {
  return [format %.1f [expr {$area / double($::dbu * $::dbu)}]]
}

proc run {} {
  global dbu

  set odb [require_file [require_env HANDOFF_ODB]]
  set lef [require_file [require_env CHECK_LEF]]
  set name [file tail $lef]

  # --------------------------------------------------------------------------
  # Keep-out from the layout
  # --------------------------------------------------------------------------
  read_db $odb
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [$die dx]
  set height [$die dy]
  lassign [keepout_region $block] x0 y0 x1 y1
  set region [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
    [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set die_area    [expr {$width * $height}]
  puts [format "check_abstract: keep-out (%.3f, %.3f)-(%.3f, %.3f) um of the die, %s um2" \
    {*}[lmap value $region {expr {$value / double($dbu)}}] [square_microns $region_area]]

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  read_lef $lef
  set master [[ord::get_db] findMaster winkle_tm]
  if {$master eq "NULL"} {
    error "$lef defines no macro winkle_tm"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    miss [format "%s is %.3f by %.3f um, the die %.3f by %.3f um" $name \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  }

  set boxes [dict create]
  foreach box [$master getObstructions] {
    dict lappend boxes [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # --------------------------------------------------------------------------
  # Blockages by layer
  # --------------------------------------------------------------------------
  # Below Metal5 the keep-out is left to the process monitor's sense lines
  # and the rest of the block is blocked. Metal5 and TopMetal1 belong to
  # the block everywhere, and TopMetal2 holds only the supply pins.
  set rules {
    Metal1     outside
    Metal2     outside
    Metal3     outside
    Metal4     outside
    Metal5     whole
    TopMetal1  whole
    TopMetal2  none
  }
  foreach layer [dict keys $boxes] {
    if {![dict exists $rules $layer]} {
      miss "$name blocks $layer, which the chip must be free to use"
    }
  }
  foreach {layer rule} $rules {
    set layer_boxes [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}]
    lassign [blocked_area $layer_boxes $region $width $height] inside outside
    set open_inside  [expr {$region_area - $inside}]
    set open_outside [expr {$die_area - $region_area - $outside}]
    puts [format "check_abstract: %-9s  %d boxes, blocked %s um2 in the keep-out and %s um2 outside" \
      $layer [llength $layer_boxes] [square_microns $inside] [square_microns $outside]]
    switch -- $rule {
      outside {
        if {$inside > 0} {
          miss "$name blocks $layer over the keep-out, [square_microns $inside] um2"
        }
        if {$open_outside > 0} {
          miss "$name leaves [square_microns $open_outside] um2 of $layer open outside the keep-out"
        }
      }
      whole {
        if {$open_inside + $open_outside > 0} {
          miss "$name leaves [square_microns [expr {$open_inside + $open_outside}]] um2 of $layer open"
        }
      }
      none {
        if {$inside + $outside > 0} {
          miss "$name blocks [square_microns [expr {$inside + $outside}]] um2 of $layer"
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Pins in the keep-out
  # --------------------------------------------------------------------------
  lassign $region left bottom right top
  set pins 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr pins
        set layer [[$box getTechLayer] getName]
        if {[dict exists $rules $layer] && [dict get $rules $layer] eq "outside" &&
            [$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
          miss "$name has a shape of the pin [$mterm getName] on $layer in the keep-out"
        }
      }
    }
  }
  if {!$pins} {
    error "$lef gives winkle_tm no pin shape"
  }
  puts "check_abstract: $pins pin shapes of [llength [$master getMTerms]] pins read"
}

if {[catch run message]} {
  puts "ERROR check_abstract: cannot decide: $message"
  exit 2
}
if {[llength $misses]} {
  puts "check_abstract: [llength $misses] blockages or pins against the keep-out rule"
  exit 1
}
puts "check_abstract: Metal1 to Metal4 open over the keep-out and blocked elsewhere"
exit 0

# ============================================================================
# floorplan.tcl  Die size, macro placement and keep-out
# ============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set site     [[lindex [$block getRows] 0] getSite]
set site_w   [expr {[$site getWidth] / double($dbu)}]
set row_h    [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The synthesis buffers are gone by now, so the sum below is the cell area
# after scan mapping that the starting utilization refers to.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze (run 07): 1.6:1, with a starting
# utilization of 52% for the frozen RTL's cells and macros. It is no longer
# sized from each synthesis, and a netlist that no longer fits it stops here.
set die_w       2467.68
set die_h       1542.24
set margin_x    [snap_up $::env(CORE_MARGIN) $site_w]
set margin_y    [snap_up $::env(CORE_MARGIN) $row_h]
set core_w      [snap_down [expr {$die_w - 2.0 * $margin_x}] $site_w]
set core_h      [snap_down [expr {$die_h - 2.0 * $margin_y}] $row_h]
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
if {abs($utilization - 0.52) > 0.005} {
  utl::error FLW 988 [format "Cells and macros fill %.2f%% of the fixed core, not 52%% within 0.5 points." \
    [expr {$utilization * 100.0}]]
}

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $::env(MAKE_TRACKS)

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]

# Kept in the database for the floorplan check after placement
odb::dbDoubleProperty_create $block wtm_cell_area  $cell_area
odb::dbDoubleProperty_create $block wtm_macro_area $macro_area

utl::info FLW 911 [format "Cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.1f%%." \
  $cell_area $macro_area $core_w $core_h $die_w $die_h \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
# Process monitor keep-out
# ----------------------------------------------------------------------------
# One fifth of the core height, measured from the core corner. It runs on
# through the margin to the die edge, so it also covers one fifth of the die
# height from the die corner.
set keepout    [expr {$core_h / 5.0}]
set keep_x0    [expr {$core_x1 - $keepout}]
set keep_y0    [expr {$core_y1 - $keepout}]

odb::dbBlockage_create $block \
  [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]

foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
    [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]
}

# ----------------------------------------------------------------------------
# Macros by wrapper name
# ----------------------------------------------------------------------------
# Each wrapper holds its kit macro as the instance sram, so the wrapper name
# is the last level of the path above it.
set macro_by_name [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp {(?:^|[./])([A-Za-z0-9_]+)[./]sram$} [$inst getName] -> wrapper]} {
    dict set macro_by_name $wrapper $inst
  }
}

set halo     40.0
set channel  120.0

# Positions are snapped to the site and row grid by the caller, rounding
# away from the neighbour, so that no channel or halo ends up short.
proc put_macro {name x y orientation} {
  upvar macro_by_name macro_by_name
  if {![dict exists $macro_by_name $name]} {
    utl::error FLW 912 "No kit macro found under a wrapper named $name."
  }
  set inst [dict get $macro_by_name $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Buffer banks
# Two facing pairs in the east column, upper bank R0 and lower bank MX, so
# that the pins of both banks face their channel. The backs of the two
# pairs share one halo. The strip east of the column holds the pair
# select, the egress FIFO and the framer registers.
set bank_master [[dict get $macro_by_name buf_ram0] getMaster]
set bank_w      [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h      [expr {[$bank_master getHeight] / double($dbu)}]
set strip       160.0
set column_x    [snap_down [expr {$core_x1 - $strip - $bank_w}] $site_w]

set bank3_y     $core_y0
set bank2_y     [snap_up [expr {$bank3_y + $bank_h + $channel}] $row_h]
set bank1_y     [snap_up [expr {$bank2_y + $bank_h + $halo}] $row_h]
set bank0_y     [snap_up [expr {$bank1_y + $bank_h + $channel}] $row_h]
set column_top  [expr {$bank0_y + $bank_h}]

put_macro buf_ram3 $column_x $bank3_y MX
put_macro buf_ram2 $column_x $bank2_y R0

# If the column does not fit under the keep-out, the upper pair moves west of
# it and its longer read wire is paid for by the sram_buf offset.
if {$column_top + $halo <= $keep_y0} {
  set upper_x $column_x
} else {
  set upper_x [snap_down [expr {$keep_x0 - $halo - $bank_w}] $site_w]
  utl::warn FLW 913 "Bank column reaches the keep-out; upper pair moved west of it."
}
put_macro buf_ram1 $upper_x $bank1_y MX
put_macro buf_ram0 $upper_x $bank0_y R0

# Context pair
# A facing pair in the middle of the west half, with the context stage in
# its channel and the parser west of it.
set context_x   [snap_down [expr {$core_x0 + ($core_w / 2.0 - $bank_w) / 2.0}] $site_w]
set context_hi  [snap_down [expr {$core_y0 + ($core_h - 2.0 * $bank_h - $channel) / 2.0}] $row_h]
set context_lo  [snap_up [expr {$context_hi + $bank_h + $channel}] $row_h]
put_macro ctx_ram_hi $context_x $context_hi MX
put_macro ctx_ram_lo $context_x $context_lo R0

# Descriptor and link memories
# Centred on the north edge with their pins facing south, two halos apart.
set desc_master [[dict get $macro_by_name desc_ram] getMaster]
set link_master [[dict get $macro_by_name link_ram] getMaster]
set desc_w      [expr {[$desc_master getWidth] / double($dbu)}]
set link_w      [expr {[$link_master getWidth] / double($dbu)}]
set north_h     [expr {max([$desc_master getHeight], [$link_master getHeight]) / double($dbu)}]
set north_y     [snap_down [expr {$core_y1 - $north_h}] $row_h]
set desc_x      [snap_down [expr {$core_x0 + ($core_w - $desc_w - 2.0 * $halo - $link_w) / 2.0}] $site_w]
set link_x      [snap_up [expr {$desc_x + $desc_w + 2.0 * $halo}] $site_w]
put_macro desc_ram $desc_x $north_y R0
put_macro link_ram $link_x $north_y R0

# ----------------------------------------------------------------------------
# Planned spare-cell groups
# ----------------------------------------------------------------------------
# The groups are made after global placement (spares.tcl), at places that
# depend only on the geometry fixed above, so their count is known now. Their
# area is part of the starting utilization, which must stay at most 52.4%:
# inside 52% +/- 0.5 with a margin for later synthesis changes.
source [file join $::env(FLOW_DIR) spare_grid.tcl]
set spare_points [spare::points $block]
set spare_area   [expr {[llength $spare_points] * [spare::group_area]}]
set start_util   [expr {100.0 * ($cell_area + $macro_area + $spare_area) / ($core_w * $core_h)}]
odb::dbDoubleProperty_create $block wtm_spare_area   $spare_area
odb::dbIntProperty_create    $block wtm_spare_groups [llength $spare_points]
utl::info FLW 914 [format "Spare groups planned: %d of %.1f um2, %.0f um2; starting utilization with them %.2f%%." \
  [llength $spare_points] [spare::group_area] $spare_area $start_util]
if {$start_util > 52.4 || $start_util < 51.5} {
  utl::error FLW 915 [format "Cells, macros and planned spares fill %.2f%% of the core, outside 51.5%% to 52.4%%." $start_util]
}

# ============================================================================
# pins.tcl  Pin regions by interface and edge
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_w   [expr {[$die xMax] / double($dbu)}]
set die_h   [expr {[$die yMax] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

# Pins keep 20 um clear of the keep-out, which takes one fifth of the core
# height from the north-east core corner.
set keepout [expr {$core_h / 5.0}]
set east_y1 [expr {$core_y1 - $keepout - 20.0}]

# The north edge is free only west of the macros that stand on it (within
# a halo of the core edge).
set north_x1 [expr {$core_x1 - $keepout - 20.0}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] >= [$core yMax] - 40 * $dbu} {
    set north_x1 [expr {min($north_x1, [$box xMin] / double($dbu) - 20.0)}]
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

# ----------------------------------------------------------------------------
# Switch, west
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:[span 20 [expr {$die_h - 20}]] -group -order \
  -pin_names [ports sw_tdata* sw_tkeep* sw_tlast sw_tuser sw_tvalid sw_tready]

# ----------------------------------------------------------------------------
# Framer, east, below the keep-out
# ----------------------------------------------------------------------------
set_io_pin_constraint -region right:[span 20 $east_y1] -group -order \
  -pin_names [ports fr_data* fr_keep* fr_last fr_error fr_valid fr_ready]

# ----------------------------------------------------------------------------
# APB, profile, clocks and resets, south
# ----------------------------------------------------------------------------
# clk_core enters at the centre, pclk beside the APB pins and clk_modem
# near the east end, each with its reset next to it.
set_io_pin_constraint -region bottom:[span [expr {0.08 * $die_w}] [expr {0.40 * $die_w}]] -group -order \
  -pin_names [ports apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* \
                    apb_prdata* apb_pready apb_pslverr]
set_io_pin_constraint -region bottom:[span [expr {0.42 * $die_w}] [expr {0.44 * $die_w}]] -group -order \
  -pin_names {pclk rst_apb_n}
set_io_pin_constraint -region bottom:[span [expr {0.49 * $die_w}] [expr {0.51 * $die_w}]] -group -order \
  -pin_names {clk_core rst_core_n}
set_io_pin_constraint -region bottom:[span [expr {0.60 * $die_w}] [expr {0.80 * $die_w}]] -group -order \
  -pin_names [ports prof_valid prof_id* prof_cost*]
set_io_pin_constraint -region bottom:[span [expr {0.88 * $die_w}] [expr {0.90 * $die_w}]] -group -order \
  -pin_names {clk_modem rst_modem_n}

# ----------------------------------------------------------------------------
# Scan, north
# ----------------------------------------------------------------------------
set_io_pin_constraint -region top:[span 20 $north_x1] -group -order \
  -pin_names [ports scan_en scan_mode scan_in* scan_out*]

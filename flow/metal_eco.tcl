# ============================================================================
# metal_eco.tcl  Metal-only change on the routed database
# ============================================================================
# Runs in the flow's environment (make run, FLOW_VARIANT=metal) on a copy of
# the final database of the ECO stage, 6_0_base.odb. It changes connections
# only: no cell is added, removed, resized or moved, fill included, so the
# base layers stay as they are and only Metal1 to Metal5 and their vias
# change. The steps are those of a metal-only change:
#   1. global_route -start_incremental;
#   2. the connections are moved (here: each revision bit's load to the tie
#      that METAL_REVISION asks for);
#   3. the wires of every touched net are destroyed;
#   4. global_route -end_incremental and detailed_route;
#   5. antenna violations are mended by layer jumpers only
#      (repair_antennas -jumper_only), never by a new diode; a violation that
#      jumpers leave stops the stage, to be mended by joining a spare
#      group's diode (sg13g2_antennanp, spare_gNN_antK) by hand;
#   6. the cells are compared with the start: any added, removed, resized,
#      moved or re-oriented cell stops the stage.
# It writes 6_1_fill.odb and 6_1_fill.sdc, from which the final report and
# the GDS of the variant are made as for the ECO stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
if {![info exists ::env(METAL_REVISION)]} {
  utl::error FLW 880 "METAL_REVISION is not set."
}
set revision [expr {int($::env(METAL_REVISION))}]
if {$revision < 0 || $revision > 255} {
  utl::error FLW 881 "METAL_REVISION $::env(METAL_REVISION) is not an 8-bit value."
}

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [cell_state $block]

global_route -start_incremental

# ----------------------------------------------------------------------------
# The change: revision bits
# ----------------------------------------------------------------------------
set touched [dict create]
set moved {}
for {set bit 0} {$bit < 8} {incr bit} {
  set ties [dict create]
  foreach kind {tie_hi tie_lo} port {L_HI L_LO} {
    set inst [$block findInst "u_registers.u_metal_revision.rev_bit\\\[$bit\\\].$kind"]
    if {$inst eq "NULL"} {
      utl::error FLW 882 "Revision bit $bit has no $kind cell."
    }
    set out [$inst findITerm $port]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block "[$inst getName]_out"]
    }
    dict set ties $kind [$out getNet]
  }
  # The bit's one load, on whichever tie drives it now
  set load ""
  set from ""
  dict for {kind net} $ties {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {$load ne ""} {
          utl::error FLW 883 "Revision bit $bit has more than one load."
        }
        set load $iterm
        set from $kind
      }
    }
  }
  if {$load eq ""} {
    utl::error FLW 884 "Revision bit $bit has no load."
  }
  set to [expr {($revision >> $bit) & 1 ? "tie_hi" : "tie_lo"}]
  if {$to eq $from} {
    continue
  }
  $load disconnect
  $load connect [dict get $ties $to]
  dict set touched [[dict get $ties $from] getName] [dict get $ties $from]
  dict set touched [[dict get $ties $to] getName] [dict get $ties $to]
  lappend moved "bit $bit from $from to $to"
}
utl::info FLW 885 "Metal change: [llength $moved] connections moved ([join $moved {; }])."

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 886 "Nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas: jumpers only
# ----------------------------------------------------------------------------
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_metal_antennas.log
if {[check_antennas]} {
  utl::error FLW 887 "Antenna violations remain after jumpers; join a spare group's diode."
}

# ----------------------------------------------------------------------------
# No cell changed
# ----------------------------------------------------------------------------
set after [cell_state $block]
set changes {}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend changes "$name removed"
  } elseif {[dict get $after $name] ne $state} {
    lappend changes "$name changed"
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend changes "$name added"
  }
}
if {[llength $changes]} {
  utl::error FLW 888 "Metal change touched [llength $changes] cells, first [lindex $changes 0]."
}
utl::info FLW 889 "Metal change: [dict size $after] cells, none added, removed, resized or moved."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

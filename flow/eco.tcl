# ============================================================================
# eco.tcl  Repairs on the routed database
# ============================================================================

# Runs in the flow's environment (make run, FLOW_VARIANT=eco, CORNERS with
# typ added) on a copy of the routed and filled database. Only the misses of the sign-off limits
# that the flow's own repair leaves are mended here: clock pins over the
# slew limit at the typical corner, and drivers near their capacitance
# limit. A general repair_design was tried for the capacitance, and its
# fanout repairs (antenna diodes counted as loads) put a small buffer on a
# long net that cost 1.3 ns of setup, so drivers are resized instead. The
# database comes from eco_balance.tcl, extracted again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_route.tcl

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set slew_cap  0.148
set cluster   [expr {round(150.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Parasitics as sign-off takes them
# ----------------------------------------------------------------------------
# eco_extract.tcl wrote them in a session of its own, since extraction
# leaves wire shapes that the detailed router refuses.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco_$scene.spef
}

# ----------------------------------------------------------------------------
# Cell snapshot
# ----------------------------------------------------------------------------
set snapshot [cell_state $block]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------
# A register far from the rest of its leaf net sees a slow edge. Each group
# of such pins within 150 um gets its own buffer at its centre. The limit
# is 0.15 ns at the typical corner, and only pins within 2 ps of it are
# moved, since a buffer delays its registers against the rest of the
# domain. At 5 ps, run 08 buffered one clk_modem register at 145.4 ps, which
# then arrived 0.26 ns after the rest and spread the domain over 0.66 ns.
# These parasitics are sign-off's, so its slew is read exactly.
set slow_pins [dict create]
set typical   [sta::find_scenes typ]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew   [expr {max([$vertex slew_scenes_string rise $typical max 0 4], \
                        [$vertex slew_scenes_string fall $typical max 0 4])}]
  if {$slew > $slew_cap} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}

set added 0
dict for {net_name iterms} $slow_pins {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $cluster} {
        lappend members $iterm
        lset groups $index [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group - - members
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {double($sum_x) / [llength $members] / $dbu}]
    set y [expr {double($sum_y) / [llength $members] / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_$added -net_name eco_clock_net_$added
    set new_net [[lindex $members 0] getNet]
    $new_net setSigType CLOCK
    utl::info FLW 976 "Clock net $net_name: [llength $members] pins moved to [$new_net getName]."
    incr added
  }
}
utl::info FLW 992 "Clock buffers added: $added."

# ----------------------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------------------
# A driver whose load at the slow corner comes within 2% of its Liberty
# limit gets the next drive strength of its cell.
set cap_limits [dict create]
set channel    [open [lindex $::env(SLOW_LIB_FILES) 0]]
set cell       ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
    set cell $name
  }
  if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
    if {![dict exists $cap_limits $cell] || $value < [dict get $cap_limits $cell]} {
      dict set cap_limits $cell $value
    }
  }
}
close $channel
if {![dict size $cap_limits]} {
  utl::error FLW 995 "No max_capacitance found in [lindex $::env(SLOW_LIB_FILES) 0]."
}

set slow_scene [sta::find_scenes slow]
set resized    0
foreach net [get_nets *] {
  set load [expr {[$net capacitance $slow_scene max] * 1e12}]
  if {$load < 0.2} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![dict exists $cap_limits $master] || $load < 0.98 * [dict get $cap_limits $master]} {
    continue
  }
  set bigger ""
  if {[regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
    foreach step {2 4 8 16} {
      if {$bigger eq "" && $step > $size && [[ord::get_db] findMaster ${stem}_$step] ne "NULL"} {
        set bigger ${stem}_$step
      }
    }
  }
  if {$bigger eq "" || [$inst isDoNotTouch]} {
    utl::warn FLW 996 [format "%s (%s) drives %.1f fF and cannot be resized." [$inst getName] $master [expr {$load * 1e3}]]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  utl::info FLW 997 [format "%s: %s to %s for %.1f fF at sign-off." [$inst getName] $master $bigger [expr {$load * 1e3}]]
  incr resized
}
utl::info FLW 998 "Drivers resized for capacitance: $resized."

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# Repair takes sign-off's hold uncertainty at the macro clock pins, not the
# flow's wider one, and times the scan inputs for hold as mode shift does
# (minimum input delay 0 against the clock of the chain's first flop).
set_clock_uncertainty -hold 0.05 \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ ?_CLK"]
foreach port [get_ports {scan_in[*]}] {
  set clock_pin ""
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
    if {[llength $clock_pin]} {
      break
    }
  }
  if {![llength $clock_pin]} {
    continue
  }
  unset_path_exceptions -hold -from $port
  set_input_delay -clock [lindex [get_property $clock_pin clocks] 0] -min 0.0 $port
}
# At 7.692 ns a few long nets of the ingress compare keep weak drivers
# after routing (0.46 pF on one flop output), which sizing alone cannot
# mend, so buffering is allowed here. Buffer removal is left out: its move
# stopped this repair with a crash in the resizer (stitchTrees). Routing
# the changes cost the repaired paths up to 0.07 ns on run 18, so a second
# pass sizes gates up to 0.15 ns above zero. Buffering at that margin
# stopped on a net whose global route the resizer could not follow
# (RSZ-0074), so the second pass only sizes.
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -setup -setup_margin 0.15 -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose

# ----------------------------------------------------------------------------
# Late capture for the last setup misses
# ----------------------------------------------------------------------------
# The misses that sizing leaves at 130 MHz run behind one-size cells on
# long wires that the resizer could not buffer, from a register clocked
# 0.2 ns after the mean of its domain to one clocked near it (run 18). A
# buffer in front of the capture register's clock pin moves its edge later,
# within the domain's latest register arrival so that the spread does not
# grow, as long as the paths that the register launches and its hold keep
# the delay and a margin.
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/late_capture.tcl
# Routing the sizing changes gave back up to 0.155 ns on run 18, and an
# end left at about +0.2 ns here still missed by 1 ps once routed, so
# every end within 0.3 ns of zero is a candidate.
set late_window 0.30
set late_added [late_capture $late_window eco_late]
utl::info FLW 974 "Registers with a late capture clock: $late_added."

repair_timing -hold -hold_margin 0.03 -verbose

# ----------------------------------------------------------------------------
# Legalising and routing of the changes, fill and write
# ----------------------------------------------------------------------------
finish_eco $block $snapshot 6_eco 6_1_fill

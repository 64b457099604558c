# ============================================================================
# timing_classes.tcl  Setup misses of one database, by path class
# ============================================================================

# Run from the repository root:
#   CLASS_ODB=<database> CLASS_SPEF=<slow extraction, or empty for estimates>
#   CLASS_MODE=func|shift CLASS_OUT=<report> CORE_PERIOD_NS=7.692
#   openroad -no_init -no_splash -threads 4 -exit scripts/timing_classes.tcl
#
# Every failing setup endpoint of the slow corner is put in the first class
# whose start and end patterns match it. A miss in no class stops the run,
# so that no miss goes uncounted.

source scripts/handoff/corners.tcl

set odb    [require_file [require_env CLASS_ODB]]
set mode   [require_env CLASS_MODE]
set output [require_env CLASS_OUT]
set spef   [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set margin [expr {[info exists ::env(CLASS_MARGIN)] ? $::env(CLASS_MARGIN) : 0.0}]
set limit  100000

# ----------------------------------------------------------------------------
# Layout at the slow corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set ram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $ram_dir/${macro}_slow_1p08V_125C.lib
}
read_db $odb

# CLASS_SPEF names an extraction, or "placement" or "global_routing" for
# the flow's estimates of a database with a built tree. Without it the
# database is a placed one, timed with ideal clocks and the macro offsets
# as latency, as placement sees them.
set built [expr {$spef ne ""}]
if {$spef in {placement global_routing}} {
  source flow/layer_rc.tcl
  estimate_parasitics -$spef
} elseif {$spef ne ""} {
  read_spef [require_file $spef]
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built $built
# Mode flow is the flow's own set: func with the scan enable free.
if {$mode eq "flow"} {
  set ::env(PROJECT_DIR) [pwd]
  read_sdc flow/flow.sdc
} else {
  read_sdc constraints/$mode.sdc
}
if {$built} {
  set_propagated_clock [all_clocks]
} else {
  source flow/macro_latency.sdc
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
#   name             start pattern                          end pattern
set classes {
  crossing          {}                                      {}
  reset_recovery    {*reset.held*}                          {*}
  context_loop      {u_ingress.flow_context.*}              {u_ingress.flow_context.*}
  context_read      {*ctx_ram_*.sram*}                      {*}
  context_side      {*}                                     {*ctx_ram_*.sram*}
  buffer_read       {*buf_ram*.sram*}                       {*}
  buffer_side       {*}                                     {*buf_ram*.sram*}
  list_read         {*link_ram.sram* *desc_ram.sram*}       {*}
  list_side         {*}                                     {*link_ram.sram* *desc_ram.sram*}
  switch_port       {sw_*}                                  {*}
  switch_output     {*}                                     {sw_*}
  framer_port       {fr_* prof_*}                           {*}
  framer_output     {*}                                     {fr_*}
  apb_port          {apb_*}                                 {*}
  apb_output        {*}                                     {apb_*}
  scan_port         {scan_*}                                {*}
  scan_output       {*}                                     {scan_*}
  context_other     {*}                                     {u_ingress.flow_context.*}
  ingress_other     {u_ingress.*}                           {*}
  egress            {u_egress.*}                            {*}
  other             {*}                                     {*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc point_name {pin} {
  set name [get_full_name $pin]
  return $name
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $margin]
if {[llength $paths] >= $limit} {
  error "$limit or more failing endpoints; raise the limit"
}

set listing [open $output.tsv w]
puts $listing "class\tslack_ns\tstart\tend"
set counts [dict create]
set near   [dict create]
set totals [dict create]
set worst  [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start [point_name [get_property $path startpoint]]
  set end   [point_name [get_property $path endpoint]]
  set class ""
  set launch  [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    set class crossing
  }
  foreach {name from to} $classes {
    if {$class ne ""} {
      break
    }
    if {[matches $start $from] && [matches $end $to]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    error "no class for $start to $end"
  }
  dict incr near $class
  if {$slack < 0} {
    dict incr counts $class
    dict set totals $class [expr {[dict exists $totals $class] ? [dict get $totals $class] + $slack : $slack}]
  }
  puts $listing [format "%s\t%.3f\t%s\t%s" $class $slack $start $end]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

close $listing

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $output w]
puts $channel "Setup misses by class, mode $mode, slow corner, clk_core at $::env(CORE_PERIOD_NS) ns"
puts $channel "database $odb"
puts $channel "parasitics [expr {$spef eq {} ? {placement estimate} : $spef}]"
puts $channel ""
puts $channel "Endpoints under $margin ns of slack are counted in the third column.\n"
puts $channel [format "%-16s %9s %9s %10s %10s  %s" class misses "< margin" "TNS (ns)" "WNS (ns)" "worst path"]
set all_count 0
set all_total 0.0
foreach {name from to} $classes {
  if {![dict exists $near $name]} {
    continue
  }
  lassign [dict get $worst $name] slack start end
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set total [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0.0}]
  puts $channel [format "%-16s %9d %9d %10.3f %10.3f  %s -> %s" $name $count [dict get $near $name] \
    $total $slack $start $end]
  incr all_count $count
  set all_total [expr {$all_total + $total}]
}
puts $channel [format "%-16s %9d %9s %10.3f" total $all_count "" $all_total]
close $channel

# Worst path of each class, stage by stage. The path objects of the search
# above are gone once another search runs, so each is found again by name.
proc point {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

foreach {name from to} $classes {
  if {![dict exists $worst $name]} {
    continue
  }
  lassign [dict get $worst $name] slack start end
  set channel [open $output a]
  puts $channel "\n==== $name ===="
  close $channel
  report_checks -path_delay max -from [point $start] -to [point $end] \
    -fields {fanout cap slew input_pins} -digits 3 >> $output
}
puts "timing_classes: $all_count failing endpoints, TNS [format %.3f $all_total] ns, in $output"

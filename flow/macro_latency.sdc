# ============================================================================
# macro_latency.sdc  Planned SRAM clock offsets for placement only
# ============================================================================

# The skew schedule clocks the bank and context macros 0.8 ns early, which
# moves time from their address side to their read side. Until the tree
# is built the offsets are modelled as ideal latency on the macro clock
# pins, so that timing-driven placement sees the paths it will have. The
# sign-off constraints carry no such latency, because there the offsets
# are built into the clock tree.

# ----------------------------------------------------------------------------
# Skew groups
# ----------------------------------------------------------------------------
#              group        wrappers              offset (ns)
set skew_groups {
               sram_buf     {buf_ram[0-3]}        -0.8
               sram_ctx     {ctx_ram_(lo|hi)}     -0.8
               sram_list    {(link|desc)_ram}      0.0
}

foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $macro]
  foreach {group pattern offset} $skew_groups {
    if {[regexp "(^|\[./\])${pattern}\[./\]sram\$" $name]} {
      set_clock_latency -clock clk_core $offset [get_pins -of_objects $macro -filter "name =~ ?_CLK"]
    }
  }
}

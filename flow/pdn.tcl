# ============================================================================
# pdn.tcl  Power grid with Metal5 straps over the SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails follow the rows, so they stop where cut_rows removed the rows
# (macros with their halos, and the keep-out). The rails run parallel to
# Metal5 and are tied to TopMetal1 by via stacks. The block's supply pins
# are the TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The macros bring VDD!, VDDARRAY! and VSS! as upright Metal4 bars. Metal5
# straps run east to west across every macro, take the bars by Via4 and
# reach TopMetal1 above. With a 30 um pitch they leave over nine Metal5
# tracks in ten free for signals crossing the macro.
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

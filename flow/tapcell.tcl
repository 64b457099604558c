# ============================================================================
# tapcell.tcl  Row cutting under macros, halos and keep-out
# ============================================================================

# The kit has no tap or end cells. Rows are removed under every macro and
# its 40 um halo, so that neither cells nor Metal1 rails enter them.
cut_rows -halo_width_x 40 -halo_width_y 40

# cut_rows ignores placement blockages, so rows are shortened by hand where
# they enter the keep-out. The keep-out reaches the east edge of the core,
# so only the part of a row west of it remains.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$keepout yMax] || [$box yMax] <= [$keepout yMin] ||
        [$box xMax] <= [$keepout xMin]} {
      continue
    }
    set site  [$row getSite]
    set name  [$row getName]
    set x     [lindex [$row getOrigin] 0]
    set y     [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set sites [expr {([$keepout xMin] - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

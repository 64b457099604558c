# ============================================================================
# cut_resistance.tcl  Kit extraction rules and via resistances
# ============================================================================

# The platform's extraction rules and technology LEF differ from the kit's,
# and its vias carry no resistance, while a via (20 ohm) outweighs 45 um of
# Metal2 here. Every extraction in the flow takes the kit's rules and the
# cut resistances of the kit's technology LEF, as sign-off does.
set ::env(RCX_RULES) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set cut_layer ""
set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set cut_layer $name
  } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT"} {
    set cut_layer ""
  } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $cut_layer]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
    set cut_layer ""
  } elseif {[regexp {^END\s} $line]} {
    set cut_layer ""
  }
}
close $channel

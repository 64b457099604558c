// ============================================================================
// wtm_metal_revision.sv  Metal-programmable revision field, ID[7:0]
// ============================================================================
// Each bit has one tie-high and one tie-low cell of its own, and the bit
// reads whichever of the two its one load is joined to. A metal-only
// change moves that one connection per bit and adds, removes and moves no
// cell. Both ties of every bit are kept through synthesis (synth_keep.tcl)
// and made dont_touch in the netlist (scan_connect.tcl), so that dead-logic
// removal, tie fanout repair and tie sharing leave them alone.

module wtm_metal_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : rev_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi tie_hi (.L_HI(high));
    (* keep *) sg13g2_tielo tie_lo (.L_LO(low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule

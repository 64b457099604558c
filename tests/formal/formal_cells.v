// ============================================================================
// formal_cells.v  Clock source and kit cell models for the proofs
// ============================================================================

// The proofs run on the global step of clk2fflogic, two steps per clock
// period, so every input may change in either phase of the clock.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule

// Integrated clock gate: the latch is open while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

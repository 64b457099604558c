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

// The descriptor macro returns a free word on every read and drops every
// write, which covers any content the queues can leave in it.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  assign A_DOUT = $anyseq;
  assign B_DOUT = $anyseq;

endmodule

// Tie cells of the revision field (wtm_metal_revision)
module sg13g2_tiehi (
  output L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output L_LO
);

  assign L_LO = 1'b0;

endmodule

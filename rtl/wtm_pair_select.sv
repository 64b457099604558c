// ============================================================================
// wtm_pair_select.sv  Second read stage choosing between bank pairs
// ============================================================================

module wtm_pair_select (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        select_b,
  input  logic [63:0] pair_a_data,
  input  logic [63:0] pair_b_data,
  output logic [63:0] read_data
);

  logic select_clk;

  wtm_clock_gate select_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_data <= select_b ? pair_b_data : pair_a_data;
  end

endmodule

// ============================================================================
// wtm_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module wtm_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan shift drives every reset pin straight from the port, so the
  // chains shift without waiting for the release stages.
  assign rst_n = scan_mode ? raw_rst_n : held;

endmodule

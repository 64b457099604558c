// ============================================================================
// wtm_register_field.sv  Writable register field with byte strobes
// ============================================================================

module wtm_register_field #(
  parameter int               WIDTH  = 32,
  parameter int               OFFSET = 0,
  parameter logic [WIDTH-1:0] RESET  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [3:0]       strobe,
  input  logic [31:0]      wdata,
  output logic [WIDTH-1:0] value
);

  localparam int FIRST_LANE = OFFSET / 8;
  localparam int LAST_LANE  = (OFFSET + WIDTH - 1) / 8;

  // One clock gate per byte lane. The gate is also open while in reset, so
  // that a simulation whose reset is low from time zero, and so never falls,
  // still loads the reset value on a clock edge.
  for (genvar lane = FIRST_LANE; lane <= LAST_LANE; lane++) begin : g_lane
    localparam int LOW  = (lane * 8 > OFFSET ? lane * 8 : OFFSET) - OFFSET;
    localparam int HIGH = (lane * 8 + 7 < OFFSET + WIDTH - 1 ? lane * 8 + 7 : OFFSET + WIDTH - 1) - OFFSET;

    logic              lane_clk;
    logic [HIGH-LOW:0] lane_value;

    wtm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & strobe[lane]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_value <= RESET[HIGH:LOW];
      end else begin
        lane_value <= wdata[OFFSET+HIGH:OFFSET+LOW];
      end
    end

    assign value[HIGH:LOW] = lane_value;
  end

endmodule

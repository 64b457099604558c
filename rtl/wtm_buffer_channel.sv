// ============================================================================
// wtm_buffer_channel.sv  Pin and read registers of one bank pair
// ============================================================================

module wtm_buffer_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bank operations of this pair
  input  logic        upper_write,
  input  logic        upper_read,
  input  logic        lower_write,
  input  logic        lower_read,
  input  logic [8:0]  write_address,
  input  logic [8:0]  read_address,
  input  logic [63:0] write_data,

  // Upper bank pins
  output logic        upper_men,
  output logic        upper_wen,
  output logic        upper_ren,
  output logic [8:0]  upper_addr,
  output logic [63:0] upper_din,
  input  logic [63:0] upper_dout,

  // Lower bank pins
  output logic        lower_men,
  output logic        lower_wen,
  output logic        lower_ren,
  output logic [8:0]  lower_addr,
  output logic [63:0] lower_din,
  input  logic [63:0] lower_dout,

  // Read data of the pair, from its bank read registers
  output logic [63:0] read_data
);

  logic        upper_data_clk;
  logic        lower_data_clk;
  logic        read_issued;
  logic        read_lower;
  logic        read_arrived;
  logic        arrived_lower;
  logic        selected_lower;
  logic        upper_read_clk;
  logic        lower_read_clk;
  logic [63:0] upper_read_data;
  logic [63:0] lower_read_data;

  // --------------------------------------------------------------------------
  // Macro pin registers
  // --------------------------------------------------------------------------

  // No reset on these, so that a reset never moves a macro input between
  // clock edges. A write wins the bank, wtm_buffer holds the read back.
  always_ff @(posedge clk) begin
    upper_men  <= upper_write || upper_read;
    upper_wen  <= upper_write;
    upper_ren  <= upper_read;
    upper_addr <= upper_write ? write_address : read_address;
    lower_men  <= lower_write || lower_read;
    lower_wen  <= lower_write;
    lower_ren  <= lower_read;
    lower_addr <= lower_write ? write_address : read_address;
  end

  // Write data, loaded only for a write to its bank
  wtm_clock_gate upper_data_gate (
    .clk         (clk),
    .enable      (upper_write),
    .test_enable (scan_en),
    .gated_clk   (upper_data_clk)
  );

  wtm_clock_gate lower_data_gate (
    .clk         (clk),
    .enable      (lower_write),
    .test_enable (scan_en),
    .gated_clk   (lower_data_clk)
  );

  always_ff @(posedge upper_data_clk) begin
    upper_din <= write_data;
  end

  always_ff @(posedge lower_data_clk) begin
    lower_din <= write_data;
  end

  // --------------------------------------------------------------------------
  // Bank read registers and bank select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_lower     <= 1'b0;
      read_arrived   <= 1'b0;
      arrived_lower  <= 1'b0;
      selected_lower <= 1'b0;
    end else begin
      read_issued   <= upper_read || lower_read;
      read_lower    <= lower_read;
      read_arrived  <= read_issued;
      arrived_lower <= read_lower;
      if (read_arrived) begin
        selected_lower <= arrived_lower;
      end
    end
  end

  wtm_clock_gate upper_read_gate (
    .clk         (clk),
    .enable      (read_arrived && !arrived_lower),
    .test_enable (scan_en),
    .gated_clk   (upper_read_clk)
  );

  wtm_clock_gate lower_read_gate (
    .clk         (clk),
    .enable      (read_arrived && arrived_lower),
    .test_enable (scan_en),
    .gated_clk   (lower_read_clk)
  );

  // Each bank's output goes straight into its own register beside the
  // macro. At 130 MHz the macro's cycle has no room for the bank select,
  // which moves into the pair-select stage.
  always_ff @(posedge upper_read_clk) begin
    upper_read_data <= upper_dout;
  end

  always_ff @(posedge lower_read_clk) begin
    lower_read_data <= lower_dout;
  end

  assign read_data = selected_lower ? lower_read_data : upper_read_data;

endmodule

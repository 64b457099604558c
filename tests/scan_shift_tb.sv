// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain, gate level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int SCAN_CHAINS = 24;
  parameter int MAX_LENGTH  = 500;
  parameter int EXTRA       = 128;

  localparam int CYCLES = MAX_LENGTH + EXTRA;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The tester shifts every domain at 25 MHz, in phase.
  logic clock = 1'b0;

  initial forever #20.0 clock = ~clock;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   sw_tready;
  logic [31:0]            fr_data;
  logic [3:0]             fr_keep;
  logic                   fr_last;
  logic                   fr_error;
  logic                   fr_valid;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  // Shift mode with every reset inactive and every other input at 0
  winkle_tm dut (
    .sw_tdata    (64'd0),
    .sw_tkeep    (8'd0),
    .sw_tlast    (1'b0),
    .sw_tuser    (1'b0),
    .sw_tvalid   (1'b0),
    .sw_tready   (sw_tready),
    .fr_data     (fr_data),
    .fr_keep     (fr_keep),
    .fr_last     (fr_last),
    .fr_error    (fr_error),
    .fr_valid    (fr_valid),
    .fr_ready    (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .prof_valid  (1'b0),
    .prof_id     (4'd0),
    .prof_cost   (16'd0),
    .clk_core    (clock),
    .clk_modem   (clock),
    .pclk        (clock),
    .rst_core_n  (1'b1),
    .rst_modem_n (1'b1),
    .rst_apb_n   (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // One hexadecimal flop count per chain, in scan port order
  logic [31:0] length [SCAN_CHAINS];
  string       length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan_shift_tb: no +lengths= file given");
      $display("scan_shift_tb: FAIL");
      $finish;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      length[chain] = 'x;
    end
    $readmemh(length_file, length);
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain shifts its own 32-bit LFSR sequence. The bit applied before
  // rising edge j must appear at the chain's output after edge
  // j + length - 1, and is compared half a period later.
  logic [CYCLES:1] applied [SCAN_CHAINS];
  logic [31:0]     lfsr    [SCAN_CHAINS];
  int              compared [SCAN_CHAINS];
  int              wrong    [SCAN_CHAINS];
  int              ones     [SCAN_CHAINS];
  int              failures = 0;

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      lfsr[chain]     = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      wrong[chain]    = 0;
      ones[chain]     = 0;
    end

    #1;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift_tb: chain %0d has no usable length (%0d)", chain, length[chain]);
        failures++;
      end
    end

    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) begin
      @(negedge clock);

      // Output of the edge before, then the input for the next edge
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int source;
        source = edge_number - 1 - length[chain] + 1;
        if (edge_number > 1 && source >= 1) begin
          compared[chain]++;
          if (scan_out[chain] !== applied[chain][source]) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("scan_shift_tb: chain %0d gave %b for bit %0d, %b was shifted in",
                       chain, scan_out[chain], source, applied[chain][source]);
            end
          end
          if (scan_out[chain] === 1'b1) begin
            ones[chain]++;
          end
        end

        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        applied[chain][edge_number] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan_shift_tb: chain %2d  %4d flops  %4d bits compared  %4d wrong",
               chain, length[chain], compared[chain], wrong[chain]);
      if (compared[chain] < EXTRA || wrong[chain] != 0 || ones[chain] == 0 || ones[chain] == compared[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("scan_shift_tb: FAIL");
    end else begin
      $display("scan_shift_tb: PASS");
    end
    $finish;
  end

endmodule

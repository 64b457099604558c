// ============================================================================
// id_read_tb.sv  ID register read over APB, gate level
// ============================================================================
// Resets the netlist, reads the ID register (offset 0x000) over APB and
// compares it with EXPECT. Prints "id_read_tb: ID reads 0x........" and, on
// a mismatch or a time-out, "id_read_tb: FAIL ...".

`timescale 1ns/1ps

module id_read_tb;

  parameter int          SCAN_CHAINS = 24;
  parameter logic [31:0] EXPECT      = 32'h5754_4D01;

  logic clk_core  = 1'b0;
  logic clk_modem = 1'b0;
  logic pclk      = 1'b0;

  initial forever #4.3475 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5.0 clk_modem = ~clk_modem;
  end
  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  logic rst_core_n  = 1'b1;
  logic rst_modem_n = 1'b1;
  logic rst_apb_n   = 1'b1;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;

  logic                   sw_tready;
  logic [31:0]            fr_data;
  logic [3:0]             fr_keep;
  logic                   fr_last;
  logic                   fr_error;
  logic                   fr_valid;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .fr_ready    (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .prof_valid  (1'b0),
    .prof_id     (4'd0),
    .prof_cost   (16'd0),
    .clk_core    (clk_core),
    .clk_modem   (clk_modem),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_modem_n (rst_modem_n),
    .rst_apb_n   (rst_apb_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  initial begin
    int waited;
    #20;
    rst_core_n  = 1'b0;
    rst_modem_n = 1'b0;
    rst_apb_n   = 1'b0;
    #200;
    rst_core_n  = 1'b1;
    rst_modem_n = 1'b1;
    rst_apb_n   = 1'b1;
    repeat (20) @(posedge pclk);
    #1;
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) begin
      $display("id_read_tb: FAIL no apb_pready within 200 pclk cycles");
      $finish;
    end
    $display("id_read_tb: ID reads 0x%08h after %0d pclk cycles", apb_prdata, waited);
    if (apb_prdata !== EXPECT || apb_pslverr !== 1'b0) begin
      $display("id_read_tb: FAIL ID reads 0x%08h, expected 0x%08h (pslverr %b)", apb_prdata, EXPECT, apb_pslverr);
    end else begin
      $display("id_read_tb: PASS");
    end
    $finish;
  end

endmodule

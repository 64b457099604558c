// ============================================================================
// four_state_tb.sv  Known control outputs after reset, gate level
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  parameter int SCAN_CHAINS = 24;
  parameter int IDLE_CYCLES = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core  = 1'b0;
  logic clk_modem = 1'b0;
  logic pclk      = 1'b0;

  // Odd start offsets keep the three edges apart
  initial forever #4.3475 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5.0 clk_modem = ~clk_modem;
  end

  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic rst_core_n  = 1'b1;
  logic rst_modem_n = 1'b1;
  logic rst_apb_n   = 1'b1;
  logic fr_ready    = 1'b0;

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

  // Every input but the clocks, resets and fr_ready is held at 0: no frame,
  // no APB access, no profile and scan off.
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
    .fr_ready    (fr_ready),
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

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The control outputs are the handshakes and the flags that qualify a
  // transfer: sw_tready, fr_valid, fr_last, fr_error, apb_pready and
  // apb_pslverr. The switch, framer and APB master read them to decide what
  // a cycle means. fr_data, fr_keep and apb_prdata mean nothing unless a
  // handshake marks them, so they are only reported.
  //
  // After the first check, which the asynchronous reset alone must pass,
  // every edge of each output's domain is checked.
  logic checking = 1'b0;
  int   failures = 0;
  int   checked  = 0;
  int   edges    = 0;

  always @(clk_core or clk_modem or pclk) begin
    edges++;
  end

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic judge(string name, logic value, string when);
    checked++;
    if (unknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("four_state_tb: %s is %b at %0t (%s)", name, value, $realtime, when);
      end
    end
  endtask

  task automatic judge_all(string when);
    judge("sw_tready", sw_tready, when);
    judge("fr_valid", fr_valid, when);
    judge("fr_last", fr_last, when);
    judge("fr_error", fr_error, when);
    judge("apb_pready", apb_pready, when);
    judge("apb_pslverr", apb_pslverr, when);
  endtask

  always @(posedge clk_core) begin
    #1;
    if (checking) begin
      judge("sw_tready", sw_tready, "clk_core edge");
    end
  end

  always @(posedge clk_modem) begin
    #1;
    if (checking) begin
      judge("fr_valid", fr_valid, "clk_modem edge");
      judge("fr_last", fr_last, "clk_modem edge");
      judge("fr_error", fr_error, "clk_modem edge");
    end
  end

  always @(posedge pclk) begin
    #1;
    if (checking) begin
      judge("apb_pready", apb_pready, "pclk edge");
      judge("apb_pslverr", apb_pslverr, "pclk edge");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The clocks run from power-up with every flop unknown. The handshakes
  // fall as soon as their reset falls (Winkle-TM Interface Specification,
  // section 13), so all resets are asserted together at 48.5 ns and checked
  // at 50 ns, a span with no edge of any clock, in which only the reset can
  // have made the outputs known. The framer holds fr_ready low through reset
  // and the first idle span, so that no transfer can clear an unknown output.
  int edges_at_reset;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Asynchronous reset
    #48.5;
    edges_at_reset = edges;
    rst_core_n  = 1'b0;
    rst_modem_n = 1'b0;
    rst_apb_n   = 1'b0;
    #1.5;
    if (edges != edges_at_reset) begin
      $display("four_state_tb: a clock edge fell between reset and its check");
      failures++;
    end
    judge_all("no clock edge since reset");
    checking = 1'b1;

    // Clocks running in reset, then releases in turn
    repeat (4) @(posedge pclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    @(negedge clk_modem);
    rst_modem_n = 1'b1;
    repeat (10) @(posedge clk_modem);
    @(negedge pclk);
    rst_apb_n = 1'b1;
    $display("four_state_tb: resets released by %0t", $realtime);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_modem);
    fr_ready = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    // Verdict
    $display("four_state_tb: unknown data bits at the end: fr_data %0d, fr_keep %0d, apb_prdata %0d",
             $countbits(fr_data, 'x, 'z), $countbits(fr_keep, 'x, 'z), $countbits(apb_prdata, 'x, 'z));
    $display("four_state_tb: %0d samples, %0d unknown", checked, failures);
    if (checked == 0 || failures != 0) begin
      $display("four_state_tb: FAIL");
    end else begin
      $display("four_state_tb: PASS");
    end
    $finish;
  end

endmodule

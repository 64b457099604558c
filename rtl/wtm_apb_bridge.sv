// ============================================================================
// wtm_apb_bridge.sv  APB4 slave bridged to the core register port
// ============================================================================

module wtm_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        apb_in_reset,
  input  logic        scan_en,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strobe,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    CLOSE
  } slave_state_t;

  // --------------------------------------------------------------------------
  // APB side (pclk)
  // --------------------------------------------------------------------------

  // Input register
  logic        psel_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q   <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q  <= '0;
      pwdata_q <= '0;
      pstrb_q  <= '0;
    end else begin
      psel_q   <= apb_psel;
      pwrite_q <= apb_pwrite;
      paddr_q  <= apb_paddr;
      pwdata_q <= apb_pwdata;
      pstrb_q  <= apb_pstrb;
    end
  end

  // The core reset flag reads as asserted until its synchronizer has refilled
  // after an APB reset. Accesses wait for these two cycles instead of failing.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Request toggle and returned acknowledge
  logic request;
  logic acknowledge;
  logic acknowledge_sync;

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Transfer control
  slave_state_t slave_state;
  logic         opening;
  logic         issue;
  logic         answered;
  logic         refuse;
  logic         late_refusal;
  logic         reply;
  logic         stage_write;

  // A transfer opens on psel alone, so one whose setup phase fell in the
  // APB reset is still served. The cycle after a reply is skipped, because
  // the input register then still holds the finished transfer.
  assign opening  = (slave_state == IDLE && !apb_pready && psel_q) || slave_state == HOLD;
  assign issue    = opening && settled && !core_in_reset && acknowledge_sync == request;
  assign answered = slave_state == WAIT && !core_in_reset && acknowledge_sync == request;

  // A refusal during core reset is taken from apb_psel itself, so that it
  // needs no wait state. Only this AND stands between the port and pready.
  assign refuse       = (slave_state == IDLE || slave_state == CLOSE) && !apb_pready && settled && core_in_reset;
  assign late_refusal = (opening && settled && core_in_reset) || (slave_state == WAIT && core_in_reset);
  assign reply        = late_refusal || answered;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= (apb_psel && refuse) || reply;
      apb_pslverr <= (apb_psel && refuse) || late_refusal;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      slave_state <= IDLE;
    end else if (apb_pready) begin
      slave_state <= CLOSE;
    end else begin
      case (slave_state)
        IDLE,
        HOLD: begin
          if (late_refusal) begin
            slave_state <= IDLE;
          end else if (issue) begin
            slave_state <= WAIT;
          end else if (opening) begin
            slave_state <= HOLD;
          end
        end
        WAIT: begin
          if (reply) begin
            slave_state <= IDLE;
          end
        end
        default: begin
          slave_state <= IDLE;
        end
      endcase
    end
  end

  // A core reset clears the toggle. With the specification's minimum reset
  // width of 80 ns the clear is in place before the core side leaves reset,
  // so the core never takes the old toggle as a new request.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (core_in_reset) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= ~request;
    end
  end

  // Request staging
  logic        stage_clk;
  logic [11:0] stage_address;
  logic [31:0] stage_wdata;
  logic [3:0]  stage_strobe;

  wtm_clock_gate u_stage_gate (
    .clk         (pclk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The staging register has no reset. The core side may take it after
  // the request toggle has crossed, also when an APB reset follows the
  // toggle, so the word must stay whole until the next issue.
  always_ff @(posedge stage_clk) begin
    stage_write   <= pwrite_q;
    stage_address <= paddr_q;
    stage_wdata   <= pwdata_q;
    stage_strobe  <= pstrb_q;
  end

  // Read data
  logic [31:0] read_stage;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (answered && !stage_write) begin
      apb_prdata <= read_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Core side (clk_core)
  // --------------------------------------------------------------------------

  logic request_sync;

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Request capture
  logic seen;
  logic outstanding;
  logic capture;
  logic answer;
  logic capture_clk;

  assign capture = !apb_in_reset && !outstanding && request_sync != seen;
  assign answer  = reg_ready && !apb_in_reset && seen != acknowledge;

  wtm_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write   <= 1'b0;
      reg_address <= '0;
      reg_wdata   <= '0;
      reg_strobe  <= '0;
    end else begin
      reg_write   <= stage_write;
      reg_address <= stage_address;
      reg_wdata   <= stage_wdata;
      reg_strobe  <= stage_strobe;
    end
  end

  // One request at a time. Outstanding is left alone by an APB reset, so an
  // answer still in the register pipeline is taken and dropped.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_valid   <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      reg_valid <= capture;
      if (capture) begin
        outstanding <= 1'b1;
      end else if (reg_ready) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen        <= 1'b0;
      acknowledge <= 1'b0;
    end else if (apb_in_reset) begin
      seen        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (capture) begin
        seen <= request_sync;
      end
      if (answer) begin
        acknowledge <= seen;
      end
    end
  end

  // Answer staging
  logic answer_clk;

  wtm_clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // No reset, for the same reason as the request staging: the pclk side
  // may take the word after the acknowledge toggle, also when a core reset
  // follows the toggle.
  always_ff @(posedge answer_clk) begin
    read_stage <= reg_rdata;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The request staging changes only at the edge after an issue, so the
  // core side always captures the word that was issued.
  always_ff @(posedge pclk) begin
    request_steady: assert ($past(issue)
                            || {stage_write, stage_address, stage_wdata, stage_strobe}
                               == $past({stage_write, stage_address, stage_wdata, stage_strobe}))
      else $error("request staging changed to %h without an issue",
                  {stage_write, stage_address, stage_wdata, stage_strobe});
  end

endmodule

// ============================================================================
// wtm_profile.sv  Modulation profile capture and handshake to core
// ============================================================================

module wtm_profile (
  // modem side
  input  logic        clk_modem,
  input  logic        modem_rst_n,
  input  logic        core_in_reset,
  input  logic        prof_valid,
  input  logic [3:0]  prof_id,
  input  logic [15:0] prof_cost,
  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        modem_in_reset,
  input  logic        scan_en,
  output logic [15:0] profile_cost,
  output logic [3:0]  profile_id,
  output logic        profile_seen
);

  localparam logic [15:0] COST_RESET = 16'h0100;

  // --------------------------------------------------------------------------
  // Modem side (clk_modem)
  // --------------------------------------------------------------------------

  // Input register
  logic        input_valid;
  logic [3:0]  input_id;
  logic [15:0] input_cost;

  always_ff @(posedge clk_modem or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      input_valid <= 1'b0;
      input_id    <= '0;
      input_cost  <= '0;
    end else begin
      input_valid <= prof_valid;
      input_id    <= prof_id;
      input_cost  <= prof_cost;
    end
  end

  // Latest value
  logic        latest_clk;
  logic [3:0]  latest_id;
  logic [15:0] latest_cost;

  wtm_clock_gate u_latest_gate (
    .clk         (clk_modem),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      latest_id   <= '0;
      latest_cost <= COST_RESET;
    end else begin
      latest_id   <= input_id;
      latest_cost <= input_cost;
    end
  end

  // Request toggle
  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic latest_valid;
  logic pending;
  logic send;

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_acknowledge_sync (
    .clk   (clk_modem),
    .rst_n (modem_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign send = !core_in_reset && pending && request == acknowledge_sync;

  // A value that arrives while a handshake runs stays pending and is sent
  // next. A core reset makes the latest value pending again.
  always_ff @(posedge clk_modem or negedge modem_rst_n) begin
    if (!modem_rst_n) begin
      latest_valid <= 1'b0;
      pending      <= 1'b0;
      request      <= 1'b0;
    end else begin
      if (input_valid) begin
        latest_valid <= 1'b1;
      end
      pending <= input_valid || (core_in_reset && latest_valid) || (pending && !send);
      if (core_in_reset) begin
        request <= 1'b0;
      end else if (send) begin
        request <= ~request;
      end
    end
  end

  // Handshake staging
  logic        stage_clk;
  logic [3:0]  stage_id;
  logic [15:0] stage_cost;

  wtm_clock_gate u_stage_gate (
    .clk         (clk_modem),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // No reset. The core side may take the staged value after the request
  // toggle has crossed, also when a modem reset follows the toggle.
  always_ff @(posedge stage_clk) begin
    stage_id   <= latest_id;
    stage_cost <= latest_cost;
  end

  // --------------------------------------------------------------------------
  // Core side (clk_core)
  // --------------------------------------------------------------------------

  logic request_sync;
  logic take;
  logic profile_clk;

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = !modem_in_reset && request_sync != acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge  <= 1'b0;
      profile_seen <= 1'b0;
    end else if (modem_in_reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge  <= request_sync;
      profile_seen <= 1'b1;
    end
  end

  // Current profile, with the gate open in reset as for the register fields
  wtm_clock_gate u_profile_gate (
    .clk         (clk_core),
    .enable      (take | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge profile_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      profile_id   <= '0;
      profile_cost <= COST_RESET;
    end else begin
      profile_id   <= stage_id;
      profile_cost <= stage_cost;
    end
  end

endmodule

// ============================================================================
// rate_field_miter.sv  Register map against its mutant, rate lane reset
// ============================================================================

// One copy of the register map with its outputs gathered. The class rates
// are kept apart, because they are compared only outside reset.
module register_copy import wtm_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_address,
  input  logic [31:0]                   reg_wdata,
  input  logic [3:0]                    reg_strobe,
  input  logic                          ctx_busy,
  input  logic                          ctx_done,
  input  logic [95:0]                   ctx_rd_template,
  input  logic [31:0]                   ctx_rd_sequence,
  input  logic                          ctx_rd_valid,
  input  logic                          epoch,
  input  logic                          suspend_reject,
  input  logic                          drain_done,
  input  logic [15:0]                   profile_cost,
  input  logic [3:0]                    profile_id,
  input  logic                          profile_seen,
  input  logic                          ev_rx_frame,
  input  logic                          ev_rx_drop,
  input  logic                          ev_compressed,
  input  logic                          ev_class_drop,
  input  logic [3:0]                    ev_class_drop_class,
  input  logic                          ev_tx_frame,
  input  logic [3:0]                    ev_tx_class,
  input  logic                          ev_modem_drop,
  input  logic [3:0]                    ev_modem_drop_class,
  input  logic [NUM_CLASSES*9-1:0]      class_occupancy,
  input  logic [NUM_CLASSES*9-1:0]      class_queued,
  output logic [1023:0]                 observed,
  output logic [NUM_CLASSES*16-1:0]     cfg_class_rate
);

  logic                          scan_en;
  logic                          reg_ready;
  logic [31:0]                   reg_rdata;
  logic                          cfg_compress_en;
  logic [15:0]                   cfg_comp_etype;
  logic [255:0]                  cfg_dscp_map;
  logic [31:0]                   cfg_pcp_map;
  logic [3:0]                    cfg_default_class;
  logic [NUM_CLASSES*9-1:0]      cfg_class_limit;
  logic [NUM_CLASSES*12-1:0]     cfg_class_quantum;
  logic [NUM_CLASSES-1:0]        cfg_quantum_write;
  logic [NUM_CLASSES*20-1:0]     cfg_class_burst;
  logic [NUM_CLASSES-1:0]        cfg_class_strict;
  logic [NUM_CLASSES-1:0]        cfg_class_shaped;
  logic                          ctx_cmd_valid;
  logic [1:0]                    ctx_cmd_op;
  logic [8:0]                    ctx_cmd_flow;
  logic [95:0]                   ctx_cmd_template;
  logic [31:0]                   ctx_cmd_sequence;

  assign scan_en = 1'b0;

  wtm_registers u_registers (.*);

  assign observed = 1024'({reg_ready, reg_rdata, cfg_compress_en, cfg_comp_etype, cfg_dscp_map, cfg_pcp_map,
                           cfg_default_class, cfg_class_limit, cfg_class_quantum, cfg_quantum_write, cfg_class_burst,
                           cfg_class_strict, cfg_class_shaped, ctx_cmd_valid, ctx_cmd_op, ctx_cmd_flow,
                           ctx_cmd_template, ctx_cmd_sequence});

endmodule

module rate_field_miter import wtm_pkg::*; (
  input  logic                          raw_rst_n,
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_address,
  input  logic [31:0]                   bridge_wdata,
  input  logic [3:0]                    reg_strobe,
  input  logic                          ctx_busy,
  input  logic                          ctx_done,
  input  logic [95:0]                   ctx_rd_template,
  input  logic [31:0]                   ctx_rd_sequence,
  input  logic                          ctx_rd_valid,
  input  logic                          epoch,
  input  logic                          suspend_reject,
  input  logic                          drain_done,
  input  logic [15:0]                   profile_cost,
  input  logic [3:0]                    profile_id,
  input  logic                          profile_seen,
  input  logic                          ev_rx_frame,
  input  logic                          ev_rx_drop,
  input  logic                          ev_compressed,
  input  logic                          ev_class_drop,
  input  logic [3:0]                    ev_class_drop_class,
  input  logic                          ev_tx_frame,
  input  logic [3:0]                    ev_tx_class,
  input  logic                          ev_modem_drop,
  input  logic [3:0]                    ev_modem_drop_class,
  input  logic [NUM_CLASSES*9-1:0]      class_occupancy,
  input  logic [NUM_CLASSES*9-1:0]      class_queued,
  output logic                          differ
);

  logic                      clk;
  logic                      rst_n;
  logic [31:0]               reg_wdata;
  logic [1023:0]             gold_observed;
  logic [1023:0]             gate_observed;
  logic [NUM_CLASSES*16-1:0] gold_rate;
  logic [NUM_CLASSES*16-1:0] gate_rate;

  formal_clock u_clock (
    .clk (clk)
  );

  wtm_reset_sync u_reset (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .scan_mode (1'b0),
    .rst_n     (rst_n)
  );

  // reg_wdata comes from the bridge's capture register, which the core
  // reset clears asynchronously, as it does this block.
  assign reg_wdata = rst_n ? bridge_wdata : 32'd0;

  register_copy gold (
    .*,
    .observed       (gold_observed),
    .cfg_class_rate (gold_rate)
  );

  register_copy gate (
    .*,
    .observed       (gate_observed),
    .cfg_class_rate (gate_rate)
  );

  assign differ = gold_observed != gate_observed || (rst_n && gold_rate != gate_rate);

endmodule

// ============================================================================
// winkle_tm.sv  Winkle-TM egress QoS scheduler, top level
// ============================================================================

module winkle_tm import wtm_pkg::*; (
  // switch
  input  logic [63:0]            sw_tdata,
  input  logic [7:0]             sw_tkeep,
  input  logic                   sw_tlast,
  input  logic                   sw_tuser,
  input  logic                   sw_tvalid,
  output logic                   sw_tready,
  // framer
  output logic [31:0]            fr_data,
  output logic [3:0]             fr_keep,
  output logic                   fr_last,
  output logic                   fr_error,
  output logic                   fr_valid,
  input  logic                   fr_ready,
  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  // profile
  input  logic                   prof_valid,
  input  logic [3:0]             prof_id,
  input  logic [15:0]            prof_cost,
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_modem,
  input  logic                   pclk,
  input  logic                   rst_core_n,
  input  logic                   rst_modem_n,
  input  logic                   rst_apb_n,
  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic modem_rst_n;
  logic apb_rst_n;

  wtm_reset_sync u_core_reset (
    .clk       (clk_core),
    .raw_rst_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  wtm_reset_sync u_modem_reset (
    .clk       (clk_modem),
    .raw_rst_n (rst_modem_n),
    .scan_mode (scan_mode),
    .rst_n     (modem_rst_n)
  );

  wtm_reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  // Peer resets, used only as synchronous clears
  logic modem_running;
  logic apb_running;
  logic core_running_modem;
  logic core_running_apb;
  logic modem_in_reset;
  logic apb_in_reset;
  logic core_in_reset_modem;
  logic core_in_reset_apb;

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_modem_reset_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (modem_rst_n),
    .q     (modem_running)
  );

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_apb_reset_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_modem (
    .clk   (clk_modem),
    .rst_n (modem_rst_n),
    .d     (core_rst_n),
    .q     (core_running_modem)
  );

  wtm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_apb (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_running_apb)
  );

  assign modem_in_reset      = ~modem_running;
  assign apb_in_reset        = ~apb_running;
  assign core_in_reset_modem = ~core_running_modem;
  assign core_in_reset_apb   = ~core_running_apb;

  // --------------------------------------------------------------------------
  // Unit interconnect
  // --------------------------------------------------------------------------

  // Configuration
  logic                      cfg_compress_en;
  logic [15:0]               cfg_comp_etype;
  logic [255:0]              cfg_dscp_map;
  logic [31:0]               cfg_pcp_map;
  logic [3:0]                cfg_default_class;
  logic [NUM_CLASSES*9-1:0]  cfg_class_limit;
  logic [NUM_CLASSES*12-1:0] cfg_class_quantum;
  logic [NUM_CLASSES-1:0]    cfg_quantum_write;
  logic [NUM_CLASSES*16-1:0] cfg_class_rate;
  logic [NUM_CLASSES*20-1:0] cfg_class_burst;
  logic [NUM_CLASSES-1:0]    cfg_class_strict;
  logic [NUM_CLASSES-1:0]    cfg_class_shaped;

  // Context commands
  logic                      ctx_cmd_valid;
  logic [1:0]                ctx_cmd_op;
  logic [8:0]                ctx_cmd_flow;
  logic [95:0]               ctx_cmd_template;
  logic [31:0]               ctx_cmd_sequence;
  logic                      ctx_busy;
  logic                      ctx_done;
  logic [95:0]               ctx_rd_template;
  logic [31:0]               ctx_rd_sequence;
  logic                      ctx_rd_valid;
  logic                      epoch;
  logic                      suspend_reject;
  logic                      drain_done;
  logic                      old_epoch_pending;

  // Buffer and link memory
  logic                      buf_wr_valid;
  logic [10:0]               buf_wr_addr;
  logic [63:0]               buf_wr_data;
  logic                      link_a_men;
  logic                      link_a_wen;
  logic [7:0]                link_a_addr;
  logic [15:0]               link_a_din;
  logic [15:0]               link_a_dout;
  logic                      link_b_men;
  logic                      link_b_ren;
  logic [7:0]                link_b_addr;
  logic [15:0]               link_b_dout;

  // Queues
  logic                      enq_valid;
  logic                      enq_ready;
  logic [3:0]                enq_class;
  logic [7:0]                enq_first_segment;
  logic [10:0]               enq_length;
  logic [8:0]                enq_flow;
  logic                      enq_compressed;
  logic                      enq_epoch;
  logic                      rel_valid;
  logic [7:0]                rel_segment;
  logic [3:0]                rel_class;

  // Events and state
  logic                      ev_rx_frame;
  logic                      ev_rx_drop;
  logic                      ev_compressed;
  logic                      ev_class_drop;
  logic [3:0]                ev_class_drop_class;
  logic                      ev_tx_frame;
  logic [3:0]                ev_tx_class;
  logic                      ev_modem_drop;
  logic [3:0]                ev_modem_drop_class;
  logic [NUM_CLASSES*9-1:0]  class_occupancy;
  logic [NUM_CLASSES*9-1:0]  class_queued;

  // Profile
  logic [15:0]               profile_cost;
  logic [3:0]                profile_id;
  logic                      profile_seen;

  // Register port
  logic                      reg_valid;
  logic                      reg_write;
  logic [11:0]               reg_address;
  logic [31:0]               reg_wdata;
  logic [3:0]                reg_strobe;
  logic                      reg_ready;
  logic [31:0]               reg_rdata;

  // --------------------------------------------------------------------------
  // Link memory
  // --------------------------------------------------------------------------

  wtm_sram_2p256x16 link_ram (
    .a_clk  (clk_core),
    .a_men  (link_a_men),
    .a_wen  (link_a_wen),
    .a_ren  (1'b0),
    .a_addr (link_a_addr),
    .a_din  (link_a_din),
    .a_bm   (16'hFFFF),
    .a_dout (link_a_dout),
    .b_clk  (clk_core),
    .b_men  (link_b_men),
    .b_wen  (1'b0),
    .b_ren  (link_b_ren),
    .b_addr (link_b_addr),
    .b_din  (16'd0),
    .b_bm   (16'd0),
    .b_dout (link_b_dout)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  wtm_ingress u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .sw_tdata            (sw_tdata),
    .sw_tkeep            (sw_tkeep),
    .sw_tlast            (sw_tlast),
    .sw_tuser            (sw_tuser),
    .sw_tvalid           (sw_tvalid),
    .sw_tready           (sw_tready),
    .cfg_compress_en     (cfg_compress_en),
    .cfg_comp_etype      (cfg_comp_etype),
    .cfg_dscp_map        (cfg_dscp_map),
    .cfg_pcp_map         (cfg_pcp_map),
    .cfg_default_class   (cfg_default_class),
    .cfg_class_limit     (cfg_class_limit),
    .ctx_cmd_valid       (ctx_cmd_valid),
    .ctx_cmd_op          (ctx_cmd_op),
    .ctx_cmd_flow        (ctx_cmd_flow),
    .ctx_cmd_template    (ctx_cmd_template),
    .ctx_cmd_sequence    (ctx_cmd_sequence),
    .ctx_busy            (ctx_busy),
    .ctx_done            (ctx_done),
    .ctx_rd_template     (ctx_rd_template),
    .ctx_rd_sequence     (ctx_rd_sequence),
    .ctx_rd_valid        (ctx_rd_valid),
    .epoch               (epoch),
    .suspend_reject      (suspend_reject),
    .drain_done          (drain_done),
    .old_epoch_pending   (old_epoch_pending),
    .buf_wr_valid        (buf_wr_valid),
    .buf_wr_addr         (buf_wr_addr),
    .buf_wr_data         (buf_wr_data),
    .link_a_men          (link_a_men),
    .link_a_wen          (link_a_wen),
    .link_a_addr         (link_a_addr),
    .link_a_din          (link_a_din),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_class           (enq_class),
    .enq_first_segment   (enq_first_segment),
    .enq_length          (enq_length),
    .enq_flow            (enq_flow),
    .enq_compressed      (enq_compressed),
    .enq_epoch           (enq_epoch),
    .rel_valid           (rel_valid),
    .rel_segment         (rel_segment),
    .rel_class           (rel_class),
    .ev_rx_frame         (ev_rx_frame),
    .ev_rx_drop          (ev_rx_drop),
    .ev_compressed       (ev_compressed),
    .ev_class_drop       (ev_class_drop),
    .ev_class_drop_class (ev_class_drop_class),
    .class_occupancy     (class_occupancy)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  wtm_egress u_egress (
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .clk_modem           (clk_modem),
    .rst_modem_n         (modem_rst_n),
    .scan_en             (scan_en),
    .modem_in_reset      (modem_in_reset),
    .core_in_reset       (core_in_reset_modem),
    .fr_data             (fr_data),
    .fr_keep             (fr_keep),
    .fr_last             (fr_last),
    .fr_error            (fr_error),
    .fr_valid            (fr_valid),
    .fr_ready            (fr_ready),
    .cfg_class_quantum   (cfg_class_quantum),
    .cfg_quantum_write   (cfg_quantum_write),
    .cfg_class_rate      (cfg_class_rate),
    .cfg_class_burst     (cfg_class_burst),
    .cfg_class_strict    (cfg_class_strict),
    .cfg_class_shaped    (cfg_class_shaped),
    .profile_cost        (profile_cost),
    .buf_wr_valid        (buf_wr_valid),
    .buf_wr_addr         (buf_wr_addr),
    .buf_wr_data         (buf_wr_data),
    .link_a_men          (link_a_men),
    .link_a_wen          (link_a_wen),
    .link_a_addr         (link_a_addr),
    .link_b_men          (link_b_men),
    .link_b_ren          (link_b_ren),
    .link_b_addr         (link_b_addr),
    .link_b_dout         (link_b_dout),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_class           (enq_class),
    .enq_first_segment   (enq_first_segment),
    .enq_length          (enq_length),
    .enq_flow            (enq_flow),
    .enq_compressed      (enq_compressed),
    .enq_epoch           (enq_epoch),
    .rel_valid           (rel_valid),
    .rel_segment         (rel_segment),
    .rel_class           (rel_class),
    .epoch               (epoch),
    .old_epoch_pending   (old_epoch_pending),
    .drain_done          (drain_done),
    .ev_tx_frame         (ev_tx_frame),
    .ev_tx_class         (ev_tx_class),
    .ev_modem_drop       (ev_modem_drop),
    .ev_modem_drop_class (ev_modem_drop_class),
    .class_queued        (class_queued)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  wtm_registers u_registers (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_strobe          (reg_strobe),
    .reg_ready           (reg_ready),
    .reg_rdata           (reg_rdata),
    .cfg_compress_en     (cfg_compress_en),
    .cfg_comp_etype      (cfg_comp_etype),
    .cfg_dscp_map        (cfg_dscp_map),
    .cfg_pcp_map         (cfg_pcp_map),
    .cfg_default_class   (cfg_default_class),
    .cfg_class_limit     (cfg_class_limit),
    .cfg_class_quantum   (cfg_class_quantum),
    .cfg_quantum_write   (cfg_quantum_write),
    .cfg_class_rate      (cfg_class_rate),
    .cfg_class_burst     (cfg_class_burst),
    .cfg_class_strict    (cfg_class_strict),
    .cfg_class_shaped    (cfg_class_shaped),
    .ctx_cmd_valid       (ctx_cmd_valid),
    .ctx_cmd_op          (ctx_cmd_op),
    .ctx_cmd_flow        (ctx_cmd_flow),
    .ctx_cmd_template    (ctx_cmd_template),
    .ctx_cmd_sequence    (ctx_cmd_sequence),
    .ctx_busy            (ctx_busy),
    .ctx_done            (ctx_done),
    .ctx_rd_template     (ctx_rd_template),
    .ctx_rd_sequence     (ctx_rd_sequence),
    .ctx_rd_valid        (ctx_rd_valid),
    .epoch               (epoch),
    .suspend_reject      (suspend_reject),
    .drain_done          (drain_done),
    .profile_cost        (profile_cost),
    .profile_id          (profile_id),
    .profile_seen        (profile_seen),
    .ev_rx_frame         (ev_rx_frame),
    .ev_rx_drop          (ev_rx_drop),
    .ev_compressed       (ev_compressed),
    .ev_class_drop       (ev_class_drop),
    .ev_class_drop_class (ev_class_drop_class),
    .ev_tx_frame         (ev_tx_frame),
    .ev_tx_class         (ev_tx_class),
    .ev_modem_drop       (ev_modem_drop),
    .ev_modem_drop_class (ev_modem_drop_class),
    .class_occupancy     (class_occupancy),
    .class_queued        (class_queued)
  );

  wtm_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .core_in_reset (core_in_reset_apb),
    .apb_psel      (apb_psel),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .apb_in_reset  (apb_in_reset),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_strobe    (reg_strobe),
    .reg_ready     (reg_ready),
    .reg_rdata     (reg_rdata)
  );

  wtm_profile u_profile (
    .clk_modem      (clk_modem),
    .modem_rst_n    (modem_rst_n),
    .core_in_reset  (core_in_reset_modem),
    .prof_valid     (prof_valid),
    .prof_id        (prof_id),
    .prof_cost      (prof_cost),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .modem_in_reset (modem_in_reset),
    .scan_en        (scan_en),
    .profile_cost   (profile_cost),
    .profile_id     (profile_id),
    .profile_seen   (profile_seen)
  );

endmodule

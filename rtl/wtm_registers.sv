// ============================================================================
// wtm_registers.sv  Register map, counters and context commands
// ============================================================================

module wtm_registers import wtm_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // register port
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_address,
  input  logic [31:0]                   reg_wdata,
  input  logic [3:0]                    reg_strobe,
  output logic                          reg_ready,
  output logic [31:0]                   reg_rdata,
  // configuration
  output logic                          cfg_compress_en,
  output logic [15:0]                   cfg_comp_etype,
  output logic [255:0]                  cfg_dscp_map,
  output logic [31:0]                   cfg_pcp_map,
  output logic [3:0]                    cfg_default_class,
  output logic [NUM_CLASSES*9-1:0]      cfg_class_limit,
  output logic [NUM_CLASSES*12-1:0]     cfg_class_quantum,
  output logic [NUM_CLASSES-1:0]        cfg_quantum_write,
  output logic [NUM_CLASSES*16-1:0]     cfg_class_rate,
  output logic [NUM_CLASSES*20-1:0]     cfg_class_burst,
  output logic [NUM_CLASSES-1:0]        cfg_class_strict,
  output logic [NUM_CLASSES-1:0]        cfg_class_shaped,
  // context commands
  output logic                          ctx_cmd_valid,
  output logic [1:0]                    ctx_cmd_op,
  output logic [8:0]                    ctx_cmd_flow,
  output logic [95:0]                   ctx_cmd_template,
  output logic [31:0]                   ctx_cmd_sequence,
  input  logic                          ctx_busy,
  input  logic                          ctx_done,
  input  logic [95:0]                   ctx_rd_template,
  input  logic [31:0]                   ctx_rd_sequence,
  input  logic                          ctx_rd_valid,
  input  logic                          epoch,
  input  logic                          suspend_reject,
  input  logic                          drain_done,
  // profile
  input  logic [15:0]                   profile_cost,
  input  logic [3:0]                    profile_id,
  input  logic                          profile_seen,
  // events and state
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
  input  logic [NUM_CLASSES*9-1:0]      class_queued
);

  // ID[31:8] is fixed; ID[7:0] is the metal revision (wtm_metal_revision).
  localparam logic [23:0] ID_UPPER = 24'h5754_4D;

  // Global register slots, word offset from 0x000
  localparam int SLOT_ID         = 0;
  localparam int SLOT_CTRL       = 1;
  localparam int SLOT_STATUS     = 2;
  localparam int SLOT_PROFILE    = 3;
  localparam int SLOT_DEFAULT    = 4;
  localparam int SLOT_PCP_MAP    = 5;
  localparam int SLOT_DSCP_MAP   = 8;
  localparam int SLOT_STAGING    = 16;  // CTX_TEMPLATE0 to 2, CTX_SEQUENCE
  localparam int SLOT_COMMAND    = 20;
  localparam int SLOT_CTX_STATE  = 21;
  localparam int SLOT_RX_FRAMES  = 24;
  localparam int SLOT_RX_DROPS   = 25;
  localparam int SLOT_COMPRESSED = 26;
  localparam int SLOT_MODEM_DROP = 27;

  // Class register fields, word offset within a 0x20 block
  localparam int FIELD_LIMIT     = 0;
  localparam int FIELD_QUANTUM   = 1;
  localparam int FIELD_RATE      = 2;
  localparam int FIELD_BURST     = 3;
  localparam int FIELD_CONFIG    = 4;
  localparam int FIELD_TX_FRAMES = 5;
  localparam int FIELD_DROPS     = 6;
  localparam int FIELD_STATE     = 7;

  // First class block is at 0x100
  localparam int CLASS_BLOCK     = 8;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [31:0]            global_hit;
  logic [NUM_CLASSES-1:0] class_hit;
  logic [7:0]             field_hit;

  for (genvar slot = 0; slot < 32; slot++) begin : g_global_hit
    assign global_hit[slot] = reg_address[11:7] == 5'd0 && reg_address[6:2] == 5'(slot);
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_hit
    assign class_hit[c] = reg_address[11:5] == 7'(CLASS_BLOCK + c);
  end

  for (genvar field = 0; field < 8; field++) begin : g_field_hit
    assign field_hit[field] = reg_address[4:2] == 3'(field);
  end

  logic                   decode_valid;
  logic                   write_stage;
  logic [31:0]            global_select;
  logic [NUM_CLASSES-1:0] class_select;
  logic [7:0]             field_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid  <= 1'b0;
      write_stage   <= 1'b0;
      global_select <= '0;
      class_select  <= '0;
      field_select  <= '0;
    end else begin
      decode_valid  <= reg_valid;
      write_stage   <= reg_valid & reg_write;
      global_select <= global_hit;
      class_select  <= class_hit;
      field_select  <= field_hit;
    end
  end

  logic [31:0] global_write;

  assign global_write = {32{write_stage}} & global_select;

  // --------------------------------------------------------------------------
  // Global configuration
  // --------------------------------------------------------------------------

  wtm_register_field #(
    .WIDTH  (1),
    .OFFSET (0),
    .RESET  (1'b0)
  ) u_compress_en (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (global_write[SLOT_CTRL]),
    .strobe  (reg_strobe),
    .wdata   (reg_wdata),
    .value   (cfg_compress_en)
  );

  wtm_register_field #(
    .WIDTH  (16),
    .OFFSET (16),
    .RESET  (16'h88B5)
  ) u_comp_etype (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (global_write[SLOT_CTRL]),
    .strobe  (reg_strobe),
    .wdata   (reg_wdata),
    .value   (cfg_comp_etype)
  );

  wtm_register_field #(
    .WIDTH  (4),
    .OFFSET (0),
    .RESET  (4'd0)
  ) u_default_class (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (global_write[SLOT_DEFAULT]),
    .strobe  (reg_strobe),
    .wdata   (reg_wdata),
    .value   (cfg_default_class)
  );

  wtm_register_field #(
    .WIDTH  (32),
    .OFFSET (0),
    .RESET  (32'd0)
  ) u_pcp_map (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (global_write[SLOT_PCP_MAP]),
    .strobe  (reg_strobe),
    .wdata   (reg_wdata),
    .value   (cfg_pcp_map)
  );

  for (genvar index = 0; index < 8; index++) begin : g_dscp_map
    wtm_register_field #(
      .WIDTH  (32),
      .OFFSET (0),
      .RESET  (32'd0)
    ) u_dscp_map (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (global_write[SLOT_DSCP_MAP+index]),
      .strobe  (reg_strobe),
      .wdata   (reg_wdata),
      .value   (cfg_dscp_map[32*index +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Context staging and command sequencer
  // --------------------------------------------------------------------------

  logic         sequencer_active;
  logic         command_pending;
  logic         command_start;
  logic         readback_load;
  logic         context_valid;
  logic [3:0]   staging_write;
  logic [3:0]   staging_strobe;
  logic [31:0]  staging_wdata [4];
  logic [31:0]  staging_value [4];
  logic [127:0] readback_value;

  assign command_start = global_write[SLOT_COMMAND] && !sequencer_active && reg_wdata[17:16] != 2'd0;
  assign readback_load = sequencer_active && !command_pending && ctx_done && ctx_cmd_op == 2'd2;

  // APB writes to the staging words are ignored while a command runs, so an
  // install never sees a half-written template and a read back is never
  // overwritten.
  assign staging_strobe = readback_load ? 4'hF : reg_strobe;
  assign readback_value = {ctx_rd_sequence, ctx_rd_template};

  for (genvar word = 0; word < 4; word++) begin : g_staging
    assign staging_write[word] = readback_load || (global_write[SLOT_STAGING+word] && !sequencer_active);
    assign staging_wdata[word] = readback_load ? readback_value[32*word +: 32] : reg_wdata;

    wtm_register_field #(
      .WIDTH  (32),
      .OFFSET (0),
      .RESET  (32'd0)
    ) u_staging (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (staging_write[word]),
      .strobe  (staging_strobe),
      .wdata   (staging_wdata[word]),
      .value   (staging_value[word])
    );
  end

  assign ctx_cmd_template = {staging_value[2], staging_value[1], staging_value[0]};
  assign ctx_cmd_sequence = staging_value[3];

  // The command is offered for one cycle after a cycle with ctx_busy low, and
  // offered again if ctx_busy rose in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_active <= 1'b0;
      command_pending  <= 1'b0;
      ctx_cmd_valid    <= 1'b0;
      ctx_cmd_op       <= '0;
      ctx_cmd_flow     <= '0;
      context_valid    <= 1'b0;
    end else begin
      ctx_cmd_valid <= command_pending && !ctx_cmd_valid && !ctx_busy;
      if (command_start) begin
        sequencer_active <= 1'b1;
        command_pending  <= 1'b1;
        ctx_cmd_op       <= reg_wdata[17:16];
        ctx_cmd_flow     <= reg_wdata[8:0];
      end else if (ctx_cmd_valid && !ctx_busy) begin
        command_pending <= 1'b0;
      end else if (sequencer_active && !command_pending && ctx_done) begin
        sequencer_active <= 1'b0;
      end
      if (readback_load) begin
        context_valid <= ctx_rd_valid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // The reject pulse comes with ctx_done, so the flag is set in the cycle in
  // which CTX_BUSY falls and a poll never sees the command ended without it.
  logic suspend_rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suspend_rejected <= 1'b0;
    end else if (suspend_reject) begin
      suspend_rejected <= 1'b1;
    end else if (global_write[SLOT_STATUS] && reg_wdata[2]) begin
      suspend_rejected <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Event register
  logic       rx_frame_event;
  logic       rx_drop_event;
  logic       compressed_event;
  logic       class_drop_event;
  logic [3:0] class_drop_class;
  logic       tx_frame_event;
  logic [3:0] tx_frame_class;
  logic       modem_drop_event;
  logic [3:0] modem_drop_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame_event   <= 1'b0;
      rx_drop_event    <= 1'b0;
      compressed_event <= 1'b0;
      class_drop_event <= 1'b0;
      class_drop_class <= '0;
      tx_frame_event   <= 1'b0;
      tx_frame_class   <= '0;
      modem_drop_event <= 1'b0;
      modem_drop_class <= '0;
    end else begin
      rx_frame_event   <= ev_rx_frame;
      rx_drop_event    <= ev_rx_drop;
      compressed_event <= ev_compressed;
      class_drop_event <= ev_class_drop;
      class_drop_class <= ev_class_drop_class;
      tx_frame_event   <= ev_tx_frame;
      tx_frame_class   <= ev_tx_class;
      modem_drop_event <= ev_modem_drop;
      modem_drop_class <= ev_modem_drop_class;
    end
  end

  // Global counters
  logic [31:0] rx_frames;
  logic [31:0] rx_drops;
  logic [31:0] compressed_frames;
  logic [31:0] modem_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames         <= '0;
      rx_drops          <= '0;
      compressed_frames <= '0;
      modem_drops       <= '0;
    end else begin
      if (rx_frame_event) begin
        rx_frames <= rx_frames + 32'd1;
      end
      if (rx_drop_event) begin
        rx_drops <= rx_drops + 32'd1;
      end
      if (compressed_event) begin
        compressed_frames <= compressed_frames + 32'd1;
      end
      if (modem_drop_event) begin
        modem_drops <= modem_drops + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Class registers
  // --------------------------------------------------------------------------

  logic [31:0] class_word [NUM_CLASSES*8];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [7:0]  field_write;
    logic [8:0]  limit;
    logic [11:0] quantum;
    logic [15:0] rate;
    logic [19:0] burst;
    logic [1:0]  config_bits;
    logic [31:0] tx_frames;
    logic [31:0] drops;
    logic        tx_hit;
    logic [1:0]  drop_increment;

    assign field_write = {8{write_stage & class_select[c]}} & field_select;

    wtm_register_field #(
      .WIDTH  (9),
      .OFFSET (0),
      .RESET  (9'd256)
    ) u_limit (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (field_write[FIELD_LIMIT]),
      .strobe  (reg_strobe),
      .wdata   (reg_wdata),
      .value   (limit)
    );

    wtm_register_field #(
      .WIDTH  (12),
      .OFFSET (0),
      .RESET  (12'd1536)
    ) u_quantum (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (field_write[FIELD_QUANTUM]),
      .strobe  (reg_strobe),
      .wdata   (reg_wdata),
      .value   (quantum)
    );

    wtm_register_field #(
      .WIDTH  (16),
      .OFFSET (0),
      .RESET  (16'd0)
    ) u_rate (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (field_write[FIELD_RATE]),
      .strobe  (reg_strobe),
      .wdata   (reg_wdata),
      .value   (rate)
    );

    wtm_register_field #(
      .WIDTH  (20),
      .OFFSET (0),
      .RESET  (20'd4096)
    ) u_burst (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (field_write[FIELD_BURST]),
      .strobe  (reg_strobe),
      .wdata   (reg_wdata),
      .value   (burst)
    );

    wtm_register_field #(
      .WIDTH  (2),
      .OFFSET (0),
      .RESET  (2'd0)
    ) u_config (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (field_write[FIELD_CONFIG]),
      .strobe  (reg_strobe),
      .wdata   (reg_wdata),
      .value   (config_bits)
    );

    assign cfg_class_limit[9*c +: 9]    = limit;
    assign cfg_class_quantum[12*c +: 12] = quantum;
    assign cfg_quantum_write[c]          = field_write[FIELD_QUANTUM];
    assign cfg_class_rate[16*c +: 16]    = rate;
    assign cfg_class_burst[20*c +: 20]   = burst;
    assign cfg_class_strict[c]           = config_bits[0];
    assign cfg_class_shaped[c]           = config_bits[1];

    // A limit drop and a modem drop of one class can fall in the same cycle
    assign tx_hit         = tx_frame_event && tx_frame_class == 4'(c);
    assign drop_increment = 2'(class_drop_event && class_drop_class == 4'(c)) + 2'(modem_drop_event && modem_drop_class == 4'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_frames <= '0;
        drops     <= '0;
      end else begin
        if (tx_hit) begin
          tx_frames <= tx_frames + 32'd1;
        end
        if (drop_increment != 2'd0) begin
          drops <= drops + 32'(drop_increment);
        end
      end
    end

    assign class_word[8*c+FIELD_LIMIT]     = 32'(limit);
    assign class_word[8*c+FIELD_QUANTUM]   = 32'(quantum);
    assign class_word[8*c+FIELD_RATE]      = 32'(rate);
    assign class_word[8*c+FIELD_BURST]     = 32'(burst);
    assign class_word[8*c+FIELD_CONFIG]    = 32'(config_bits);
    assign class_word[8*c+FIELD_TX_FRAMES] = tx_frames;
    assign class_word[8*c+FIELD_DROPS]     = drops;
    assign class_word[8*c+FIELD_STATE]     = {7'd0, class_queued[9*c +: 9], 7'd0, class_occupancy[9*c +: 9]};
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic [31:0] global_word [32];
  logic [7:0]  metal_revision;

  wtm_metal_revision #(
    .REVISION (METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      global_word[slot] = '0;
    end
    global_word[SLOT_ID]         = {ID_UPPER, metal_revision};
    global_word[SLOT_CTRL]       = {cfg_comp_etype, 15'd0, cfg_compress_en};
    global_word[SLOT_STATUS]     = {27'd0, profile_seen, sequencer_active, suspend_rejected, epoch, drain_done};
    global_word[SLOT_PROFILE]    = {12'd0, profile_id, profile_cost};
    global_word[SLOT_DEFAULT]    = {28'd0, cfg_default_class};
    global_word[SLOT_PCP_MAP]    = cfg_pcp_map;
    for (int index = 0; index < 8; index++) begin
      global_word[SLOT_DSCP_MAP+index] = cfg_dscp_map[32*index +: 32];
    end
    for (int word = 0; word < 4; word++) begin
      global_word[SLOT_STAGING+word] = staging_value[word];
    end
    global_word[SLOT_CTX_STATE]  = {31'd0, context_valid};
    global_word[SLOT_RX_FRAMES]  = rx_frames;
    global_word[SLOT_RX_DROPS]   = rx_drops;
    global_word[SLOT_COMPRESSED] = compressed_frames;
    global_word[SLOT_MODEM_DROP] = modem_drops;
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < 32; slot++) begin
      if (global_select[slot]) begin
        read_word = read_word | global_word[slot];
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int field = 0; field < 8; field++) begin
        if (class_select[c] && field_select[field]) begin
          read_word = read_word | class_word[8*c+field];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= decode_valid;
      if (decode_valid) begin
        reg_rdata <= read_word;
      end
    end
  end

endmodule

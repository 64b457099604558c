// ============================================================================
// wtm_context.sv  Flow context loop, context commands and epoch
// ============================================================================

module wtm_context
  import wtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_compress_en,

  input  logic                  hdr_valid,
  input  logic [2:0]            hdr_id,
  input  logic [8:0]            hdr_flow,
  input  logic                  hdr_compressible,
  input  logic                  hdr_ipv6,
  input  logic [1:0]            hdr_tags,
  input  logic [95:0]           hdr_template,
  output logic                  hdr_release,
  output logic                  hdr_last_use,

  input  logic [7:0]            decided,
  input  logic [7:0]            accepted,

  input  logic                  comp_room,
  output logic                  comp_push,
  output logic                  comp_compress,
  output logic [8:0]            comp_flow,
  output logic [31:0]           comp_sequence,
  output logic                  comp_epoch,
  output logic                  comp_ipv6,
  output logic [1:0]            comp_tags,

  input  logic                  ctx_cmd_valid,
  input  logic [1:0]            ctx_cmd_op,
  input  logic [8:0]            ctx_cmd_flow,
  input  logic [95:0]           ctx_cmd_template,
  input  logic [31:0]           ctx_cmd_sequence,
  output logic                  ctx_busy,
  output logic                  ctx_done,
  output logic [95:0]           ctx_rd_template,
  output logic [31:0]           ctx_rd_sequence,
  output logic                  ctx_rd_valid,
  output logic                  epoch,
  output logic                  suspend_reject,
  input  logic                  drain_done,
  output logic                  old_epoch_pending,

  input  logic                  retire_drop_valid,
  input  logic                  retire_drop_epoch,
  input  logic                  retire_enq_valid,
  input  logic                  retire_enq_epoch,

  output logic                  ev_compressed,

  output logic                  ctx_men_lo,
  output logic                  ctx_men_hi,
  output logic                  ctx_wen,
  output logic                  ctx_ren,
  output logic [8:0]            ctx_addr,
  output logic [63:0]           ctx_din_lo,
  output logic [63:0]           ctx_din_hi,
  input  logic [63:0]           ctx_dout_lo,
  input  logic [63:0]           ctx_dout_hi
);

  localparam logic [1:0] OP_INSTALL   = 2'd1;
  localparam logic [1:0] OP_READ_BACK = 2'd2;
  localparam logic [1:0] OP_SUSPEND   = 2'd3;

  // --------------------------------------------------------------------------
  // Command staging
  // --------------------------------------------------------------------------

  // The template and sequence of a command are held here, and a read back
  // returns its result in the same registers.
  logic        command_accept;
  logic        command_clk;
  logic        data_clk;
  logic        command_pending;
  logic [1:0]  command_op;
  logic [8:0]  command_flow;
  logic [95:0] command_template;
  logic [31:0] command_sequence;
  logic        command_go;
  logic        install_go;
  logic        read_back_go;
  logic        suspend_go;
  logic        read_back_1;
  logic        read_back_2;
  logic        read_back_3;
  logic [63:0] read_lo;
  logic [63:0] read_hi;

  assign command_accept  = ctx_cmd_valid && !ctx_busy;
  assign ctx_rd_template = command_template;
  assign ctx_rd_sequence = command_sequence;

  wtm_clock_gate command_gate (
    .clk         (clk),
    .enable      (command_accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  wtm_clock_gate data_gate (
    .clk         (clk),
    .enable      (command_accept || read_back_3),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op   <= ctx_cmd_op;
    command_flow <= ctx_cmd_flow;
  end

  always_ff @(posedge data_clk) begin
    if (read_back_3) begin
      command_template <= {read_hi[63:32], read_lo};
      command_sequence <= read_hi[31:0];
    end else begin
      command_template <= ctx_cmd_template;
      command_sequence <= ctx_cmd_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // Loop control
  // --------------------------------------------------------------------------

  logic        c1;
  logic        c2;
  logic        c3;
  logic        awaiting;
  logic        loop_busy;
  logic        write_back_due;
  logic        write_back;
  logic        read_issue;
  logic        pass_through;

  logic        pending_valid;
  logic        pending_context_valid;
  logic [2:0]  pending_id;
  logic [8:0]  pending_flow;
  logic [95:0] pending_template;
  logic [31:0] pending_sequence;

  assign loop_busy      = c1 || c2 || c3;
  assign write_back_due = awaiting && decided[pending_id];
  assign write_back     = write_back_due && accepted[pending_id];

  // Commands go between frames. A pipeline read waits for the previous
  // frame's decision, and a header without a usable context passes at once.
  assign command_go   = command_pending && !loop_busy && !write_back_due;
  assign read_issue   = hdr_valid && hdr_compressible && !loop_busy && !awaiting &&
                        !command_pending && comp_room;
  assign pass_through = hdr_valid && !hdr_compressible && !loop_busy && comp_room;
  assign install_go   = command_go && (command_op == OP_INSTALL);
  assign read_back_go = command_go && (command_op == OP_READ_BACK);
  assign suspend_go   = command_go && (command_op == OP_SUSPEND) && drain_done;
  assign hdr_release  = pass_through || c3;
  assign hdr_last_use = c3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1 <= 1'b0;
      c2 <= 1'b0;
      c3 <= 1'b0;
    end else begin
      c1 <= read_issue;
      c2 <= c1;
      c3 <= c2;
    end
  end

  // --------------------------------------------------------------------------
  // Context macro inputs
  // --------------------------------------------------------------------------

  // Macro input flops, without reset
  always_ff @(posedge clk) begin
    ctx_men_lo <= 1'b0;
    ctx_men_hi <= 1'b0;
    ctx_wen    <= 1'b0;
    ctx_ren    <= 1'b0;
    if (write_back) begin
      ctx_men_hi <= 1'b1;
      ctx_wen    <= 1'b1;
      ctx_addr   <= pending_flow;
      ctx_din_hi <= {pending_template[95:64], pending_sequence};
    end else if (install_go) begin
      ctx_men_lo <= 1'b1;
      ctx_men_hi <= 1'b1;
      ctx_wen    <= 1'b1;
      ctx_addr   <= command_flow;
      ctx_din_lo <= command_template[63:0];
      ctx_din_hi <= {command_template[95:64], command_sequence};
    end else if (read_back_go) begin
      ctx_men_lo <= 1'b1;
      ctx_men_hi <= 1'b1;
      ctx_ren    <= 1'b1;
      ctx_addr   <= command_flow;
    end else if (read_issue) begin
      ctx_men_lo <= 1'b1;
      ctx_men_hi <= 1'b1;
      ctx_ren    <= 1'b1;
      ctx_addr   <= hdr_flow;
    end
  end

  // Context read register
  always_ff @(posedge clk) begin
    read_lo <= ctx_dout_lo;
    read_hi <= ctx_dout_hi;
  end

  // --------------------------------------------------------------------------
  // Valid array
  // --------------------------------------------------------------------------

  logic [FLOWS-1:0] context_valid;
  logic [8:0]       lookup_flow;
  logic             lookup_valid;
  logic             valid_write;
  logic             valid_value;

  assign valid_write = install_go || suspend_go;
  assign valid_value = command_op == OP_INSTALL;

  for (genvar group = 0; group < FLOWS / 32; group++) begin : g_valid
    logic        group_clk;
    logic [31:0] bits;

    wtm_clock_gate gate (
      .clk         (clk),
      .enable      (valid_write && (command_flow[8:5] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 32'd0;
      end else begin
        bits[command_flow[4:0]] <= valid_value;
      end
    end

    assign context_valid[32*group +: 32] = bits;
  end

  // One lookup serves c2 and the start of a read back
  assign lookup_flow = c2 ? hdr_flow : command_flow;

  always_ff @(posedge clk) begin
    lookup_valid <= context_valid[lookup_flow];
  end

  // --------------------------------------------------------------------------
  // Compare and update (c2, c3)
  // --------------------------------------------------------------------------

  logic        bypass;
  logic        pending_match;
  logic [95:0] context_template;
  logic [31:0] context_sequence;
  logic        context_usable;
  logic        template_match;
  logic        compress;

  always_ff @(posedge clk) begin
    if (c2) begin
      bypass        <= pending_valid && (pending_flow == hdr_flow);
      pending_match <= pending_template == hdr_template;
    end
  end

  assign context_template = bypass ? pending_template : {read_hi[63:32], read_lo};
  assign context_sequence = bypass ? pending_sequence : read_hi[31:0];
  assign context_usable   = bypass ? pending_context_valid : lookup_valid;
  assign template_match   = bypass ? pending_match : ({read_hi[63:32], read_lo} == hdr_template);
  assign compress         = cfg_compress_en && context_usable && template_match;

  // Each carry is a reduction of the lower bits, which keeps the increment
  // to a few levels inside c3.
  logic [31:0] sequence_next;

  assign sequence_next[0] = !context_sequence[0];

  for (genvar i = 1; i < 32; i++) begin : g_increment
    assign sequence_next[i] = context_sequence[i] ^ (&context_sequence[i-1:0]);
  end

  assign comp_push     = c3 || pass_through;
  assign comp_compress = c3 && compress;
  assign comp_flow     = hdr_flow;
  assign comp_sequence = context_sequence;
  assign comp_epoch    = epoch;
  assign comp_ipv6     = hdr_ipv6;
  assign comp_tags     = hdr_tags;

  // --------------------------------------------------------------------------
  // Pending update
  // --------------------------------------------------------------------------

  logic install_hits_pending;
  logic suspend_hits_pending;

  assign install_hits_pending = install_go && pending_valid && (pending_flow == command_flow);
  assign suspend_hits_pending = suspend_go && pending_valid && (pending_flow == command_flow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid         <= 1'b0;
      pending_context_valid <= 1'b0;
      awaiting              <= 1'b0;
      ev_compressed         <= 1'b0;
    end else begin
      ev_compressed <= write_back;
      if (c3) begin
        pending_valid         <= compress;
        pending_context_valid <= 1'b1;
        awaiting              <= compress;
      end else if (write_back_due) begin
        pending_valid <= write_back;
        awaiting      <= 1'b0;
      end else if (install_hits_pending) begin
        pending_context_valid <= 1'b1;
      end else if (suspend_hits_pending) begin
        pending_context_valid <= 1'b0;
      end
    end
  end

  // The data registers load in every c3, whatever the compare gives: only
  // pending_valid and awaiting depend on it, so the 96-bit compare ends on a
  // few flops instead of the load enables of 140. After a c3 that does not
  // compress, pending_valid is 0 and the loaded values are never read
  // (bypass, write back and install_hits_pending all need pending_valid or
  // awaiting).
  always_ff @(posedge clk) begin
    if (c3) begin
      pending_id       <= hdr_id;
      pending_flow     <= hdr_flow;
      pending_template <= context_template;
      pending_sequence <= sequence_next;
    end else if (install_hits_pending) begin
      pending_template <= command_template;
      pending_sequence <= command_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // Command completion and read back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_back_1     <= 1'b0;
      read_back_2     <= 1'b0;
      read_back_3     <= 1'b0;
      command_pending <= 1'b0;
      ctx_busy        <= 1'b0;
      ctx_done        <= 1'b0;
      suspend_reject  <= 1'b0;
      epoch           <= 1'b0;
    end else begin
      read_back_1    <= read_back_go;
      read_back_2    <= read_back_1;
      read_back_3    <= read_back_2;
      ctx_done       <= (command_go && !read_back_go) || read_back_3;
      suspend_reject <= command_go && (command_op == OP_SUSPEND) && !drain_done;
      if (command_accept) begin
        command_pending <= 1'b1;
        ctx_busy        <= 1'b1;
      end
      if (command_go) begin
        command_pending <= 1'b0;
      end
      if ((command_go && !read_back_go) || read_back_3) begin
        ctx_busy <= 1'b0;
      end
      if (suspend_go) begin
        epoch <= !epoch;
      end
    end
  end

  // Valid bit of a read back
  logic read_back_valid;

  always_ff @(posedge clk) begin
    if (read_back_1) begin
      read_back_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_rd_valid <= 1'b0;
    end else if (read_back_3) begin
      ctx_rd_valid <= read_back_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Compressed frames in flight per epoch
  // --------------------------------------------------------------------------

  logic [4:0] in_flight      [2];
  logic [4:0] in_flight_next [2];
  logic       epoch_next;
  logic       compressed;
  logic       compressed_epoch;

  assign epoch_next = suspend_go ? !epoch : epoch;

  // A compressed frame is counted one cycle after c3. A suspend in that
  // cycle already sees it, because the count is taken from the next value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compressed <= 1'b0;
    end else begin
      compressed <= c3 && compress;
    end
  end

  always_ff @(posedge clk) begin
    compressed_epoch <= epoch;
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      in_flight_next[e] = in_flight[e] +
                          {4'd0, compressed && (compressed_epoch == 1'(e))} -
                          {4'd0, retire_drop_valid && (retire_drop_epoch == 1'(e))} -
                          {4'd0, retire_enq_valid && (retire_enq_epoch == 1'(e))};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight[0]      <= 5'd0;
      in_flight[1]      <= 5'd0;
      old_epoch_pending <= 1'b0;
    end else begin
      in_flight[0]      <= in_flight_next[0];
      in_flight[1]      <= in_flight_next[1];
      old_epoch_pending <= in_flight_next[!epoch_next] != 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_header_held: assert (!loop_busy || hdr_valid);
      a_read_after_decision: assert (!read_issue || !awaiting);
      a_command_outside_loop: assert (!command_go || !loop_busy);
      a_comp_room: assert (!comp_push || comp_room);
      a_awaiting_pending: assert (!awaiting || pending_valid);
      a_retire_drop: assert (!retire_drop_valid || (in_flight[retire_drop_epoch] != 5'd0));
      a_retire_enq: assert (!retire_enq_valid || (in_flight[retire_enq_epoch] != 5'd0));
    end
  end

endmodule

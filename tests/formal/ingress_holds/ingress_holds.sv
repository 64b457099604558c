// ============================================================================
// ingress_holds.sv  Exposed stage A holds of the ingress parser
// ============================================================================

`ifndef STALL_MAX
`define STALL_MAX 4
`endif

module ingress_holds
  import wtm_pkg::*;
(
  input  logic                     clk,

  input  logic [63:0]              sw_tdata,
  input  logic [7:0]               sw_tkeep,
  input  logic                     sw_tlast,
  input  logic                     sw_tuser,
  input  logic                     sw_tvalid,

  input  logic                     cfg_compress_en,
  input  logic [15:0]              cfg_comp_etype,
  input  logic [255:0]             cfg_dscp_map,
  input  logic [31:0]              cfg_pcp_map,
  input  logic [3:0]               cfg_default_class,
  input  logic [NUM_CLASSES*9-1:0] cfg_class_limit,

  input  logic                     ctx_cmd_valid,
  input  logic [1:0]               ctx_cmd_op,
  input  logic [8:0]               ctx_cmd_flow,
  input  logic [95:0]              ctx_cmd_template,
  input  logic [31:0]              ctx_cmd_sequence,
  input  logic                     drain_done,

  input  logic                     enq_ready,

  input  logic                     rel_valid,
  input  logic [7:0]               rel_segment,
  input  logic [3:0]               rel_class
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // --------------------------------------------------------------------------
  // Ingress unit
  // --------------------------------------------------------------------------

  logic                     sw_tready;
  logic                     enq_valid;
  logic [NUM_CLASSES*9-1:0] class_occupancy;

  wtm_ingress dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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
    .ctx_busy            (),
    .ctx_done            (),
    .ctx_rd_template     (),
    .ctx_rd_sequence     (),
    .ctx_rd_valid        (),
    .epoch               (),
    .suspend_reject      (),
    .drain_done          (drain_done),
    .old_epoch_pending   (),
    .buf_wr_valid        (),
    .buf_wr_addr         (),
    .buf_wr_data         (),
    .link_a_men          (),
    .link_a_wen          (),
    .link_a_addr         (),
    .link_a_din          (),
    .enq_valid           (enq_valid),
    .enq_ready           (enq_ready),
    .enq_class           (),
    .enq_first_segment   (),
    .enq_length          (),
    .enq_flow            (),
    .enq_compressed      (),
    .enq_epoch           (),
    .rel_valid           (rel_valid),
    .rel_segment         (rel_segment),
    .rel_class           (rel_class),
    .ev_rx_frame         (),
    .ev_rx_drop          (),
    .ev_compressed       (),
    .ev_class_drop       (),
    .ev_class_drop_class (),
    .class_occupancy     (class_occupancy)
  );

  // --------------------------------------------------------------------------
  // Switch stream
  // --------------------------------------------------------------------------

  logic        offer_held;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic        held_user;

  always_ff @(posedge clk) begin
    offer_held <= rst_n && sw_tvalid && !sw_tready;
    held_data  <= sw_tdata;
    held_keep  <= sw_tkeep;
    held_last  <= sw_tlast;
    held_user  <= sw_tuser;
  end

  always_comb begin
    if (sw_tvalid) begin
      // Only the last beat of a frame may be partial
      keep_full: assume (sw_tlast || (sw_tkeep == 8'hFF));
      // The switch fills lanes from lane 0 upwards
      keep_contiguous: assume (sw_tkeep[0] && ((sw_tkeep & (sw_tkeep + 8'd1)) == 8'd0));
    end
    if (offer_held) begin
      // AXI4-Stream, an offer stays until it is taken
      offer_stable: assume (sw_tvalid && (sw_tkeep == held_keep) && (sw_tlast == held_last) &&
                            (sw_tuser == held_user) && (sw_tdata == held_data));
    end
  end

  // --------------------------------------------------------------------------
  // Queue manager
  // --------------------------------------------------------------------------

  logic [7:0] stall_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_run <= 8'd0;
    end else if (enq_valid && !enq_ready) begin
      stall_run <= (stall_run == 8'hFF) ? stall_run : stall_run + 8'd1;
    end else begin
      stall_run <= 8'd0;
    end
  end

  always_comb begin
    if (rst_n && enq_valid && (stall_run >= 8'(`STALL_MAX))) begin
      // Bound on the queue manager, which the proofs do not model
      enq_stall_bound: assume (enq_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Context commands
  // --------------------------------------------------------------------------

  logic       command_offered;
  logic       command_outstanding;
  logic [3:0] since_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_offered     <= 1'b0;
      command_outstanding <= 1'b0;
      since_done          <= 4'hF;
    end else begin
      command_offered <= ctx_cmd_valid;
      if (ctx_cmd_valid && !dut.ctx_busy) begin
        command_outstanding <= 1'b1;
      end else if (dut.ctx_done) begin
        command_outstanding <= 1'b0;
      end
      if (dut.ctx_done) begin
        since_done <= 4'd0;
      end else if (since_done != 4'hF) begin
        since_done <= since_done + 4'd1;
      end
    end
  end

  always_comb begin
    if (rst_n && ctx_cmd_valid) begin
      // The register block starts only commands with a nonzero op
      command_op_nonzero: assume (ctx_cmd_op != 2'd0);
      // Each offer lasts one cycle
      command_single: assume (!command_offered);
      // A new command waits for ctx_done and two idle sequencer cycles
      command_paced: assume (!command_outstanding && !dut.ctx_done && (since_done >= 4'd2));
    end
  end

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  // A segment in a prefetch slot is owned by the segmenter, not by a queue
  logic       release_in_slot;
  logic [7:0] release_segment;
  logic [3:0] release_class;

  assign release_segment = dut.release_segment;
  assign release_class   = dut.release_class;

  always_comb begin
    release_in_slot = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if ((3'(i) < dut.free_list.slot_level) &&
          (dut.free_list.slot[2'(dut.free_list.slot_rd_ptr + 2'(i))] == release_segment)) begin
        release_in_slot = 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n && dut.release_valid) begin
      // Read-out returns only segments of enqueued frames
      release_in_use: assume (!dut.free_list.free[release_segment] &&
                              !dut.free_list.pending[release_segment] && !release_in_slot);
      // Read-out names the class that holds the segment
      release_class_held: assume ((release_class < 4'(NUM_CLASSES)) &&
                                  (class_occupancy[9*release_class +: 9] != 9'd0));
    end
  end

`ifdef GUIDE_STREAM
  // --------------------------------------------------------------------------
  // Directed stream for the bad case
  // --------------------------------------------------------------------------

  // Frame 0 has one beat, frame SCRIPT_FRAME has SCRIPT_LENGTH beats and
  // ends with a single byte, and every other frame has eight full beats.
  // Each constraint only narrows legal inputs, so a failure found here is a
  // failure of the unguided setup.
  localparam int SCRIPT_FRAME  = `SCRIPT_FRAME;
  localparam int SCRIPT_LENGTH = `SCRIPT_LENGTH;

  logic [5:0] script_frame = 6'd0;
  logic [7:0] script_beat  = 8'd0;
  logic [7:0] script_length;
  logic [7:0] script_keep;

  always_comb begin
    if (script_frame == 6'd0) begin
      script_length = 8'd1;
    end else if (script_frame == 6'(SCRIPT_FRAME)) begin
      script_length = 8'(SCRIPT_LENGTH);
    end else begin
      script_length = 8'd8;
    end
    if ((script_frame == 6'(SCRIPT_FRAME)) && sw_tlast) begin
      script_keep = 8'h01;
    end else begin
      script_keep = 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (sw_tvalid && sw_tready) begin
      if (sw_tlast) begin
        script_frame <= (script_frame == 6'd63) ? script_frame : script_frame + 6'd1;
        script_beat  <= 8'd0;
      end else begin
        script_beat <= script_beat + 8'd1;
      end
    end
  end

  always_comb begin
    // Back-to-back frames of zeros, no commands or releases
    guide_stream: assume (sw_tvalid && (sw_tlast == (script_beat == script_length - 8'd1)) &&
                          (sw_tkeep == script_keep) && (sw_tdata == 64'd0) && !sw_tuser &&
                          !ctx_cmd_valid && !rel_valid && drain_done);
    // Queue manager ready only when the bound forces it
    guide_queue: assume (enq_ready == (stall_run >= 8'(`STALL_MAX)));
    // One class without limit, compression off
    guide_config: assume ((cfg_class_limit == {NUM_CLASSES{9'h1FF}}) &&
                          (cfg_default_class == 4'd0) && !cfg_compress_en);
  end
`endif

  // --------------------------------------------------------------------------
  // Exposed hold
  // --------------------------------------------------------------------------

  // A last beat at index 7 or more, held in stage A, whose count differs from
  // the skid entry under the read pointer. Loading a_count in every cycle
  // (mutant 104) would change the length of such a frame.
  localparam logic [7:0] HOLD_MIN_INDEX = 8'd7;

  logic exposed_hold;

  assign exposed_hold = dut.parser.a_valid && !dut.parser.a_free && dut.parser.a_last &&
                        (dut.parser.a_index >= HOLD_MIN_INDEX) &&
                        (dut.parser.skid_count[dut.parser.skid_rd_ptr] != dut.parser.a_count);

  always_comb begin
    if (rst_n) begin
      no_exposed_hold: assert (!exposed_hold);
    end
  end

endmodule

// ============================================================================
// wtm_ingress.sv  Ingress unit: parse, admit, compress and store
// ============================================================================

module wtm_ingress
  import wtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [63:0]                   sw_tdata,
  input  logic [7:0]                    sw_tkeep,
  input  logic                          sw_tlast,
  input  logic                          sw_tuser,
  input  logic                          sw_tvalid,
  output logic                          sw_tready,

  input  logic                          cfg_compress_en,
  input  logic [15:0]                   cfg_comp_etype,
  input  logic [255:0]                  cfg_dscp_map,
  input  logic [31:0]                   cfg_pcp_map,
  input  logic [3:0]                    cfg_default_class,
  input  logic [NUM_CLASSES*9-1:0]      cfg_class_limit,

  input  logic                          ctx_cmd_valid,
  input  logic [1:0]                    ctx_cmd_op,
  input  logic [8:0]                    ctx_cmd_flow,
  input  logic [95:0]                   ctx_cmd_template,
  input  logic [31:0]                   ctx_cmd_sequence,
  output logic                          ctx_busy,
  output logic                          ctx_done,
  output logic [95:0]                   ctx_rd_template,
  output logic [31:0]                   ctx_rd_sequence,
  output logic                          ctx_rd_valid,
  output logic                          epoch,
  output logic                          suspend_reject,
  input  logic                          drain_done,
  output logic                          old_epoch_pending,

  output logic                          buf_wr_valid,
  output logic [10:0]                   buf_wr_addr,
  output logic [63:0]                   buf_wr_data,

  output logic                          link_a_men,
  output logic                          link_a_wen,
  output logic [7:0]                    link_a_addr,
  output logic [15:0]                   link_a_din,

  output logic                          enq_valid,
  input  logic                          enq_ready,
  output logic [3:0]                    enq_class,
  output logic [7:0]                    enq_first_segment,
  output logic [10:0]                   enq_length,
  output logic [8:0]                    enq_flow,
  output logic                          enq_compressed,
  output logic                          enq_epoch,

  input  logic                          rel_valid,
  input  logic [7:0]                    rel_segment,
  input  logic [3:0]                    rel_class,

  output logic                          ev_rx_frame,
  output logic                          ev_rx_drop,
  output logic                          ev_compressed,
  output logic                          ev_class_drop,
  output logic [3:0]                    ev_class_drop_class,
  output logic [NUM_CLASSES*9-1:0]      class_occupancy
);

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic        beat_room;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_count;
  logic        beat_last;

  logic        hdr_release;
  logic        hdr_last_use;
  logic        hdr_valid;
  logic [2:0]  hdr_id;
  logic [8:0]  hdr_flow;
  logic        hdr_compressible;
  logic        hdr_ipv6;
  logic [1:0]  hdr_tags;
  logic [95:0] hdr_template;

  logic        start_valid;
  logic [2:0]  start_id;
  logic        claim_valid;
  logic        end_valid;
  logic [2:0]  end_id;
  logic [3:0]  end_class;
  logic [10:0] end_length;
  logic        end_runt;
  logic        end_giant;
  logic        end_error;
  logic        end_resync;

  logic [7:0]  decided;
  logic [7:0]  accepted;

  logic        dec_valid;
  logic        dec_accept;
  logic [3:0]  dec_class;
  logic [10:0] dec_length;
  logic [4:0]  dec_claims;
  logic        dec_pop;
  logic        return_valid;
  logic        return_accept;
  logic [3:0]  return_class;
  logic [4:0]  return_available;
  logic [5:0]  return_unused;

  logic        comp_room;
  logic        comp_push;
  logic        comp_compress;
  logic [8:0]  comp_flow;
  logic [31:0] comp_sequence;
  logic        comp_epoch;
  logic        comp_ipv6;
  logic [1:0]  comp_tags;

  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_first;
  logic        out_compress;
  logic [8:0]  out_flow;
  logic        out_epoch;
  logic        out_take;

  logic        take;
  logic        claims_open;
  logic        slot_valid;
  logic [7:0]  slot_segment;
  logic        seg_end_valid;
  logic        seg_end_drop;
  logic [8:0]  available;
  logic [8:0]  claimed_unused;

  logic        retire_drop_valid;
  logic        retire_drop_epoch;
  logic        retire_enq_valid;
  logic        retire_enq_epoch;

  logic        ctx_men_lo;
  logic        ctx_men_hi;
  logic        ctx_wen;
  logic        ctx_ren;
  logic [8:0]  ctx_addr;
  logic [63:0] ctx_din_lo;
  logic [63:0] ctx_din_hi;
  logic [63:0] ctx_dout_lo;
  logic [63:0] ctx_dout_hi;

  // --------------------------------------------------------------------------
  // Segment release
  // --------------------------------------------------------------------------

  // Registered once, so that the free map and the counters see a release
  // in the same cycle.
  logic       release_valid;
  logic [7:0] release_segment;
  logic [3:0] release_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_segment <= rel_segment;
    release_class   <= rel_class;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  wtm_parser parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sw_tdata          (sw_tdata),
    .sw_tkeep          (sw_tkeep),
    .sw_tlast          (sw_tlast),
    .sw_tuser          (sw_tuser),
    .sw_tvalid         (sw_tvalid),
    .sw_tready         (sw_tready),
    .cfg_dscp_map      (cfg_dscp_map),
    .cfg_pcp_map       (cfg_pcp_map),
    .cfg_default_class (cfg_default_class),
    .beat_room         (beat_room),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .beat_last         (beat_last),
    .hdr_release       (hdr_release),
    .hdr_last_use      (hdr_last_use),
    .hdr_valid         (hdr_valid),
    .hdr_id            (hdr_id),
    .hdr_flow          (hdr_flow),
    .hdr_compressible  (hdr_compressible),
    .hdr_ipv6          (hdr_ipv6),
    .hdr_tags          (hdr_tags),
    .hdr_template      (hdr_template),
    .frame_done        (dec_pop),
    .start_valid       (start_valid),
    .start_id          (start_id),
    .claim_valid       (claim_valid),
    .end_valid         (end_valid),
    .end_id            (end_id),
    .end_class         (end_class),
    .end_length        (end_length),
    .end_runt          (end_runt),
    .end_giant         (end_giant),
    .end_error         (end_error),
    .end_resync        (end_resync)
  );

  wtm_admission admission (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_class_limit     (cfg_class_limit),
    .start_valid         (start_valid),
    .start_id            (start_id),
    .claim_valid         (claim_valid),
    .end_valid           (end_valid),
    .end_id              (end_id),
    .end_class           (end_class),
    .end_length          (end_length),
    .end_runt            (end_runt),
    .end_giant           (end_giant),
    .end_error           (end_error),
    .end_resync          (end_resync),
    .decided             (decided),
    .accepted            (accepted),
    .dec_valid           (dec_valid),
    .dec_accept          (dec_accept),
    .dec_class           (dec_class),
    .dec_claims          (dec_claims),
    .dec_length          (dec_length),
    .dec_pop             (dec_pop),
    .return_valid        (return_valid),
    .return_accept       (return_accept),
    .return_class        (return_class),
    .return_available    (return_available),
    .return_unused       (return_unused),
    .take                (take),
    .claims_open         (claims_open),
    .rel_valid           (release_valid),
    .rel_class           (release_class),
    .available           (available),
    .claimed_unused      (claimed_unused),
    .ev_rx_frame         (ev_rx_frame),
    .ev_rx_drop          (ev_rx_drop),
    .ev_class_drop       (ev_class_drop),
    .ev_class_drop_class (ev_class_drop_class),
    .class_occupancy     (class_occupancy)
  );

  wtm_context flow_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_compress_en   (cfg_compress_en),
    .hdr_valid         (hdr_valid),
    .hdr_id            (hdr_id),
    .hdr_flow          (hdr_flow),
    .hdr_compressible  (hdr_compressible),
    .hdr_ipv6          (hdr_ipv6),
    .hdr_tags          (hdr_tags),
    .hdr_template      (hdr_template),
    .hdr_release       (hdr_release),
    .hdr_last_use      (hdr_last_use),
    .decided           (decided),
    .accepted          (accepted),
    .comp_room         (comp_room),
    .comp_push         (comp_push),
    .comp_compress     (comp_compress),
    .comp_flow         (comp_flow),
    .comp_sequence     (comp_sequence),
    .comp_epoch        (comp_epoch),
    .comp_ipv6         (comp_ipv6),
    .comp_tags         (comp_tags),
    .ctx_cmd_valid     (ctx_cmd_valid),
    .ctx_cmd_op        (ctx_cmd_op),
    .ctx_cmd_flow      (ctx_cmd_flow),
    .ctx_cmd_template  (ctx_cmd_template),
    .ctx_cmd_sequence  (ctx_cmd_sequence),
    .ctx_busy          (ctx_busy),
    .ctx_done          (ctx_done),
    .ctx_rd_template   (ctx_rd_template),
    .ctx_rd_sequence   (ctx_rd_sequence),
    .ctx_rd_valid      (ctx_rd_valid),
    .epoch             (epoch),
    .suspend_reject    (suspend_reject),
    .drain_done        (drain_done),
    .old_epoch_pending (old_epoch_pending),
    .retire_drop_valid (retire_drop_valid),
    .retire_drop_epoch (retire_drop_epoch),
    .retire_enq_valid  (retire_enq_valid),
    .retire_enq_epoch  (retire_enq_epoch),
    .ev_compressed     (ev_compressed),
    .ctx_men_lo        (ctx_men_lo),
    .ctx_men_hi        (ctx_men_hi),
    .ctx_wen           (ctx_wen),
    .ctx_ren           (ctx_ren),
    .ctx_addr          (ctx_addr),
    .ctx_din_lo        (ctx_din_lo),
    .ctx_din_hi        (ctx_din_hi),
    .ctx_dout_lo       (ctx_dout_lo),
    .ctx_dout_hi       (ctx_dout_hi)
  );

  wtm_compressor compressor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_comp_etype (cfg_comp_etype),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_count     (beat_count),
    .beat_last      (beat_last),
    .beat_room      (beat_room),
    .comp_push      (comp_push),
    .comp_compress  (comp_compress),
    .comp_flow      (comp_flow),
    .comp_sequence  (comp_sequence),
    .comp_epoch     (comp_epoch),
    .comp_ipv6      (comp_ipv6),
    .comp_tags      (comp_tags),
    .comp_room      (comp_room),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_first      (out_first),
    .out_compress   (out_compress),
    .out_flow       (out_flow),
    .out_epoch      (out_epoch),
    .out_take       (out_take)
  );

  wtm_segmenter segmenter (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (out_valid),
    .in_data           (out_data),
    .in_last           (out_last),
    .in_first          (out_first),
    .in_compress       (out_compress),
    .in_flow           (out_flow),
    .in_epoch          (out_epoch),
    .in_take           (out_take),
    .dec_valid         (dec_valid),
    .dec_accept        (dec_accept),
    .dec_class         (dec_class),
    .dec_claims        (dec_claims),
    .dec_length        (dec_length),
    .dec_pop           (dec_pop),
    .return_valid      (return_valid),
    .return_accept     (return_accept),
    .return_class      (return_class),
    .return_available  (return_available),
    .return_unused     (return_unused),
    .claims_open       (claims_open),
    .slot_valid        (slot_valid),
    .slot_segment      (slot_segment),
    .take              (take),
    .end_valid         (seg_end_valid),
    .end_drop          (seg_end_drop),
    .buf_wr_valid      (buf_wr_valid),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .link_a_men        (link_a_men),
    .link_a_wen        (link_a_wen),
    .link_a_addr       (link_a_addr),
    .link_a_din        (link_a_din),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_class         (enq_class),
    .enq_first_segment (enq_first_segment),
    .enq_length        (enq_length),
    .enq_flow          (enq_flow),
    .enq_compressed    (enq_compressed),
    .enq_epoch         (enq_epoch),
    .retire_drop_valid (retire_drop_valid),
    .retire_drop_epoch (retire_drop_epoch),
    .retire_enq_valid  (retire_enq_valid),
    .retire_enq_epoch  (retire_enq_epoch)
  );

  wtm_free_list free_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (take),
    .slot_valid     (slot_valid),
    .slot_segment   (slot_segment),
    .end_valid      (seg_end_valid),
    .end_drop       (seg_end_drop),
    .rel_valid      (release_valid),
    .rel_segment    (release_segment),
    .available      (available),
    .claimed_unused (claimed_unused)
  );

  // --------------------------------------------------------------------------
  // Context macros
  // --------------------------------------------------------------------------

  // Template[63:0] in the low macro, template[95:64] and sequence in the
  // high one
  wtm_sram_1p512x64 ctx_ram_lo (
    .clk  (clk),
    .men  (ctx_men_lo),
    .wen  (ctx_wen),
    .ren  (ctx_ren),
    .addr (ctx_addr),
    .din  (ctx_din_lo),
    .bm   ({64{1'b1}}),
    .dout (ctx_dout_lo)
  );

  wtm_sram_1p512x64 ctx_ram_hi (
    .clk  (clk),
    .men  (ctx_men_hi),
    .wen  (ctx_wen),
    .ren  (ctx_ren),
    .addr (ctx_addr),
    .din  (ctx_din_hi),
    .bm   ({64{1'b1}}),
    .dout (ctx_dout_hi)
  );

endmodule

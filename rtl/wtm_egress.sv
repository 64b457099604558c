// ============================================================================
// wtm_egress.sv  Queues, scheduler, buffer and framer side
// ============================================================================

module wtm_egress import wtm_pkg::*; (
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          clk_modem,
  input  logic                          rst_modem_n,
  input  logic                          scan_en,
  input  logic                          modem_in_reset,
  input  logic                          core_in_reset,

  // Framer
  output logic [31:0]                   fr_data,
  output logic [3:0]                    fr_keep,
  output logic                          fr_last,
  output logic                          fr_error,
  output logic                          fr_valid,
  input  logic                          fr_ready,

  // Configuration (clk_core)
  input  logic [NUM_CLASSES*12-1:0]     cfg_class_quantum,
  input  logic [NUM_CLASSES-1:0]        cfg_quantum_write,
  input  logic [NUM_CLASSES*16-1:0]     cfg_class_rate,
  input  logic [NUM_CLASSES*20-1:0]     cfg_class_burst,
  input  logic [NUM_CLASSES-1:0]        cfg_class_strict,
  input  logic [NUM_CLASSES-1:0]        cfg_class_shaped,
  input  logic [15:0]                   profile_cost,

  // Buffer write port from ingress
  input  logic                          buf_wr_valid,
  input  logic [10:0]                   buf_wr_addr,
  input  logic [63:0]                   buf_wr_data,

  // link_ram port A as driven by ingress, port B owned here
  input  logic                          link_a_men,
  input  logic                          link_a_wen,
  input  logic [7:0]                    link_a_addr,
  output logic                          link_b_men,
  output logic                          link_b_ren,
  output logic [7:0]                    link_b_addr,
  input  logic [15:0]                   link_b_dout,

  // Enqueue from ingress
  input  logic                          enq_valid,
  output logic                          enq_ready,
  input  logic [3:0]                    enq_class,
  input  logic [7:0]                    enq_first_segment,
  input  logic [10:0]                   enq_length,
  input  logic [8:0]                    enq_flow,
  input  logic                          enq_compressed,
  input  logic                          enq_epoch,

  // Release to ingress
  output logic                          rel_valid,
  output logic [7:0]                    rel_segment,
  output logic [3:0]                    rel_class,

  // Drain tracking
  input  logic                          epoch,
  input  logic                          old_epoch_pending,
  output logic                          drain_done,

  // Events and state (clk_core)
  output logic                          ev_tx_frame,
  output logic [3:0]                    ev_tx_class,
  output logic                          ev_modem_drop,
  output logic [3:0]                    ev_modem_drop_class,
  output logic [NUM_CLASSES*9-1:0]      class_queued
);

  // Buffer tag, {last, byte count, class, compressed, epoch}
  localparam int TAG_BITS = 7 + CLASS_BITS;

  // Queue manager
  logic                            pop_ready;
  logic                            pop_busy;
  logic [CLASS_BITS-1:0]           pop_busy_class;
  logic                            peek_ready;
  logic                            desc_valid;
  logic [10:0]                     desc_length;
  logic                            desc_compressed;
  logic                            desc_epoch;
  logic [NUM_CLASSES*SEG_BITS-1:0] class_head;
  logic [NUM_CLASSES*11-1:0]       class_length;
  logic [NUM_CLASSES-1:0]          class_length_valid;

  // Scheduler and accounting
  logic [NUM_CLASSES-1:0]          bucket_ok;
  logic                            accounting_busy;
  logic                            start_valid;
  logic [CLASS_BITS-1:0]           start_class;
  logic [SEG_BITS-1:0]             start_segment;
  logic [CLASS_BITS-1:0]           serving_class;

  // Read-out engine
  logic                            engine_idle;
  logic                            peek_valid;
  logic [SEG_BITS-1:0]             peek_segment;
  logic [CLASS_BITS-1:0]           peek_class;
  logic                            pop_valid;
  logic [CLASS_BITS-1:0]           pop_class;
  logic                            rd_valid;
  logic                            rd_skip;
  logic [10:0]                     rd_addr;
  logic                            rd_last;
  logic [3:0]                      rd_count;
  logic [CLASS_BITS-1:0]           rd_class;
  logic                            rd_compressed;
  logic                            rd_epoch;
  logic                            rd_ready;
  logic                            fifo_reserve;

  // Buffer output
  logic                            out_valid;
  logic                            out_skip;
  logic [TAG_BITS-1:0]             out_tag;
  logic [63:0]                     out_data;

  // Egress FIFO
  logic                            fifo_room;
  logic                            flush;
  logic                            end_valid;
  logic                            end_sent;
  logic [CLASS_BITS-1:0]           end_class;
  logic                            end_compressed;
  logic                            end_epoch;
  logic [3:0]                      end_index;
  logic [4:0]                      read_pointer;
  logic [3:0]                      read_index;
  logic [63:0]                     read_data;
  logic [3:0]                      read_count;
  logic                            read_last;
  logic [4:0]                      write_gray_sync;
  logic [4:0]                      read_gray;

  // --------------------------------------------------------------------------
  // Class queues
  // --------------------------------------------------------------------------

  wtm_queue_manager u_queue_manager (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_class          (enq_class),
    .enq_first_segment  (enq_first_segment),
    .enq_length         (enq_length),
    .enq_flow           (enq_flow),
    .enq_compressed     (enq_compressed),
    .enq_epoch          (enq_epoch),
    .pop_valid          (pop_valid),
    .pop_ready          (pop_ready),
    .pop_class          (pop_class),
    .pop_busy           (pop_busy),
    .pop_busy_class     (pop_busy_class),
    .peek_valid         (peek_valid),
    .peek_ready         (peek_ready),
    .peek_segment       (peek_segment),
    .peek_class         (peek_class),
    .desc_valid         (desc_valid),
    .desc_length        (desc_length),
    .desc_compressed    (desc_compressed),
    .desc_epoch         (desc_epoch),
    .class_head         (class_head),
    .class_count        (class_queued),
    .class_length       (class_length),
    .class_length_valid (class_length_valid)
  );

  // --------------------------------------------------------------------------
  // Choice and shaping
  // --------------------------------------------------------------------------

  wtm_scheduler u_scheduler (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .cfg_class_quantum  (cfg_class_quantum),
    .cfg_quantum_write  (cfg_quantum_write),
    .cfg_class_strict   (cfg_class_strict),
    .cfg_class_shaped   (cfg_class_shaped),
    .bucket_ok          (bucket_ok),
    .accounting_busy    (accounting_busy),
    .class_count        (class_queued),
    .class_head         (class_head),
    .class_length       (class_length),
    .class_length_valid (class_length_valid),
    .pop_pending        (pop_valid),
    .pop_pending_class  (pop_class),
    .pop_busy           (pop_busy),
    .pop_busy_class     (pop_busy_class),
    .engine_idle        (engine_idle),
    .flush              (flush),
    .desc_valid         (desc_valid),
    .desc_length        (desc_length),
    .start_valid        (start_valid),
    .start_class        (start_class),
    .start_segment      (start_segment),
    .serving_class      (serving_class)
  );

  wtm_accounting u_accounting (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg_class_rate  (cfg_class_rate),
    .cfg_class_burst (cfg_class_burst),
    .profile_cost    (profile_cost),
    .charge_valid    (desc_valid),
    .charge_class    (serving_class),
    .charge_length   (desc_length),
    .bucket_ok       (bucket_ok),
    .busy            (accounting_busy)
  );

  // --------------------------------------------------------------------------
  // Read-out and buffer
  // --------------------------------------------------------------------------

  wtm_readout u_readout (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .start_valid     (start_valid),
    .start_class     (start_class),
    .start_segment   (start_segment),
    .idle            (engine_idle),
    .peek_valid      (peek_valid),
    .peek_segment    (peek_segment),
    .peek_class      (peek_class),
    .peek_ready      (peek_ready),
    .desc_valid      (desc_valid),
    .desc_length     (desc_length),
    .desc_compressed (desc_compressed),
    .desc_epoch      (desc_epoch),
    .pop_valid       (pop_valid),
    .pop_class       (pop_class),
    .pop_ready       (pop_ready),
    .link_b_men      (link_b_men),
    .link_b_ren      (link_b_ren),
    .link_b_addr     (link_b_addr),
    .link_b_dout     (link_b_dout),
    .link_a_men      (link_a_men),
    .link_a_wen      (link_a_wen),
    .link_a_addr     (link_a_addr),
    .rd_valid        (rd_valid),
    .rd_skip         (rd_skip),
    .rd_addr         (rd_addr),
    .rd_last         (rd_last),
    .rd_count        (rd_count),
    .rd_class        (rd_class),
    .rd_compressed   (rd_compressed),
    .rd_epoch        (rd_epoch),
    .rd_ready        (rd_ready),
    .fifo_room       (fifo_room),
    .flush           (flush),
    .fifo_reserve    (fifo_reserve),
    .rel_valid       (rel_valid),
    .rel_segment     (rel_segment),
    .rel_class       (rel_class)
  );

  wtm_buffer #(
    .TAG_BITS (TAG_BITS)
  ) u_buffer (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .wr_valid  (buf_wr_valid),
    .wr_addr   (buf_wr_addr),
    .wr_data   (buf_wr_data),
    .rd_valid  (rd_valid),
    .rd_skip   (rd_skip),
    .rd_addr   (rd_addr),
    .rd_tag    ({rd_last, rd_count, rd_class, rd_compressed, rd_epoch}),
    .rd_ready  (rd_ready),
    .out_valid (out_valid),
    .out_skip  (out_skip),
    .out_tag   (out_tag),
    .out_data  (out_data)
  );

  // --------------------------------------------------------------------------
  // Egress FIFO and framer
  // --------------------------------------------------------------------------

  wtm_egress_fifo u_fifo (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_modem       (clk_modem),
    .rst_modem_n     (rst_modem_n),
    .scan_en         (scan_en),
    .modem_in_reset  (modem_in_reset),
    .in_valid        (out_valid),
    .in_skip         (out_skip),
    .in_data         (out_data),
    .in_count        (out_tag[TAG_BITS-2 -: 4]),
    .in_last         (out_tag[TAG_BITS-1]),
    .in_class        (out_tag[2 +: CLASS_BITS]),
    .in_compressed   (out_tag[1]),
    .in_epoch        (out_tag[0]),
    .reserve         (fifo_reserve),
    .room            (fifo_room),
    .flush           (flush),
    .end_valid       (end_valid),
    .end_sent        (end_sent),
    .end_class       (end_class),
    .end_compressed  (end_compressed),
    .end_epoch       (end_epoch),
    .end_index       (end_index),
    .read_pointer    (read_pointer),
    .read_index      (read_index),
    .read_data       (read_data),
    .read_count      (read_count),
    .read_last       (read_last),
    .write_gray_sync (write_gray_sync),
    .read_gray       (read_gray)
  );

  wtm_framer u_framer (
    .clk             (clk_modem),
    .rst_n           (rst_modem_n),
    .core_in_reset   (core_in_reset),
    .write_gray_sync (write_gray_sync),
    .read_index      (read_index),
    .read_data       (read_data),
    .read_count      (read_count),
    .read_last       (read_last),
    .read_gray       (read_gray),
    .fr_data         (fr_data),
    .fr_keep         (fr_keep),
    .fr_last         (fr_last),
    .fr_error        (fr_error),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready)
  );

  // --------------------------------------------------------------------------
  // Drain tracking and events
  // --------------------------------------------------------------------------

  wtm_drain u_drain (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .epoch             (epoch),
    .old_epoch_pending (old_epoch_pending),
    .enq_taken         (enq_valid && enq_ready),
    .enq_compressed    (enq_compressed),
    .enq_epoch         (enq_epoch),
    .end_valid         (end_valid),
    .end_sent          (end_sent),
    .end_compressed    (end_compressed),
    .end_epoch         (end_epoch),
    .end_index         (end_index),
    .flush             (flush),
    .read_pointer      (read_pointer),
    .drain_done        (drain_done)
  );

  assign ev_tx_frame         = end_valid && end_sent;
  assign ev_tx_class         = end_class;
  assign ev_modem_drop       = end_valid && !end_sent;
  assign ev_modem_drop_class = end_class;

endmodule

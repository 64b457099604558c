// ============================================================================
// readout_start_miter.sv  Read-out against its mutant, descriptor timing
// ============================================================================

module readout_start_miter import wtm_pkg::*; (
  input  logic                      raw_rst_n,
  input  logic                      enq_valid,
  input  logic [CLASS_BITS-1:0]     enq_class,
  input  logic [SEG_BITS-1:0]       enq_first_segment,
  input  logic [10:0]               enq_length,
  input  logic [FLOW_BITS-1:0]      enq_flow,
  input  logic                      enq_compressed,
  input  logic                      enq_epoch,
  input  logic [NUM_CLASSES*12-1:0] cfg_class_quantum,
  input  logic [NUM_CLASSES-1:0]    cfg_quantum_write,
  input  logic [NUM_CLASSES-1:0]    cfg_class_strict,
  input  logic [NUM_CLASSES-1:0]    cfg_class_shaped,
  input  logic [NUM_CLASSES-1:0]    bucket_ok,
  input  logic                      accounting_busy,
  input  logic                      rd_ready,
  input  logic                      fifo_room,
  input  logic                      flush,
  input  logic                      link_a_men,
  input  logic                      link_a_wen,
  input  logic [SEG_BITS-1:0]       link_a_addr,
  input  logic [15:0]               word_shared,
  input  logic [15:0]               word_gold,
  input  logic [15:0]               word_gate,
  output logic                      differ
);

  // Every output of the read-out engine
  typedef struct packed {
    logic                  idle;
    logic                  peek_valid;
    logic [SEG_BITS-1:0]   peek_segment;
    logic [CLASS_BITS-1:0] peek_class;
    logic                  pop_valid;
    logic [CLASS_BITS-1:0] pop_class;
    logic                  link_b_men;
    logic                  link_b_ren;
    logic [SEG_BITS-1:0]   link_b_addr;
    logic                  rd_valid;
    logic                  rd_skip;
    logic [10:0]           rd_addr;
    logic                  rd_last;
    logic [3:0]            rd_count;
    logic [CLASS_BITS-1:0] rd_class;
    logic                  rd_compressed;
    logic                  rd_epoch;
    logic                  fifo_reserve;
    logic                  rel_valid;
    logic [SEG_BITS-1:0]   rel_segment;
    logic [CLASS_BITS-1:0] rel_class;
  } observed_t;

  logic                            clk;
  logic                            rst_n;
  observed_t                       gold_seen;
  observed_t                       gate_seen;
  logic [15:0]                     gold_dout;
  logic [15:0]                     gate_dout;
  logic                            gold_read;
  logic                            gate_read;
  logic                            same_word;

  logic                            pop_ready;
  logic                            pop_busy;
  logic [CLASS_BITS-1:0]           pop_busy_class;
  logic                            peek_ready;
  logic                            desc_valid;
  logic [10:0]                     desc_length;
  logic                            desc_compressed;
  logic                            desc_epoch;
  logic [NUM_CLASSES*SEG_BITS-1:0] class_head;
  logic [NUM_CLASSES*9-1:0]        class_count;
  logic [NUM_CLASSES*11-1:0]       class_length;
  logic [NUM_CLASSES-1:0]          class_length_valid;
  logic                            start_valid;
  logic [CLASS_BITS-1:0]           start_class;
  logic [SEG_BITS-1:0]             start_segment;

  formal_clock u_clock (
    .clk (clk)
  );

  wtm_reset_sync u_reset (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .scan_mode (1'b0),
    .rst_n     (rst_n)
  );

  // ==========================================================================
  // Queue manager and scheduler
  // ==========================================================================

  // Both see the outputs of the original engine. The mutant's outputs are
  // compared with them, so both engines get the same inputs up to the
  // first difference. The descriptor macro returns free words.
  wtm_queue_manager u_queue_manager (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enq_valid          (enq_valid),
    .enq_ready          (),
    .enq_class          (enq_class),
    .enq_first_segment  (enq_first_segment),
    .enq_length         (enq_length),
    .enq_flow           (enq_flow),
    .enq_compressed     (enq_compressed),
    .enq_epoch          (enq_epoch),
    .pop_valid          (gold_seen.pop_valid),
    .pop_ready          (pop_ready),
    .pop_class          (gold_seen.pop_class),
    .pop_busy           (pop_busy),
    .pop_busy_class     (pop_busy_class),
    .peek_valid         (gold_seen.peek_valid),
    .peek_ready         (peek_ready),
    .peek_segment       (gold_seen.peek_segment),
    .peek_class         (gold_seen.peek_class),
    .desc_valid         (desc_valid),
    .desc_length        (desc_length),
    .desc_compressed    (desc_compressed),
    .desc_epoch         (desc_epoch),
    .class_head         (class_head),
    .class_count        (class_count),
    .class_length       (class_length),
    .class_length_valid (class_length_valid)
  );

  wtm_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_class_quantum  (cfg_class_quantum),
    .cfg_quantum_write  (cfg_quantum_write),
    .cfg_class_strict   (cfg_class_strict),
    .cfg_class_shaped   (cfg_class_shaped),
    .bucket_ok          (bucket_ok),
    .accounting_busy    (accounting_busy),
    .class_count        (class_count),
    .class_head         (class_head),
    .class_length       (class_length),
    .class_length_valid (class_length_valid),
    .pop_pending        (gold_seen.pop_valid),
    .pop_pending_class  (gold_seen.pop_class),
    .pop_busy           (pop_busy),
    .pop_busy_class     (pop_busy_class),
    .engine_idle        (gold_seen.idle),
    .flush              (flush),
    .desc_valid         (desc_valid),
    .desc_length        (desc_length),
    .start_valid        (start_valid),
    .start_class        (start_class),
    .start_segment      (start_segment),
    .serving_class      ()
  );

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  wtm_readout gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_valid     (start_valid),
    .start_class     (start_class),
    .start_segment   (start_segment),
    .idle            (gold_seen.idle),
    .peek_valid      (gold_seen.peek_valid),
    .peek_segment    (gold_seen.peek_segment),
    .peek_class      (gold_seen.peek_class),
    .peek_ready      (peek_ready),
    .desc_valid      (desc_valid),
    .desc_length     (desc_length),
    .desc_compressed (desc_compressed),
    .desc_epoch      (desc_epoch),
    .pop_valid       (gold_seen.pop_valid),
    .pop_class       (gold_seen.pop_class),
    .pop_ready       (pop_ready),
    .link_b_men      (gold_seen.link_b_men),
    .link_b_ren      (gold_seen.link_b_ren),
    .link_b_addr     (gold_seen.link_b_addr),
    .link_b_dout     (gold_dout),
    .link_a_men      (link_a_men),
    .link_a_wen      (link_a_wen),
    .link_a_addr     (link_a_addr),
    .rd_valid        (gold_seen.rd_valid),
    .rd_skip         (gold_seen.rd_skip),
    .rd_addr         (gold_seen.rd_addr),
    .rd_last         (gold_seen.rd_last),
    .rd_count        (gold_seen.rd_count),
    .rd_class        (gold_seen.rd_class),
    .rd_compressed   (gold_seen.rd_compressed),
    .rd_epoch        (gold_seen.rd_epoch),
    .rd_ready        (rd_ready),
    .fifo_room       (fifo_room),
    .flush           (flush),
    .fifo_reserve    (gold_seen.fifo_reserve),
    .rel_valid       (gold_seen.rel_valid),
    .rel_segment     (gold_seen.rel_segment),
    .rel_class       (gold_seen.rel_class)
  );

  wtm_readout_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_valid     (start_valid),
    .start_class     (start_class),
    .start_segment   (start_segment),
    .idle            (gate_seen.idle),
    .peek_valid      (gate_seen.peek_valid),
    .peek_segment    (gate_seen.peek_segment),
    .peek_class      (gate_seen.peek_class),
    .peek_ready      (peek_ready),
    .desc_valid      (desc_valid),
    .desc_length     (desc_length),
    .desc_compressed (desc_compressed),
    .desc_epoch      (desc_epoch),
    .pop_valid       (gate_seen.pop_valid),
    .pop_class       (gate_seen.pop_class),
    .pop_ready       (pop_ready),
    .link_b_men      (gate_seen.link_b_men),
    .link_b_ren      (gate_seen.link_b_ren),
    .link_b_addr     (gate_seen.link_b_addr),
    .link_b_dout     (gate_dout),
    .link_a_men      (link_a_men),
    .link_a_wen      (link_a_wen),
    .link_a_addr     (link_a_addr),
    .rd_valid        (gate_seen.rd_valid),
    .rd_skip         (gate_seen.rd_skip),
    .rd_addr         (gate_seen.rd_addr),
    .rd_last         (gate_seen.rd_last),
    .rd_count        (gate_seen.rd_count),
    .rd_class        (gate_seen.rd_class),
    .rd_compressed   (gate_seen.rd_compressed),
    .rd_epoch        (gate_seen.rd_epoch),
    .rd_ready        (rd_ready),
    .fifo_room       (fifo_room),
    .flush           (flush),
    .fifo_reserve    (gate_seen.fifo_reserve),
    .rel_valid       (gate_seen.rel_valid),
    .rel_segment     (gate_seen.rel_segment),
    .rel_class       (gate_seen.rel_class)
  );

  // ==========================================================================
  // Link RAM port B
  // ==========================================================================

  // Both engines get one word when they read one address that port A does
  // not write in the same cycle, and free words otherwise, as in the link
  // read proof.
  assign gold_read = gold_seen.link_b_men && gold_seen.link_b_ren;
  assign gate_read = gate_seen.link_b_men && gate_seen.link_b_ren;
  assign same_word = gold_read && gate_read && gold_seen.link_b_addr == gate_seen.link_b_addr
                  && !(link_a_men && link_a_wen && link_a_addr == gold_seen.link_b_addr);

  always_ff @(posedge clk) begin
    if (gold_read) begin
      gold_dout <= same_word ? word_shared : word_gold;
    end
    if (gate_read) begin
      gate_dout <= same_word ? word_shared : word_gate;
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Only traces that keep these rules from reset on are compared. The
  // parser clamps every class below NUM_CLASSES. A new frame's first
  // segment comes from the free list, and a queued packet's first segment
  // goes back only at its pop, so an enqueue never names the packet being
  // started nor the packet behind it. A stored length lies between 58
  // bytes (64 less the 6 that compression saves) and 1536.
  logic class_legal;
  logic segment_legal;
  logic length_legal;
  logic legal;
  logic broken;

  assign class_legal   = !enq_valid || enq_class < CLASS_BITS'(NUM_CLASSES);
  assign segment_legal = !(enq_valid && gold_seen.peek_valid && enq_first_segment == gold_seen.peek_segment)
                      && !(enq_valid && (u_queue_manager.ahead_wanted || u_queue_manager.ahead_inflight)
                           && enq_first_segment == u_queue_manager.ahead_segment);
  assign length_legal  = !desc_valid || (desc_length >= 11'(MIN_FRAME - 6) && desc_length <= 11'(MAX_FRAME));
  assign legal         = class_legal && segment_legal && length_legal;

  always_ff @(posedge clk) begin
    broken <= broken || !legal;
  end

  assign differ = gold_seen != gate_seen && legal && !broken;

endmodule

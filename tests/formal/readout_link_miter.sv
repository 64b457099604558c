// ============================================================================
// readout_link_miter.sv  Read-out against its mutant, link RAM port B
// ============================================================================

module readout_link_miter import wtm_pkg::*; (
  input  logic                  raw_rst_n,
  input  logic                  start_valid,
  input  logic [CLASS_BITS-1:0] start_class,
  input  logic [SEG_BITS-1:0]   start_segment,
  input  logic                  peek_ready,
  input  logic                  desc_valid,
  input  logic [10:0]           desc_length,
  input  logic                  desc_compressed,
  input  logic                  desc_epoch,
  input  logic                  pop_ready,
  input  logic                  link_a_men,
  input  logic                  link_a_wen,
  input  logic [SEG_BITS-1:0]   link_a_addr,
  input  logic                  rd_ready,
  input  logic                  fifo_room,
  input  logic                  flush,
  input  logic [15:0]           word_shared,
  input  logic [15:0]           word_gold,
  input  logic [15:0]           word_gate,
  output logic                  differ
);

  // Every output but the port-B enables, which drive only the link RAM
  typedef struct packed {
    logic                  idle;
    logic                  peek_valid;
    logic [SEG_BITS-1:0]   peek_segment;
    logic [CLASS_BITS-1:0] peek_class;
    logic                  pop_valid;
    logic [CLASS_BITS-1:0] pop_class;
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

  logic        clk;
  logic        rst_n;
  observed_t   gold_seen;
  observed_t   gate_seen;
  logic        gold_men;
  logic        gold_ren;
  logic        gate_men;
  logic        gate_ren;
  logic [15:0] gold_dout;
  logic [15:0] gate_dout;
  logic        gold_read;
  logic        gate_read;
  logic        same_word;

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
    .link_b_men      (gold_men),
    .link_b_ren      (gold_ren),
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
    .link_b_men      (gate_men),
    .link_b_ren      (gate_ren),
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

  // The memory itself is left out. Two reads of one address in one cycle
  // give one word, unless port A writes that address in the same cycle,
  // where the macro has no conflict handling. Any other read gives a free
  // word, so every content and every collision result is covered.
  assign gold_read = gold_men && gold_ren;
  assign gate_read = gate_men && gate_ren;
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

  assign differ = gold_seen != gate_seen;

endmodule

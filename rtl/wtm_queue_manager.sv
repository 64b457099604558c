// ============================================================================
// wtm_queue_manager.sv  Class queues of packet descriptors
// ============================================================================

module wtm_queue_manager import wtm_pkg::*; (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Enqueue from ingress
  input  logic                            enq_valid,
  output logic                            enq_ready,
  input  logic [CLASS_BITS-1:0]           enq_class,
  input  logic [SEG_BITS-1:0]             enq_first_segment,
  input  logic [10:0]                     enq_length,
  input  logic [FLOW_BITS-1:0]            enq_flow,
  input  logic                            enq_compressed,
  input  logic                            enq_epoch,

  // Pop of a class head after its read-out
  input  logic                            pop_valid,
  output logic                            pop_ready,
  input  logic [CLASS_BITS-1:0]           pop_class,
  output logic                            pop_busy,
  output logic [CLASS_BITS-1:0]           pop_busy_class,

  // Descriptor read for the packet about to be sent
  input  logic                            peek_valid,
  output logic                            peek_ready,
  input  logic [SEG_BITS-1:0]             peek_segment,
  input  logic [CLASS_BITS-1:0]           peek_class,
  output logic                            desc_valid,
  output logic [10:0]                     desc_length,
  output logic                            desc_compressed,
  output logic                            desc_epoch,

  // Queue state
  output logic [NUM_CLASSES*SEG_BITS-1:0] class_head,
  output logic [NUM_CLASSES*9-1:0]        class_count,
  output logic [NUM_CLASSES*11-1:0]       class_length,
  output logic [NUM_CLASSES-1:0]          class_length_valid
);

  typedef enum logic [2:0] {
    IDLE,
    ENQ_LINK,
    POP_READ,
    POP_DATA,
    POP_HEAD
  } state_t;

  // Port B read kinds
  localparam logic [1:0] READ_POP   = 2'd0;
  localparam logic [1:0] READ_PEEK  = 2'd1;
  localparam logic [1:0] READ_AHEAD = 2'd2;

  logic [NUM_CLASSES*SEG_BITS-1:0] tail_all;
  logic [NUM_CLASSES*11-1:0]       length_all;

  state_t                state;
  logic [CLASS_BITS-1:0] op_class;
  logic [SEG_BITS-1:0]   op_segment;
  logic [10:0]           op_length;
  logic                  op_follow_valid;
  logic [10:0]           op_follow_length;

  logic                  enq_go;
  logic                  pop_go;
  logic                  pop_reads;
  logic [8:0]            pop_count;
  logic [SEG_BITS-1:0]   pop_head;
  logic [8:0]            link_count;
  logic [SEG_BITS-1:0]   link_tail;
  logic                  link_write;

  // Packet being sent and the length of the one behind it
  logic                  serve_valid;
  logic [SEG_BITS-1:0]   serve_segment;
  logic [CLASS_BITS-1:0] serve_class;
  logic [8:0]            serve_count;
  logic                  follow_valid;
  logic [10:0]           follow_length;
  logic                  ahead_wanted;
  logic                  ahead_inflight;
  logic [SEG_BITS-1:0]   ahead_segment;

  logic                  a_write_next;
  logic [SEG_BITS-1:0]   a_addr_next;
  logic                  peek_go;
  logic                  ahead_go;
  logic                  b_read;
  logic [1:0]            b_kind;
  logic [SEG_BITS-1:0]   b_addr_next;

  logic                  a_men;
  logic                  a_wen;
  logic [SEG_BITS-1:0]   a_addr;
  logic [31:0]           a_din;
  logic [23:0]           a_bm;
  logic                  b_men;
  logic [SEG_BITS-1:0]   b_addr;
  logic [31:0]           b_dout;

  logic                  read_issued;
  logic [1:0]            read_issued_kind;
  logic                  read_arrived;
  logic [1:0]            read_arrived_kind;
  logic [SEG_BITS-1:0]   read_arrived_addr;
  logic                  data_valid;
  logic [1:0]            data_kind;
  logic [SEG_BITS-1:0]   data_next;
  logic [10:0]           data_length;
  logic                  data_compressed;
  logic                  data_epoch;
  logic [1:0]            data_spare;

  logic [8:0]            count_base;
  logic [8:0]            count_next;
  logic [SEG_BITS-1:0]   head_next;
  logic [10:0]           length_next;

  // --------------------------------------------------------------------------
  // Operation select
  // --------------------------------------------------------------------------

  // One queue operation at a time, and a pop before a waiting enqueue. A
  // pop also waits for the look-ahead read of the packet behind, so that
  // every new head has its length.
  assign pop_ready = state == IDLE && !ahead_wanted && !ahead_inflight;
  assign enq_ready = state == IDLE && !pop_valid;
  assign pop_go    = pop_valid && pop_ready;
  assign enq_go    = enq_valid && enq_ready;

  always_comb begin
    pop_count   = '0;
    pop_head    = '0;
    link_count  = '0;
    link_tail   = '0;
    serve_count = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (pop_class == CLASS_BITS'(c)) begin
        pop_count = class_count[c*9 +: 9];
        pop_head  = class_head[c*SEG_BITS +: SEG_BITS];
      end
      if (op_class == CLASS_BITS'(c)) begin
        link_count = class_count[c*9 +: 9];
        link_tail  = tail_all[c*SEG_BITS +: SEG_BITS];
      end
      if (serve_class == CLASS_BITS'(c)) begin
        serve_count = class_count[c*9 +: 9];
      end
    end
  end

  assign pop_reads  = pop_go && pop_count != 9'd1;
  assign link_write = state == ENQ_LINK && link_count != 9'd0;

  assign pop_busy       = state == POP_READ || state == POP_DATA || state == POP_HEAD;
  assign pop_busy_class = op_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pop_reads) begin
            state <= POP_READ;
          end else if (enq_go) begin
            state <= ENQ_LINK;
          end
        end
        ENQ_LINK: state <= IDLE;
        POP_READ: state <= POP_DATA;
        POP_DATA: state <= POP_HEAD;
        POP_HEAD: state <= IDLE;
        default:  state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop_go) begin
      op_class         <= pop_class;
      op_follow_valid  <= follow_valid;
      op_follow_length <= follow_length;
    end else if (enq_go) begin
      op_class   <= enq_class;
      op_segment <= enq_first_segment;
      op_length  <= enq_length;
    end
  end

  // --------------------------------------------------------------------------
  // Length of the packet behind the one being sent
  // --------------------------------------------------------------------------

  // Deficit round robin needs a head's stored length before the choice. The
  // length behind the packet being sent comes from the enqueue that links to
  // it, or from a read of desc[next] once the packet's own descriptor shows
  // a successor, and becomes the head length at the pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_valid   <= 1'b0;
      follow_valid  <= 1'b0;
      ahead_wanted  <= 1'b0;
      ahead_inflight <= 1'b0;
    end else begin
      if (pop_go) begin
        serve_valid  <= 1'b0;
        follow_valid <= 1'b0;
      end else if (peek_go) begin
        serve_valid  <= 1'b1;
        follow_valid <= 1'b0;
      end else if (link_write && serve_valid && link_tail == serve_segment) begin
        follow_valid <= 1'b1;
      end else if (data_valid && data_kind == READ_AHEAD) begin
        follow_valid <= 1'b1;
      end
      if (ahead_go) begin
        ahead_wanted <= 1'b0;
      end else if (desc_valid && serve_count >= 9'd2 && !follow_valid) begin
        ahead_wanted <= 1'b1;
      end
      if (ahead_go) begin
        ahead_inflight <= 1'b1;
      end else if (data_valid && data_kind == READ_AHEAD) begin
        ahead_inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peek_go) begin
      serve_segment <= peek_segment;
      serve_class   <= peek_class;
    end
    if (link_write && serve_valid && link_tail == serve_segment) begin
      follow_length <= op_length;
    end else if (data_valid && data_kind == READ_AHEAD) begin
      follow_length <= data_length;
    end
    if (desc_valid) begin
      ahead_segment <= data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor macro ports
  // --------------------------------------------------------------------------

  // Port A writes desc[Q] whole on the enqueue, then the next field of the
  // old tail through the bit mask.
  assign a_write_next = enq_go || link_write;
  assign a_addr_next  = link_write ? link_tail : enq_first_segment;

  // Port B serves the pop, the descriptor read and the look-ahead in that
  // order. A read waits one cycle when port A writes its address at the
  // same edge. The descriptor read of a new packet also waits for the pop
  // of the previous one, so that only one packet is served at a time.
  assign peek_ready = !pop_valid && !(a_write_next && a_addr_next == peek_segment);
  assign peek_go    = peek_valid && peek_ready;
  assign ahead_go   = ahead_wanted && !peek_go && !(a_write_next && a_addr_next == ahead_segment);

  assign b_read = pop_reads || peek_go || ahead_go;

  always_comb begin
    b_kind      = READ_AHEAD;
    b_addr_next = ahead_segment;
    if (pop_reads) begin
      b_kind      = READ_POP;
      b_addr_next = pop_head;
    end else if (peek_go) begin
      b_kind      = READ_PEEK;
      b_addr_next = peek_segment;
    end
  end

  // Pin registers, no reset
  always_ff @(posedge clk) begin
    a_men <= a_write_next;
    a_wen <= a_write_next;
    if (a_write_next) begin
      a_addr <= a_addr_next;
    end
    if (link_write) begin
      a_din <= {op_segment, 24'd0};
      a_bm  <= 24'd0;
    end else if (enq_go) begin
      a_din <= {8'd0, enq_length, enq_flow, enq_compressed, enq_epoch, 2'b00};
      a_bm  <= '1;
    end
    b_men <= b_read;
    if (b_read) begin
      b_addr <= b_addr_next;
    end
  end

  wtm_sram_2p256x32 desc_ram (
    .a_clk  (clk),
    .a_men  (a_men),
    .a_wen  (a_wen),
    .a_ren  (1'b0),
    .a_addr (a_addr),
    .a_din  (a_din),
    .a_bm   ({8'hff, a_bm}),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (b_men),
    .b_wen  (1'b0),
    .b_ren  (b_men),
    .b_addr (b_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (b_dout)
  );

  // --------------------------------------------------------------------------
  // Port B read pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_arrived <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_issued  <= b_read;
      read_arrived <= read_issued;
      data_valid   <= read_arrived;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_kind  <= b_kind;
    read_arrived_kind <= read_issued_kind;
    read_arrived_addr <= b_addr;
    data_kind         <= read_arrived_kind;
  end

  // A next field written at the edge that captures the read data is taken
  // in place of the macro's, so a read in flight sees the link.
  always_ff @(posedge clk) begin
    if (read_arrived) begin
      if (a_men && a_wen && a_addr == read_arrived_addr) begin
        data_next <= a_din[31:24];
      end else begin
        data_next <= b_dout[31:24];
      end
      data_length     <= b_dout[23:13];
      data_compressed <= b_dout[3];
      data_epoch      <= b_dout[2];
      data_spare      <= b_dout[1:0];
    end
  end

  assign desc_valid      = data_valid && data_kind == READ_PEEK;
  assign desc_length     = data_length;
  assign desc_compressed = data_compressed;
  assign desc_epoch      = data_epoch;

  // --------------------------------------------------------------------------
  // Per-class head, tail, count and head length
  // --------------------------------------------------------------------------

  assign count_base = state == ENQ_LINK ? link_count : pop_count;
  assign count_next = state == ENQ_LINK ? count_base + 9'd1 : count_base - 9'd1;
  assign head_next  = state == ENQ_LINK ? op_segment : data_next;

  assign length_next = state == ENQ_LINK ? op_length : op_follow_length;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic                head_load;
    logic                tail_load;
    logic                count_load;
    logic                head_clk;
    logic                tail_clk;
    logic                count_clk;
    logic [SEG_BITS-1:0] head;
    logic [SEG_BITS-1:0] tail;
    logic [8:0]          count;
    logic [10:0]         length;

    assign head_load   = (state == ENQ_LINK && op_class == CLASS_BITS'(c) && link_count == 9'd0)
                      || (state == POP_HEAD && op_class == CLASS_BITS'(c));
    assign tail_load   = state == ENQ_LINK && op_class == CLASS_BITS'(c);
    assign count_load  = tail_load || (pop_go && pop_class == CLASS_BITS'(c));

    wtm_clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    wtm_clock_gate tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    wtm_clock_gate count_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_next;
    end

    always_ff @(posedge tail_clk) begin
      tail <= op_segment;
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 9'd0;
      end else begin
        count <= count_next;
      end
    end

    // The head length loads with the head
    always_ff @(posedge head_clk) begin
      length <= length_next;
    end

    assign class_head[c*SEG_BITS +: SEG_BITS] = head;
    assign tail_all[c*SEG_BITS +: SEG_BITS]   = tail;
    assign class_count[c*9 +: 9]              = count;
    assign length_all[c*11 +: 11]             = length;
  end

  // The class in a pop shows the length behind its packet, so that the
  // next choice need not wait for the pop to end. That length can still
  // be on its way while the pop waits.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (pop_valid && pop_class == CLASS_BITS'(c)) begin
        class_length[c*11 +: 11] = follow_length;
        class_length_valid[c]    = follow_valid;
      end else if (pop_busy && op_class == CLASS_BITS'(c)) begin
        class_length[c*11 +: 11] = op_follow_length;
        class_length_valid[c]    = 1'b1;
      end else begin
        class_length[c*11 +: 11] = length_all[c*11 +: 11];
        class_length_valid[c]    = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [12:0] queued_total;

  always_comb begin
    queued_total = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      queued_total = queued_total + 13'(class_count[c*9 +: 9]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      pop_of_empty_class: assert (!(pop_go && pop_count == 9'd0))
        else $error("pop of class %0d, which holds no packet", pop_class);
      pop_of_other_packet: assert (!pop_go || (serve_valid && serve_class == pop_class && serve_segment == pop_head))
        else $error("pop of class %0d does not take the packet being sent", pop_class);
      enqueue_class_range: assert (!(enq_go && enq_class >= CLASS_BITS'(NUM_CLASSES)))
        else $error("enqueue to class %0d", enq_class);
      head_without_length: assert (!(state == POP_HEAD && !op_follow_valid))
        else $error("class %0d gets a new head with no length", op_class);
      descriptor_spare_bits: assert (!data_valid || data_spare == 2'b00)
        else $error("descriptor read back with spare bits %b", data_spare);
      queued_over_segments: assert (queued_total <= 13'(SEGMENTS))
        else $error("%0d packets queued in %0d segments", queued_total, SEGMENTS);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        single_packet_queue: assert (class_count[c*9 +: 9] != 9'd1
                                  || class_head[c*SEG_BITS +: SEG_BITS] == tail_all[c*SEG_BITS +: SEG_BITS]
                                  || (pop_busy && op_class == CLASS_BITS'(c)))
          else $error("class %0d holds one packet but head and tail differ", c);
        head_length_mismatch: assert (!(desc_valid && serve_class == CLASS_BITS'(c)
                                         && !(pop_busy && op_class == CLASS_BITS'(c)))
                                      || length_all[c*11 +: 11] == data_length)
          else $error("class %0d head length %0d, descriptor %0d", c, length_all[c*11 +: 11], data_length);
      end
    end
  end

endmodule

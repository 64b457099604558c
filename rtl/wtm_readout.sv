// ============================================================================
// wtm_readout.sv  Segment read-out of the packet being sent
// ============================================================================

module wtm_readout import wtm_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,

  // Packet start from the scheduler
  input  logic                  start_valid,
  input  logic [CLASS_BITS-1:0] start_class,
  input  logic [SEG_BITS-1:0]   start_segment,
  output logic                  idle,

  // Descriptor read
  output logic                  peek_valid,
  output logic [SEG_BITS-1:0]   peek_segment,
  output logic [CLASS_BITS-1:0] peek_class,
  input  logic                  peek_ready,
  input  logic                  desc_valid,
  input  logic [10:0]           desc_length,
  input  logic                  desc_compressed,
  input  logic                  desc_epoch,

  // Pop of the packet once read out
  output logic                  pop_valid,
  output logic [CLASS_BITS-1:0] pop_class,
  input  logic                  pop_ready,

  // link_ram port B, with port A for the same-address rule
  output logic                  link_b_men,
  output logic                  link_b_ren,
  output logic [SEG_BITS-1:0]   link_b_addr,
  input  logic [15:0]           link_b_dout,
  input  logic                  link_a_men,
  input  logic                  link_a_wen,
  input  logic [SEG_BITS-1:0]   link_a_addr,

  // Buffer read request and its tag
  output logic                  rd_valid,
  output logic                  rd_skip,
  output logic [10:0]           rd_addr,
  output logic                  rd_last,
  output logic [3:0]            rd_count,
  output logic [CLASS_BITS-1:0] rd_class,
  output logic                  rd_compressed,
  output logic                  rd_epoch,
  input  logic                  rd_ready,

  // Egress FIFO
  input  logic                  fifo_room,
  input  logic                  flush,
  output logic                  fifo_reserve,

  // Segment release to ingress
  output logic                  rel_valid,
  output logic [SEG_BITS-1:0]   rel_segment,
  output logic [CLASS_BITS-1:0] rel_class
);

  // Packet
  logic                  active;
  logic                  formed_all;
  logic                  abort;
  logic [CLASS_BITS-1:0] packet_class;
  logic [SEG_BITS-1:0]   first_segment;
  logic [SEG_BITS-1:0]   segment;
  logic [2:0]            word;
  logic [7:0]            index;
  logic                  length_known;
  logic [7:0]            last_index;
  logic [3:0]            last_count;
  logic                  packet_compressed;
  logic                  packet_epoch;
  logic [10:0]           length_minus_one;

  // Request forming
  logic                  start;
  logic                  request_taken;
  logic                  request_free;
  logic                  moving;
  logic [SEG_BITS-1:0]   form_segment;
  logic                  form_last;
  logic                  form;
  logic                  segment_end;
  logic                  rd_release;
  logic [SEG_BITS-1:0]   rd_segment;
  logic                  engine_release;

  // Link read
  logic                  link_read;
  logic                  link_pending;
  logic                  link_inflight;
  logic                  link_valid;
  logic [SEG_BITS-1:0]   link_next;
  logic                  link_last;
  logic                  link_conflict;
  logic                  link_issue;
  logic [SEG_BITS-1:0]   link_issue_segment;

  // Release of the first segment at the pop
  logic [SEG_BITS-1:0]   pop_segment;
  logic                  pop_release_pending;
  logic [SEG_BITS-1:0]   pop_release_segment;
  logic [CLASS_BITS-1:0] pop_release_class;

  // --------------------------------------------------------------------------
  // Word formation
  // --------------------------------------------------------------------------

  assign start         = start_valid && idle;
  assign idle          = !active && !link_pending && !link_inflight && !peek_valid;
  assign request_taken = rd_valid && rd_ready;
  assign request_free  = !rd_valid || rd_ready;

  // Word 0 of every segment after the first takes its segment from link_ram
  assign moving       = word == 3'd0 && index != 8'd0;
  assign form_segment = moving ? link_next : segment;
  assign form_last    = length_known && index == last_index;
  assign segment_end  = word == 3'd7 || form_last;

  // The shortest stored packet fills the first segment, so words 0 to 6
  // go out before the descriptor read returns. After a modem reset the
  // rest of the packet is walked without bank reads, for its releases.
  assign form = active
             && !formed_all
             && request_free
             && (!moving || link_valid)
             && (length_known || index < 8'd7)
             && (abort || (fifo_room && !flush));

  assign fifo_reserve = form && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      formed_all   <= 1'b0;
      abort        <= 1'b0;
      length_known <= 1'b0;
      word         <= 3'd0;
      index        <= 8'd0;
    end else if (start) begin
      active       <= 1'b1;
      formed_all   <= 1'b0;
      abort        <= 1'b0;
      length_known <= 1'b0;
      word         <= 3'd0;
      index        <= 8'd0;
    end else begin
      if (request_taken && rd_last) begin
        active <= 1'b0;
      end
      if (form && form_last) begin
        formed_all <= 1'b1;
      end
      if (flush && active && !formed_all) begin
        abort <= 1'b1;
      end
      if (desc_valid) begin
        length_known <= 1'b1;
      end
      if (form) begin
        word  <= word + 3'd1;
        index <= index + 8'd1;
      end
    end
  end

  assign length_minus_one = desc_length - 11'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      packet_class  <= start_class;
      first_segment <= start_segment;
      segment       <= start_segment;
    end else if (form && moving) begin
      segment <= link_next;
    end
    if (desc_valid) begin
      last_index        <= length_minus_one[10:3];
      last_count        <= {1'b0, length_minus_one[2:0]} + 4'd1;
      packet_compressed <= desc_compressed;
      packet_epoch      <= desc_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_skip    <= 1'b0;
      rd_last    <= 1'b0;
      rd_release <= 1'b0;
    end else if (form) begin
      rd_valid   <= 1'b1;
      rd_skip    <= abort;
      rd_last    <= form_last;
      rd_release <= segment_end && index[7:3] != 5'd0;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      rd_addr       <= {form_segment, word};
      rd_count      <= form_last ? last_count : 4'd8;
      rd_class      <= packet_class;
      rd_compressed <= packet_compressed;
      rd_epoch      <= packet_epoch;
      rd_segment    <= form_segment;
    end
  end

  // --------------------------------------------------------------------------
  // Link read
  // --------------------------------------------------------------------------

  // A port-B read at the edge where ingress writes the same entry on
  // port A is presented again in the next cycle.
  assign link_conflict      = link_pending && link_a_men && link_a_wen && link_a_addr == link_b_addr;
  assign link_issue         = start || (form && moving);
  assign link_issue_segment = start ? start_segment : link_next;

  // Pin registers, no reset
  always_ff @(posedge clk) begin
    if (link_issue) begin
      link_read   <= 1'b1;
      link_b_addr <= link_issue_segment;
    end else if (!link_conflict) begin
      link_read <= 1'b0;
    end
  end

  assign link_b_men = link_read;
  assign link_b_ren = link_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pending  <= 1'b0;
      link_inflight <= 1'b0;
      link_valid    <= 1'b0;
    end else begin
      link_inflight <= link_pending && !link_conflict;
      if (link_issue) begin
        link_pending <= 1'b1;
      end else if (!link_conflict) begin
        link_pending <= 1'b0;
      end
      if (link_inflight) begin
        link_valid <= 1'b1;
      end else if (link_issue) begin
        link_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_inflight) begin
      link_last <= link_b_dout[15];
      link_next <= link_b_dout[SEG_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor read and pop
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
      pop_valid  <= 1'b0;
    end else begin
      if (start) begin
        peek_valid <= 1'b1;
      end else if (peek_ready) begin
        peek_valid <= 1'b0;
      end
      if (request_taken && rd_last) begin
        pop_valid <= 1'b1;
      end else if (pop_ready) begin
        pop_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      peek_segment <= start_segment;
      peek_class   <= start_class;
    end
    if (request_taken && rd_last) begin
      pop_class   <= packet_class;
      pop_segment <= first_segment;
    end
  end

  // --------------------------------------------------------------------------
  // Segment release
  // --------------------------------------------------------------------------

  // A segment goes back once its last read has been accepted, because the
  // bank read then happens before any new write can reach it. The first
  // segment holds the descriptor and goes back only at the pop.
  assign engine_release = request_taken && rd_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid           <= 1'b0;
      rel_segment         <= '0;
      rel_class           <= '0;
      pop_release_pending <= 1'b0;
      pop_release_segment <= '0;
      pop_release_class   <= '0;
    end else begin
      rel_valid <= engine_release || pop_release_pending;
      if (engine_release) begin
        rel_segment <= rd_segment;
        rel_class   <= packet_class;
      end else if (pop_release_pending) begin
        rel_segment <= pop_release_segment;
        rel_class   <= pop_release_class;
      end
      if (pop_valid && pop_ready) begin
        pop_release_pending <= 1'b1;
        pop_release_segment <= pop_segment;
        pop_release_class   <= pop_class;
      end else if (!engine_release) begin
        pop_release_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      stored_length_range: assert (!desc_valid || (desc_length >= 11'(MIN_FRAME - 6) && desc_length <= 11'(MAX_FRAME)))
        else $error("stored length %0d out of range", desc_length);
      descriptor_without_packet: assert (!desc_valid || (active && !length_known))
        else $error("descriptor read returned with no packet waiting for it");
      chain_ends_early: assert (!(form && moving && link_last))
        else $error("segment %0d is marked last but the length needs more", segment);
      link_read_overlap: assert (!(link_issue && (link_pending || link_inflight)))
        else $error("link read issued while another is in flight");
      link_spare_bits: assert (!link_inflight || link_b_dout[14:8] == 7'd0)
        else $error("link entry of segment %0d read back with spare bits set", link_b_addr);
      pop_overwritten: assert (!(request_taken && rd_last && pop_valid))
        else $error("pop of class %0d still waiting at the end of the next packet", pop_class);
      pop_release_lost: assert (!(pop_valid && pop_ready && pop_release_pending && engine_release))
        else $error("first-segment release overwritten");
    end
  end

endmodule

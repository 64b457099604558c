// ============================================================================
// wtm_segmenter.sv  Buffer and link writes, frame end and enqueue
// ============================================================================

module wtm_segmenter
  import wtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [63:0]           in_data,
  input  logic                  in_last,
  input  logic                  in_first,
  input  logic                  in_compress,
  input  logic [8:0]            in_flow,
  input  logic                  in_epoch,
  output logic                  in_take,

  input  logic                  dec_valid,
  input  logic                  dec_accept,
  input  logic [3:0]            dec_class,
  input  logic [4:0]            dec_claims,
  input  logic [10:0]           dec_length,
  output logic                  dec_pop,

  output logic                  return_valid,
  output logic                  return_accept,
  output logic [3:0]            return_class,
  output logic [4:0]            return_available,
  output logic [5:0]            return_unused,

  input  logic                  claims_open,
  input  logic                  slot_valid,
  input  logic [7:0]            slot_segment,
  output logic                  take,
  output logic                  end_valid,
  output logic                  end_drop,

  output logic                  buf_wr_valid,
  output logic [10:0]           buf_wr_addr,
  output logic [63:0]           buf_wr_data,

  output logic                  link_a_men,
  output logic                  link_a_wen,
  output logic [7:0]            link_a_addr,
  output logic [15:0]           link_a_din,

  output logic                  enq_valid,
  input  logic                  enq_ready,
  output logic [3:0]            enq_class,
  output logic [7:0]            enq_first_segment,
  output logic [10:0]           enq_length,
  output logic [8:0]            enq_flow,
  output logic                  enq_compressed,
  output logic                  enq_epoch,

  output logic                  retire_drop_valid,
  output logic                  retire_drop_epoch,
  output logic                  retire_enq_valid,
  output logic                  retire_enq_epoch
);

  localparam logic [7:0] MAX_WORDS = 8'(MAX_FRAME / 8);

  // --------------------------------------------------------------------------
  // Word placement
  // --------------------------------------------------------------------------

  logic [7:0] word_count;
  logic [7:0] segment;
  logic [7:0] first_segment;
  logic [4:0] used;
  logic       discarding;
  logic       enq_full;

  logic [7:0] word;
  logic       skip;
  logic       need_segment;
  logic       starve;
  logic       wait_segment;
  logic       wait_end;
  logic       write;
  logic [7:0] write_segment;
  logic       link_next;
  logic       link_end;
  logic [4:0] used_before;

  assign word        = in_first ? 8'd0 : word_count;
  assign used_before = in_first ? 5'd0 : used;

  // A frame already known to be dropped is not written at all. A frame that
  // runs out of claims (no buffer or too long) stops writing, because it is
  // dropped at its end.
  assign skip          = in_first ? (dec_valid && !dec_accept) : discarding;
  assign need_segment  = !skip && (word[2:0] == 3'd0) && (word < MAX_WORDS);
  assign starve        = need_segment && !claims_open;
  assign wait_segment  = need_segment && claims_open && !slot_valid;
  assign wait_end      = in_last && (!dec_valid || (dec_accept && enq_full));
  assign in_take       = in_valid && !wait_segment && !wait_end;
  assign take          = in_take && need_segment && claims_open;
  assign write         = !skip && !starve && (word < MAX_WORDS);
  assign write_segment = take ? slot_segment : segment;
  assign link_next     = take && (word != 8'd0);
  assign link_end      = in_take && in_last && dec_accept;
  assign dec_pop       = in_take && in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 8'd0;
      used       <= 5'd0;
      discarding <= 1'b0;
    end else if (in_take) begin
      if (word != 8'hFF) begin
        word_count <= word + 8'd1;
      end
      used       <= used_before + {4'd0, take};
      discarding <= skip || starve;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      segment <= slot_segment;
    end
    if (take && (word == 8'd0)) begin
      first_segment <= slot_segment;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer and link writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_valid <= 1'b0;
    end else begin
      buf_wr_valid <= in_take && write;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && write) begin
      buf_wr_addr <= {write_segment, word[2:0]};
      buf_wr_data <= in_data;
    end
  end

  // When the last word opens a new segment, the link of the previous segment
  // and the last flag of the new one fall in one cycle. The last flag then
  // goes one cycle later, where the next frame's first word has no link.
  logic       defer_valid;
  logic [7:0] defer_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_valid <= 1'b0;
    end else begin
      defer_valid <= link_next && link_end;
    end
  end

  always_ff @(posedge clk) begin
    if (link_next && link_end) begin
      defer_segment <= write_segment;
    end
  end

  // Link port A, flops without reset
  always_ff @(posedge clk) begin
    link_a_men <= 1'b0;
    link_a_wen <= 1'b0;
    if (link_next) begin
      link_a_men  <= 1'b1;
      link_a_wen  <= 1'b1;
      link_a_addr <= segment;
      link_a_din  <= {8'h00, slot_segment};
    end else if (link_end) begin
      link_a_men  <= 1'b1;
      link_a_wen  <= 1'b1;
      link_a_addr <= write_segment;
      link_a_din  <= 16'h8000;
    end else if (defer_valid) begin
      link_a_men  <= 1'b1;
      link_a_wen  <= 1'b1;
      link_a_addr <= defer_segment;
      link_a_din  <= 16'h8000;
    end
  end

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------

  // Unused claims. Both candidates are formed before the take is known.
  logic [5:0] unused_without_take;
  logic [5:0] unused_with_take;
  logic [5:0] unused;

  assign unused_without_take = {1'b0, dec_claims} - {1'b0, used_before};
  assign unused_with_take    = unused_without_take - 6'd1;
  assign unused              = take ? unused_with_take : unused_without_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= dec_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_pop) begin
      return_accept    <= dec_accept;
      return_class     <= dec_class;
      return_available <= dec_accept ? unused[4:0] : dec_claims;
      return_unused    <= unused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid         <= 1'b0;
      end_drop          <= 1'b0;
      retire_drop_valid <= 1'b0;
    end else begin
      end_valid         <= dec_pop;
      end_drop          <= dec_pop && !dec_accept;
      retire_drop_valid <= dec_pop && !dec_accept && in_compress;
    end
  end

  always_ff @(posedge clk) begin
    retire_drop_epoch <= in_epoch;
  end

  // --------------------------------------------------------------------------
  // Enqueue
  // --------------------------------------------------------------------------

  // A staging register holds enq_valid back until the last buffer write has
  // been presented. A two-entry queue follows it.
  logic        stage_valid;
  logic [3:0]  stage_class;
  logic [7:0]  stage_first_segment;
  logic [10:0] stage_length;
  logic [8:0]  stage_flow;
  logic        stage_compressed;
  logic        stage_epoch;
  logic        spare_valid;
  logic [3:0]  spare_class;
  logic [7:0]  spare_first_segment;
  logic [10:0] spare_length;
  logic [8:0]  spare_flow;
  logic        spare_compressed;
  logic        spare_epoch;
  logic        enq_pop;
  logic        head_free;

  assign enq_full  = spare_valid || (stage_valid && enq_valid);
  assign enq_pop   = enq_valid && enq_ready;
  assign head_free = !enq_valid || enq_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      spare_valid      <= 1'b0;
      enq_valid        <= 1'b0;
      retire_enq_valid <= 1'b0;
    end else begin
      stage_valid      <= link_end;
      retire_enq_valid <= enq_pop && enq_compressed;
      if (head_free) begin
        enq_valid <= spare_valid || stage_valid;
        if (spare_valid) begin
          spare_valid <= stage_valid;
        end
      end else if (stage_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_enq_epoch <= enq_epoch;
    if (link_end) begin
      stage_class         <= dec_class;
      stage_first_segment <= (word == 8'd0) ? write_segment : first_segment;
      stage_length        <= dec_length - (in_compress ? 11'd6 : 11'd0);
      stage_flow          <= in_flow;
      stage_compressed    <= in_compress;
      stage_epoch         <= in_epoch;
    end
    if (head_free && spare_valid) begin
      enq_class         <= spare_class;
      enq_first_segment <= spare_first_segment;
      enq_length        <= spare_length;
      enq_flow          <= spare_flow;
      enq_compressed    <= spare_compressed;
      enq_epoch         <= spare_epoch;
    end else if (head_free && stage_valid) begin
      enq_class         <= stage_class;
      enq_first_segment <= stage_first_segment;
      enq_length        <= stage_length;
      enq_flow          <= stage_flow;
      enq_compressed    <= stage_compressed;
      enq_epoch         <= stage_epoch;
    end
    if ((head_free && spare_valid) || (!head_free && stage_valid)) begin
      spare_class         <= stage_class;
      spare_first_segment <= stage_first_segment;
      spare_length        <= stage_length;
      spare_flow          <= stage_flow;
      spare_compressed    <= stage_compressed;
      spare_epoch         <= stage_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_accept_written: assert (!(dec_pop && dec_accept) || (!skip && !starve));
      a_spare_room: assert (!(stage_valid && spare_valid && !head_free));
      a_link_single: assert (!(defer_valid && (link_next || link_end)));
    end
  end

endmodule

// ============================================================================
// wtm_admission.sv  Segment claims, class limits and frame decisions
// ============================================================================

module wtm_admission
  import wtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_CLASSES*9-1:0]      cfg_class_limit,

  input  logic                          start_valid,
  input  logic [2:0]                    start_id,
  input  logic                          claim_valid,
  input  logic                          end_valid,
  input  logic [2:0]                    end_id,
  input  logic [CLASS_BITS-1:0]        end_class,
  input  logic [10:0]                   end_length,
  input  logic                          end_runt,
  input  logic                          end_giant,
  input  logic                          end_error,
  input  logic                          end_resync,

  output logic [7:0]                    decided,
  output logic [7:0]                    accepted,

  output logic                          dec_valid,
  output logic                          dec_accept,
  output logic [CLASS_BITS-1:0]        dec_class,
  output logic [4:0]                    dec_claims,
  output logic [10:0]                   dec_length,
  input  logic                          dec_pop,

  input  logic                          return_valid,
  input  logic                          return_accept,
  input  logic [CLASS_BITS-1:0]         return_class,
  input  logic [4:0]                    return_available,
  input  logic [5:0]                    return_unused,

  input  logic                          take,
  output logic                          claims_open,

  input  logic                          rel_valid,
  input  logic [CLASS_BITS-1:0]        rel_class,

  output logic [8:0]                    available,
  output logic [8:0]                    claimed_unused,

  output logic                          ev_rx_frame,
  output logic                          ev_rx_drop,
  output logic                          ev_class_drop,
  output logic [CLASS_BITS-1:0]        ev_class_drop_class,
  output logic [NUM_CLASSES*9-1:0]      class_occupancy
);

  localparam int DEC_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Claims of the frame in the parser
  // --------------------------------------------------------------------------

  logic       claim_ok;
  logic [4:0] frame_claims;
  logic [4:0] frame_claims_next;
  logic       frame_no_buffer;
  logic       frame_no_buffer_next;

  // A frame stops claiming after its first failed claim, because it will be
  // dropped.
  assign claim_ok             = claim_valid && (available != 9'd0) && !(frame_no_buffer && !start_valid);
  assign frame_claims_next    = (start_valid ? 5'd0 : frame_claims) + {4'd0, claim_ok};
  assign frame_no_buffer_next = (start_valid ? 1'b0 : frame_no_buffer) || (claim_valid && !claim_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_claims    <= 5'd0;
      frame_no_buffer <= 1'b0;
    end else begin
      frame_claims    <= frame_claims_next;
      frame_no_buffer <= frame_no_buffer_next;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic                  check_valid;
  logic [2:0]            check_id;
  logic [CLASS_BITS-1:0] check_class;
  logic [4:0]            check_claims;
  logic                  check_no_buffer;
  logic [10:0]           check_length;
  logic                  check_frame_drop;
  logic [8:0]            occupancy [NUM_CLASSES];
  logic [9:0]            room      [16];
  logic                  check_fits;
  logic                  accept_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= end_valid;
    end
  end

  // The room of every class is taken from its occupancy in the cycle after
  // the last beat. A limit set below the occupancy gives a negative room.
  always_ff @(posedge clk) begin
    if (end_valid) begin
      check_id         <= end_id;
      check_class      <= end_class;
      check_claims     <= frame_claims_next;
      check_no_buffer  <= frame_no_buffer_next;
      check_length     <= end_length;
      check_frame_drop <= end_resync || end_runt || end_giant || end_error;
      for (int c = 0; c < 16; c++) begin
        room[c] <= 10'd0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        room[c] <= {1'b0, cfg_class_limit[9*c +: 9]} - {1'b0, occupancy[c]};
      end
    end
  end

  assign check_fits = !room[check_class][9] && ({4'd0, check_claims} <= room[check_class][8:0]);
  assign accept_now = check_valid && !check_frame_drop && check_fits && !check_no_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_frame   <= 1'b0;
      ev_rx_drop    <= 1'b0;
      ev_class_drop <= 1'b0;
      decided       <= 8'd0;
      accepted      <= 8'd0;
    end else begin
      ev_rx_frame   <= accept_now;
      ev_rx_drop    <= check_valid && check_frame_drop;
      ev_class_drop <= check_valid && !check_frame_drop && (!check_fits || check_no_buffer);
      if (start_valid) begin
        decided[start_id] <= 1'b0;
      end
      if (check_valid) begin
        decided[check_id]  <= 1'b1;
        accepted[check_id] <= accept_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_class_drop_class <= '0;
    end else if (check_valid) begin
      ev_class_drop_class <= check_class;
    end
  end

  // --------------------------------------------------------------------------
  // Decision FIFO to the segmenter
  // --------------------------------------------------------------------------

  logic        fifo_accept [DEC_DEPTH];
  logic [CLASS_BITS-1:0] fifo_class [DEC_DEPTH];
  logic [4:0]  fifo_claims [DEC_DEPTH];
  logic [10:0] fifo_length [DEC_DEPTH];
  logic [1:0]  fifo_wr_ptr;
  logic [1:0]  fifo_rd_ptr;
  logic [2:0]  fifo_level;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      fifo_accept[fifo_wr_ptr] <= accept_now;
      fifo_class[fifo_wr_ptr]  <= check_class;
      fifo_claims[fifo_wr_ptr] <= check_claims;
      fifo_length[fifo_wr_ptr] <= check_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 2'd0;
      fifo_rd_ptr <= 2'd0;
      fifo_level  <= 3'd0;
    end else begin
      if (check_valid) begin
        fifo_wr_ptr <= fifo_wr_ptr + 2'd1;
      end
      if (dec_pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
      end
      fifo_level <= fifo_level + {2'b00, check_valid} - {2'b00, dec_pop};
    end
  end

  assign dec_valid  = fifo_level != 3'd0;
  assign dec_accept = fifo_accept[fifo_rd_ptr];
  assign dec_class  = fifo_class[fifo_rd_ptr];
  assign dec_claims = fifo_claims[fifo_rd_ptr];
  assign dec_length = fifo_length[fifo_rd_ptr];

  // --------------------------------------------------------------------------
  // Segment accounting
  // --------------------------------------------------------------------------

  // Frame ends arrive registered from the segmenter, in the cycle in which
  // the free list frees or keeps their segments.
  logic [9:0] claimed_base;
  logic [8:0] claimed_next;

  assign claimed_base = {1'b0, claimed_unused} + {9'd0, claim_ok} -
                        (return_valid ? {{4{return_unused[5]}}, return_unused} : 10'd0);
  assign claimed_next = take ? (claimed_base[8:0] - 9'd1) : claimed_base[8:0];

  // claims_open follows the frame that the segmenter writes in the next
  // cycle, not the total of all claims. Otherwise a frame whose claim failed
  // takes a segment claimed by a later frame or returned in that cycle.
  logic [1:0] segmenter_entry;
  logic       segmenter_open;

  assign segmenter_entry = fifo_rd_ptr + {1'b0, dec_pop};

  always_comb begin
    if (fifo_level > {2'b00, dec_pop}) begin
      segmenter_open = fifo_accept[segmenter_entry];
    end else if (check_valid) begin
      segmenter_open = !check_no_buffer;
    end else begin
      segmenter_open = !frame_no_buffer_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available      <= 9'(SEGMENTS);
      claimed_unused <= 9'd0;
      claims_open    <= 1'b0;
    end else begin
      available      <= available - {8'd0, claim_ok} + {8'd0, rel_valid} +
                        (return_valid ? {4'd0, return_available} : 9'd0);
      claimed_unused <= claimed_next;
      claims_open    <= segmenter_open;
    end
  end

  // Occupancy, raised a cycle after the decision
  logic                  grant_valid;
  logic [CLASS_BITS-1:0] grant_class;
  logic [4:0]            grant_claims;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= accept_now;
    end
  end

  always_ff @(posedge clk) begin
    grant_class  <= check_class;
    grant_claims <= check_claims;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        occupancy[c] <= 9'd0;
      end
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        occupancy[c] <= occupancy[c] +
                        ((grant_valid && (grant_class == CLASS_BITS'(c))) ? {4'd0, grant_claims} : 9'd0) -
                        ((return_valid && return_accept && (return_class == CLASS_BITS'(c))) ? {4'd0, return_unused[4:0]} : 9'd0) -
                        ((rel_valid && (rel_class == CLASS_BITS'(c))) ? 9'd1 : 9'd0);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_occupancy[9*c +: 9] = occupancy[c];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_dec_room: assert (!check_valid || (fifo_level < 3'(DEC_DEPTH)) || dec_pop);
      a_dec_pop: assert (!dec_pop || dec_valid);
      a_claimed_take: assert (!take || (claimed_unused != 9'd0));
      a_available_range: assert (available <= 9'(SEGMENTS));
      a_return_unused: assert (!return_valid || !return_unused[5]);
      a_release_class: assert (!rel_valid || (class_occupancy[9*rel_class +: 9] != 9'd0));
    end
  end

endmodule

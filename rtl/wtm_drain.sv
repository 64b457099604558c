// ============================================================================
// wtm_drain.sv  Tracking of compressed packets of the old epoch
// ============================================================================

module wtm_drain import wtm_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       epoch,
  input  logic       old_epoch_pending,

  // Enqueue handshake
  input  logic       enq_taken,
  input  logic       enq_compressed,
  input  logic       enq_epoch,

  // Packet ends at the egress FIFO
  input  logic       end_valid,
  input  logic       end_sent,
  input  logic       end_compressed,
  input  logic       end_epoch,
  input  logic [3:0] end_index,
  input  logic       flush,
  input  logic [4:0] read_pointer,

  output logic       drain_done
);

  localparam int DEPTH = 16;

  logic [8:0]       queued [2];
  logic [DEPTH-1:0] marked;
  logic [DEPTH-1:0] marked_epoch;
  logic [4:0]       clear_pointer;
  logic             mark;
  logic             clear;
  logic [DEPTH-1:0] marked_old;

  // --------------------------------------------------------------------------
  // Compressed packets between enqueue and the egress FIFO
  // --------------------------------------------------------------------------

  // Counted per epoch from the enqueue handshake until the last word is
  // written to the FIFO or the packet is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued[0] <= '0;
      queued[1] <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        queued[e] <= queued[e]
                   + 9'(enq_taken && enq_compressed && enq_epoch == 1'(e))
                   - 9'(end_valid && end_compressed && end_epoch == 1'(e));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compressed packets in the egress FIFO
  // --------------------------------------------------------------------------

  // The entry of a packet's last word is marked until the read pointer
  // passes it, that is until the framer has taken the word.
  assign mark  = end_valid && end_sent && end_compressed;
  assign clear = clear_pointer != read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked        <= '0;
      marked_epoch  <= '0;
      clear_pointer <= '0;
    end else if (flush) begin
      marked        <= '0;
      clear_pointer <= read_pointer;
    end else begin
      if (clear) begin
        marked[clear_pointer[3:0]] <= 1'b0;
        clear_pointer              <= clear_pointer + 5'd1;
      end
      if (mark) begin
        marked[end_index]       <= 1'b1;
        marked_epoch[end_index] <= end_epoch;
      end
    end
  end

  assign marked_old = marked & (marked_epoch ^ {DEPTH{epoch}});

  // --------------------------------------------------------------------------
  // Drain status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= 1'b1;
    end else begin
      drain_done <= !old_epoch_pending && queued[!epoch] == 9'd0 && marked_old == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int e = 0; e < 2; e++) begin
        queued_underflow: assert (!(queued[e] == 9'd0 && end_valid && end_compressed && end_epoch == 1'(e)
                                    && !(enq_taken && enq_compressed && enq_epoch == 1'(e))))
          else $error("compressed packet of epoch %0d left without being counted", e);
      end
      mark_and_clear: assert (flush || !(mark && clear && clear_pointer[3:0] == end_index))
        else $error("FIFO entry %0d marked while it is being freed", end_index);
    end
  end

endmodule

// ============================================================================
// wtm_axis_source.sv  AXI4-Stream frame source on the switch port
// ============================================================================

module wtm_axis_source
  import wtm_model_pkg::*;
(
  input  logic        clk,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tuser,
  output logic        tvalid,
  input  logic        tready
);

  // Gaps between beats, in percent of beats, and noise on the lanes and
  // sw_tuser bits that the block must ignore
  int              gap_percent = 0;
  bit              noise       = 1'b0;
  wtm_random       random      = null;

  // Handshake record
  longint unsigned cycle            = 0;
  longint unsigned first_beat_cycle = 0;
  longint unsigned last_beat_cycle  = 0;
  int              beats_taken      = 0;
  int              frame_beats      = 0;
  int              frame_length     = 0;
  int              stall_cycles     = 0;
  int              first_beat_stalls = 0;
  bit              busy             = 1'b0;

  initial begin
    tdata  = '0;
    tkeep  = '0;
    tlast  = 1'b0;
    tuser  = 1'b0;
    tvalid = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change on the falling edge only. A non-blocking assignment from a
  // suspended task can land before the design samples the rising edge.
  always @(negedge clk) begin
    if (!busy) begin
      tvalid = 1'b0;
      tlast  = 1'b0;
      tuser  = 1'b0;
    end
  end

  // ==========================================================================
  // One frame
  // ==========================================================================

  // Returns on the rising edge of the last beat's handshake. A frame sent
  // straight after follows without a gap.
  task automatic send(input byte_queue_t frame, input bit user);
    int beats;
    int index;

    busy         = 1'b1;
    beats        = (frame.size() + 7) / 8;
    frame_beats  = 0;
    frame_length = beats;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      if (beat > 0 && gap_percent > 0 && random != null && random.chance(gap_percent)) begin
        tvalid = 1'b0;
        repeat (random.range(1, 3)) @(negedge clk);
      end

      // Beat
      for (int lane = 0; lane < 8; lane++) begin
        index = 8 * beat + lane;
        if (index < frame.size()) begin
          tdata[8 * lane +: 8] = frame[index];
        end else begin
          tdata[8 * lane +: 8] = (noise && random != null) ? 8'(random.next()) : 8'h00;
        end
        tkeep[lane] = index < frame.size();
      end
      tlast = beat == beats - 1;
      if (beat == beats - 1) begin
        tuser = user;
      end else begin
        tuser = noise && random != null && random.chance(20);
      end
      tvalid = 1'b1;

      // Handshake
      forever begin
        @(posedge clk);
        if (tready) begin
          break;
        end
        stall_cycles++;
      end
      beats_taken++;
      frame_beats++;
      if (beat == 0) begin
        first_beat_cycle  = cycle;
        first_beat_stalls = stall_cycles;
      end
    end
    last_beat_cycle = cycle;
    busy = 1'b0;
  endtask

endmodule

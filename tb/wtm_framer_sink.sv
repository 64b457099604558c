// ============================================================================
// wtm_framer_sink.sv  Framer sink and egress monitor on fr_*
// ============================================================================

module wtm_framer_sink
  import wtm_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic [3:0]  keep,
  input  logic        last,
  input  logic        error,
  input  logic        valid,
  output logic        ready
);

  // Checks start once reset has acted
  bit              armed            = 1'b0;

  // Ready pattern
  int              ready_percent    = 100;
  bit              hold             = 1'b0;
  bit              stall_per_packet = 1'b0;
  wtm_random       random           = null;
  logic            offered          = 1'b1;

  // Egress figure, with queued set by the bench before every edge
  bit              measuring        = 1'b0;
  bit              queued           = 1'b0;
  longint unsigned counted_cycles   = 0;
  longint unsigned counted_words    = 0;

  // Packets
  wtm_seen         seen [$];
  byte_queue_t     current;
  bit              in_packet        = 1'b0;
  realtime         first_at         = 0.0;
  int              packet_words     = 0;
  int              packets_started  = 0;
  int              packets_offered  = 0;
  longint unsigned words            = 0;
  bit              stalled          = 1'b0;

  // Held word while fr_ready is low
  bit              held             = 1'b0;
  logic [31:0]     held_data        = '0;
  logic [3:0]      held_keep        = '0;
  logic            held_last        = 1'b0;
  logic            held_error       = 1'b0;

  initial begin
    ready = 1'b1;
  end

  function automatic void finish_packet(seen_kind_t kind);
    wtm_seen record;
    record          = new();
    record.kind     = kind;
    record.data     = current;
    record.first_at = first_at;
    record.last_at  = $realtime;
    seen.push_back(record);
    current.delete();
    in_packet = 1'b0;
  endfunction

  // ==========================================================================
  // Modem reset cuts the packet in flight
  // ==========================================================================

  always @(negedge rst_n) begin
    if (in_packet) begin
      finish_packet(SEEN_CUT);
    end
    held = 1'b0;
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  always @(posedge clk) begin
    bit transfer;
    bit offer_next;
    bit stall_next;

    transfer = armed && valid && ready;
    if (!armed) begin
      held = 1'b0;
    end else if (!rst_n) begin
      if (valid) begin
        bench_fail($sformatf("fr_valid is high during modem reset at %0t", $realtime));
      end
      held = 1'b0;
    end else begin

      // First word of a packet, counted when it is first presented
      if (valid && !error && !in_packet && !held) begin
        packets_offered++;
      end

      // A presented word must stay until it is taken
      if (held && !(valid && data == held_data && keep == held_keep && last == held_last
                    && error == held_error)) begin
        bench_fail($sformatf("framer word changed while fr_ready was low at %0t", $realtime));
      end
      held       = valid && !ready;
      held_data  = data;
      held_keep  = keep;
      held_last  = last;
      held_error = error;

      // Egress figure
      if (measuring && offered && (in_packet || transfer || queued)) begin
        counted_cycles++;
        if (transfer) begin
          counted_words++;
        end
      end

      if (transfer) begin
        words++;
        if (error) begin
          if (!(last && keep == 4'h0 && data == 32'h0)) begin
            bench_fail($sformatf("fr_error on a word that is not the abort word (keep %b last %b) at %0t",
                                 keep, last, $realtime));
          end
          finish_packet(in_packet ? SEEN_ABORTED : SEEN_LONE_ABORT);
        end else begin
          if (!in_packet) begin
            current.delete();
            in_packet    = 1'b1;
            first_at     = $realtime;
            packet_words = 0;
            stalled      = 1'b0;
            packets_started++;
          end
          if (!last && keep != 4'hF) begin
            bench_fail($sformatf("fr_keep %b before the last word at %0t", keep, $realtime));
          end
          if (last && !(keep == 4'h1 || keep == 4'h3 || keep == 4'h7 || keep == 4'hF)) begin
            bench_fail($sformatf("fr_keep %b on a last word at %0t", keep, $realtime));
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (keep[lane]) begin
              current.push_back(data[8 * lane +: 8]);
            end
          end
          packet_words++;
          if (last) begin
            finish_packet(SEEN_GOOD);
          end
        end
      end
    end

    // Ready for the next cycle
    offer_next = !hold && (ready_percent >= 100 || random == null || random.chance(ready_percent));
    stall_next = stall_per_packet && in_packet && packet_words == 2 && !stalled;
    if (stall_next) begin
      stalled = 1'b1;
    end
    offered <= offer_next;
    ready   <= offer_next && !stall_next;
  end

endmodule

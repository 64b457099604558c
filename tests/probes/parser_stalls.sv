// ============================================================================
// parser_stalls.sv  Probes of the stage-A holds of the parser, bound into
//                   the bench by tests/probes/parser_stalls.sh
// ============================================================================

// Stage A holds its beat while stage B stalls. The load of a_count is
// enabled by skid_read, so a hold of a frame's last beat is the one place
// where that enable decides the count that stage B takes. A hold is
// counted as exposed when the held beat is the last of a frame of eight
// beats or more and the skid entry under the read pointer has another
// count: a count loaded without the enable would then differ. A held last
// beat of index 1 to 6 ends a runt of at most 56 bytes, which is dropped
// whatever its count, so those holds are counted apart.

module parser_stall_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       a_valid,
  input logic       a_free,
  input logic       a_last,
  input logic [7:0] a_index,
  input logic [3:0] a_count,
  input logic [3:0] skid_count_read,
  input logic       beat_room,
  input logic       b_header_point,
  input logic       hdr_valid,
  input logic       hdr_last_use,
  input logic       hdr_release
);
  int holds         = 0;
  int room_holds    = 0;
  int header_holds  = 0;
  int open_holds    = 0;
  int last_holds    = 0;
  int long_holds    = 0;
  int exposed       = 0;
  int runt_exposed  = 0;
  int header_run    = 0;
  int header_max    = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (a_valid && !a_free) begin
        holds++;
        if (!beat_room) begin
          room_holds++;
        end else if (b_header_point && hdr_valid && !hdr_last_use) begin
          header_holds++;
        end else begin
          open_holds++;
        end
        if (a_last) begin
          last_holds++;
          if (a_index != 8'd0) begin
            long_holds++;
          end
          if (a_index >= 8'd7 && skid_count_read != a_count) begin
            exposed++;
            $display("PARSER_STALLS exposed hold at %0t: beat %0d of its frame, count %0d, skid entry %0d",
                     $time, a_index, a_count, skid_count_read);
          end else if (a_index != 8'd0 && skid_count_read != a_count) begin
            runt_exposed++;
          end
        end
      end
      if (hdr_valid && !hdr_release) begin
        header_run++;
        if (header_run > header_max) begin
          header_max = header_run;
        end
      end else begin
        header_run = 0;
      end
    end
  end
endmodule

module parser_stall_hold_probe (input logic clk, input logic rst_n, input logic [4:0] hold_total);
  int hold_max = 0;
  always @(posedge clk) begin
    if (rst_n && int'(hold_total) > hold_max) begin
      hold_max = int'(hold_total);
    end
  end
endmodule

module parser_stall_segmenter_probe (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic wait_segment,
  input logic wait_end
);
  int segment_waits = 0;
  int end_waits     = 0;
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      if (wait_segment) segment_waits++;
      if (wait_end) end_waits++;
    end
  end
endmodule

module parser_stall_queue_probe (input logic clk, input logic rst_n, input logic enq_valid, input logic enq_ready);
  int run = 0;
  int run_max = 0;
  always @(posedge clk) begin
    if (rst_n && enq_valid && !enq_ready) begin
      run++;
      if (run > run_max) run_max = run;
    end else begin
      run = 0;
    end
  end
endmodule

bind wtm_parser parser_stall_probe u_parser_stall_probe (
  .clk (clk), .rst_n (rst_n), .a_valid (a_valid), .a_free (a_free), .a_last (a_last), .a_index (a_index),
  .a_count (a_count), .skid_count_read (skid_count[skid_rd_ptr]), .beat_room (beat_room),
  .b_header_point (b_header_point), .hdr_valid (hdr_valid), .hdr_last_use (hdr_last_use),
  .hdr_release (hdr_release));
bind wtm_compressor parser_stall_hold_probe u_parser_stall_hold_probe (
  .clk (clk), .rst_n (rst_n), .hold_total (hold_total));
bind wtm_segmenter parser_stall_segmenter_probe u_parser_stall_segmenter_probe (
  .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .wait_segment (wait_segment), .wait_end (wait_end));
bind wtm_queue_manager parser_stall_queue_probe u_parser_stall_queue_probe (
  .clk (clk), .rst_n (rst_n), .enq_valid (enq_valid), .enq_ready (enq_ready));

// The report, and the forced stall of the bad case: with +force_stall,
// stage B is held for one cycle whenever stage A holds the last beat of a
// frame of eight beats or more.
module parser_stall_report;
  string test_name;
  bit    force_stall;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    force_stall = $test$plusargs("force_stall");
  end

  // A forced variable keeps its value after the release until the next
  // clock edge assigns it, so each force is followed by two free cycles.
  int cooldown = 0;

  always @(negedge winkle_tm_tb.clk_core) begin
    release winkle_tm_tb.dut.u_ingress.compressor.beat_room;
    if (cooldown > 0) begin
      cooldown--;
    end else if (force_stall && winkle_tm_tb.dut.u_ingress.parser.a_valid
                 && winkle_tm_tb.dut.u_ingress.parser.a_last && winkle_tm_tb.dut.u_ingress.parser.a_index >= 8'd7
                 && winkle_tm_tb.dut.u_ingress.parser.b_valid) begin
      force winkle_tm_tb.dut.u_ingress.compressor.beat_room = 1'b0;
      cooldown = 2;
    end
  end

  final begin
    $display("PARSER_STALLS run %s holds %0d room %0d header %0d other %0d last %0d long_last %0d runt_exposed %0d exposed %0d hold_total_max %0d header_held_max %0d segment_waits %0d end_waits %0d enqueue_wait_max %0d",
             test_name,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.holds,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.room_holds,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.header_holds,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.open_holds,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.last_holds,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.long_holds,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.runt_exposed,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.exposed,
             winkle_tm_tb.dut.u_ingress.compressor.u_parser_stall_hold_probe.hold_max,
             winkle_tm_tb.dut.u_ingress.parser.u_parser_stall_probe.header_max,
             winkle_tm_tb.dut.u_ingress.segmenter.u_parser_stall_segmenter_probe.segment_waits,
             winkle_tm_tb.dut.u_ingress.segmenter.u_parser_stall_segmenter_probe.end_waits,
             winkle_tm_tb.dut.u_egress.u_queue_manager.u_parser_stall_queue_probe.run_max);
  end
endmodule

bind winkle_tm_tb parser_stall_report u_parser_stall_report ();

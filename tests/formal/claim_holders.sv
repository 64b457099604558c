// ============================================================================
// claim_holders.sv  Frames holding claims at a claim, parser with free inputs
// ============================================================================

module claim_holders (
  input logic         clk,
  input logic         rst_n,
  input logic [63:0]  sw_tdata,
  input logic [7:0]   sw_tkeep,
  input logic         sw_tlast,
  input logic         sw_tuser,
  input logic         sw_tvalid,
  input logic [255:0] cfg_dscp_map,
  input logic [31:0]  cfg_pcp_map,
  input logic [3:0]   cfg_default_class,
  input logic         beat_room,
  input logic         hdr_release,
  input logic         hdr_last_use,
  input logic         frame_done
);

  logic sw_tready;
  logic beat_valid;
  logic start_valid;
  logic claim_valid;
  logic end_valid;
  logic hdr_valid;

  wtm_parser parser (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .sw_tdata (sw_tdata), .sw_tkeep (sw_tkeep), .sw_tlast (sw_tlast), .sw_tuser (sw_tuser),
    .sw_tvalid (sw_tvalid), .sw_tready (sw_tready),
    .cfg_dscp_map (cfg_dscp_map), .cfg_pcp_map (cfg_pcp_map), .cfg_default_class (cfg_default_class),
    .beat_room (beat_room), .beat_valid (beat_valid), .beat_data (), .beat_count (), .beat_last (),
    .hdr_release (hdr_release), .hdr_last_use (hdr_last_use), .hdr_valid (hdr_valid), .hdr_id (),
    .hdr_flow (), .hdr_compressible (), .hdr_ipv6 (), .hdr_tags (), .hdr_template (),
    .frame_done (frame_done), .start_valid (start_valid), .start_id (), .claim_valid (claim_valid),
    .end_valid (end_valid), .end_id (), .end_class (), .end_length (), .end_runt (), .end_giant (),
    .end_error (), .end_resync ()
  );

  // Reset in the first cycle only
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb assume (rst_n == started);

  // A frame ends at the segmenter (dec_pop) only after its end_valid, so
  // frame_done needs an ended frame that is not yet done.
  logic [3:0] ended;
  logic [3:0] holders;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended   <= 4'd0;
      holders <= 4'd0;
      done_q  <= 1'b0;
    end else begin
      ended   <= ended + 4'(end_valid) - 4'(frame_done);
      holders <= holders + 4'(end_valid) - 4'(done_q);
      done_q  <= frame_done;
    end
  end

  always_comb begin
    if (started && !(ended != 4'd0)) assume (!frame_done);
    if (!started) assume (!frame_done);
  end

  // holders: frames with end_valid before this cycle whose return_valid
  // (one cycle after frame_done) has not come before this cycle
  always_comb begin
    if (started && rst_n) begin
      assert (!claim_valid || holders <= 4'd4);
      assert (holders <= 4'd5);
`ifndef BAD_CASE
      // Invariants that tie the wrapper's counts to the parser's
      assert (5'(parser.open_count) == 5'(ended) + 5'(end_valid));
      assert (ended <= 4'd4);
      assert (parser.open_full == (parser.open_count == 3'd4));
      assert (end_valid == parser.end_valid);
      assert (5'(holders) == 5'(ended) + 5'(done_q));
`endif
    end
  end

endmodule

// ============================================================================
// wtm_compressor.sv  Holding FIFO, header replacement and realignment
// ============================================================================

module wtm_compressor
  import wtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [15:0]           cfg_comp_etype,

  input  logic                  beat_valid,
  input  logic [63:0]           beat_data,
  input  logic [3:0]            beat_count,
  input  logic                  beat_last,
  output logic                  beat_room,

  input  logic                  comp_push,
  input  logic                  comp_compress,
  input  logic [8:0]            comp_flow,
  input  logic [31:0]           comp_sequence,
  input  logic                  comp_epoch,
  input  logic                  comp_ipv6,
  input  logic [1:0]            comp_tags,
  output logic                  comp_room,

  output logic                  out_valid,
  output logic [63:0]           out_data,
  output logic                  out_last,
  output logic                  out_first,
  output logic                  out_compress,
  output logic [8:0]            out_flow,
  output logic                  out_epoch,
  input  logic                  out_take
);

  localparam int HOLD_DEPTH = 16;
  localparam int COMP_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Holding FIFO
  // --------------------------------------------------------------------------

  logic [HOLD_DEPTH-1:0][63:0] hold_data;
  logic [HOLD_DEPTH-1:0][3:0]  hold_count;
  logic [HOLD_DEPTH-1:0]       hold_last;
  logic [3:0]                  hold_wr_ptr;
  logic [3:0]                  hold_rd_ptr;
  logic [4:0]                  hold_level;
  logic                        hold_fill;

  // One clock gate per entry
  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_hold
    logic        entry_clk;
    logic [63:0] data;
    logic [3:0]  count;
    logic        last;

    wtm_clock_gate gate (
      .clk         (clk),
      .enable      (beat_valid && (hold_wr_ptr == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= beat_data;
      count <= beat_count;
      last  <= beat_last;
    end

    assign hold_data[entry]  = data;
    assign hold_count[entry] = count;
    assign hold_last[entry]  = last;
  end

  // --------------------------------------------------------------------------
  // Read window
  // --------------------------------------------------------------------------

  // The output stage works on registered copies of the two oldest beats, so
  // the FIFO read multiplexer stays out of its decision path. One beat moves
  // in per cycle. After a double pop the window refills a cycle late, which
  // the beat that the frame end saves makes up.
  logic        head_ready;
  logic [63:0] head_data;
  logic [3:0]  head_count;
  logic        head_last;
  logic        next_ready;
  logic [63:0] next_data;
  logic [3:0]  next_count;
  logic        next_last;
  logic        next_short;
  logic [1:0]  hold_pop;
  logic [1:0]  window_keep;
  logic [4:0]  hold_total;
  logic [4:0]  hold_total_next;

  assign window_keep     = {1'b0, head_ready} + {1'b0, next_ready} - hold_pop;
  assign hold_fill       = (window_keep != 2'd2) && (hold_level != 5'd0);
  assign hold_total_next = hold_total + {4'd0, beat_valid} - {3'd0, hold_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wr_ptr <= 4'd0;
      hold_rd_ptr <= 4'd0;
      hold_level  <= 5'd0;
      hold_total  <= 5'd0;
      head_ready  <= 1'b0;
      next_ready  <= 1'b0;
      beat_room   <= 1'b0;
    end else begin
      if (beat_valid) begin
        hold_wr_ptr <= hold_wr_ptr + 4'd1;
      end
      if (hold_fill) begin
        hold_rd_ptr <= hold_rd_ptr + 4'd1;
      end
      hold_level <= hold_level + {4'd0, beat_valid} - {4'd0, hold_fill};
      hold_total <= hold_total_next;
      head_ready <= (window_keep != 2'd0) || hold_fill;
      next_ready <= (window_keep == 2'd2) || ((window_keep == 2'd1) && hold_fill);
      beat_room  <= hold_total_next < 5'(HOLD_DEPTH + 2);
    end
  end

  always_ff @(posedge clk) begin
    if ((window_keep == 2'd1) && next_ready) begin
      head_data  <= next_data;
      head_count <= next_count;
      head_last  <= next_last;
    end else if (window_keep == 2'd0) begin
      head_data  <= hold_data[hold_rd_ptr];
      head_count <= hold_count[hold_rd_ptr];
      head_last  <= hold_last[hold_rd_ptr];
    end
    if (window_keep == 2'd1) begin
      next_data  <= hold_data[hold_rd_ptr];
      next_count <= hold_count[hold_rd_ptr];
      next_last  <= hold_last[hold_rd_ptr];
      next_short <= hold_count[hold_rd_ptr] <= 4'd6;
    end
  end

  // --------------------------------------------------------------------------
  // Compression results
  // --------------------------------------------------------------------------

  logic [COMP_DEPTH-1:0]       result_compress;
  logic [8:0]                  result_flow     [COMP_DEPTH];
  logic [31:0]                 result_sequence [COMP_DEPTH];
  logic [COMP_DEPTH-1:0]       result_epoch;
  logic [COMP_DEPTH-1:0]       result_ipv6;
  logic [2:0]                  result_r_beat   [COMP_DEPTH];
  logic [COMP_DEPTH-1:0]       result_r_mod6;
  logic [COMP_DEPTH-1:0]       result_e_beat2;
  logic [COMP_DEPTH-1:0]       result_e_lane4;
  logic [1:0]                  result_wr_ptr;
  logic [1:0]                  result_rd_ptr;
  logic [2:0]                  result_level;
  logic                        result_pop;
  logic [3:0]                  push_r_quad;

  // R starts at byte 2 + 4q with q = 6 (IPv4) or 11 (IPv6) plus the tag
  // count, so it lies in beat q/2 from lane 2 or 6. The EtherType that
  // precedes layer 3 is at byte 12 plus 4 per tag.
  assign push_r_quad = (comp_ipv6 ? 4'd11 : 4'd6) + {2'd0, comp_tags};

  always_ff @(posedge clk) begin
    if (comp_push) begin
      result_compress[result_wr_ptr] <= comp_compress;
      result_flow[result_wr_ptr]     <= comp_flow;
      result_sequence[result_wr_ptr] <= comp_sequence;
      result_epoch[result_wr_ptr]    <= comp_epoch;
      result_ipv6[result_wr_ptr]     <= comp_ipv6;
      result_r_beat[result_wr_ptr]   <= push_r_quad[3:1];
      result_r_mod6[result_wr_ptr]   <= push_r_quad[0];
      result_e_beat2[result_wr_ptr]  <= comp_tags != 2'd0;
      result_e_lane4[result_wr_ptr]  <= comp_tags != 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_wr_ptr <= 2'd0;
      result_rd_ptr <= 2'd0;
      result_level  <= 3'd0;
      comp_room     <= 1'b0;
    end else begin
      if (comp_push) begin
        result_wr_ptr <= result_wr_ptr + 2'd1;
      end
      if (result_pop) begin
        result_rd_ptr <= result_rd_ptr + 2'd1;
      end
      result_level <= result_level + {2'd0, comp_push} - {2'd0, result_pop};
      comp_room    <= (result_level + {2'd0, comp_push} - {2'd0, result_pop}) < 3'(COMP_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // Frame information, latched when the first beat leaves
  logic        active;
  logic [3:0]  beat_index;
  logic        frame_compress;
  logic [8:0]  frame_flow;
  logic [31:0] frame_sequence;
  logic        frame_epoch;
  logic        frame_ipv6;
  logic [3:0]  frame_r_beat;
  logic        frame_r_mod6;
  logic [3:0]  frame_e_beat;
  logic        frame_e_lane4;
  logic        result_ready;

  assign result_ready = result_level != 3'd0;

  logic        out_room;
  logic        starting;
  logic        stepping;
  logic        need_next;
  logic        in_region;
  logic        pop_two;
  logic [63:0] shaped_data;
  logic        shaped_last;
  logic [7:0]  header_byte [6];

  assign in_region  = active && frame_compress && (beat_index >= frame_r_beat);
  assign need_next  = in_region && !head_last;
  assign starting   = !active && head_ready && result_ready && out_room;
  assign stepping   = active && head_ready && out_room && (!need_next || next_ready);
  assign result_pop = starting;
  assign hold_pop   = (starting || stepping) ? (pop_two ? 2'd2 : 2'd1) : 2'd0;

  // Compressed header bytes
  assign header_byte[0] = {frame_ipv6, 6'd0, frame_flow[8]};
  assign header_byte[1] = frame_flow[7:0];
  assign header_byte[2] = frame_sequence[31:24];
  assign header_byte[3] = frame_sequence[23:16];
  assign header_byte[4] = frame_sequence[15:8];
  assign header_byte[5] = frame_sequence[7:0];

  // From R on, output beat k takes lanes 6..7 of input beat k and lanes 0..5
  // of input beat k+1, which drops the 6 bytes that the header saves.
  always_comb begin
    shaped_data = head_data;
    shaped_last = head_last;
    pop_two     = 1'b0;

    // Fixed lanes, since the EtherType only starts at lane 0 or 4. A variable
    // part-select here does not simulate the same once Yosys has read it.
    if (active && frame_compress && (beat_index == frame_e_beat)) begin
      if (frame_e_lane4) begin
        shaped_data[39:32] = cfg_comp_etype[15:8];
        shaped_data[47:40] = cfg_comp_etype[7:0];
      end else begin
        shaped_data[7:0]   = cfg_comp_etype[15:8];
        shaped_data[15:8]  = cfg_comp_etype[7:0];
      end
    end

    if (in_region && (beat_index != frame_r_beat)) begin
      shaped_data = {next_data[47:0], head_data[63:48]};
    end

    if (in_region && (beat_index == frame_r_beat)) begin
      if (frame_r_mod6) begin
        shaped_data[55:48] = header_byte[0];
        shaped_data[63:56] = header_byte[1];
      end else begin
        for (int j = 0; j < 6; j++) begin
          shaped_data[16 + 8*j +: 8] = header_byte[j];
        end
      end
    end

    if (in_region && frame_r_mod6 && (beat_index == frame_r_beat + 4'd1)) begin
      for (int j = 0; j < 4; j++) begin
        shaped_data[8*j +: 8] = header_byte[j + 2];
      end
    end

    if (in_region) begin
      shaped_last = head_last || (next_last && next_short);
      pop_two     = !head_last && next_last && next_short;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      beat_index <= 4'd0;
    end else if (starting || stepping) begin
      active <= !shaped_last;
      if (starting) begin
        beat_index <= 4'd1;
      end else if (beat_index < 4'd14) begin
        beat_index <= beat_index + (pop_two ? 4'd2 : 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      frame_compress <= result_compress[result_rd_ptr];
      frame_flow     <= result_flow[result_rd_ptr];
      frame_sequence <= result_sequence[result_rd_ptr];
      frame_epoch    <= result_epoch[result_rd_ptr];
      frame_ipv6     <= result_ipv6[result_rd_ptr];
      frame_r_beat   <= {1'b0, result_r_beat[result_rd_ptr]};
      frame_r_mod6   <= result_r_mod6[result_rd_ptr];
      frame_e_beat   <= result_e_beat2[result_rd_ptr] ? 4'd2 : 4'd1;
      frame_e_lane4  <= result_e_lane4[result_rd_ptr];
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Two beats deep, so that the shaper sees a registered room flag and the
  // segmenter's take does not reach back into the window logic.
  logic        shape_push;
  logic        out_pop;
  logic        head_open;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        spare_first;
  logic        spare_compress;
  logic [8:0]  spare_flow;
  logic        spare_epoch;
  logic        shaped_first;
  logic        shaped_compress;
  logic [8:0]  shaped_flow;
  logic        shaped_epoch;
  logic [1:0]  out_level_next;

  assign shape_push      = starting || stepping;
  assign out_pop         = out_valid && out_take;
  assign head_open       = !out_valid || out_pop;
  assign out_level_next  = {1'b0, out_valid} + {1'b0, spare_valid} + {1'b0, shape_push} - {1'b0, out_pop};
  assign shaped_first    = starting;
  assign shaped_compress = starting ? result_compress[result_rd_ptr] : frame_compress;
  assign shaped_flow     = starting ? result_flow[result_rd_ptr] : frame_flow;
  assign shaped_epoch    = starting ? result_epoch[result_rd_ptr] : frame_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      out_room    <= 1'b0;
    end else begin
      if (head_open) begin
        out_valid   <= spare_valid || shape_push;
        spare_valid <= spare_valid && shape_push;
      end else if (shape_push) begin
        spare_valid <= 1'b1;
      end
      out_room <= out_level_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && spare_valid) begin
      out_data     <= spare_data;
      out_last     <= spare_last;
      out_first    <= spare_first;
      out_compress <= spare_compress;
      out_flow     <= spare_flow;
      out_epoch    <= spare_epoch;
    end else if (head_open && shape_push) begin
      out_data     <= shaped_data;
      out_last     <= shaped_last;
      out_first    <= shaped_first;
      out_compress <= shaped_compress;
      out_flow     <= shaped_flow;
      out_epoch    <= shaped_epoch;
    end
    if (shape_push && (spare_valid || !head_open)) begin
      spare_data     <= shaped_data;
      spare_last     <= shaped_last;
      spare_first    <= shaped_first;
      spare_compress <= shaped_compress;
      spare_flow     <= shaped_flow;
      spare_epoch    <= shaped_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_hold_room: assert (!beat_valid || (hold_level < 5'(HOLD_DEPTH)) || hold_fill);
      a_hold_pop: assert ({1'b0, hold_pop} <= ({1'b0, head_ready} + {1'b0, next_ready}));
      a_result_room: assert (!comp_push || (result_level < 3'(COMP_DEPTH)) || result_pop);
      a_out_room: assert (!(shape_push && spare_valid && !head_open));
      a_compressed_length: assert (!(stepping && in_region && head_last) || (head_count > 4'd6));
    end
  end

endmodule

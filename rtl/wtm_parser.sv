// ============================================================================
// wtm_parser.sv  Switch input stage, header parser and flow hash
// ============================================================================

module wtm_parser
  import wtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [63:0]           sw_tdata,
  input  logic [7:0]            sw_tkeep,
  input  logic                  sw_tlast,
  input  logic                  sw_tuser,
  input  logic                  sw_tvalid,
  output logic                  sw_tready,

  input  logic [255:0]          cfg_dscp_map,
  input  logic [31:0]           cfg_pcp_map,
  input  logic [3:0]            cfg_default_class,

  input  logic                  beat_room,
  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  output logic [3:0]            beat_count,
  output logic                  beat_last,

  input  logic                  hdr_release,
  input  logic                  hdr_last_use,
  output logic                  hdr_valid,
  output logic [2:0]            hdr_id,
  output logic [8:0]            hdr_flow,
  output logic                  hdr_compressible,
  output logic                  hdr_ipv6,
  output logic [1:0]            hdr_tags,
  output logic [95:0]           hdr_template,

  input  logic                  frame_done,
  output logic                  start_valid,
  output logic [2:0]            start_id,
  output logic                  claim_valid,
  output logic                  end_valid,
  output logic [2:0]            end_id,
  output logic [CLASS_BITS-1:0] end_class,
  output logic [10:0]           end_length,
  output logic                  end_runt,
  output logic                  end_giant,
  output logic                  end_error,
  output logic                  end_resync
);

  localparam int          SKID_DEPTH  = 4;
  localparam int          OPEN_FRAMES = 4;

  localparam logic [1:0]  KIND_OTHER  = 2'd0;
  localparam logic [1:0]  KIND_IPV4   = 2'd1;
  localparam logic [1:0]  KIND_IPV6   = 2'd2;

  localparam logic [1:0]  CLASS_FROM_DEFAULT = 2'd0;
  localparam logic [1:0]  CLASS_FROM_DSCP    = 2'd1;
  localparam logic [1:0]  CLASS_FROM_PCP     = 2'd2;

  function automatic logic is_tag(input logic [15:0] ethertype);
    return (ethertype == 16'h8100) || (ethertype == 16'h88A8);
  endfunction

  function automatic logic [1:0] kind_of(input logic [15:0] ethertype);
    logic [1:0] kind;
    kind = KIND_OTHER;
    if (ethertype == 16'h0800) begin
      kind = KIND_IPV4;
    end
    if (ethertype == 16'h86DD) begin
      kind = KIND_IPV6;
    end
    return kind;
  endfunction

  // --------------------------------------------------------------------------
  // Input capture
  // --------------------------------------------------------------------------

  // Ready looks one beat ahead at the skid level, so the capture register
  // needs no enable and the switch ports see no logic.
  logic        ready_q;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [7:0]  capture_keep;
  logic        capture_last;
  logic        capture_user;
  logic [3:0]  capture_count;

  assign sw_tready = ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= sw_tvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= sw_tdata;
    capture_keep <= sw_tkeep;
    capture_last <= sw_tlast;
    capture_user <= sw_tuser;
  end

  always_comb begin
    capture_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (capture_keep[lane]) begin
        capture_count = 4'(lane + 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [63:0] skid_data  [SKID_DEPTH];
  logic [3:0]  skid_count [SKID_DEPTH];
  logic        skid_last  [SKID_DEPTH];
  logic        skid_user  [SKID_DEPTH];
  logic [1:0]  skid_wr_ptr;
  logic [1:0]  skid_rd_ptr;
  logic [2:0]  skid_level;
  logic [2:0]  skid_level_next;
  logic        skid_read;
  logic        a_free;

  assign skid_read       = (skid_level != 3'd0) && a_free;
  assign skid_level_next = skid_level + {2'b00, capture_valid} - {2'b00, skid_read};

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      skid_data[skid_wr_ptr]  <= capture_data;
      skid_count[skid_wr_ptr] <= capture_count;
      skid_last[skid_wr_ptr]  <= capture_last;
      skid_user[skid_wr_ptr]  <= capture_user;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_wr_ptr <= 2'd0;
      skid_rd_ptr <= 2'd0;
      skid_level  <= 3'd0;
      ready_q     <= 1'b0;
    end else begin
      if (capture_valid) begin
        skid_wr_ptr <= skid_wr_ptr + 2'd1;
      end
      if (skid_read) begin
        skid_rd_ptr <= skid_rd_ptr + 2'd1;
      end
      skid_level <= skid_level_next;
      ready_q    <= skid_level_next <= 3'(SKID_DEPTH - 2);
    end
  end

  // --------------------------------------------------------------------------
  // Stage A beat numbering and decode
  // --------------------------------------------------------------------------

  logic        a_valid;
  logic [63:0] a_data;
  logic [3:0]  a_count;
  logic        a_last;
  logic        a_user;
  logic [7:0]  a_index;
  logic [7:0]  next_index;
  logic        a_advance;
  logic        b_free;

  assign a_advance = a_valid && b_free;
  assign a_free    = !a_valid || a_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid    <= 1'b0;
      next_index <= 8'd0;
    end else begin
      if (a_free) begin
        a_valid <= skid_read;
      end
      if (skid_read) begin
        if (skid_last[skid_rd_ptr]) begin
          next_index <= 8'd0;
        end else if (next_index != 8'hFF) begin
          next_index <= next_index + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_read) begin
      a_data  <= skid_data[skid_rd_ptr];
      a_count <= skid_count[skid_rd_ptr];
      a_last  <= skid_last[skid_rd_ptr];
      a_user  <= skid_user[skid_rd_ptr];
      a_index <= next_index;
    end
  end

  // EtherType and tag decode. Bytes 12..13 (beat 1) and 20..21 (beat 2)
  // share lanes 4..5.
  logic [15:0] ethertype_lanes45;
  logic [15:0] ethertype_lanes01;
  logic        outer_tag;
  logic [1:0]  outer_kind;
  logic [1:0]  decode_kind;
  logic [1:0]  decode_tags;

  assign ethertype_lanes45 = {a_data[39:32], a_data[47:40]};
  assign ethertype_lanes01 = {a_data[7:0], a_data[15:8]};

  always_comb begin
    decode_tags = 2'd0;
    decode_kind = outer_kind;
    if (outer_tag) begin
      decode_tags = 2'd1;
      decode_kind = kind_of(ethertype_lanes01);
      if (is_tag(ethertype_lanes01)) begin
        decode_tags = 2'd2;
        decode_kind = kind_of(ethertype_lanes45);
        if (is_tag(ethertype_lanes45)) begin
          decode_kind = KIND_OTHER;
        end
      end
    end
  end

  // Layer 3 layout, valid from beat 3
  logic [1:0]  l3_kind;
  logic [1:0]  l3_tags;
  logic [3:0]  r_beat;
  logic        r_mod6;
  logic [3:0]  r_end_beat;
  logic [5:1]  tuple_first_word;
  logic [5:1]  tuple_end_word;
  logic [3:0]  decode_r_quad;
  logic        l3_ip;
  logic        l3_ipv6;

  // R starts at byte 2 + 4q, where q is 6 (IPv4) or 11 (IPv6) plus the
  // tag count.
  assign decode_r_quad = ((decode_kind == KIND_IPV6) ? 4'd11 : 4'd6) + {2'd0, decode_tags};
  assign l3_ip         = l3_kind != KIND_OTHER;
  assign l3_ipv6       = l3_kind == KIND_IPV6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_tag  <= 1'b0;
      outer_kind <= KIND_OTHER;
      l3_kind    <= KIND_OTHER;
      l3_tags    <= 2'd0;
    end else if (a_advance) begin
      if (a_index == 8'd1) begin
        outer_tag  <= is_tag(ethertype_lanes45);
        outer_kind <= kind_of(ethertype_lanes45);
      end
      if (a_index == 8'd2) begin
        l3_kind <= decode_kind;
        l3_tags <= decode_tags;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance && a_index == 8'd2) begin
      r_beat           <= {1'b0, decode_r_quad[3:1]};
      r_mod6           <= decode_r_quad[0];
      r_end_beat       <= {1'b0, decode_r_quad[3:1]} + (decode_r_quad[0] ? 4'd2 : 4'd1);
      tuple_first_word <= ((decode_kind == KIND_IPV6) ? 5'd5 : 5'd6) + {3'd0, decode_tags};
      tuple_end_word   <= ((decode_kind == KIND_IPV6) ? 5'd14 : 5'd9) + {3'd0, decode_tags};
    end
  end

  // Header fields in bytes 14..31
  logic [2:0] pcp14;
  logic [3:0] nibble14;
  logic [5:0] high15;
  logic [3:0] nibble18;
  logic [5:0] high19;
  logic [7:0] byte20;
  logic [7:0] byte21;
  logic [3:0] nibble22;
  logic [7:0] byte23;
  logic [7:0] byte24;
  logic [7:0] byte25;
  logic [7:0] byte27;
  logic [7:0] byte28;
  logic [7:0] byte29;
  logic [7:0] byte31;

  always_ff @(posedge clk) begin
    if (a_advance && a_index == 8'd1) begin
      pcp14    <= a_data[55:53];
      nibble14 <= a_data[51:48];
      high15   <= a_data[63:58];
    end
    if (a_advance && a_index == 8'd2) begin
      nibble18 <= a_data[19:16];
      high19   <= a_data[31:26];
      byte20   <= a_data[39:32];
      byte21   <= a_data[47:40];
      nibble22 <= a_data[51:48];
      byte23   <= a_data[63:56];
    end
    if (a_advance && a_index == 8'd3) begin
      byte24   <= a_data[7:0];
      byte25   <= a_data[15:8];
      byte27   <= a_data[31:24];
      byte28   <= a_data[39:32];
      byte29   <= a_data[47:40];
      byte31   <= a_data[63:56];
    end
  end

  // --------------------------------------------------------------------------
  // Stage A controls for stage B
  // --------------------------------------------------------------------------

  logic        header_seen;
  logic        header_done;
  logic        late_beat;
  logic        a_header_point;
  logic        a_r_complete;
  logic [3:0]  a_word_mask;
  logic [11:0] a_r_enable;
  logic [3:0]  r_offset [12];

  // Beat offset of each R byte
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      if (r_mod6) begin
        r_offset[j] = (j < 2) ? 4'd0 : ((j < 10) ? 4'd1 : 4'd2);
      end else begin
        r_offset[j] = (j < 6) ? 4'd0 : 4'd1;
      end
    end
  end

  assign late_beat   = (a_index >= 8'd3) && (a_index < 8'd16);
  assign header_seen = (a_index != 8'd0) && header_done;

  assign a_r_complete = l3_ip && late_beat && (a_index[3:0] == r_end_beat) &&
                        (!a_last || (a_count >= (r_mod6 ? 4'd2 : 4'd6)));

  always_comb begin
    a_header_point = 1'b0;
    if (!header_seen) begin
      if (a_last) begin
        a_header_point = 1'b1;
      end
      if (late_beat && l3_ip && (a_index[3:0] == r_end_beat)) begin
        a_header_point = 1'b1;
      end
      if (late_beat && !l3_ip && (a_index[3:0] == 4'd3)) begin
        a_header_point = 1'b1;
      end
    end
  end

  // Words of the address and port tuple
  always_comb begin
    a_word_mask = 4'd0;
    if (a_index == 8'd2) begin
      a_word_mask[3] = !outer_tag && (outer_kind == KIND_IPV6);
    end
    if (late_beat && l3_ip) begin
      for (int word = 0; word < 4; word++) begin
        a_word_mask[word] = ({a_index[3:0], 2'(word)} >= {tuple_first_word, 1'b1}) &&
                            ({a_index[3:0], 2'(word)} < {tuple_end_word, 1'b1});
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      a_r_enable[j] = late_beat && l3_ip && (a_index[3:0] == r_beat + r_offset[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_done <= 1'b0;
    end else if (a_advance) begin
      header_done <= header_seen || a_header_point;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B extraction, claims and frame end
  // --------------------------------------------------------------------------

  logic        b_valid;
  logic [63:0] b_data;
  logic [3:0]  b_count;
  logic        b_last;
  logic        b_user;
  logic [7:0]  b_index;
  logic        b_first;
  logic        b_claim;
  logic        b_header_point;
  logic        b_r_complete;
  logic [3:0]  b_word_mask;
  logic [11:0] b_r_enable;
  logic        b_advance;
  logic        open_full;
  logic [2:0]  open_count;
  logic [2:0]  open_count_next;

  // A header in its last loop cycle (c3) is replaced at the same edge, so a
  // header point at beat 3 can follow one at the last beat without a wait.
  assign b_advance = b_valid && beat_room && !(b_header_point && hdr_valid && !hdr_last_use) &&
                     !(b_last && open_full);
  assign b_free    = !b_valid || b_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_free) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance) begin
      b_data         <= a_data;
      b_count        <= a_count;
      b_last         <= a_last;
      b_user         <= a_user;
      b_index        <= a_index;
      b_first        <= a_index == 8'd0;
      b_claim        <= (a_index[2:0] == 3'd0) && (a_index < 8'(MAX_FRAME / 8));
      b_header_point <= a_header_point;
      b_r_complete   <= a_r_complete;
      b_word_mask    <= a_word_mask;
      b_r_enable     <= a_r_enable;
    end
  end

  assign beat_valid = b_advance;
  assign beat_data  = b_data;
  assign beat_count = b_count;
  assign beat_last  = b_last;

  // Frame identifiers
  logic [2:0] current_id;
  logic [2:0] next_id;
  logic [2:0] beat_id;

  assign beat_id = b_first ? next_id : current_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_id <= 3'd0;
      next_id    <= 3'd0;
    end else if (b_advance && b_first) begin
      current_id <= next_id;
      next_id    <= next_id + 3'd1;
    end
  end

  // Flow hash
  logic [15:0] hash_acc;
  logic [15:0] beat_hash;
  logic [15:0] hash_final;

  always_comb begin
    beat_hash = 16'd0;
    for (int word = 0; word < 4; word++) begin
      if (b_word_mask[word]) begin
        beat_hash = beat_hash ^ {b_data[16*word +: 8], b_data[16*word+8 +: 8]};
      end
    end
  end

  assign hash_final = hash_acc ^ beat_hash ^ 16'h0011;

  always_ff @(posedge clk) begin
    if (b_advance) begin
      hash_acc <= (b_first ? 16'd0 : hash_acc) ^ beat_hash;
    end
  end

  // Template region R
  logic [11:0][7:0] r_work;
  logic [7:0] r_lane  [12];
  logic [7:0] r_merge [12];

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      r_lane[j]  = r_mod6 ? b_data[8*((6+j)%8) +: 8] : b_data[8*((2+j)%8) +: 8];
      r_merge[j] = b_r_enable[j] ? r_lane[j] : r_work[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 12; j++) begin
      if (b_advance && b_r_enable[j]) begin
        r_work[j] <= r_lane[j];
      end
    end
  end

  // IP header bytes L, L+1, L+6, L+7 and L+9
  logic [3:0] ip_byte0_low;
  logic [5:0] ip_byte1_high;
  logic [7:0] ip_byte6;
  logic [7:0] ip_byte7;
  logic [7:0] ip_byte9;
  logic       ip_ok;

  always_comb begin
    case (l3_tags)
      2'd0: begin
        ip_byte0_low  = nibble14;
        ip_byte1_high = high15;
        ip_byte6      = byte20;
        ip_byte7      = byte21;
        ip_byte9      = byte23;
      end
      2'd1: begin
        ip_byte0_low  = nibble18;
        ip_byte1_high = high19;
        ip_byte6      = byte24;
        ip_byte7      = byte25;
        ip_byte9      = byte27;
      end
      default: begin
        ip_byte0_low  = nibble22;
        ip_byte1_high = byte23[7:2];
        ip_byte6      = byte28;
        ip_byte7      = byte29;
        ip_byte9      = byte31;
      end
    endcase
  end

  // Compressible IP header
  always_comb begin
    if (l3_ipv6) begin
      ip_ok = ip_byte6 == 8'd17;
    end else begin
      ip_ok = (l3_kind == KIND_IPV4) && (ip_byte0_low == 4'd5) && (ip_byte9 == 8'd17) &&
              (ip_byte6[5:0] == 6'd0) && (ip_byte7 == 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Header register
  // --------------------------------------------------------------------------

  logic header_load;
  logic header_clk;
  logic compressible;

  assign header_load  = b_advance && b_header_point;
  assign compressible = b_r_complete && ip_ok;

  wtm_clock_gate header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_id           <= beat_id;
    hdr_compressible <= compressible;
    hdr_ipv6         <= l3_ipv6;
    hdr_tags         <= l3_tags;
    hdr_flow         <= compressible ? (hash_final[8:0] ^ {2'b00, hash_final[15:9]}) : 9'd0;
    for (int j = 0; j < 12; j++) begin
      hdr_template[95-8*j -: 8] <= r_merge[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= (hdr_valid && !hdr_release) || header_load;
    end
  end

  // --------------------------------------------------------------------------
  // Traffic class
  // --------------------------------------------------------------------------

  logic [1:0] class_source;
  logic [5:0] class_dscp;
  logic [2:0] class_pcp;
  logic [3:0] class_mapped;
  logic [CLASS_BITS-1:0] class_q;

  always_ff @(posedge clk) begin
    if (l3_ip) begin
      class_source <= CLASS_FROM_DSCP;
    end else if (l3_tags != 2'd0) begin
      class_source <= CLASS_FROM_PCP;
    end else begin
      class_source <= CLASS_FROM_DEFAULT;
    end
    class_dscp <= l3_ipv6 ? {ip_byte0_low, ip_byte1_high[5:4]} : ip_byte1_high;
    class_pcp  <= pcp14;
  end

  always_comb begin
    case (class_source)
      CLASS_FROM_DSCP: class_mapped = cfg_dscp_map[4*class_dscp +: 4];
      CLASS_FROM_PCP:  class_mapped = cfg_pcp_map[4*class_pcp +: 4];
      default:         class_mapped = cfg_default_class;
    endcase
  end

  always_ff @(posedge clk) begin
    if (class_mapped >= 4'(NUM_CLASSES)) begin
      class_q <= CLASS_BITS'(NUM_CLASSES - 1);
    end else begin
      class_q <= class_mapped;
    end
  end

  // --------------------------------------------------------------------------
  // Frame events
  // --------------------------------------------------------------------------

  logic resync;
  logic frame_end;

  assign frame_end       = b_advance && b_last;
  assign open_count_next = open_count + {2'b00, frame_end} - {2'b00, frame_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      claim_valid <= 1'b0;
      end_valid   <= 1'b0;
      resync      <= 1'b1;
      open_count  <= 3'd0;
      open_full   <= 1'b0;
    end else begin
      start_valid <= b_advance && b_first;
      claim_valid <= b_advance && b_claim;
      end_valid   <= frame_end;
      if (frame_end) begin
        resync <= 1'b0;
      end
      open_count <= open_count_next;
      open_full  <= open_count_next == 3'(OPEN_FRAMES);
    end
  end

  always_ff @(posedge clk) begin
    start_id <= next_id;
    if (frame_end) begin
      end_id     <= beat_id;
      end_class  <= class_q;
      end_length <= {b_index, 3'b000} + {7'd0, b_count};
      end_runt   <= (b_index < 8'd8) && (({b_index, 3'b000} + {7'd0, b_count}) < 11'(MIN_FRAME));
      end_giant  <= b_index >= 8'(MAX_FRAME / 8);
      end_error  <= b_user;
      end_resync <= resync;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_skid_room: assert (!capture_valid || (skid_level < 3'(SKID_DEPTH)));
      a_open_frames: assert (open_count <= 3'(OPEN_FRAMES));
    end
  end

endmodule

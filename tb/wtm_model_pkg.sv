// ============================================================================
// wtm_model_pkg.sv  Transaction-level reference model of winkle_tm
// ============================================================================

package wtm_model_pkg;

  import wtm_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_CTRL           = 12'h004;
  localparam bit [11:0] REG_STATUS         = 12'h008;
  localparam bit [11:0] REG_PROFILE        = 12'h00C;
  localparam bit [11:0] REG_DEFAULT_CLASS  = 12'h010;
  localparam bit [11:0] REG_PCP_MAP        = 12'h014;
  localparam bit [11:0] REG_DSCP_MAP       = 12'h020;
  localparam bit [11:0] REG_CTX_TEMPLATE0  = 12'h040;
  localparam bit [11:0] REG_CTX_TEMPLATE1  = 12'h044;
  localparam bit [11:0] REG_CTX_TEMPLATE2  = 12'h048;
  localparam bit [11:0] REG_CTX_SEQUENCE   = 12'h04C;
  localparam bit [11:0] REG_CTX_COMMAND    = 12'h050;
  localparam bit [11:0] REG_CTX_STATE      = 12'h054;
  localparam bit [11:0] REG_RX_FRAMES      = 12'h060;
  localparam bit [11:0] REG_RX_DROPS       = 12'h064;
  localparam bit [11:0] REG_COMPRESSED     = 12'h068;
  localparam bit [11:0] REG_MODEM_DROPS    = 12'h06C;
  localparam bit [11:0] REG_CLASS_BASE     = 12'h100;

  // Offsets inside a class block of 0x20
  localparam bit [11:0] CLASS_LIMIT        = 12'h00;
  localparam bit [11:0] CLASS_QUANTUM      = 12'h04;
  localparam bit [11:0] CLASS_RATE         = 12'h08;
  localparam bit [11:0] CLASS_BURST        = 12'h0C;
  localparam bit [11:0] CLASS_CONFIG       = 12'h10;
  localparam bit [11:0] CLASS_TX_FRAMES    = 12'h14;
  localparam bit [11:0] CLASS_DROPS        = 12'h18;
  localparam bit [11:0] CLASS_STATE        = 12'h1C;

  localparam bit [31:0] ID_VALUE           = 32'h5754_4D01;
  localparam bit [15:0] COMP_ETYPE_RESET   = 16'h88B5;
  localparam bit [15:0] COST_RESET         = 16'h0100;

  // STATUS bits
  localparam int STATUS_DRAIN_DONE     = 0;
  localparam int STATUS_EPOCH          = 1;
  localparam int STATUS_SUSPEND_REJECT = 2;
  localparam int STATUS_CTX_BUSY       = 3;
  localparam int STATUS_PROFILE_SEEN   = 4;

  // Context commands
  localparam bit [1:0] OP_INSTALL   = 2'd1;
  localparam bit [1:0] OP_READ_BACK = 2'd2;
  localparam bit [1:0] OP_SUSPEND   = 2'd3;

  localparam int SEGMENT_BYTES = 64;
  localparam int FIFO_WORDS    = 16;
  localparam int MAX_CLAIMS    = MAX_FRAME / SEGMENT_BYTES;
  localparam int OPEN_FRAMES   = 4;
  // The specification gives no cycle for a claim's return. The model takes
  // a frame's claims as held for 48 core cycles after its last beat. The
  // longest return seen was 21 cycles, in stress runs of the patched RTL
  // (eco/rtl.patch), and a later return can only make the bench fail.
  localparam int RETURN_CYCLES = 48;

  // Register kinds
  typedef enum int {
    KIND_UNMAPPED,
    KIND_RO,
    KIND_RW,
    KIND_STATUS,
    KIND_COMMAND,
    KIND_COUNTER
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    bit [31:0]      mask;
    bit [31:0]      reset_value;
  } register_info_t;

  function automatic bit [11:0] class_address(int class_index, bit [11:0] offset);
    return REG_CLASS_BASE + 12'(class_index * 32) + offset;
  endfunction

  function automatic register_info_t describe_register(bit [11:0] address);
    register_info_t info;
    bit [11:0] offset;

    info.kind        = KIND_UNMAPPED;
    info.mask        = '0;
    info.reset_value = '0;
    address[1:0]     = 2'b00;

    // Global registers
    case (address)
      REG_ID:            info = '{KIND_RO,      32'h0000_0000, ID_VALUE};
      REG_CTRL:          info = '{KIND_RW,      32'hFFFF_0001, {COMP_ETYPE_RESET, 16'h0000}};
      REG_STATUS:        info = '{KIND_STATUS,  32'h0000_0004, 32'h0000_0001};
      REG_PROFILE:       info = '{KIND_RO,      32'h0000_0000, {12'h000, 4'h0, COST_RESET}};
      REG_DEFAULT_CLASS: info = '{KIND_RW,      32'h0000_000F, 32'h0};
      REG_PCP_MAP:       info = '{KIND_RW,      32'hFFFF_FFFF, 32'h0};
      REG_CTX_TEMPLATE0,
      REG_CTX_TEMPLATE1,
      REG_CTX_TEMPLATE2,
      REG_CTX_SEQUENCE:  info = '{KIND_RW,      32'hFFFF_FFFF, 32'h0};
      REG_CTX_COMMAND:   info = '{KIND_COMMAND, 32'h0003_01FF, 32'h0};
      REG_CTX_STATE:     info = '{KIND_RO,      32'h0000_0000, 32'h0};
      REG_RX_FRAMES,
      REG_RX_DROPS,
      REG_COMPRESSED,
      REG_MODEM_DROPS:   info = '{KIND_COUNTER, 32'h0000_0000, 32'h0};
      default: ;
    endcase
    if (address >= REG_DSCP_MAP && address < REG_DSCP_MAP + 12'h20) begin
      info = '{KIND_RW, 32'hFFFF_FFFF, 32'h0};
    end

    // Class registers
    if (address >= REG_CLASS_BASE && address < REG_CLASS_BASE + 12'(NUM_CLASSES * 32)) begin
      offset = (address - REG_CLASS_BASE) % 32;
      case (offset)
        CLASS_LIMIT:     info = '{KIND_RW,      32'h0000_01FF, 32'd256};
        CLASS_QUANTUM:   info = '{KIND_RW,      32'h0000_0FFF, 32'd1536};
        CLASS_RATE:      info = '{KIND_RW,      32'h0000_FFFF, 32'd0};
        CLASS_BURST:     info = '{KIND_RW,      32'h000F_FFFF, 32'd4096};
        CLASS_CONFIG:    info = '{KIND_RW,      32'h0000_0003, 32'd0};
        CLASS_TX_FRAMES,
        CLASS_DROPS:     info = '{KIND_COUNTER, 32'h0000_0000, 32'd0};
        CLASS_STATE:     info = '{KIND_RO,      32'h0000_0000, 32'd0};
        default: ;
      endcase
    end
    return info;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run does not depend on how the simulator seeds
  // $urandom.
  class wtm_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Frame building
  // ==========================================================================

  typedef byte unsigned byte_queue_t[$];

  typedef enum int {
    FRAME_IPV4_UDP,
    FRAME_IPV4_TCP,
    FRAME_IPV4_FRAGMENT,
    FRAME_IPV4_OPTIONS,
    FRAME_IPV6_UDP,
    FRAME_IPV6_TCP,
    FRAME_OTHER
  } frame_kind_t;

  typedef struct {
    bit [127:0] source;
    bit [127:0] destination;
    bit [15:0]  source_port;
    bit [15:0]  destination_port;
  } tuple_t;

  typedef struct {
    frame_kind_t kind;
    int          tags;
    bit [2:0]    pcp;
    bit [5:0]    dscp;
    int          length;
    tuple_t      tuple;
    int unsigned serial;
  } frame_spec_t;

  function automatic void push16(ref byte_queue_t frame, input bit [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void push32(ref byte_queue_t frame, input bit [31:0] value);
    push16(frame, value[31:16]);
    push16(frame, value[15:0]);
  endfunction

  // Every frame carries its serial in bytes 8 to 11 (the low four bytes of the
  // source MAC address), which no parser field and no compression touches.
  function automatic int unsigned serial_of(byte_queue_t frame);
    if (frame.size() < 12) begin
      return 32'hFFFF_FFFF;
    end
    return {frame[8], frame[9], frame[10], frame[11]};
  endfunction

  function automatic string hex_bytes(byte_queue_t frame, int first, int count);
    string text;
    text = "";
    for (int index = first; index < first + count && index < frame.size(); index++) begin
      text = {text, $sformatf("%02h", frame[index])};
    end
    return text;
  endfunction

  function automatic byte_queue_t make_frame(frame_spec_t spec);
    byte_queue_t frame;
    bit [15:0]   tpid;
    bit [7:0]    traffic_class;
    int          l3;
    int          l4_length;
    bit          ipv6;
    bit          options;
    bit [7:0]    protocol;
    bit [15:0]   fragment;

    // Addresses, serial in the source address
    frame = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'h02, 8'h57};
    push32(frame, spec.serial);

    // VLAN tags, outer tag 802.1ad when stacked
    for (int tag = 0; tag < spec.tags; tag++) begin
      tpid = (tag == 0 && spec.tags > 1) ? 16'h88A8 : 16'h8100;
      push16(frame, tpid);
      push16(frame, {spec.pcp, 1'b0, 12'(100 + tag)});
    end
    l3 = frame.size() + 2;

    ipv6     = spec.kind == FRAME_IPV6_UDP || spec.kind == FRAME_IPV6_TCP;
    options  = spec.kind == FRAME_IPV4_OPTIONS;
    protocol = (spec.kind == FRAME_IPV4_TCP || spec.kind == FRAME_IPV6_TCP) ? 8'd6 : 8'd17;
    traffic_class = {spec.dscp, 2'b00};

    // Network header
    if (spec.kind == FRAME_OTHER) begin
      push16(frame, 16'h0806);
    end else if (ipv6) begin
      push16(frame, 16'h86DD);
      frame.push_back({4'h6, traffic_class[7:4]});
      frame.push_back({traffic_class[3:0], 4'h0});
      push16(frame, spec.serial[15:0]);
      push16(frame, 16'(spec.length - l3 - 40));
      frame.push_back(protocol);
      frame.push_back(8'd64);
      push32(frame, spec.tuple.source[127:96]);
      push32(frame, spec.tuple.source[95:64]);
      push32(frame, spec.tuple.source[63:32]);
      push32(frame, spec.tuple.source[31:0]);
      push32(frame, spec.tuple.destination[127:96]);
      push32(frame, spec.tuple.destination[95:64]);
      push32(frame, spec.tuple.destination[63:32]);
      push32(frame, spec.tuple.destination[31:0]);
    end else begin
      push16(frame, 16'h0800);
      frame.push_back(options ? 8'h46 : 8'h45);
      frame.push_back(traffic_class);
      push16(frame, 16'(spec.length - l3));
      push16(frame, spec.serial[15:0]);
      if (spec.kind == FRAME_IPV4_FRAGMENT) begin
        fragment = spec.serial[0] ? 16'h2000 : 16'h00B9;
      end else begin
        fragment = 16'h4000;
      end
      push16(frame, fragment);
      frame.push_back(8'd64);
      frame.push_back(protocol);
      push16(frame, 16'h0000);
      push32(frame, spec.tuple.source[31:0]);
      push32(frame, spec.tuple.destination[31:0]);
      if (options) begin
        push32(frame, 32'h0101_0101);
      end
    end

    // Transport header
    if (spec.kind != FRAME_OTHER) begin
      l4_length = spec.length - frame.size();
      push16(frame, spec.tuple.source_port);
      push16(frame, spec.tuple.destination_port);
      if (protocol == 8'd17) begin
        push16(frame, 16'(l4_length));
        push16(frame, 16'h0000);
      end else begin
        push32(frame, spec.serial * 32'd2654435761);
      end
    end

    // Payload, then cut to length
    while (frame.size() < spec.length) begin
      frame.push_back(8'(spec.serial * 7 + frame.size() * 13 + (frame.size() >> 5)));
    end
    while (frame.size() > spec.length) begin
      void'(frame.pop_back());
    end
    return frame;
  endfunction

  // ==========================================================================
  // Parsing
  // ==========================================================================

  typedef struct {
    bit        ipv4;
    bit        ipv6;
    int        tags;
    bit [2:0]  pcp;
    bit [5:0]  dscp;
    int        l3_offset;
    bit        compressible;
    int        region;
    bit [8:0]  flow;
    bit [95:0] template;
  } header_t;

  function automatic bit [7:0] byte_at(byte_queue_t frame, int index);
    if (index < 0 || index >= frame.size()) begin
      return 8'h00;
    end
    return frame[index];
  endfunction

  function automatic bit [15:0] word_at(byte_queue_t frame, int index);
    return {byte_at(frame, index), byte_at(frame, index + 1)};
  endfunction

  function automatic header_t parse(byte_queue_t frame);
    header_t   header;
    bit [15:0] ethertype;
    bit [15:0] hash;
    bit [7:0]  first;
    bit [7:0]  second;
    int        offset;
    int        words;

    header.ipv4         = 1'b0;
    header.ipv6         = 1'b0;
    header.tags         = 0;
    header.pcp          = '0;
    header.dscp         = '0;
    header.compressible = 1'b0;
    header.region       = 0;
    header.flow         = '0;
    header.template     = '0;

    // Ethernet and up to two tags
    ethertype = word_at(frame, 12);
    offset    = 14;
    for (int tag = 0; tag < 3; tag++) begin
      if (ethertype != 16'h8100 && ethertype != 16'h88A8) begin
        break;
      end
      if (tag == 0) begin
        first      = byte_at(frame, 14);
        header.pcp = first[7:5];
      end
      header.tags++;
      if (tag == 2) begin
        break;
      end
      ethertype = word_at(frame, offset + 2);
      offset    = offset + 4;
    end
    header.l3_offset = offset;
    if (header.tags == 3) begin
      return header;
    end

    // Network header
    first  = byte_at(frame, offset);
    second = byte_at(frame, offset + 1);
    if (ethertype == 16'h0800) begin
      header.ipv4         = 1'b1;
      header.dscp         = second[7:2];
      header.region       = offset + 12;
      header.compressible = first[3:0] == 4'd5
                            && byte_at(frame, offset + 9) == 8'd17
                            && (word_at(frame, offset + 6) & 16'h3FFF) == 16'h0000;
      words = 6;
    end else if (ethertype == 16'h86DD) begin
      header.ipv6         = 1'b1;
      header.dscp         = {first[3:0], second[7:6]};
      header.region       = offset + 32;
      header.compressible = byte_at(frame, offset + 6) == 8'd17;
      words = 18;
    end else begin
      return header;
    end
    if (header.region + 12 > frame.size()) begin
      header.compressible = 1'b0;
    end
    if (!header.compressible) begin
      return header;
    end

    // Flow hash over addresses and ports, which end where the region ends
    hash = 16'h0011;
    for (int word = 0; word < words; word++) begin
      hash = hash ^ word_at(frame, header.region + 12 - 2 * words + 2 * word);
    end
    header.flow = hash[8:0] ^ {2'b00, hash[15:9]};

    for (int index = 0; index < 12; index++) begin
      header.template[95 - 8 * index -: 8] = byte_at(frame, header.region + index);
    end
    return header;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  typedef enum int {
    VERDICT_ACCEPT,
    VERDICT_RESYNC,
    VERDICT_SHORT,
    VERDICT_LONG,
    VERDICT_USER,
    VERDICT_LIMIT,
    VERDICT_NO_BUFFER,
    VERDICT_EITHER,
    VERDICT_UNKNOWN
  } verdict_t;

  class wtm_packet;
    int unsigned serial;
    int          class_index;
    byte_queue_t data;
    int          segments;
    bit          compressed;
    bit          epoch;
    bit [8:0]    flow;
    bit [31:0]   sequence_number;
    int          region;
    realtime     accepted_at;
    bit          at_risk;
    byte_queue_t alternative;
    bit          took_alternative;

    // Acceptance left free, and the earlier such frames of the flow that
    // decide its sequence number
    bit          either;
    bit          dropped;
    wtm_packet   prior [$];
    bit [31:0]   sure_sequence;
  endclass

  // Claims that a frame can still hold after its last beat
  class wtm_held;
    int          claims;
    int          class_index;
    wtm_packet   packet;
    realtime     returned_by;

    function int total();
      if (packet == null || packet.dropped) begin
        return claims;
      end
      return claims - packet.segments;
    endfunction

    function int class_part();
      if (packet == null || packet.dropped) begin
        return 0;
      end
      return claims - packet.segments;
    endfunction
  endclass

  // How many of the members were accepted, as a later sequence number showed
  class wtm_constraint;
    wtm_packet   members [$];
    int          accepted;
  endclass

  // What the framer received, one record per packet or lone abort word
  typedef enum int {
    SEEN_GOOD,
    SEEN_ABORTED,
    SEEN_CUT,
    SEEN_LONE_ABORT
  } seen_kind_t;

  class wtm_seen;
    seen_kind_t  kind;
    byte_queue_t data;
    realtime     first_at;
    realtime     last_at;
  endclass

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit bench_failed = 1'b0;

  function automatic void bench_fail(string reason);
    if (!bench_failed) begin
      $display("BENCH FAIL %s", reason);
    end
    bench_failed = 1'b1;
    $finish;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class wtm_model;

    // Configuration
    bit        compress_en;
    bit [15:0] comp_etype;
    bit [3:0]  dscp_map [64];
    bit [3:0]  pcp_map [8];
    bit [3:0]  default_class;
    int        class_limit [NUM_CLASSES];
    bit [31:0] registers [bit [11:0]];

    // Contexts
    bit [95:0] context_template [FLOWS];
    bit [31:0] context_sequence [FLOWS];
    bit        context_valid [FLOWS];
    bit        epoch;
    bit        suspend_reject;

    // Buffer and class queues
    wtm_packet queue [NUM_CLASSES][$];
    wtm_packet by_serial [int unsigned];
    int        class_segments [NUM_CLASSES];
    int        used_segments;
    bit        frozen;
    bit        resync_pending;
    wtm_held   held [$];
    realtime   return_window;

    // Buffer use when the frame being sent started
    int        start_used;
    int        start_class [NUM_CLASSES];
    realtime   start_time;

    // Frames whose acceptance is free, with their segments and sequence ties
    bit            allow_either;
    int            either_segments;
    int            class_either_segments [NUM_CLASSES];
    wtm_packet     open_either [FLOWS][$];
    wtm_constraint constraints [$];
    int            either_open;
    int unsigned   either_total;
    int unsigned   either_dropped;

    // Packets at risk that a later packet of their class overtook
    wtm_packet skipped [$];

    // Expected counters
    int unsigned rx_frames;
    int unsigned rx_drops;
    int unsigned compressed;
    int unsigned modem_drops;
    int unsigned class_tx [NUM_CLASSES];
    int unsigned class_drops [NUM_CLASSES];

    // Why the last admission could not be predicted
    string       last_note;

    function new();
      return_window = RETURN_CYCLES * 8.695;
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the core domain
    // ------------------------------------------------------------------------

    function void reset_core();
      register_info_t info;

      compress_en   = 1'b0;
      comp_etype    = COMP_ETYPE_RESET;
      default_class = '0;
      for (int dscp = 0; dscp < 64; dscp++) begin
        dscp_map[dscp] = '0;
      end
      for (int pcp = 0; pcp < 8; pcp++) begin
        pcp_map[pcp] = '0;
      end
      registers.delete();
      for (int address = 0; address < 4096; address += 4) begin
        info = describe_register(12'(address));
        if (info.kind == KIND_RW) begin
          registers[12'(address)] = info.reset_value;
        end
      end
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        class_limit[class_index]    = 256;
        class_segments[class_index] = 0;
        class_tx[class_index]       = 0;
        class_drops[class_index]    = 0;
        start_class[class_index]    = 0;
        class_either_segments[class_index] = 0;
        queue[class_index].delete();
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        context_valid[flow] = 1'b0;
        open_either[flow].delete();
      end
      held.delete();
      constraints.delete();
      either_segments    = 0;
      either_open        = 0;
      either_total       = 0;
      either_dropped     = 0;
      start_used         = 0;
      start_time         = 0.0;
      by_serial.delete();
      skipped.delete();
      epoch              = 1'b0;
      suspend_reject     = 1'b0;
      used_segments      = 0;
      frozen             = 1'b0;
      resync_pending     = 1'b1;
      rx_frames          = 0;
      rx_drops           = 0;
      compressed         = 0;
      modem_drops        = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes that software makes
    // ------------------------------------------------------------------------

    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      register_info_t info;
      bit [31:0]      byte_mask;
      bit [31:0]      value;
      int             class_index;

      info = describe_register(address);
      if (info.kind == KIND_STATUS) begin
        if (data[STATUS_SUSPEND_REJECT]) begin
          suspend_reject = 1'b0;
        end
        return;
      end
      if (info.kind != KIND_RW) begin
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        byte_mask[8 * lane +: 8] = strobe[lane] ? 8'hFF : 8'h00;
      end
      value = registers[address];
      value = (value & ~(byte_mask & info.mask)) | (data & byte_mask & info.mask);
      registers[address] = value;

      // Configuration that the model uses
      if (address == REG_CTRL) begin
        compress_en = value[0];
        comp_etype  = value[31:16];
      end else if (address == REG_DEFAULT_CLASS) begin
        default_class = value[3:0];
      end else if (address == REG_PCP_MAP) begin
        for (int pcp = 0; pcp < 8; pcp++) begin
          pcp_map[pcp] = value[4 * pcp +: 4];
        end
      end else if (address >= REG_DSCP_MAP && address < REG_DSCP_MAP + 12'h20) begin
        for (int entry = 0; entry < 8; entry++) begin
          dscp_map[8 * ((address - REG_DSCP_MAP) / 4) + entry] = value[4 * entry +: 4];
        end
      end else if (address >= REG_CLASS_BASE) begin
        class_index = int'(address - REG_CLASS_BASE) / 32;
        if ((address - REG_CLASS_BASE) % 32 == CLASS_LIMIT) begin
          class_limit[class_index] = int'(value[8:0]);
        end
      end
    endfunction

    function bit [31:0] register_value(bit [11:0] address);
      if (registers.exists(address)) begin
        return registers[address];
      end
      return '0;
    endfunction

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    function int classify(header_t header);
      bit [3:0] mapped;
      if (header.ipv4 || header.ipv6) begin
        mapped = dscp_map[header.dscp];
      end else if (header.tags > 0) begin
        mapped = pcp_map[header.pcp];
      end else begin
        mapped = default_class;
      end
      if (int'(mapped) >= NUM_CLASSES) begin
        return NUM_CLASSES - 1;
      end
      return int'(mapped);
    endfunction

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    function void install(int flow, bit [95:0] template, bit [31:0] sequence_number);
      context_template[flow] = template;
      context_sequence[flow] = sequence_number;
      context_valid[flow]    = 1'b1;
    endfunction

    // Returns 1 when the suspend takes effect, 0 when it is rejected.
    function bit suspend(int flow);
      if (old_epoch_pending() != 0) begin
        suspend_reject = 1'b1;
        return 1'b0;
      end
      context_valid[flow] = 1'b0;
      epoch = ~epoch;
      return 1'b1;
    endfunction

    function int old_epoch_pending();
      int count;
      count = 0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        foreach (queue[class_index][position]) begin
          if (queue[class_index][position].compressed && queue[class_index][position].epoch != epoch) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Compression
    // ------------------------------------------------------------------------

    function byte_queue_t compress(byte_queue_t frame, header_t header, bit [31:0] sequence_number);
      byte_queue_t result;
      bit [15:0]   identifier;

      identifier = {header.ipv6, 6'b000000, header.flow};
      for (int index = 0; index < header.l3_offset - 2; index++) begin
        result.push_back(frame[index]);
      end
      push16(result, comp_etype);
      for (int index = header.l3_offset; index < header.region; index++) begin
        result.push_back(frame[index]);
      end
      push16(result, identifier);
      push32(result, sequence_number);
      for (int index = header.region + 12; index < frame.size(); index++) begin
        result.push_back(frame[index]);
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Admission, at the last beat of a frame
    // ------------------------------------------------------------------------

    // Buffer use is known exactly only while egress is frozen, which the bench
    // arranges by holding the framer with a packet that cannot leave. At other
    // times the model's count is an upper bound, because a packet's segments
    // are released before its last word reaches the framer. The upper bound
    // also holds the claims that the last OPEN_FRAMES frames can still hold.
    function verdict_t judge(int class_index, int claims, int used_total, int used_class, realtime now,
                             output bit unsure);
      int upper_total;
      int upper_class;
      int lower_total;
      int lower_class;
      bit upper_drop_limit;
      bit upper_drop_buffer;
      bit lower_drop_limit;
      bit lower_drop_buffer;

      upper_total = used_total;
      upper_class = used_class;
      foreach (held[index]) begin
        if (now < held[index].returned_by) begin
          upper_total += held[index].total();
          if (held[index].class_index == class_index) begin
            upper_class += held[index].class_part();
          end
        end
      end
      lower_total = frozen ? used_segments - either_segments : 0;
      lower_class = frozen ? class_segments[class_index] - class_either_segments[class_index] : 0;

      upper_drop_limit  = upper_class + claims > class_limit[class_index];
      upper_drop_buffer = upper_total + claims > SEGMENTS;
      lower_drop_limit  = lower_class + claims > class_limit[class_index];
      lower_drop_buffer = lower_total + claims > SEGMENTS;

      unsure = (upper_drop_limit != lower_drop_limit)
               || (!upper_drop_limit && upper_drop_buffer != lower_drop_buffer);
      if (lower_drop_limit) begin
        return VERDICT_LIMIT;
      end
      if (lower_drop_buffer) begin
        return VERDICT_NO_BUFFER;
      end
      return VERDICT_ACCEPT;
    endfunction

    function verdict_t buffer_verdict(int class_index, int claims, realtime now, output bit unsure);
      return judge(class_index, claims, used_segments, class_segments[class_index], now, unsure);
    endfunction

    // Pacing for full-buffer traffic. A frame waits until it fits beside the
    // packets in the buffer and the unused claims of the frame before it,
    // which leaves the claims of older frames to meet it.
    function bit crowded(int class_index, int claims, realtime now);
      int total;
      int in_class;
      total    = used_segments + claims;
      in_class = class_segments[class_index] + claims;
      if (held.size() != 0 && now < held[$].returned_by) begin
        total += held[$].total();
        if (held[$].class_index == class_index) begin
          in_class += held[$].class_part();
        end
      end
      return total > SEGMENTS || in_class > class_limit[class_index];
    endfunction

    // Called when the frame's first beat is offered. Its claims come later,
    // when the buffer holds at most what it held now.
    function void note_start(realtime now);
      start_used = used_segments;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        start_class[class_index] = class_segments[class_index];
      end
      start_time = now;
    endfunction

    function verdict_t admit(byte_queue_t frame, bit user, realtime now, output wtm_packet packet);
      header_t  header;
      int       length;
      int       claims;
      int       class_index;
      verdict_t verdict;
      bit       unsure;
      wtm_held  record;

      packet      = null;
      length      = frame.size();
      claims      = (length + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
      header      = parse(frame);
      class_index = classify(header);
      last_note   = "";

      // Drop causes in their order
      if (resync_pending) begin
        verdict = VERDICT_RESYNC;
        resync_pending = 1'b0;
      end else if (length < MIN_FRAME) begin
        verdict = VERDICT_SHORT;
      end else if (length > MAX_FRAME) begin
        verdict = VERDICT_LONG;
      end else if (user) begin
        verdict = VERDICT_USER;
      end else begin
        verdict = judge(class_index, claims, start_used, start_class[class_index], start_time, unsure);
        if (unsure && verdict == VERDICT_ACCEPT && allow_either) begin
          verdict = VERDICT_EITHER;
        end else if (unsure && verdict == VERDICT_ACCEPT) begin
          last_note = $sformatf("class %0d holds at most %0d of %0d segments and the buffer %0d, frame needs %0d",
                                class_index, class_segments[class_index], class_limit[class_index],
                                used_segments, claims);
          verdict = VERDICT_UNKNOWN;
        end
      end

      // Every frame claims, and holds its claims for a while after its last beat
      record             = new();
      record.claims      = (claims > MAX_CLAIMS) ? MAX_CLAIMS : claims;
      record.class_index = class_index;
      record.packet      = null;
      record.returned_by = now + return_window;
      held.push_back(record);
      if (held.size() > OPEN_FRAMES) begin
        void'(held.pop_front());
      end

      // Counters
      case (verdict)
        VERDICT_RESYNC,
        VERDICT_SHORT,
        VERDICT_LONG,
        VERDICT_USER:      rx_drops++;
        VERDICT_LIMIT,
        VERDICT_NO_BUFFER: class_drops[class_index]++;
        default: ;
      endcase
      if (verdict != VERDICT_ACCEPT && verdict != VERDICT_EITHER) begin
        return verdict;
      end

      // Accepted frame, compressed when its context matches
      packet             = new();
      packet.serial      = serial_of(frame);
      packet.class_index = class_index;
      packet.flow        = header.flow;
      packet.epoch       = epoch;
      packet.accepted_at = now;
      packet.at_risk     = 1'b0;
      packet.region      = header.region;
      packet.took_alternative = 1'b0;
      packet.either      = verdict == VERDICT_EITHER;
      packet.dropped     = 1'b0;
      packet.compressed  = compress_en && header.compressible && context_valid[header.flow]
                           && context_template[header.flow] == header.template;
      if (packet.compressed) begin
        foreach (open_either[header.flow][index]) begin
          packet.prior.push_back(open_either[header.flow][index]);
        end
        packet.sequence_number = context_sequence[header.flow];
        packet.sure_sequence   = context_sequence[header.flow] - 32'(packet.prior.size());
        packet.data            = compress(frame, header, packet.sequence_number);
        context_sequence[header.flow] = context_sequence[header.flow] + 1;
        if (packet.either) begin
          open_either[header.flow].push_back(packet);
        end else begin
          compressed++;
        end
      end else begin
        packet.sequence_number = '0;
        packet.data            = frame;
      end
      packet.segments = (packet.data.size() + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
      record.packet   = packet;

      queue[class_index].push_back(packet);
      by_serial[packet.serial]      = packet;
      class_segments[class_index]  += packet.segments;
      used_segments                += packet.segments;
      if (packet.either) begin
        either_open++;
        either_total++;
        either_segments                      += packet.segments;
        class_either_segments[class_index]   += packet.segments;
      end else begin
        rx_frames++;
      end
      return verdict;
    endfunction

    // ------------------------------------------------------------------------
    // Frames whose acceptance is free
    // ------------------------------------------------------------------------

    function void set_sequence(wtm_packet packet, bit [31:0] sequence_number);
      packet.sequence_number = sequence_number;
      for (int index = 0; index < 4; index++) begin
        packet.data[packet.region + 2 + index] = sequence_number[31 - 8 * index -: 8];
      end
    endfunction

    // The outcome is known. Every later compressed frame of the flow moves
    // its sequence number with it.
    function void resolve(wtm_packet packet, bit accepted);
      wtm_packet later;

      packet.either = 1'b0;
      either_open--;
      either_segments                                -= packet.segments;
      class_either_segments[packet.class_index]      -= packet.segments;
      if (accepted) begin
        rx_frames++;
        if (packet.compressed) begin
          compressed++;
        end
      end else begin
        release_packet(packet);
        packet.dropped = 1'b1;
        class_drops[packet.class_index]++;
        either_dropped++;
        if (packet.compressed) begin
          context_sequence[packet.flow] = context_sequence[packet.flow] - 1;
        end
      end
      if (!packet.compressed) begin
        return;
      end
      foreach (open_either[packet.flow][index]) begin
        if (open_either[packet.flow][index] == packet) begin
          open_either[packet.flow].delete(index);
          break;
        end
      end
      foreach (by_serial[serial]) begin
        later = by_serial[serial];
        foreach (later.prior[index]) begin
          if (later.prior[index] == packet) begin
            later.prior.delete(index);
            if (accepted) begin
              later.sure_sequence = later.sure_sequence + 1;
            end
            set_sequence(later, later.sure_sequence + 32'(later.prior.size()));
            break;
          end
        end
      end
    endfunction

    // Applies what the sequence numbers seen so far tell
    function string settle_constraints();
      bit changed;
      int taken;
      int open;

      changed = 1'b1;
      while (changed) begin
        changed = 1'b0;
        foreach (constraints[position]) begin
          taken = 0;
          open  = 0;
          foreach (constraints[position].members[index]) begin
            if (constraints[position].members[index].either) begin
              open++;
            end else if (!constraints[position].members[index].dropped) begin
              taken++;
            end
          end
          if (taken > constraints[position].accepted || taken + open < constraints[position].accepted) begin
            return $sformatf("sequence numbers need %0d of %0d earlier frames of flow %0d accepted, %0d were",
                             constraints[position].accepted, constraints[position].members.size(),
                             constraints[position].members[0].flow, taken);
          end
          if (open == 0) begin
            constraints.delete(position);
            changed = 1'b1;
            break;
          end
          if (taken == constraints[position].accepted || taken + open == constraints[position].accepted) begin
            foreach (constraints[position].members[index]) begin
              if (constraints[position].members[index].either) begin
                resolve(constraints[position].members[index], taken != constraints[position].accepted);
              end
            end
            changed = 1'b1;
            break;
          end
        end
      end
      return "";
    endfunction

    // True when a compressed packet differs from the one seen in its sequence
    // number alone, which is then returned
    function bit sequence_only(wtm_packet packet, byte_queue_t seen, output bit [31:0] sequence_number);
      byte_queue_t masked;
      sequence_number = '0;
      if (!packet.compressed || seen.size() != packet.data.size()) begin
        return 1'b0;
      end
      masked = packet.data;
      for (int index = 0; index < 4; index++) begin
        sequence_number[31 - 8 * index -: 8] = seen[packet.region + 2 + index];
        masked[packet.region + 2 + index]    = seen[packet.region + 2 + index];
      end
      return data_difference(seen, masked, 1'b0) == "";
    endfunction

    // A frame whose sequence number depends on earlier frames of free
    // outcome tells how many of them were accepted.
    function string infer_prior(wtm_packet packet, byte_queue_t seen);
      bit [31:0]     sequence_number;
      bit [31:0]     accepted;
      wtm_constraint tie;

      if (!sequence_only(packet, seen, sequence_number)) begin
        return "";
      end
      accepted = sequence_number - packet.sure_sequence;
      if (accepted > 32'(packet.prior.size())) begin
        return $sformatf("serial %0d flow %0d carries sequence %0d, expected %0d to %0d", packet.serial, packet.flow,
                         sequence_number, packet.sure_sequence, packet.sure_sequence + 32'(packet.prior.size()));
      end
      tie          = new();
      tie.members  = packet.prior;
      tie.accepted = int'(accepted);
      constraints.push_back(tie);
      packet.prior.delete();
      packet.sure_sequence = sequence_number;
      set_sequence(packet, sequence_number);
      return settle_constraints();
    endfunction

    // Once every packet of sure acceptance has left and the framer is idle,
    // a frame of free outcome still queued was dropped.
    function string settle_either();
      wtm_packet left [$];
      foreach (by_serial[serial]) begin
        if (by_serial[serial].either) begin
          left.push_back(by_serial[serial]);
        end
      end
      foreach (left[index]) begin
        if (left[index].either) begin
          resolve(left[index], 1'b0);
        end
      end
      return settle_constraints();
    endfunction

    function int either_packets();
      return either_open;
    endfunction


    // ------------------------------------------------------------------------
    // Framer side
    // ------------------------------------------------------------------------

    function void release_packet(wtm_packet packet);
      foreach (queue[packet.class_index][position]) begin
        if (queue[packet.class_index][position] == packet) begin
          queue[packet.class_index].delete(position);
          break;
        end
      end
      by_serial.delete(packet.serial);
      class_segments[packet.class_index] -= packet.segments;
      used_segments                      -= packet.segments;
    endfunction

    function string data_difference(byte_queue_t seen, byte_queue_t expected, bit prefix_only);
      int limit;
      if (!prefix_only && seen.size() != expected.size()) begin
        return $sformatf("length %0d, expected %0d", seen.size(), expected.size());
      end
      if (seen.size() > expected.size()) begin
        return $sformatf("%0d bytes before the cut, packet has %0d", seen.size(), expected.size());
      end
      limit = seen.size();
      for (int index = 0; index < limit; index++) begin
        if (seen[index] != expected[index]) begin
          return $sformatf("byte %0d is %02h, expected %02h", index, seen[index], expected[index]);
        end
      end
      return "";
    endfunction

    // A packet that ended with fr_last and no error must be the oldest packet
    // of its class, apart from packets that a reset may have taken and frames
    // whose acceptance was free.
    function string observe(byte_queue_t seen, output wtm_packet packet);
      int unsigned serial;
      int          class_index;
      string       difference;
      bit          settled;
      bit [31:0]   sequence_number;

      packet = null;
      serial = serial_of(seen);
      if (!by_serial.exists(serial)) begin
        return $sformatf("unexpected packet of %0d bytes with serial %0d, starting %s",
                         seen.size(), serial, hex_bytes(seen, 0, 24));
      end
      packet      = by_serial[serial];
      class_index = packet.class_index;
      settled     = 1'b0;
      while (queue[class_index][0] != packet) begin
        if (queue[class_index][0].either) begin
          resolve(queue[class_index][0], 1'b0);
          settled = 1'b1;
        end else if (queue[class_index][0].at_risk) begin
          skipped.push_back(queue[class_index][0]);
          release_packet(queue[class_index][0]);
        end else begin
          return $sformatf("class %0d out of order: serial %0d arrived before serial %0d",
                           class_index, serial, queue[class_index][0].serial);
        end
      end
      if (packet.either) begin
        resolve(packet, 1'b1);
        settled = 1'b1;
      end
      if (settled) begin
        difference = settle_constraints();
        if (difference != "") begin
          return difference;
        end
      end
      if (packet.prior.size() != 0) begin
        difference = infer_prior(packet, seen);
        if (difference != "") begin
          return difference;
        end
      end
      difference = data_difference(seen, packet.data, 1'b0);
      if (difference != "" && packet.alternative.size() != 0
          && data_difference(seen, packet.alternative, 1'b0) == "") begin
        packet.took_alternative = 1'b1;
        difference = "";
      end
      if (difference != "" && sequence_only(packet, seen, sequence_number)) begin
        return $sformatf("serial %0d of flow %0d carries sequence number %08h, %08h expected from the frames of the flow accepted before it",
                         serial, packet.flow, sequence_number, packet.sequence_number);
      end
      if (difference != "") begin
        return $sformatf("serial %0d class %0d %0s: %0s", serial, class_index,
                         packet.compressed ? "compressed" : "plain", difference);
      end
      release_packet(packet);
      class_tx[class_index]++;
      return "";
    endfunction

    // The words of a packet that a reset cut must begin the oldest packet of
    // some class. The packet is then gone from the buffer.
    function string observe_cut(byte_queue_t seen, output wtm_packet packet);
      int unsigned serial;
      string       difference;

      packet = null;
      if (seen.size() < 12) begin
        return "";
      end
      serial = serial_of(seen);
      if (!by_serial.exists(serial)) begin
        return $sformatf("cut packet with unknown serial %0d", serial);
      end
      packet = by_serial[serial];
      difference = data_difference(seen, packet.data, 1'b1);
      if (difference != "") begin
        return $sformatf("cut packet serial %0d: %s", serial, difference);
      end
      release_packet(packet);
      return "";
    endfunction

    // A compressed packet may also carry another sequence number, where the
    // order of its compression and an install is free.
    function void allow_sequence(wtm_packet packet, bit [31:0] sequence_number);
      packet.alternative = packet.data;
      for (int index = 0; index < 4; index++) begin
        packet.alternative[packet.region + 2 + index] = sequence_number[31 - 8 * index -: 8];
      end
    endfunction

    function string describe_class(int class_index);
      string text;
      text = "";
      foreach (queue[class_index][position]) begin
        text = {text, $sformatf(" %0d:%0d", queue[class_index][position].serial,
                                queue[class_index][position].segments)};
      end
      return (text == "") ? " nothing" : text;
    endfunction

    function void set_segments(wtm_packet packet, int segments);
      class_segments[packet.class_index] += segments - packet.segments;
      used_segments                      += segments - packet.segments;
      packet.segments                     = segments;
    endfunction

    function int pending_packets();
      return by_serial.num() - either_packets();
    endfunction

    function int class_pending(int class_index);
      return queue[class_index].size();
    endfunction

    function wtm_packet oldest_pending();
      wtm_packet oldest;
      oldest = null;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (queue[class_index].size() != 0) begin
          if (oldest == null || queue[class_index][0].accepted_at < oldest.accepted_at) begin
            oldest = queue[class_index][0];
          end
        end
      end
      return oldest;
    endfunction

    // True when some class holds a packet accepted at least delay ago.
    function bit queued_since(realtime now, realtime delay);
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (queue[class_index].size() != 0 && queue[class_index][0].accepted_at + delay <= now) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void mark_all_at_risk();
      skipped.delete();
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        foreach (queue[class_index][position]) begin
          queue[class_index][position].at_risk = 1'b1;
        end
      end
    endfunction

    function void clear_risk();
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        foreach (queue[class_index][position]) begin
          queue[class_index][position].at_risk = 1'b0;
        end
      end
    endfunction

    // Counts the packets that a modem reset took, given the class whose drop
    // counter the block raised (-1 for none). They are the packet cut at the
    // framer and the packets read out after it. Only the last of them can be
    // the one still being read out, which is dropped, and the others were
    // read in full into the egress FIFO and count as sent.
    function string settle_modem_reset(wtm_packet cut, int drop_class);
      wtm_packet lost [$];
      wtm_packet dropped;
      int        read_words;

      if (cut != null) begin
        lost.push_back(cut);
      end
      foreach (skipped[index]) begin
        lost.push_back(skipped[index]);
      end

      // Dropped packet
      dropped = null;
      if (drop_class >= 0) begin
        if (skipped.size() == 0) begin
          dropped = cut;
        end
        foreach (skipped[index]) begin
          if (skipped[index].class_index == drop_class) begin
            dropped = skipped[index];
          end
        end
        if (dropped == null || dropped.class_index != drop_class) begin
          return $sformatf("modem drop counted in class %0d, which lost no packet read out last (%0d lost)",
                           drop_class, lost.size());
        end
      end

      // Packets read in full must have fitted the egress FIFO together
      read_words = 0;
      foreach (skipped[index]) begin
        if (skipped[index] != dropped) begin
          read_words += (skipped[index].data.size() + 7) / 8;
        end
      end
      if (read_words > FIFO_WORDS) begin
        return $sformatf("%0d packets lost after the cut one hold %0d words, more than the egress FIFO",
                         skipped.size(), read_words);
      end

      foreach (lost[index]) begin
        if (lost[index] == dropped) begin
          modem_drops++;
          class_drops[lost[index].class_index]++;
        end else begin
          class_tx[lost[index].class_index]++;
        end
      end
      skipped.delete();
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Expected register contents at a quiet moment
    // ------------------------------------------------------------------------

    function bit [31:0] expected_counter(bit [11:0] address);
      int class_index;
      case (address)
        REG_RX_FRAMES:   return rx_frames;
        REG_RX_DROPS:    return rx_drops;
        REG_COMPRESSED:  return compressed;
        REG_MODEM_DROPS: return modem_drops;
        default: ;
      endcase
      class_index = int'(address - REG_CLASS_BASE) / 32;
      case ((address - REG_CLASS_BASE) % 32)
        CLASS_TX_FRAMES: return class_tx[class_index];
        CLASS_DROPS:     return class_drops[class_index];
        CLASS_STATE:     return {7'b0, 9'(queue[class_index].size()), 7'b0, 9'(class_segments[class_index])};
        default: ;
      endcase
      return '0;
    endfunction

  endclass

endpackage

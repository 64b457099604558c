// ============================================================================
// winkle_tm_tb.sv  Self-checking top-level testbench of winkle_tm
// ============================================================================

`timescale 1ns/1ps

module winkle_tm_tb;

  import wtm_pkg::*;
  import wtm_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period  = 8.695;
  real  modem_period = 10.0;
  real  apb_period   = 20.0;

  logic clk_core     = 1'b0;
  logic clk_modem    = 1'b0;
  logic pclk         = 1'b0;
  logic rst_core_n   = 1'b1;
  logic rst_modem_n  = 1'b1;
  logic rst_apb_n    = 1'b1;

  // Odd phase offsets keep the three edges apart
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(modem_period / 2.0);
      clk_modem = ~clk_modem;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(apb_period / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [63:0]            sw_tdata;
  logic [7:0]             sw_tkeep;
  logic                   sw_tlast;
  logic                   sw_tuser;
  logic                   sw_tvalid;
  logic                   sw_tready;
  logic [31:0]            fr_data;
  logic [3:0]             fr_keep;
  logic                   fr_last;
  logic                   fr_error;
  logic                   fr_valid;
  logic                   fr_ready;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [3:0]             apb_pstrb;
  logic [2:0]             apb_pprot;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   prof_valid;
  logic [3:0]             prof_id;
  logic [15:0]            prof_cost;
  logic                   scan_en   = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  winkle_tm dut (
    .clk_core    (clk_core),
    .clk_modem   (clk_modem),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_modem_n (rst_modem_n),
    .rst_apb_n   (rst_apb_n),
    .sw_tdata    (sw_tdata),
    .sw_tkeep    (sw_tkeep),
    .sw_tlast    (sw_tlast),
    .sw_tuser    (sw_tuser),
    .sw_tvalid   (sw_tvalid),
    .sw_tready   (sw_tready),
    .fr_data     (fr_data),
    .fr_keep     (fr_keep),
    .fr_last     (fr_last),
    .fr_error    (fr_error),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .prof_valid  (prof_valid),
    .prof_id     (prof_id),
    .prof_cost   (prof_cost),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Agents
  // ==========================================================================

  wtm_axis_source source (
    .clk    (clk_core),
    .tdata  (sw_tdata),
    .tkeep  (sw_tkeep),
    .tlast  (sw_tlast),
    .tuser  (sw_tuser),
    .tvalid (sw_tvalid),
    .tready (sw_tready)
  );

  wtm_framer_sink sink (
    .clk   (clk_modem),
    .rst_n (rst_modem_n),
    .data  (fr_data),
    .keep  (fr_keep),
    .last  (fr_last),
    .error (fr_error),
    .valid (fr_valid),
    .ready (fr_ready)
  );

  wtm_apb_master apb (
    .clk     (pclk),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  wtm_profile_source profile (
    .clk   (clk_modem),
    .valid (prof_valid),
    .id    (prof_id),
    .cost  (prof_cost)
  );

  // ==========================================================================
  // Model and scoreboard
  // ==========================================================================

  typedef struct {
    int unsigned serial;
    int          class_index;
    int          length;
    realtime     first_at;
    realtime     last_at;
  } delivery_t;

  typedef struct {
    tuple_t    tuple;
    bit        ipv6;
    int        flow;
    bit [95:0] template;
  } flow_entry_t;

  // A packet counts as queued for the egress figure this long after its last
  // beat. It covers the decision, the segment writes, the enqueue, the buffer
  // read and the four-stage pointer synchronizer into the modem domain.
  localparam realtime ELIGIBLE_DELAY = 500.0;

  // Back-to-back 64-byte frames in the ingress measurement
  localparam int BURST = 96;

  // Classes with their own roles in directed runs
  localparam int RACE_CLASS    = 2;
  localparam int SHAPED_CLASS  = 3;
  localparam int LIMITED_CLASS = 1;

  wtm_model    model;
  wtm_random   random;
  string       test_name      = "";
  int          seed           = 1;
  int unsigned next_serial    = 1;
  bit          throttle       = 1'b1;
  bit          checks_armed   = 1'b0;

  // Reset windows the scoreboard allows for
  bit          core_flush     = 1'b0;
  bit          cut_allowed    = 1'b0;
  int          aborts_due     = 0;
  int          cut_packets    = 0;
  wtm_packet   cut_packet     = null;
  int          aborted_packets = 0;
  int          cut_head_class  = -1;
  int          cut_length      = 0;
  delivery_t   delivered [$];
  int          delivered_total = 0;

  function automatic void fail(string reason);
    bench_fail($sformatf("%s: %s (at %0.1f ns)", test_name, reason, $realtime));
  endfunction

  // A cut too short to carry its serial is taken as the oldest packet of
  // cut_head_class, where a run knows that no earlier packet of the class
  // can be in flight.
  function automatic string observe_head_cut(byte_queue_t seen, output wtm_packet packet);
    string difference;
    packet = null;
    if (model.queue[cut_head_class].size() == 0) begin
      return $sformatf("a modem reset cut a packet of %0d bytes with class %0d empty", seen.size(), cut_head_class);
    end
    packet     = model.queue[cut_head_class][0];
    difference = model.data_difference(seen, packet.data, 1'b1);
    if (difference != "") begin
      return $sformatf("cut packet of %0d bytes, oldest of class %0d is serial %0d: %s", seen.size(),
                       cut_head_class, packet.serial, difference);
    end
    model.release_packet(packet);
    return "";
  endfunction

  function automatic void handle_seen(wtm_seen record);
    wtm_packet packet;
    string     reason;
    delivery_t delivery;

    case (record.kind)
      SEEN_GOOD: begin
        if (aborts_due > 0) begin
          fail($sformatf("packet serial %0d reached the framer before the abort word due after modem reset",
                         serial_of(record.data)));
        end
        reason = model.observe(record.data, packet);
        if (reason != "") begin
          fail(reason);
        end
        delivery.serial      = packet.serial;
        delivery.class_index = packet.class_index;
        delivery.length      = record.data.size();
        delivery.first_at    = record.first_at;
        delivery.last_at     = record.last_at;
        delivered.push_back(delivery);
        delivered_total++;
      end
      SEEN_CUT: begin
        if (!cut_allowed) begin
          fail("a packet was cut without a modem reset");
        end
        if (record.data.size() < 12 && cut_head_class < 0) begin
          fail("a modem reset cut a packet before its serial was sent");
        end
        cut_length = record.data.size();
        if (record.data.size() < 12) begin
          reason = observe_head_cut(record.data, packet);
        end else begin
          reason = model.observe_cut(record.data, packet);
        end
        if (reason != "") begin
          fail(reason);
        end
        cut_packet = packet;
        cut_packets++;
      end
      SEEN_ABORTED: begin
        if (!core_flush) begin
          fail($sformatf("packet ended by an abort word without a core reset, after %0d bytes", record.data.size()));
        end
        reason = model.observe_cut(record.data, packet);
        if (reason != "") begin
          fail(reason);
        end
        aborted_packets++;
      end
      SEEN_LONE_ABORT: begin
        if (aborts_due == 0) begin
          fail("abort word with no packet in flight and no modem reset before it");
        end
        aborts_due--;
      end
      default: ;
    endcase
  endfunction

  // Records are taken on the falling edge, after the sink's rising-edge work
  initial begin
    forever begin
      @(negedge clk_modem);
      while (sink.seen.size() != 0) begin
        handle_seen(sink.seen.pop_front());
      end
      if (model != null) begin
        sink.queued = model.queued_since($realtime, ELIGIBLE_DELAY);
      end
    end
  end

  // ==========================================================================
  // Port rules during reset
  // ==========================================================================

  // A reset swept against a transfer is driven by a process of its own,
  // which waits for its reference edge, then sweep_reset_at ns, and raises
  // sweep_reset_done once it has released the reset.
  real  sweep_reset_at   = 0.0;
  bit   sweep_reset_done = 1'b0;

  // Swept resets are held for the specification's minimum width
  localparam realtime SWEEP_RESET_WIDTH = 80.0;

  // Each swept reset falls 1 ps after its point, so that a point on a clock
  // edge finds the edge's own updates done in the design and the monitors.
  function automatic realtime sweep_delay(realtime delay);
    return delay + 0.001;
  endfunction

  always @(posedge clk_core) begin
    if (checks_armed && !rst_core_n && sw_tready) begin
      fail("sw_tready is high during core reset");
    end
  end

  logic [31:0] last_prdata = '0;

  always @(posedge pclk) begin
    if (checks_armed && !rst_apb_n && (apb_pready || apb_pslverr || apb_prdata != 32'h0)) begin
      fail("APB outputs are not 0 during APB reset");
    end
    if (checks_armed && rst_apb_n && apb_prdata != last_prdata
        && !(apb_psel && apb_penable && apb_pready && !apb_pwrite)) begin
      fail("apb_prdata changed outside the end of a read");
    end
    last_prdata <= apb_prdata;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Every access runs in one server process. Verilator inlines a task into
  // each process that calls it, so the bench calls the drivers only from
  // here and from the frame server below, to keep its build short.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        start_now;
  } apb_request_t;

  typedef struct {
    bit [31:0] read_data;
    bit        error;
    bit        abandoned;
    int        wait_cycles;
  } apb_answer_t;

  apb_request_t apb_requests[$];
  apb_answer_t  apb_answers[int];
  int           apb_issued = 0;
  int           apb_served = 0;
  event         apb_requested;
  event         apb_answered;

  initial begin
    apb_request_t request;
    apb_answer_t  answer;
    forever begin
      while (apb_requests.size() == 0) begin
        @(apb_requested);
      end
      request = apb_requests.pop_front();
      apb.access(request.write, request.address, request.data, request.strobe, request.start_now,
                 answer.read_data, answer.error, answer.abandoned, answer.wait_cycles);
      apb_served++;
      apb_answers[apb_served] = answer;
      -> apb_answered;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, input bit start_now,
                            output bit [31:0] read_data, output bit error, output bit abandoned,
                            output int wait_cycles);
    int ticket;
    apb_requests.push_back('{write, address, data, strobe, start_now});
    apb_issued++;
    ticket = apb_issued;
    -> apb_requested;
    while (apb_served < ticket) begin
      @(apb_answered);
    end
    read_data   = apb_answers[ticket].read_data;
    error       = apb_answers[ticket].error;
    abandoned   = apb_answers[ticket].abandoned;
    wait_cycles = apb_answers[ticket].wait_cycles;
    apb_answers.delete(ticket);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [31:0] read_data;
    bit        error;
    bit        abandoned;
    int        wait_cycles;
    apb_access(1'b1, address, data, strobe, 1'b0, read_data, error, abandoned, wait_cycles);
    if (error || abandoned) begin
      fail($sformatf("APB write to %03h ended with pslverr", address));
    end
    model.write_register(address, data, strobe);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit abandoned;
    int wait_cycles;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data, error, abandoned, wait_cycles);
    if (error || abandoned) begin
      fail($sformatf("APB read of %03h ended with pslverr", address));
    end
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected,
                                 input bit [31:0] mask, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, expected, mask));
    end
  endtask

  task automatic check_counters(input string when);
    bit [11:0] address;
    expect_register(REG_RX_FRAMES,   model.rx_frames,   32'hFFFF_FFFF, {when, ", RX_FRAMES"});
    expect_register(REG_RX_DROPS,    model.rx_drops,    32'hFFFF_FFFF, {when, ", RX_DROPS"});
    expect_register(REG_COMPRESSED,  model.compressed,  32'hFFFF_FFFF, {when, ", COMPRESSED"});
    expect_register(REG_MODEM_DROPS, model.modem_drops, 32'hFFFF_FFFF, {when, ", MODEM_DROPS"});
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      address = class_address(class_index, CLASS_TX_FRAMES);
      expect_register(address, model.expected_counter(address), 32'hFFFF_FFFF,
                      $sformatf("%s, CLASS_TX_FRAMES of class %0d", when, class_index));
      address = class_address(class_index, CLASS_DROPS);
      expect_register(address, model.expected_counter(address), 32'hFFFF_FFFF,
                      $sformatf("%s, CLASS_DROPS of class %0d", when, class_index));
      address = class_address(class_index, CLASS_STATE);
      expect_register(address, model.expected_counter(address), 32'h01FF_01FF,
                      $sformatf("%s, CLASS_STATE of class %0d holding %s", when, class_index,
                                model.describe_class(class_index)));
    end
  endtask

  task automatic set_class(input int class_index, input int limit, input int quantum, input int rate,
                           input int burst, input bit strict, input bit shaped);
    reg_write(class_address(class_index, CLASS_LIMIT),   32'(limit));
    reg_write(class_address(class_index, CLASS_QUANTUM), 32'(quantum));
    reg_write(class_address(class_index, CLASS_RATE),    32'(rate));
    reg_write(class_address(class_index, CLASS_BURST),   32'(burst));
    reg_write(class_address(class_index, CLASS_CONFIG),  {30'b0, shaped, strict});
  endtask

  // Standard maps: DSCP d to class (d / 4) mod NUM_CLASSES, PCP p to class p
  function automatic int dscp_for(int class_index);
    return 4 * class_index + 1;
  endfunction

  task automatic program_maps();
    bit [31:0] value;
    for (int register_index = 0; register_index < 8; register_index++) begin
      for (int entry = 0; entry < 8; entry++) begin
        value[4 * entry +: 4] = 4'(((8 * register_index + entry) / 4) % NUM_CLASSES);
      end
      reg_write(REG_DSCP_MAP + 12'(4 * register_index), value);
    end
    for (int pcp = 0; pcp < 8; pcp++) begin
      value[4 * pcp +: 4] = 4'(pcp % NUM_CLASSES);
    end
    reg_write(REG_PCP_MAP, value);
    reg_write(REG_DEFAULT_CLASS, 32'h0);
  endtask

  task automatic enable_compression(input bit enable);
    reg_write(REG_CTRL, {COMP_ETYPE_RESET, 15'b0, enable});
  endtask

  // ==========================================================================
  // Contexts
  // ==========================================================================

  task automatic wait_context_idle();
    bit [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CTX_BUSY]) begin
        return;
      end
    end
    fail("STATUS.CTX_BUSY stayed set for 100 reads");
  endtask

  task automatic context_command(input bit [1:0] op, input int flow);
    wait_context_idle();
    reg_write(REG_CTX_COMMAND, {14'b0, op, 7'b0, 9'(flow)});
    wait_context_idle();
  endtask

  task automatic install(input int flow, input bit [95:0] template, input bit [31:0] sequence_number);
    reg_write(REG_CTX_TEMPLATE0, template[31:0]);
    reg_write(REG_CTX_TEMPLATE1, template[63:32]);
    reg_write(REG_CTX_TEMPLATE2, template[95:64]);
    reg_write(REG_CTX_SEQUENCE,  sequence_number);
    context_command(OP_INSTALL, flow);
    model.install(flow, template, sequence_number);
  endtask

  task automatic suspend(input int flow, output bit taken);
    context_command(OP_SUSPEND, flow);
    taken = model.suspend(flow);
  endtask

  task automatic check_context(input int flow, input string what);
    bit [31:0] word;
    context_command(OP_READ_BACK, flow);
    reg_read(REG_CTX_STATE, word);
    if (word[0] != model.context_valid[flow]) begin
      fail($sformatf("%s: flow %0d reads valid %0b, expected %0b", what, flow, word[0], model.context_valid[flow]));
    end
    if (model.context_valid[flow]) begin
      expect_register(REG_CTX_TEMPLATE0, model.context_template[flow][31:0],  32'hFFFF_FFFF, what);
      expect_register(REG_CTX_TEMPLATE1, model.context_template[flow][63:32], 32'hFFFF_FFFF, what);
      expect_register(REG_CTX_TEMPLATE2, model.context_template[flow][95:64], 32'hFFFF_FFFF, what);
      expect_register(REG_CTX_SEQUENCE,  model.context_sequence[flow],        32'hFFFF_FFFF, what);
    end
    model.registers[REG_CTX_TEMPLATE0] = model.context_template[flow][31:0];
    model.registers[REG_CTX_TEMPLATE1] = model.context_template[flow][63:32];
    model.registers[REG_CTX_TEMPLATE2] = model.context_template[flow][95:64];
    model.registers[REG_CTX_SEQUENCE]  = model.context_sequence[flow];
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic tuple_t make_tuple(int index, bit ipv6);
    tuple_t tuple;
    if (ipv6) begin
      tuple.source      = {32'h2001_0DB8, 32'h0000_00A1, 32'h0000_0000, 32'(index * 977 + 5)};
      tuple.destination = {32'h2001_0DB8, 32'h0000_00B2, 32'(index), 32'h0000_0001};
    end else begin
      tuple.source      = {96'h0, 8'd10, 8'd20, 8'(index >> 8), 8'(index)};
      tuple.destination = {96'h0, 8'd10, 8'd30, 8'(index * 7 >> 8), 8'(index * 7 + 1)};
    end
    tuple.source_port      = 16'(4000 + 3 * index);
    tuple.destination_port = 16'(5000 + 11 * index);
    return tuple;
  endfunction

  function automatic flow_entry_t make_flow(tuple_t tuple, bit ipv6);
    flow_entry_t entry;
    frame_spec_t spec;
    header_t     header;
    spec.kind   = ipv6 ? FRAME_IPV6_UDP : FRAME_IPV4_UDP;
    spec.tags   = 0;
    spec.pcp    = '0;
    spec.dscp   = '0;
    spec.length = 200;
    spec.tuple  = tuple;
    spec.serial = 0;
    header      = parse(make_frame(spec));
    entry.tuple    = tuple;
    entry.ipv6     = ipv6;
    entry.flow     = int'(header.flow);
    entry.template = header.template;
    return entry;
  endfunction

  // Flows with distinct indices, IPv4 and IPv6 alternating
  function automatic void pick_flows(int count, int first_index, ref flow_entry_t flows[$]);
    flow_entry_t entry;
    bit          taken [int];
    int          index;
    index = first_index;
    flows.delete();
    while (flows.size() < count) begin
      entry = make_flow(make_tuple(index, flows.size() % 2 == 1), flows.size() % 2 == 1);
      if (!taken.exists(entry.flow)) begin
        taken[entry.flow] = 1'b1;
        flows.push_back(entry);
      end
      index++;
    end
  endfunction

  function automatic frame_spec_t frame_spec(frame_kind_t kind, int tags, int class_index, int length,
                                              tuple_t tuple);
    frame_spec_t spec;
    spec.kind   = kind;
    spec.tags   = tags;
    spec.pcp    = 3'(class_index);
    spec.dscp   = 6'(dscp_for(class_index));
    spec.length = length;
    spec.tuple  = tuple;
    spec.serial = next_serial;
    next_serial++;
    return spec;
  endfunction

  function automatic frame_spec_t flow_spec(flow_entry_t entry, int tags, int class_index, int length);
    return frame_spec(entry.ipv6 ? FRAME_IPV6_UDP : FRAME_IPV4_UDP, tags, class_index, length, entry.tuple);
  endfunction

  function automatic frame_spec_t plain_spec(int class_index, int length);
    return frame_spec(FRAME_IPV4_TCP, 0, class_index, length, make_tuple(900, 1'b0));
  endfunction

  // Random traffic: compressible flows, other IP, non-IP, tags and lengths
  function automatic frame_spec_t random_spec(wtm_random generator, ref flow_entry_t flows[$],
                                               input int short_percent);
    frame_kind_t kind;
    int          pick;
    int          tags;
    int          length;
    int          class_index;
    tuple_t      tuple;

    pick        = generator.range(0, 99);
    tags        = generator.chance(60) ? 0 : (generator.chance(80) ? 1 : 2);
    class_index = generator.range(0, NUM_CLASSES - 1);
    length      = generator.chance(short_percent) ? 64 : generator.range(64, 1536);
    tuple       = make_tuple(generator.range(1000, 1200), 1'b0);
    if (pick < 50 && flows.size() != 0) begin
      return flow_spec(flows[generator.range(0, flows.size() - 1)], tags, class_index, length);
    end
    if (pick < 58) begin
      kind = FRAME_IPV4_UDP;
    end else if (pick < 64) begin
      kind  = FRAME_IPV6_UDP;
      tuple = make_tuple(generator.range(1000, 1200), 1'b1);
    end else if (pick < 72) begin
      kind = FRAME_IPV4_TCP;
    end else if (pick < 76) begin
      kind = FRAME_IPV6_TCP;
    end else if (pick < 80) begin
      kind = FRAME_IPV4_FRAGMENT;
    end else if (pick < 84) begin
      kind = FRAME_IPV4_OPTIONS;
    end else begin
      kind = FRAME_OTHER;
      if (generator.chance(10)) begin
        tags = 3;
      end
    end
    return frame_spec(kind, tags, class_index, length, tuple);
  endfunction

  // Waits while the model cannot tell whether the frame would find room
  task automatic wait_for_room(input byte_queue_t frame, input bit user);
    bit       unsure;
    header_t  header;
    int       claims;
    realtime  start;

    if (!throttle || user || model.resync_pending || frame.size() < MIN_FRAME || frame.size() > MAX_FRAME) begin
      return;
    end
    header = parse(frame);
    claims = (frame.size() + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
    start  = $realtime;
    forever begin
      if (model.allow_either) begin
        unsure = model.crowded(model.classify(header), claims, $realtime);
      end else begin
        void'(model.buffer_verdict(model.classify(header), claims, $realtime, unsure));
      end
      if (!unsure) begin
        return;
      end
      @(posedge clk_core);
      if ($realtime - start > 200000.0) begin
        fail($sformatf("no room for a frame of %0d segments in 200 us, %0d packets pending",
                       claims, model.pending_packets()));
      end
    end
  endtask

  // Frame server, for the same reason as the APB server
  byte_queue_t frame_requests[$];
  bit          frame_users[$];
  verdict_t    frame_verdicts[int];
  int          frame_issued = 0;
  int          frame_served = 0;
  event        frame_requested;
  event        frame_answered;

  initial begin
    byte_queue_t frame;
    bit          user;
    verdict_t    verdict;
    wtm_packet   packet;
    forever begin
      while (frame_requests.size() == 0) begin
        @(frame_requested);
      end
      frame = frame_requests.pop_front();
      user  = frame_users.pop_front();
      wait_for_room(frame, user);
      model.note_start($realtime);
      source.send(frame, user);
      verdict = model.admit(frame, user, $realtime, packet);
      if (verdict == VERDICT_UNKNOWN) begin
        fail($sformatf("bench cannot predict the admission of serial %0d: %s", serial_of(frame), model.last_note));
      end
      frame_served++;
      frame_verdicts[frame_served] = verdict;
      -> frame_answered;
    end
  end

  task automatic send_bytes(input byte_queue_t frame, input bit user, output verdict_t verdict);
    int ticket;
    frame_requests.push_back(frame);
    frame_users.push_back(user);
    frame_issued++;
    ticket = frame_issued;
    -> frame_requested;
    while (frame_served < ticket) begin
      @(frame_answered);
    end
    verdict = frame_verdicts[ticket];
    frame_verdicts.delete(ticket);
  endtask

  task automatic send(input frame_spec_t spec, input bit user, output verdict_t verdict);
    send_bytes(make_frame(spec), user, verdict);
  endtask

  task automatic send_expect(input frame_spec_t spec, input bit user, input verdict_t expected, input string what);
    verdict_t verdict;
    send(spec, user, verdict);
    if (verdict != expected) begin
      fail($sformatf("bench: %s, serial %0d gives verdict %s in the model, %s intended",
                     what, spec.serial, verdict.name(), expected.name()));
    end
  endtask

  // Frames queued at once go out back to back, without a gap between them
  task automatic queue_burst(input frame_spec_t specs [$]);
    foreach (specs[index]) begin
      frame_requests.push_back(make_frame(specs[index]));
      frame_users.push_back(1'b0);
      frame_issued++;
    end
    -> frame_requested;
  endtask

  task automatic send_burst(input frame_spec_t specs [$], output verdict_t verdicts [$]);
    int first_ticket;
    first_ticket = frame_issued + 1;
    queue_burst(specs);
    while (frame_served < frame_issued) begin
      @(frame_answered);
    end
    verdicts.delete();
    for (int ticket = first_ticket; ticket <= frame_issued; ticket++) begin
      verdicts.push_back(frame_verdicts[ticket]);
      frame_verdicts.delete(ticket);
    end
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_drained(input realtime limit);
    realtime   start;
    wtm_packet oldest;
    int        quiet;
    string     reason;
    start = $realtime;
    while (model.pending_packets() != 0) begin
      @(negedge clk_modem);
      if ($realtime - start > limit) begin
        oldest = model.oldest_pending();
        fail($sformatf("%0d packets not delivered in %0.1f us, oldest serial %0d of class %0d",
                       model.pending_packets(), limit / 1000.0, oldest.serial, oldest.class_index));
      end
    end

    // Frames of free outcome that are still queued after 3 us of an idle
    // framer were dropped. No run that allows them shapes a class.
    if (model.either_packets() != 0) begin
      quiet = 0;
      while (quiet < 300) begin
        @(negedge clk_modem);
        quiet = (fr_valid || sink.in_packet) ? 0 : quiet + 1;
      end
      reason = model.settle_either();
      if (reason != "") begin
        fail(reason);
      end
    end
    repeat (16) @(posedge clk_modem);
    if (sink.in_packet) begin
      fail("the framer holds a partly sent packet after every packet was delivered");
    end
  endtask

  // Egress is frozen by a long packet that the framer does not take, so that
  // every later packet stays in the buffer and buffer use is known exactly.
  // The segments of the plug that were read out before the framer stalled
  // are returned early, so its occupancy is read once the read-out has
  // stopped, and must then stay put with the first segment still held.
  task automatic freeze(input int plug_class);
    wtm_packet plug;
    bit [31:0] state;
    bit [31:0] again;

    wait_drained(200000.0);
    sink.hold = 1'b1;
    send_expect(plain_spec(plug_class, 1536), 1'b0, VERDICT_ACCEPT, "plug");
    plug = model.by_serial[next_serial - 1];
    idle_core(200);
    reg_read(class_address(plug_class, CLASS_STATE), state);
    idle_core(50);
    reg_read(class_address(plug_class, CLASS_STATE), again);
    if (state != again || state[24:16] != 9'd1 || state[8:0] == 9'd0 || state[8:0] > 9'd24) begin
      fail($sformatf("CLASS_STATE of a class holding one stalled 1536-byte packet reads %08h, then %08h",
                     state, again));
    end
    model.set_segments(plug, int'(state[8:0]));
    model.frozen = 1'b1;
  endtask

  // Fills a frozen buffer until exactly leave_free segments are free, with
  // 1024-byte frames in classes 0 and 2, then 64-byte frames in small_class
  task automatic fill_buffer(input int leave_free, input int small_class);
    int count;
    count = 0;
    while (SEGMENTS - model.used_segments - 16 >= leave_free) begin
      send_expect(plain_spec(2 * (count % 2), 1024), 1'b0, VERDICT_ACCEPT, "fill");
      idle_core(24);
      count++;
    end
    while (SEGMENTS - model.used_segments > leave_free) begin
      send_expect(plain_spec(small_class, 64), 1'b0, VERDICT_ACCEPT, "fill");
      idle_core(24);
    end
  endtask

  task automatic thaw();
    model.frozen = 1'b0;
    sink.hold    = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    rst_core_n  = 1'b0;
    rst_modem_n = 1'b0;
    rst_apb_n   = 1'b0;
    repeat (4) @(posedge pclk);
    checks_armed = 1'b1;
    sink.armed   = 1'b1;
    repeat (4) @(posedge pclk);
    #(3.7);
    rst_core_n  = 1'b1;
    #(6.1);
    aborts_due  = 1;
    rst_modem_n = 1'b1;
    #(4.9);
    rst_apb_n   = 1'b1;
    repeat (8) @(posedge pclk);

    // Power-up is also a modem reset, so the abort word comes first
    for (int cycle = 0; cycle < 200 && aborts_due != 0; cycle++) begin
      @(posedge clk_modem);
    end
    if (aborts_due != 0) begin
      fail("no abort word on the framer after power-up");
    end
  endtask

  // The parser drops up to and including the first sw_tlast after core reset
  task automatic resync();
    send_expect(plain_spec(0, 64), 1'b0, VERDICT_RESYNC, "first frame after core reset");
  endtask

  // A profile value reaches the core within 64 core cycles of its prof_valid
  // or of the end of a core reset.
  task automatic check_profile(input bit [3:0] id, input bit [15:0] cost, input string what);
    idle_core(64);
    expect_register(REG_PROFILE, {12'h000, id, cost}, 32'hFFFF_FFFF, what);
    expect_register(REG_STATUS, 32'h1 << STATUS_PROFILE_SEEN, 32'h1 << STATUS_PROFILE_SEEN, what);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit           traffic_stop    = 1'b0;
  bit           traffic_running = 1'b0;
  int           traffic_short   = 20;
  int           traffic_minimum = 64;
  flow_entry_t  traffic_flows [$];

  task automatic traffic_loop();
    frame_spec_t spec;
    verdict_t    verdict;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      spec = random_spec(random, traffic_flows, traffic_short);
      if (spec.length < traffic_minimum) begin
        spec.length = traffic_minimum;
      end
      send(spec, 1'b0, verdict);
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_stop = 1'b0;
    fork
      traffic_loop();
    join_none
    idle_core(2);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) begin
      @(posedge clk_core);
    end
    traffic_stop = 1'b0;
  endtask

  // ==========================================================================
  // Run: workload and egress_stall
  // ==========================================================================

  task automatic run_workload(input bit stalled);
    flow_entry_t     flows [$];
    frame_spec_t     spec;
    verdict_t        verdict;
    longint unsigned first_cycle;
    longint unsigned burst_cycles = 0;
    int              first_stalls;
    real             frame_cycles;
    real             words_per_cycle;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(12, 1, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, random.next());
    end
    source.noise          = 1'b1;
    sink.random           = random;
    sink.ready_percent    = stalled ? 100 : 98;
    sink.stall_per_packet = stalled;
    sink.measuring        = 1'b1;

    // Mixed traffic
    for (int count = 0; count < (stalled ? 50 : 100); count++) begin
      send(random_spec(random, flows, 25), 1'b0, verdict);
    end

    // Back-to-back 64-byte frames into free buffer
    if (!stalled) begin
      while (model.used_segments > SEGMENTS - BURST - 24) begin
        @(posedge clk_core);
      end
      for (int count = 0; count < BURST; count++) begin
        case (count % 6)
          0, 3:    spec = flow_spec(flows[count % 4], 0, count % NUM_CLASSES, 64);
          1:       spec = flow_spec(flows[4 + count % 4], 1, count % NUM_CLASSES, 64);
          2:       spec = frame_spec(FRAME_OTHER, count % 3, count % NUM_CLASSES, 64, make_tuple(1, 1'b0));
          4:       spec = frame_spec(FRAME_IPV4_TCP, 2, count % NUM_CLASSES, 64, make_tuple(2, 1'b0));
          default: spec = frame_spec(FRAME_IPV6_UDP, 0, count % NUM_CLASSES, 64, make_tuple(3, 1'b1));
        endcase
        send(spec, 1'b0, verdict);
        if (verdict != VERDICT_ACCEPT) begin
          fail($sformatf("burst frame %0d was not taken into free buffer", count));
        end
        if (count == 0) begin
          first_cycle  = source.first_beat_cycle;
          first_stalls = source.first_beat_stalls;
        end
      end
      burst_cycles = source.last_beat_cycle - first_cycle + 1;
      frame_cycles = real'(burst_cycles) / real'(BURST);
      $display("FIGURE ingress_frame_cycles %0.3f", frame_cycles);
      $display("ingress: %0d frames of 64 bytes in %0d core cycles, sw_tready low in %0d of them",
               BURST, burst_cycles, source.stall_cycles - first_stalls);
      for (int count = 0; count < 100; count++) begin
        send(random_spec(random, flows, 25), 1'b0, verdict);
      end
    end

    wait_drained(400000.0);
    sink.measuring  = 1'b0;
    words_per_cycle = real'(sink.counted_words) / real'(sink.counted_cycles);
    if (stalled) begin
      $display("FIGURE stalled_egress_words_per_cycle %0.7f", words_per_cycle);
      $display("FIGURE stalled_egress_counted_cycles %0d", sink.counted_cycles);
    end else begin
      $display("FIGURE egress_words_per_cycle %0.7f", words_per_cycle);
      $display("FIGURE egress_counted_cycles %0d", sink.counted_cycles);
    end
    $display("egress: %0d words in %0d counted modem cycles", sink.counted_words, sink.counted_cycles);
    if (!stalled && burst_cycles > 8 * BURST) begin
      fail($sformatf("ingress takes %0.3f cycles per 64-byte frame, more than 8.0", frame_cycles));
    end
    if (sink.counted_cycles < 1000) begin
      fail($sformatf("egress figure rests on only %0d cycles", sink.counted_cycles));
    end
    if (!stalled && sink.counted_words < sink.counted_cycles) begin
      fail($sformatf("egress gives %0.7f words per cycle, less than 1.0", words_per_cycle));
    end
    if (stalled && sink.counted_words >= sink.counted_cycles) begin
      fail("the egress figure does not show the injected stalls");
    end
    check_counters("after the workload");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic run_reset_core();
    flow_entry_t     flows [$];
    bit [31:0]       data;
    bit              error;
    bit              abandoned;
    int              wait_cycles;
    bit [31:0]       flight_data;
    bit              flight_error;
    bit              flight_abandoned;
    int              flight_wait;
    bit [31:0]       first_data;
    bit              first_error;
    bit              first_abandoned;
    int              first_wait;
    longint unsigned words_at_flush;
    realtime         start;
    bit              was_in_packet;
    int              started_limit;
    int              offered_limit;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(6, 40, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, 32'h100 * index);
    end
    profile.send(4'd3, 16'h0180, 1'b0);
    check_profile(4'd3, 16'h0180, "profile before core reset");

    traffic_flows   = flows;
    traffic_short   = 5;
    traffic_minimum = 600;
    start_traffic();

    // Wait for a long frame on the switch and a packet on the framer
    start = $realtime;
    while (!(source.busy && source.frame_beats >= 2 && source.frame_length - source.frame_beats >= 8
             && sink.in_packet && sink.packet_words >= 4)) begin
      @(negedge clk_core);
      if ($realtime - start > 100000.0) begin
        fail("no moment with a frame and a packet both in flight");
      end
    end

    // Core reset with an APB read and a profile in flight
    was_in_packet = sink.in_packet;
    fork
      apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, flight_data, flight_error, flight_abandoned, flight_wait);
    join_none
    profile.send(4'd5, 16'h0240, 1'b1);
    #(4.3);
    rst_core_n = 1'b0;
    core_flush = 1'b1;
    model.mark_all_at_risk();

    // The modem side sees the reset within a few cycles, and starts no packet after
    repeat (4) @(posedge clk_modem);
    started_limit = sink.packets_started;

    // While core is in reset: pslverr without wait state, a new profile kept
    repeat (6) @(posedge pclk);
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b0, data, error, abandoned, wait_cycles);
    if (!error || wait_cycles != 0) begin
      fail($sformatf("APB read during core reset gave pslverr %0b after %0d wait cycles", error, wait_cycles));
    end
    apb_access(1'b1, REG_DEFAULT_CLASS, 32'h5, 4'hF, 1'b0, data, error, abandoned, wait_cycles);
    if (!error || wait_cycles != 0) begin
      fail("APB write during core reset ended without pslverr");
    end
    if (flight_error == 1'b0 && flight_data != ID_VALUE) begin
      fail($sformatf("APB read in flight at core reset returned %08h without pslverr", flight_data));
    end
    profile.send(4'd11, 16'h0250, 1'b0);

    // The packet in flight ends, good or by the abort word, and nothing follows
    repeat (30) @(posedge clk_modem);
    if (sink.in_packet) begin
      fail("the framer packet in flight at core reset was not ended");
    end
    if (was_in_packet && aborted_packets != 1) begin
      fail($sformatf("%0d abort words ended the long packet in flight at core reset, one expected", aborted_packets));
    end
    if (sink.packets_started != started_limit) begin
      fail("a packet started on the framer after the modem side saw core reset");
    end
    model.reset_core();
    words_at_flush = sink.words;
    repeat (10) @(posedge clk_core);
    if (!source.busy) begin
      fail("bench: the switch frame is no longer in flight");
    end

    // Release in mid-frame, with an access on the switch, APB and framer in the first cycle
    @(negedge clk_core);
    #(1.1);
    if (sink.words != words_at_flush) begin
      fail("the framer sent words while core was in reset");
    end
    rst_core_n = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, first_data, first_error, first_abandoned, first_wait);
    if (!first_error && first_data != ID_VALUE) begin
      fail($sformatf("APB read in the first cycle after core reset returned %08h without pslverr", first_data));
    end
    repeat (20) @(posedge clk_modem);
    core_flush = 1'b0;

    // The latest profile is sent again, the contexts are gone
    check_profile(4'd11, 16'h0250, "profile sent again after core reset");
    stop_traffic();
    wait_drained(200000.0);
    if (model.rx_drops != 1) begin
      fail($sformatf("bench: %0d drops in the model after core reset, one resync drop intended", model.rx_drops));
    end
    check_counters("after core reset");
    expect_register(REG_STATUS, 32'h11, 32'h17, "STATUS after core reset");
    program_maps();
    enable_compression(1'b1);
    check_context(flows[0].flow, "context after core reset");
    for (int count = 0; count < 8; count++) begin
      send_expect(flow_spec(flows[count % flows.size()], 0, count % NUM_CLASSES, 200), 1'b0, VERDICT_ACCEPT,
                  "flow frame after core reset");
    end
    wait_drained(100000.0);
    if (model.compressed != 0) begin
      fail("bench: a frame was compressed after core reset in the model");
    end

    // Contexts installed again work from the first frame
    install(flows[0].flow, flows[0].template, 32'hC0DE_0000);
    install(flows[1].flow, flows[1].template, 32'hFFFF_FFFF);
    for (int count = 0; count < 6; count++) begin
      send_expect(flow_spec(flows[count % 2], count % 3, count % NUM_CLASSES, 120 + 50 * count), 1'b0,
                  VERDICT_ACCEPT, "flow frame after a new install");
    end
    wait_drained(100000.0);
    if (model.compressed != 6) begin
      fail("bench: the model did not compress the frames after the new install");
    end

    // Second core reset, quiet, with a write and a profile in the first cycle after it
    @(negedge clk_core);
    #(2.3);
    rst_core_n = 1'b0;
    model.reset_core();
    repeat (12) @(posedge clk_core);
    #(0.7);
    rst_core_n = 1'b1;
    fork
      profile.send(4'd6, 16'h0140, 1'b1);
    join_none
    apb_access(1'b1, REG_DEFAULT_CLASS, 32'h3, 4'hF, 1'b1, first_data, first_error, first_abandoned, first_wait);
    if (!first_error) begin
      model.write_register(REG_DEFAULT_CLASS, 32'h3, 4'hF);
    end
    check_profile(4'd6, 16'h0140, "profile in the first cycle after core reset");
    expect_register(REG_DEFAULT_CLASS, model.register_value(REG_DEFAULT_CLASS), 32'hFFFF_FFFF,
                    "write in the first cycle after core reset");
    resync();
    program_maps();
    send_expect(plain_spec(2, 300), 1'b0, VERDICT_ACCEPT, "frame after the second core reset");
    wait_drained(100000.0);
    check_counters("after the second core reset");

    // Core resets timed so that a 128-byte packet ends on the framer about
    // when the modem side sees the reset, with the next packet waiting in
    // the FIFO. The two-stage peer flag shows the reset at the second
    // clk_modem edge after rst_core_n falls, and the registered outputs
    // reflect it from the third, so no packet may begin after that edge.
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int count = 0; count < 12; count++) begin
        send_expect(plain_spec(0, 128), 1'b0, VERDICT_ACCEPT, "packet stream");
      end
      start = $realtime;
      do begin
        @(negedge clk_modem);
        if ($realtime - start > 20000.0) begin
          fail("bench: no packet stream on the framer");
        end
      end while (!(sink.in_packet && sink.packets_started >= 2 && sink.packet_words == 28 + attempt));
      #(1.7);
      rst_core_n = 1'b0;
      core_flush = 1'b1;
      model.mark_all_at_risk();
      repeat (3) @(posedge clk_modem);
      @(negedge clk_modem);
      offered_limit = sink.packets_offered;
      repeat (30) @(posedge clk_modem);
      if (sink.packets_offered != offered_limit) begin
        fail($sformatf("a packet began on the framer after the modem side saw core reset (attempt %0d)", attempt));
      end
      if (sink.in_packet) begin
        fail("the framer packet in flight at core reset was not ended");
      end
      model.reset_core();
      repeat (4) @(posedge clk_core);
      #(0.9);
      rst_core_n = 1'b1;
      repeat (20) @(posedge clk_modem);
      core_flush = 1'b0;
      resync();
    end
    send_expect(plain_spec(0, 300), 1'b0, VERDICT_ACCEPT, "frame after the timed core resets");
    wait_drained(100000.0);
    check_counters("after the timed core resets");

    // Core reset swept over a read's access phase
    core_reset_read_sweep();
    resync();
    send_expect(plain_spec(1, 200), 1'b0, VERDICT_ACCEPT, "frame after the read sweep");
    wait_drained(100000.0);
    check_counters("after the read sweep");
  endtask

  // A read of ID and one of CLASS_BURST of class 0, which reads its reset
  // value before and after a core reset, each with a core reset of the
  // minimum width at every 4 ns of the access phase. The phase is timed from
  // the edge that ends the setup phase to the edge with apb_pready, measured
  // on an undisturbed read, and the CLASS_BURST points lie 2 ns after those
  // of ID. Every read must end with the register's value or with pslverr.

  task automatic core_reset_read_sweep();
    bit [11:0] addresses [2];
    bit [31:0] values [2];
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    int        wait_cycles;
    realtime   phase;
    int        served;
    int        refused;
    realtime   first_refusal;
    realtime   last_refusal;

    addresses[0] = REG_ID;
    values[0]    = ID_VALUE;
    addresses[1] = class_address(0, CLASS_BURST);
    values[1]    = model.register_value(addresses[1]);
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b0, data, error, abandoned, wait_cycles);
    if (error || abandoned || data != ID_VALUE) begin
      fail($sformatf("ID reads %08h, %08h expected with metal revision %02h", data, ID_VALUE, ID_VALUE[7:0]));
    end
    phase = apb_period * (wait_cycles + 1);
    served        = 0;
    refused       = 0;
    first_refusal = -1.0;
    last_refusal  = -1.0;
    for (int register_index = 0; register_index < 2; register_index++) begin
      for (realtime reset_at = 2.0 * register_index; reset_at <= phase; reset_at += 4.0) begin
        repeat (2) @(negedge pclk);
        sweep_reset_at   = sweep_delay(reset_at);
        sweep_reset_done = 1'b0;
        fork
          begin
            @(posedge pclk);
            #(sweep_reset_at);
            rst_core_n = 1'b0;
            #(SWEEP_RESET_WIDTH);
            rst_core_n = 1'b1;
            sweep_reset_done = 1'b1;
          end
        join_none
        apb_access(1'b0, addresses[register_index], 32'h0, 4'h0, 1'b1, data, error, abandoned, wait_cycles);
        wait (sweep_reset_done);
        model.reset_core();
        if (abandoned || (!error && data != values[register_index])) begin
          fail($sformatf("APB read of %03h with a core reset %0.1f ns into its access phase returned %08h without pslverr",
                         addresses[register_index], reset_at, data));
        end
        if (error) begin
          refused++;
          if (first_refusal < 0.0 || reset_at < first_refusal) begin
            first_refusal = reset_at;
          end
          if (reset_at > last_refusal) begin
            last_refusal = reset_at;
          end
        end else begin
          served++;
        end

        // pslverr ends at most 8 pclk cycles after the release
        repeat (9) @(posedge pclk);
      end
    end
    $display("reset_core: reads of ID and CLASS_BURST with a core reset 0 to %0.0f ns into the access phase in steps of 2 ns: %0d served with their value, %0d refused (reset %0.0f to %0.0f ns)",
             phase, served, refused, first_refusal, last_refusal);
  endtask

  // ==========================================================================
  // Run: reset_modem
  // ==========================================================================

  task automatic run_reset_modem();
    flow_entry_t flows [$];
    bit [31:0]   flight_data;
    bit          flight_error;
    bit          flight_abandoned;
    int          flight_wait;
    bit [31:0]   first_data;
    bit          first_error;
    bit          first_abandoned;
    int          first_wait;
    bit [31:0]   word;
    realtime     start;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(6, 60, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, 32'h1000 * index + 7);
    end
    profile.send(4'd2, 16'h0100, 1'b0);
    check_profile(4'd2, 16'h0100, "profile before modem reset");

    // Long frames only, so that the cut packet is still being read out of the buffer
    traffic_flows   = flows;
    traffic_short   = 0;
    traffic_minimum = 1200;
    start_traffic();

    start = $realtime;
    while (!(sink.in_packet && sink.packet_words >= 100 && model.pending_packets() >= 4)) begin
      @(negedge clk_modem);
      if ($realtime - start > 200000.0) begin
        fail("no long packet in flight with others queued");
      end
    end

    // Modem reset with an APB read and a profile in flight
    fork
      apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, flight_data, flight_error, flight_abandoned, flight_wait);
    join_none
    profile.send(4'd4, 16'h0200, 1'b1);
    #(12.7);
    cut_allowed = 1'b1;
    rst_modem_n = 1'b0;
    model.mark_all_at_risk();
    repeat (40) @(posedge clk_core);
    if (flight_error || flight_abandoned || flight_data != ID_VALUE) begin
      fail($sformatf("APB read in flight at modem reset returned %08h with pslverr %0b", flight_data, flight_error));
    end
    if (cut_packets != 1) begin
      fail($sformatf("%0d packets cut by the modem reset, one expected", cut_packets));
    end

    // Release, with an access on every port in the first cycle
    @(negedge clk_modem);
    #(2.9);
    aborts_due  = 1;
    cut_allowed = 1'b0;
    rst_modem_n = 1'b1;
    fork
      profile.send(4'd7, 16'h0300, 1'b1);
    join_none
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, first_data, first_error, first_abandoned, first_wait);
    if (first_error || first_data != ID_VALUE) begin
      fail($sformatf("APB read in the first cycle after modem reset returned %08h with pslverr %0b",
                     first_data, first_error));
    end
    start = $realtime;
    while (aborts_due != 0) begin
      @(negedge clk_modem);
      if ($realtime - start > 20000.0) begin
        fail("no abort word on the framer after modem reset");
      end
    end

    // Profile handshakes across the modem reset give whole values
    idle_core(64);
    reg_read(REG_PROFILE, word);
    if (!(word[19:0] == {4'd2, 16'h0100} || word[19:0] == {4'd4, 16'h0200} || word[19:0] == {4'd7, 16'h0300})) begin
      fail($sformatf("PROFILE reads %05h after modem reset, which no handshake sent", word[19:0]));
    end
    profile.send(4'd9, 16'h0180, 1'b0);
    check_profile(4'd9, 16'h0180, "profile after modem reset");

    // One frame per class, so that each class shows which of its packets the reset took
    stop_traffic();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      send_expect(plain_spec(class_index, 64), 1'b0, VERDICT_ACCEPT, "frame closing the class");
    end
    wait_drained(400000.0);
    settle_modem_reset();
    model.clear_risk();
    check_counters("after modem reset");

    // Modem resets swept over a profile transfer, then over the first words
    // of the first packet after a modem reset
    modem_reset_profile_sweep();
    modem_reset_drain_sweep(flows[0]);
    check_counters("after the modem reset sweeps");
  endtask

  // One profile value offered for one clk_modem cycle, then a modem reset of
  // the minimum width at every 1 ns of the 100 ns after the edge that takes
  // prof_valid. PROFILE is read 100 core cycles after each release and must
  // hold the value before the offer or the offered one. Each point offers a
  // new value and starts from the value read at the point before.

  task automatic modem_reset_profile_sweep();
    bit [31:0] word;
    bit [19:0] held;
    bit [19:0] offered;
    int        kept;
    int        taken;
    realtime   start;

    reg_read(REG_PROFILE, word);
    held   = word[19:0];
    kept   = 0;
    taken  = 0;
    for (int point = 0; point <= 100; point++) begin
      offered = {4'(point + 1), 16'h0400 + 16'(point)};
      @(negedge clk_modem);
      sweep_reset_at   = sweep_delay(realtime'(point));
      sweep_reset_done = 1'b0;
      fork
        begin
          @(posedge clk_modem);
          #(sweep_reset_at);
          rst_modem_n = 1'b0;
          #(SWEEP_RESET_WIDTH);
          aborts_due  = 1;
          rst_modem_n = 1'b1;
          sweep_reset_done = 1'b1;
        end
      join_none
      profile.send(offered[19:16], offered[15:0], 1'b1);
      wait (sweep_reset_done);
      idle_core(100);
      reg_read(REG_PROFILE, word);
      if (word != {12'h000, held} && word != {12'h000, offered}) begin
        fail($sformatf("PROFILE reads %08h after a modem reset %0d ns after prof_valid, %05h was held and %05h offered",
                       word, point, held, offered));
      end
      if (word[19:0] == offered) begin
        taken++;
      end else begin
        kept++;
      end
      held  = word[19:0];
      start = $realtime;
      while (aborts_due != 0) begin
        @(negedge clk_modem);
        if ($realtime - start > 2000.0) begin
          fail("no abort word on the framer after modem reset");
        end
      end
    end
    expect_register(REG_STATUS, 32'h1 << STATUS_PROFILE_SEEN, 32'h1 << STATUS_PROFILE_SEEN,
                    "PROFILE_SEEN after the profile sweep");
    $display("reset_modem: a modem reset 0 to 100 ns after prof_valid in steps of 1 ns: PROFILE took the offered value %0d times and kept the one held %0d times",
             taken, kept);
  endtask

  // A stream of compressed frames of one flow, and modem resets swept over
  // the first words of the first packet after a modem reset. Each point
  // holds the modem in reset while the stream starts, releases it once three
  // frames are queued, and resets it again d ns after the framer takes the
  // first word of the first packet, for d from 0 to 39 ns. The frame length
  // gives 98-byte packets at 115 MHz and 114-byte packets at 130 MHz. The
  // abort word must follow every reset, the rest of the stream must be sent
  // whole, and DRAIN_DONE must read 1 once the block is idle.
  localparam int DRAIN_SWEEP_FRAMES = 8;

  task automatic modem_reset_drain_sweep(input flow_entry_t flow);
    frame_spec_t specs [$];
    int          length;
    int          first_ticket;
    int          shortest_cut;
    int          longest_cut;
    int          drops_before;
    realtime     start;
    bit          taken;

    length         = (core_period < 8.0) ? 120 : 104;
    shortest_cut   = 1000;
    longest_cut    = 0;
    drops_before   = int'(model.modem_drops);
    cut_head_class = 0;
    cut_packets    = 0;
    cut_packet     = null;
    for (int point = 0; point < 40; point++) begin
      specs.delete();
      for (int count = 0; count < DRAIN_SWEEP_FRAMES; count++) begin
        specs.push_back(flow_spec(flow, 0, 0, length));
      end

      // Previous modem reset, with the stream starting
      rst_modem_n  = 1'b0;
      start        = $realtime;
      first_ticket = frame_issued + 1;
      queue_burst(specs);
      while (frame_served < first_ticket + 2 || $realtime - start < SWEEP_RESET_WIDTH) begin
        @(posedge clk_core);
      end
      aborts_due  = 1;
      rst_modem_n = 1'b1;

      // First word of the first packet, taken at the next edge
      start = $realtime;
      do begin
        @(negedge clk_modem);
        if ($realtime - start > 5000.0) begin
          fail("no packet on the framer after modem reset");
        end
      end while (!(fr_valid && fr_ready && !fr_error));
      @(posedge clk_modem);
      #(sweep_delay(realtime'(point)));
      cut_allowed = 1'b1;
      model.mark_all_at_risk();
      rst_modem_n = 1'b0;
      #(SWEEP_RESET_WIDTH);
      aborts_due  = 1;
      rst_modem_n = 1'b1;
      cut_allowed = 1'b0;

      // The rest of the stream
      while (frame_served < frame_issued) begin
        @(frame_answered);
      end
      for (int ticket = first_ticket; ticket <= frame_issued; ticket++) begin
        if (frame_verdicts[ticket] != VERDICT_ACCEPT) begin
          fail($sformatf("bench: frame %0d of the stream gives verdict %s in the model", ticket - first_ticket,
                         frame_verdicts[ticket].name()));
        end
        frame_verdicts.delete(ticket);
      end
      wait_drained(100000.0);
      if (cut_packets != 1) begin
        fail($sformatf("%0d packets cut by a modem reset %0d ns after the first word", cut_packets, point));
      end
      if (cut_packets == 1) begin
        shortest_cut = (cut_length < shortest_cut) ? cut_length : shortest_cut;
        longest_cut  = (cut_length > longest_cut) ? cut_length : longest_cut;
      end
      settle_modem_reset(1'b0);
      model.clear_risk();
      cut_packets = 0;
      cut_packet  = null;
      expect_register(REG_STATUS, 32'h1, 32'h1, $sformatf("DRAIN_DONE after a modem reset %0d ns after the first word",
                                                         point));
    end
    cut_head_class = -1;

    // No mark of the old epoch is left: a suspend is taken and DRAIN_DONE
    // reads 1 again at once
    suspend(flow.flow, taken);
    if (!taken) begin
      fail("bench: the model rejects the suspend after the drain sweep");
    end
    expect_register(REG_STATUS, 32'h3, 32'h7, "suspend after the drain sweep");
    $display("reset_modem: a modem reset 0 to 39 ns after the first word of a %0d-byte compressed packet, in steps of 1 ns: cuts of %0d to %0d bytes, abort word after each, MODEM_DROPS up by %0d, DRAIN_DONE 1 after each and after a suspend",
             length - 6, shortest_cut, longest_cut, int'(model.modem_drops) - drops_before);
  endtask

  // The block's drop counters tell which lost packet was still being read
  // out. Any choice that the model cannot explain fails.
  task automatic settle_modem_reset(input bit report = 1'b1);
    bit [31:0] word;
    int        drop_class;
    string     reason;

    reg_read(REG_MODEM_DROPS, word);
    drop_class = -1;
    if (word == model.modem_drops + 1) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        reg_read(class_address(class_index, CLASS_DROPS), word);
        if (word == model.class_drops[class_index] + 1) begin
          if (drop_class >= 0) begin
            fail("one modem drop raised CLASS_DROPS of two classes");
          end
          drop_class = class_index;
        end
      end
      if (drop_class < 0) begin
        fail("MODEM_DROPS grew without a CLASS_DROPS");
      end
    end else if (word != model.modem_drops) begin
      fail($sformatf("MODEM_DROPS reads %0d after one modem reset, %0d before it", word, model.modem_drops));
    end
    if (report) begin
      $display("reset_modem: cut serial %0d, %0d packets lost after it, modem drop in class %0d",
               (cut_packet == null) ? 0 : cut_packet.serial, model.skipped.size(), drop_class);
    end
    reason = model.settle_modem_reset(cut_packet, drop_class);
    if (reason != "") begin
      fail(reason);
    end
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================

  task automatic run_reset_apb();
    flow_entry_t flows [$];
    bit [31:0]   flight_data;
    bit          flight_error;
    bit          flight_abandoned;
    int          flight_wait;
    bit [31:0]   first_data;
    bit          first_error;
    bit          first_abandoned;
    int          first_wait;
    bit [31:0]   word;
    realtime     start;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(6, 80, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, 32'hFFFF_FF00 + index);
    end

    // Build a backlog, then keep traffic running through the APB reset
    traffic_flows      = flows;
    traffic_short      = 20;
    traffic_minimum    = 64;
    sink.random        = random;
    sink.ready_percent = 60;
    start_traffic();
    start = $realtime;
    while (model.used_segments < 60) begin
      @(posedge clk_core);
      if ($realtime - start > 200000.0) begin
        fail("no backlog built up");
      end
    end

    // APB reset in the middle of a write, with a profile in flight
    @(posedge pclk);
    #(1.9);
    fork
      apb_access(1'b1, REG_CTX_TEMPLATE0, 32'hA5A5_0F0F, 4'hF, 1'b1, flight_data, flight_error,
                 flight_abandoned, flight_wait);
    join_none
    profile.send(4'd3, 16'h0155, 1'b1);
    #(27.3);
    rst_apb_n = 1'b0;
    repeat (24) @(posedge pclk);
    if (!flight_abandoned && flight_error) begin
      fail("APB write in flight at APB reset ended with pslverr");
    end

    // Release, with an access on every port in the first cycle
    @(negedge pclk);
    #(3.3);
    rst_apb_n = 1'b1;
    fork
      profile.send(4'd8, 16'h0120, 1'b1);
    join_none
    apb.wait_limit = 18;
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, 1'b1, first_data, first_error, first_abandoned, first_wait);
    apb.wait_limit = 15;
    if (first_error || first_abandoned || first_data != ID_VALUE) begin
      fail($sformatf("APB read in the first cycle after APB reset returned %08h with pslverr %0b",
                     first_data, first_error));
    end
    check_profile(4'd8, 16'h0120, "profile in the first cycle after APB reset");

    // The write in flight took effect whole or not at all
    reg_read(REG_CTX_TEMPLATE0, word);
    if (word != model.register_value(REG_CTX_TEMPLATE0) && word != 32'hA5A5_0F0F) begin
      fail($sformatf("CTX_TEMPLATE0 reads %08h after a write cut by APB reset", word));
    end
    model.registers[REG_CTX_TEMPLATE0] = word;

    // Packets queued before the reset come out whole
    stop_traffic();
    sink.ready_percent = 100;
    wait_drained(400000.0);
    check_counters("after APB reset");

    // APB reset swept over a write in flight
    apb_reset_write_sweep();
    check_counters("after the APB reset sweep");
  endtask

  // A write of 3 to CLASS_CONFIG of class 0, then an APB reset of the
  // minimum width d ns after the pclk edge at which the bridge toggles its
  // request, for d from 0 to 60 ns in steps of 1 ns. The pclk side
  // registers apb_psel at the edge that ends the setup phase and toggles
  // the request at the next. The write must take effect whole or not at
  // all, so the register then reads 0 or 3. A cleared staging word would
  // reach the register block as a read of ID, which no port shows, so the
  // bridge's assertion request_steady is the check for it.
  localparam bit [31:0] SWEEP_WRITE = 32'h0000_0003;

  task automatic apb_reset_write_sweep();
    bit [11:0] address;
    bit [31:0] word;
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    int        wait_cycles;
    int        took;
    int        lost;
    realtime   first_took;
    realtime   last_lost;

    address    = class_address(0, CLASS_CONFIG);
    took       = 0;
    lost       = 0;
    first_took = -1.0;
    last_lost  = -1.0;
    reg_write(address, 32'h0);
    for (int point = 0; point <= 60; point++) begin
      repeat (2) @(negedge pclk);
      sweep_reset_at   = sweep_delay(realtime'(point));
      sweep_reset_done = 1'b0;
      fork
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(sweep_reset_at);
          rst_apb_n = 1'b0;
          #(SWEEP_RESET_WIDTH);
          rst_apb_n = 1'b1;
          sweep_reset_done = 1'b1;
        end
      join_none
      apb_access(1'b1, address, SWEEP_WRITE, 4'hF, 1'b1, data, error, abandoned, wait_cycles);
      wait (sweep_reset_done);
      if (error) begin
        fail($sformatf("APB write cut by an APB reset %0d ns after its request ended with pslverr", point));
      end

      // An access within 5 pclk cycles of the release may wait
      repeat (6) @(posedge pclk);
      reg_read(address, word);
      if (word == SWEEP_WRITE) begin
        took++;
        if (first_took < 0.0) begin
          first_took = realtime'(point);
        end
        model.write_register(address, SWEEP_WRITE, 4'hF);
        reg_write(address, 32'h0);
      end else if (word == 32'h0) begin
        lost++;
        last_lost = realtime'(point);
      end else begin
        fail($sformatf("CLASS_CONFIG reads %08h after a write of %08h cut by an APB reset %0d ns after its request",
                       word, SWEEP_WRITE, point));
      end
    end
    $display("reset_apb: a write of %08h with an APB reset 0 to 60 ns after its request toggle in steps of 1 ns: %0d took effect, %0d lost, first taken at %0.0f ns, last lost at %0.0f ns",
             SWEEP_WRITE, took, lost, first_took, last_lost);
  endtask

  // ==========================================================================
  // Run: queue_race
  // ==========================================================================

  task automatic run_queue_race();
    int            started;

    power_up();
    resync();
    program_maps();

    // A second packet enqueued at every core cycle around the pop of the first
    for (int offset = 0; offset < 112; offset++) begin
      started = sink.packets_started;
      send_expect(plain_spec(RACE_CLASS, 256), 1'b0, VERDICT_ACCEPT, "race head");
      while (sink.packets_started == started) begin
        @(posedge clk_core);
      end
      idle_core(offset);
      send_expect(plain_spec(RACE_CLASS, 64), 1'b0, VERDICT_ACCEPT, "race follower");
      wait_drained(50000.0);
      if (offset % 16 == 15) begin
        expect_register(class_address(RACE_CLASS, CLASS_STATE), 32'h0, 32'h01FF_01FF,
                        $sformatf("race class empty after offset %0d", offset));
      end
    end
    check_counters("after the race");

    // Every segment is free again: exactly 256 fit, one more does not
    freeze(NUM_CLASSES - 1);
    fill_buffer(0, RACE_CLASS);
    send_expect(plain_spec(RACE_CLASS, 64), 1'b0, VERDICT_NO_BUFFER, "one segment too many");
    idle_core(24);
    expect_register(class_address(RACE_CLASS, CLASS_STATE),
                    model.expected_counter(class_address(RACE_CLASS, CLASS_STATE)), 32'h01FF_01FF,
                    "race class with a full buffer");
    thaw();
    wait_drained(400000.0);
    check_counters("after the buffer fill");
  endtask

  // ==========================================================================
  // Run: context
  // ==========================================================================

  task automatic run_context();
    flow_entry_t flows [$];
    flow_entry_t first;
    flow_entry_t second;
    flow_entry_t third;
    flow_entry_t fourth;
    int          low_class;
    int          high_class;
    int          unused_flow;
    wtm_packet   in_flight;

    low_class  = 1;
    high_class = NUM_CLASSES - 2;
    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(4, 120, flows);
    first  = flows[0];
    second = flows[1];
    third  = flows[2];
    fourth = flows[3];
    install(first.flow,  first.template,  32'd100);
    install(second.flow, second.template, 32'hFFFF_FFFA);
    install(third.flow,  third.template,  32'h7FFF_FFF8);
    install(fourth.flow, fourth.template, 32'h0001_0000);

    // Every other frame dropped by sw_tuser
    for (int count = 0; count < 12; count++) begin
      send_expect(flow_spec(first, count % 3, count % NUM_CLASSES, 100 + 37 * count), count % 2 == 1,
                  (count % 2 == 1) ? VERDICT_USER : VERDICT_ACCEPT, "sw_tuser drop");
    end
    wait_drained(100000.0);

    // Every other frame dropped for want of a free segment
    freeze(NUM_CLASSES - 1);
    fill_buffer(3, 0);
    send_expect(flow_spec(first, 0, 3, 1000), 1'b0, VERDICT_NO_BUFFER, "flow frame without room");
    idle_core(40);
    send_expect(flow_spec(first, 0, 3, 100),  1'b0, VERDICT_ACCEPT,    "flow frame in two segments");
    idle_core(40);
    send_expect(flow_spec(first, 1, 4, 1000), 1'b0, VERDICT_NO_BUFFER, "flow frame without room");
    idle_core(40);
    send_expect(flow_spec(first, 0, 4, 64),   1'b0, VERDICT_ACCEPT,    "flow frame in the last segment");
    idle_core(40);
    send_expect(flow_spec(first, 0, 5, 64),   1'b0, VERDICT_NO_BUFFER, "flow frame with a full buffer");
    idle_core(40);
    thaw();
    send_expect(flow_spec(first, 0, 5, 300),  1'b0, VERDICT_ACCEPT,    "flow frame after the buffer drains");
    wait_drained(400000.0);

    // Back-to-back minimum frames of two alternating flows, then of one flow
    for (int count = 0; count < 24; count++) begin
      send_expect(flow_spec((count % 2 == 0) ? first : fourth, 0, count % NUM_CLASSES, 64), 1'b0,
                  VERDICT_ACCEPT, "alternating flows");
    end
    for (int count = 0; count < 8; count++) begin
      send_expect(flow_spec(fourth, 0, 2, 64), 1'b0, VERDICT_ACCEPT, "same flow pair");
    end
    for (int count = 0; count < 12; count++) begin
      send_expect(flow_spec((count % 3 == 0) ? second : first, 0, 0, 64 + 8 * (count % 2)), 1'b0,
                  VERDICT_ACCEPT, "mixed pairs");
    end
    wait_drained(100000.0);

    // Full sequence numbers across a long wait in a low class
    reg_write(class_address(high_class, CLASS_CONFIG), 32'h1);
    freeze(NUM_CLASSES - 1);
    for (int count = 0; count < 16; count++) begin
      send_expect(flow_spec((count < 8) ? third : second, 0, (count % 2 == 0) ? low_class : high_class,
                            128 + 16 * count), 1'b0, VERDICT_ACCEPT, "sequence across classes");
      idle_core(10);
    end
    thaw();
    wait_drained(200000.0);
    reg_write(class_address(high_class, CLASS_CONFIG), 32'h0);

    // Install while a frame of that flow is in flight
    reg_write(REG_CTX_TEMPLATE0, first.template[31:0]);
    reg_write(REG_CTX_TEMPLATE1, first.template[63:32]);
    reg_write(REG_CTX_TEMPLATE2, first.template[95:64]);
    reg_write(REG_CTX_SEQUENCE,  32'h1234_0000);
    wait_context_idle();
    fork
      send_expect(flow_spec(first, 0, 3, 1536), 1'b0, VERDICT_ACCEPT, "frame in flight at install");
    join_none
    idle_core(2);
    while (source.frame_beats < 30) begin
      @(posedge clk_core);
    end
    reg_write(REG_CTX_COMMAND, {14'b0, OP_INSTALL, 7'b0, 9'(first.flow)});
    if (!source.busy || source.frame_beats > source.frame_length - 8) begin
      fail("bench: the frame in flight ended before the install");
    end
    while (source.busy) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
    in_flight = model.by_serial[next_serial - 1];
    model.allow_sequence(in_flight, 32'h1234_0000);
    model.install(first.flow, first.template, 32'h1234_0000);
    wait_context_idle();
    wait_drained(100000.0);
    if (in_flight.took_alternative) begin
      model.context_sequence[first.flow] = 32'h1234_0001;
    end
    $display("context: the frame in flight at the install took the %0s context",
             in_flight.took_alternative ? "new" : "old");
    for (int count = 0; count < 3; count++) begin
      send_expect(flow_spec(first, 0, 3, 80), 1'b0, VERDICT_ACCEPT, "frame after install");
    end
    wait_drained(100000.0);

    // Stored contexts
    foreach (flows[index]) begin
      check_context(flows[index].flow, "context read back");
    end
    unused_flow = 0;
    while (unused_flow == first.flow || unused_flow == second.flow || unused_flow == third.flow
           || unused_flow == fourth.flow) begin
      unused_flow++;
    end
    check_context(unused_flow, "flow never installed");
    check_counters("after the context run");
  endtask

  // ==========================================================================
  // Run: template_replace
  // ==========================================================================

  task automatic run_template_replace();
    flow_entry_t flows [$];
    flow_entry_t old_flow;
    flow_entry_t other;
    flow_entry_t new_flow;
    tuple_t      tuple;
    bit          taken;
    bit [31:0]   status;
    realtime     start;
    realtime     drained_at;
    int          candidate;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(2, 200, flows);
    old_flow = flows[0];
    other    = flows[1];

    // A new tuple with the same flow index
    candidate = 3000;
    do begin
      tuple    = make_tuple(candidate, old_flow.ipv6);
      new_flow = make_flow(tuple, old_flow.ipv6);
      candidate++;
    end while (new_flow.flow != old_flow.flow || new_flow.template == old_flow.template);

    install(old_flow.flow, old_flow.template, 32'h10);
    install(other.flow,    other.template,    32'h500);
    set_class(SHAPED_CLASS, 256, 1536, 192, 0, 1'b0, 1'b1);

    // Frames of the old template wait in the shaped class
    for (int count = 0; count < 8; count++) begin
      send_expect(flow_spec(old_flow, 0, SHAPED_CLASS, 200), 1'b0, VERDICT_ACCEPT, "old template");
    end
    expect_register(REG_STATUS, 32'h1, 32'h3, "drain done before the suspend");

    // Suspend, then a suspend that must be rejected while old frames remain
    suspend(old_flow.flow, taken);
    if (!taken) begin
      fail("bench: the model rejects the first suspend");
    end
    expect_register(REG_STATUS, 32'h2, 32'h3, "epoch flipped, old frames queued");
    send_expect(flow_spec(old_flow, 0, SHAPED_CLASS, 180), 1'b0, VERDICT_ACCEPT, "suspended flow");
    send_expect(flow_spec(old_flow, 0, 0, 180),           1'b0, VERDICT_ACCEPT, "suspended flow");
    suspend(other.flow, taken);
    if (taken) begin
      fail("bench: the model takes the second suspend");
    end
    expect_register(REG_STATUS, 32'h6, 32'h7, "suspend rejected");
    send_expect(flow_spec(other, 0, 0, 150), 1'b0, VERDICT_ACCEPT, "flow kept valid by the rejected suspend");
    reg_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h4, 32'h4, "SUSPEND_REJECT kept by a write of 0");
    reg_write(REG_STATUS, 32'h1 << STATUS_SUSPEND_REJECT);
    expect_register(REG_STATUS, {29'b0, model.suspend_reject, 2'b0}, 32'h4, "SUSPEND_REJECT cleared by a write of 1");

    // DRAIN_DONE rises only when the last old frame has left
    start      = $realtime;
    drained_at = 0.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (model.old_epoch_pending() == 0 && drained_at == 0.0) begin
        drained_at = $realtime;
      end
      if (status[STATUS_DRAIN_DONE]) begin
        if (model.old_epoch_pending() != 0) begin
          fail($sformatf("DRAIN_DONE read as 1 with %0d old-epoch packets not yet sent", model.old_epoch_pending()));
        end
        break;
      end
      if (drained_at != 0.0 && $realtime - drained_at > 2000.0) begin
        fail("DRAIN_DONE still 0 two microseconds after the last old-epoch packet");
      end
      if ($realtime - start > 300000.0) begin
        fail("DRAIN_DONE never rose");
      end
    end

    // The far end's update goes through the block, then the new template
    send_expect(frame_spec(FRAME_OTHER, 1, 0, 96, tuple), 1'b0, VERDICT_ACCEPT, "far-end update");
    wait_drained(100000.0);
    install(new_flow.flow, new_flow.template, 32'hABCD_0000);
    for (int count = 0; count < 6; count++) begin
      send_expect(flow_spec((count % 3 == 2) ? old_flow : new_flow, 0, (count % 2 == 0) ? SHAPED_CLASS : 0, 120),
                  1'b0, VERDICT_ACCEPT, "new template");
    end
    wait_drained(300000.0);
    expect_register(REG_STATUS, 32'h3, 32'h7, "drained in the new epoch");
    check_context(new_flow.flow, "replaced context");
    check_counters("after the template replacement");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    register_info_t  info;
    bit [31:0]       pattern;
    bit              taken;
    bit [11:0]       unmapped [$];
    flow_entry_t     flows [$];
    int              last_address;

    power_up();

    // Reset values over the whole map in use
    last_address = int'(REG_CLASS_BASE) + 32 * NUM_CLASSES + 64;
    for (int address = 0; address < last_address; address += 4) begin
      info = describe_register(12'(address));
      case (info.kind)
        KIND_RO, KIND_RW, KIND_COUNTER, KIND_STATUS, KIND_COMMAND, KIND_UNMAPPED:
          expect_register(12'(address), info.reset_value, 32'hFFFF_FFFF, "reset value");
        default: ;
      endcase
    end

    // RW registers: all ones, zeros and single byte lanes
    for (int address = 0; address < last_address; address += 4) begin
      info = describe_register(12'(address));
      if (info.kind != KIND_RW) begin
        continue;
      end
      reg_write(12'(address), 32'hFFFF_FFFF);
      expect_register(12'(address), info.mask, 32'hFFFF_FFFF, "all ones");
      reg_write(12'(address), 32'h0);
      expect_register(12'(address), 32'h0, 32'hFFFF_FFFF, "all zeros");
      for (int lane = 0; lane < 4; lane++) begin
        pattern = 32'h5AC3_96E1 ^ (32'h1111_1111 * lane);
        reg_write(12'(address), pattern, 4'(1 << lane));
        expect_register(12'(address), model.register_value(12'(address)), 32'hFFFF_FFFF,
                        $sformatf("strobe lane %0d", lane));
      end
      reg_write(12'(address), info.reset_value);
    end

    // RO registers and counters ignore writes
    for (int address = 0; address < last_address; address += 4) begin
      info = describe_register(12'(address));
      if (info.kind == KIND_RO || info.kind == KIND_COUNTER) begin
        reg_write(12'(address), 32'hFFFF_FFFF);
        expect_register(12'(address), info.reset_value, 32'hFFFF_FFFF, "read-only after a write");
      end
    end

    // Unmapped addresses read 0 after a write, without error
    unmapped = '{12'h018, 12'h01C, 12'h058, 12'h05C, 12'h070, 12'h0FC, 12'h7FC, 12'hFFC,
                 12'(int'(REG_CLASS_BASE) + 32 * NUM_CLASSES)};
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end

    // Counters and W1C with traffic
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(3, 300, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, 32'h77 * index);
    end
    check_context(flows[1].flow, "read back");
    expect_register(REG_CTX_STATE, 32'h1, 32'h1, "CTX_STATE of an installed flow");
    freeze(NUM_CLASSES - 1);
    for (int count = 0; count < 6; count++) begin
      send_expect(flow_spec(flows[count % 3], count % 2, count % NUM_CLASSES, 150 + 10 * count), 1'b0,
                  VERDICT_ACCEPT, "counted frame");
    end
    send_expect(plain_spec(1, 63), 1'b0, VERDICT_SHORT, "short frame");
    send_expect(plain_spec(1, 90), 1'b1, VERDICT_USER,  "sw_tuser frame");
    idle_core(40);
    check_counters("frozen");
    suspend(flows[0].flow, taken);
    suspend(flows[1].flow, taken);
    expect_register(REG_STATUS, 32'h6, 32'h7, "suspend rejected while frozen");
    reg_write(REG_STATUS, 32'hFFFF_FFFB);
    expect_register(REG_STATUS, 32'h6, 32'h7, "W1C bit kept by a write of its other bits");
    reg_write(REG_STATUS, 32'h4, 4'h2);
    expect_register(REG_STATUS, 32'h2, 32'h7, "W1C bit cleared by a whole-word write");
    expect_register(REG_CTX_COMMAND, 32'h0, 32'hFFFF_FFFF, "CTX_COMMAND reads 0");
    reg_write(REG_CTX_COMMAND, {14'b0, 2'b00, 7'b0, 9'(flows[2].flow)});
    expect_register(REG_CTX_TEMPLATE0, model.register_value(REG_CTX_TEMPLATE0), 32'hFFFF_FFFF,
                    "operation 0 ignored");
    thaw();
    wait_drained(200000.0);
    expect_register(REG_STATUS, 32'h3, 32'h3, "drained");
    check_counters("after the register run");
  endtask

  // ==========================================================================
  // Run: scheduling
  // ==========================================================================

  // Order of service under deficit round robin for packets that are all
  // queued before the first choice, from the pointer's reset position
  function automatic void drr_order(input int classes [$], input int lengths [$], input int quanta [NUM_CLASSES],
                                    output int order [$]);
    int queued [NUM_CLASSES][$];
    int deficit [NUM_CLASSES];
    int pointer;
    int left;
    foreach (classes[index]) begin
      queued[classes[index]].push_back(lengths[index]);
    end
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      deficit[class_index] = 0;
    end
    order.delete();
    pointer = NUM_CLASSES - 1;
    left    = classes.size();
    while (left > 0) begin
      pointer = (pointer + 1) % NUM_CLASSES;
      if (queued[pointer].size() == 0) begin
        continue;
      end
      deficit[pointer] += quanta[pointer];
      while (queued[pointer].size() != 0 && queued[pointer][0] <= deficit[pointer]) begin
        deficit[pointer] -= queued[pointer].pop_front();
        order.push_back(pointer);
        left--;
      end
      if (queued[pointer].size() == 0) begin
        deficit[pointer] = 0;
      end
    end
  endfunction

  task automatic run_scheduling();
    flow_entry_t flows [$];
    int          rank [NUM_CLASSES];
    int          previous_rank;
    int          counts [NUM_CLASSES];
    int          top_class;
    int          next_class;
    int          shaped_class;
    realtime     starts [$];
    real         interval;
    real         expected;
    int          first_index;
    bit          shaped_sent;
    int          order_classes [$];
    int          order_lengths [$];
    int          quanta [NUM_CLASSES];
    int          expected_order [$];

    top_class    = NUM_CLASSES - 1;
    next_class   = NUM_CLASSES - 2;
    shaped_class = 1;
    power_up();
    resync();
    program_maps();

    // Strict priority: higher strict class first, then the rest
    reg_write(class_address(top_class,  CLASS_CONFIG), 32'h1);
    reg_write(class_address(next_class, CLASS_CONFIG), 32'h1);
    freeze(top_class);
    for (int count = 0; count < 16; count++) begin
      case (count % 4)
        0:       send_expect(plain_spec(0, 256), 1'b0, VERDICT_ACCEPT, "low class");
        1:       send_expect(plain_spec(next_class, 256), 1'b0, VERDICT_ACCEPT, "second strict class");
        2:       send_expect(plain_spec(1, 256), 1'b0, VERDICT_ACCEPT, "low class");
        default: send_expect(plain_spec(top_class, 256), 1'b0, VERDICT_ACCEPT, "top strict class");
      endcase
    end
    idle_core(40);
    delivered.delete();
    thaw();
    wait_drained(200000.0);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      rank[class_index] = 0;
    end
    rank[top_class]  = 2;
    rank[next_class] = 1;
    previous_rank    = 3;
    foreach (delivered[index]) begin
      if (rank[delivered[index].class_index] > previous_rank) begin
        fail($sformatf("class %0d sent after a class of lower priority (packet %0d of %0d)",
                       delivered[index].class_index, index, delivered.size()));
      end
      previous_rank = rank[delivered[index].class_index];
    end

    // DRR shares by quantum, 128-byte packets: 12, 4 and 2 per round
    reg_write(class_address(next_class, CLASS_CONFIG), 32'h0);
    reg_write(class_address(0, CLASS_QUANTUM), 32'd1536);
    reg_write(class_address(1, CLASS_QUANTUM), 32'd512);
    reg_write(class_address(2, CLASS_QUANTUM), 32'd256);
    freeze(top_class);
    for (int count = 0; count < 36; count++) begin
      send_expect(plain_spec(0, 128), 1'b0, VERDICT_ACCEPT, "quantum 1536");
      if (count < 24) begin
        send_expect(plain_spec(1, 128), 1'b0, VERDICT_ACCEPT, "quantum 512");
        send_expect(plain_spec(2, 128), 1'b0, VERDICT_ACCEPT, "quantum 256");
      end
    end
    idle_core(40);
    delivered.delete();
    thaw();
    wait_drained(200000.0);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      counts[class_index] = 0;
    end
    foreach (delivered[index]) begin
      counts[delivered[index].class_index]++;
      if (delivered[index].class_index == 0 && counts[0] == 36) begin
        break;
      end
    end
    $display("scheduling: DRR sent %0d, %0d and %0d packets by the last of class 0", counts[0], counts[1], counts[2]);
    if (counts[1] < 8 || counts[1] > 12 || counts[2] < 4 || counts[2] > 6) begin
      fail($sformatf("DRR shares %0d:%0d:%0d, expected about 36:12:6", counts[0], counts[1], counts[2]));
    end

    // DRR order with packets queued behind a packet in flight. The plug of
    // class 0 leaves 64 bytes of its 1600-byte quantum, which the 64-byte
    // packet queued behind it fits, so that packet goes before class 1. The
    // plug is alone when chosen and the rest are queued before it ends, so
    // the order is that of all packets queued at once.
    reg_write(class_address(0, CLASS_QUANTUM), 32'd1600);
    reg_write(class_address(1, CLASS_QUANTUM), 32'd256);
    freeze(0);
    order_classes = '{0};
    order_lengths = '{1536};
    for (int count = 0; count < 3; count++) begin
      send_expect(plain_spec(0, 64 + 8 * count), 1'b0, VERDICT_ACCEPT, "behind the plug");
      send_expect(plain_spec(1, 128), 1'b0, VERDICT_ACCEPT, "quantum 256");
      send_expect(plain_spec(1, 128), 1'b0, VERDICT_ACCEPT, "quantum 256");
      order_classes = {order_classes, 0, 1, 1};
      order_lengths = {order_lengths, 64 + 8 * count, 128, 128};
      idle_core(40);
    end
    delivered.delete();
    thaw();
    wait_drained(200000.0);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      quanta[class_index] = 1536;
    end
    quanta[0] = 1600;
    quanta[1] = 256;
    drr_order(order_classes, order_lengths, quanta, expected_order);
    if (delivered.size() != expected_order.size()) begin
      fail($sformatf("bench: %0d packets delivered behind the plug, %0d sent", delivered.size(),
                     expected_order.size()));
    end
    foreach (expected_order[index]) begin
      if (index < delivered.size() && delivered[index].class_index != expected_order[index]) begin
        fail($sformatf("DRR order: packet %0d came from class %0d, class %0d expected", index,
                       delivered[index].class_index, expected_order[index]));
      end
    end

    // Shaper: 518-byte frames compress to 512, RATE 512 gives 2 bytes per cycle
    enable_compression(1'b1);
    pick_flows(1, 400, flows);
    install(flows[0].flow, flows[0].template, 32'h0);
    set_class(shaped_class, 256, 1536, 512, 2048, 1'b0, 1'b1);
    profile.send(4'd1, 16'h0100, 1'b0);
    check_profile(4'd1, 16'h0100, "profile of cost 1.0");
    delivered.delete();
    shaped_sent = 1'b0;
    fork
      begin
        for (int count = 0; count < 30; count++) begin
          send_expect(flow_spec(flows[0], 0, shaped_class, 518), 1'b0, VERDICT_ACCEPT, "shaped");
        end
        shaped_sent = 1'b1;
      end
    join_none

    // Change the profile while the class is shaped
    while (delivered.size() < 15) begin
      @(posedge clk_core);
    end
    profile.send(4'd2, 16'h0200, 1'b0);
    check_profile(4'd2, 16'h0200, "profile of cost 2.0");
    first_index = delivered.size();
    while (!shaped_sent) begin
      @(posedge clk_core);
    end
    wait_drained(400000.0);
    foreach (delivered[index]) begin
      starts.push_back(delivered[index].first_at);
    end

    // Cost 1.0: 256 cycles per packet once the burst is spent
    interval = (starts[14] - starts[8]) / 6.0 / core_period;
    expected = 512.0 * 256.0 / 512.0;
    $display("scheduling: %0.1f core cycles per packet at cost 1.0, %0.1f expected", interval, expected);
    if (interval < 0.95 * expected || interval > 1.05 * expected) begin
      fail($sformatf("shaped rate at cost 1.0 gives %0.1f cycles per packet, expected %0.1f", interval, expected));
    end

    // Cost 2.0: twice the time, from two packets after the change
    interval = (starts[29] - starts[first_index + 3]) / real'(26 - first_index) / core_period;
    expected = 2.0 * expected;
    $display("scheduling: %0.1f core cycles per packet at cost 2.0, %0.1f expected", interval, expected);
    if (interval < 0.95 * expected || interval > 1.05 * expected) begin
      fail($sformatf("shaped rate at cost 2.0 gives %0.1f cycles per packet, expected %0.1f", interval, expected));
    end

    // Every class shaped at once. With a burst of 512 bytes and 1 byte per
    // cycle, each 512-byte packet at cost 2.0 charges 1024 bytes, so the
    // sixth packet of a class can start no earlier than 512 + 4 x 1024
    // cycles after its first. The allowance covers the egress FIFO.
    delivered.delete();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      set_class(class_index, 256, 1536, 256, 512, 1'b0, 1'b1);
    end
    for (int count = 0; count < 6; count++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        send_expect(plain_spec(class_index, 512), 1'b0, VERDICT_ACCEPT, "every class shaped");
      end
    end
    wait_drained(400000.0);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      starts.delete();
      foreach (delivered[index]) begin
        if (delivered[index].class_index == class_index) begin
          starts.push_back(delivered[index].first_at);
        end
      end
      if (starts.size() != 6) begin
        fail($sformatf("bench: class %0d delivered %0d of its 6 shaped packets", class_index, starts.size()));
      end
      interval = (starts[5] - starts[0]) / core_period;
      expected = (1024.0 - 512.0) + 4.0 * 1024.0;
      if (interval < expected - 100.0) begin
        fail($sformatf("shaped class %0d sent 6 packets in %0.1f core cycles, at least %0.1f expected",
                       class_index, interval, expected));
      end
    end
    check_counters("after scheduling");

    quantum_rewrites();
    check_counters("after the quantum writes");
  endtask

  // Two round-robin classes with quanta of 16 to 63 bytes get 40 packets of
  // 64 to 163 bytes each while the modem is held in reset, so that none is
  // chosen before all are queued. While they go out, CLASS_QUANTUM of both
  // is written back to back, each write taking the class to a low value
  // (16 to 24) if its last was high and to a high one (55 to 63) if low, so
  // that half the writes cut a quantum by more than 30 bytes. Every packet
  // must leave whole and in order within its class. The hazard is a write
  // in the two cycles between a class's test and its deficit update, which
  // one round of about 110 writes misses about once in four, so the round
  // is run four times.
  localparam int QUANTUM_ROUNDS = 4;

  bit quantum_stop    = 1'b0;
  bit quantum_running = 1'b0;
  int quantum_writes  = 0;

  task automatic quantum_write_loop();
    int class_index;
    quantum_running = 1'b1;
    while (!quantum_stop) begin
      class_index = quantum_writes % 2;
      reg_write(class_address(class_index, CLASS_QUANTUM),
                32'((quantum_writes % 4 < 2) ? random.range(16, 24) : random.range(55, 63)));
      quantum_writes++;
    end
    quantum_running = 1'b0;
  endtask

  task automatic quantum_rewrites();
    for (int class_index = 0; class_index < 2; class_index++) begin
      set_class(class_index, 256, random.range(16, 63), 0, 32'h1000, 1'b0, 1'b0);
    end
    quantum_writes = 0;
    for (int round = 0; round < QUANTUM_ROUNDS; round++) begin
      rst_modem_n = 1'b0;
      for (int count = 0; count < 40; count++) begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          send_expect(plain_spec(class_index, random.range(64, 163)), 1'b0, VERDICT_ACCEPT, "round-robin packet");
        end
      end
      aborts_due  = 1;
      rst_modem_n = 1'b1;
      delivered.delete();
      quantum_stop = 1'b0;
      fork
        quantum_write_loop();
      join_none
      wait_drained(200000.0);
      quantum_stop = 1'b1;
      while (quantum_running) begin
        @(posedge pclk);
      end
      if (delivered.size() != 80) begin
        fail($sformatf("bench: %0d of the 80 round-robin packets delivered", delivered.size()));
      end
    end
    $display("scheduling: %0d rounds of 80 packets of 64 to 163 bytes in two round-robin classes, %0d CLASS_QUANTUM writes of 16 to 63 bytes while they were sent, all whole and in order",
             QUANTUM_ROUNDS, quantum_writes);
  endtask

  // ==========================================================================
  // Run: drops
  // ==========================================================================

  task automatic run_drops();
    frame_spec_t spec;
    frame_spec_t specs [$];
    verdict_t    verdicts [$];

    power_up();
    resync();
    program_maps();

    // Length and sw_tuser
    send_expect(plain_spec(1, 63),   1'b0, VERDICT_SHORT,  "63 bytes");
    send_expect(plain_spec(1, 64),   1'b0, VERDICT_ACCEPT, "64 bytes");
    send_expect(plain_spec(1, 1536), 1'b0, VERDICT_ACCEPT, "1536 bytes");
    send_expect(plain_spec(1, 1537), 1'b0, VERDICT_LONG,   "1537 bytes");
    send_expect(plain_spec(1, 2100), 1'b0, VERDICT_LONG,   "2100 bytes");
    send_expect(plain_spec(1, 20),   1'b0, VERDICT_SHORT,  "20 bytes");
    send_expect(plain_spec(2, 64),   1'b1, VERDICT_USER,   "sw_tuser");
    send_expect(plain_spec(2, 777),  1'b1, VERDICT_USER,   "sw_tuser");
    send_expect(plain_spec(2, 63),   1'b1, VERDICT_SHORT,  "short with sw_tuser");
    send_expect(plain_spec(2, 1536), 1'b1, VERDICT_USER,   "sw_tuser");
    send_expect(plain_spec(2, 65),   1'b0, VERDICT_ACCEPT, "65 bytes");
    wait_drained(100000.0);
    check_counters("after length drops");

    // Classes beyond the last, by DSCP, PCP and the default class
    reg_write(REG_DSCP_MAP + 12'h1C, 32'hF000_0000);
    reg_write(REG_PCP_MAP, 32'hF000_0000);
    reg_write(REG_DEFAULT_CLASS, 32'hE);
    spec      = frame_spec(FRAME_IPV4_UDP, 0, 0, 100, make_tuple(5, 1'b0));
    spec.dscp = 6'd63;
    send_expect(spec, 1'b0, VERDICT_ACCEPT, "DSCP mapped beyond the last class");
    spec      = frame_spec(FRAME_IPV4_TCP, 1, 0, 120, make_tuple(6, 1'b0));
    spec.dscp = 6'd62;
    spec.pcp  = 3'd7;
    send_expect(spec, 1'b0, VERDICT_ACCEPT, "tagged IP frame classified by DSCP");
    spec      = frame_spec(FRAME_OTHER, 2, 0, 130, make_tuple(6, 1'b0));
    spec.pcp  = 3'd7;
    send_expect(spec, 1'b0, VERDICT_ACCEPT, "PCP mapped beyond the last class");
    spec      = frame_spec(FRAME_OTHER, 0, 0, 140, make_tuple(6, 1'b0));
    send_expect(spec, 1'b0, VERDICT_ACCEPT, "default class beyond the last");
    spec      = frame_spec(FRAME_IPV4_UDP, 3, 0, 150, make_tuple(6, 1'b0));
    spec.pcp  = 3'd7;
    send_expect(spec, 1'b0, VERDICT_ACCEPT, "third tag");
    wait_drained(100000.0);
    if (model.class_tx[NUM_CLASSES - 1] != 4 || model.class_tx[0] != 1) begin
      fail("bench: the model does not place the frames as intended");
    end
    check_counters("after classes beyond the last");
    program_maps();

    // Runts back to back with longer frames. Each runt claims a segment and
    // gives it back only when the segmenter reaches its end, so several
    // unused claims are held at once.
    for (int round = 0; round < 2; round++) begin
      specs.delete();
      for (int count = 0; count < 12; count++) begin
        specs.push_back(plain_spec(count % NUM_CLASSES, 1 + count % 8));
        specs.push_back(plain_spec(count % NUM_CLASSES, 1 + count % 5));
        specs.push_back(frame_spec(FRAME_IPV6_UDP, 2, count % NUM_CLASSES, 73 + count % 7 + 100 * round,
                                   make_tuple(3, 1'b1)));
      end
      send_burst(specs, verdicts);
      foreach (verdicts[index]) begin
        if (verdicts[index] != ((index % 3 == 2) ? VERDICT_ACCEPT : VERDICT_SHORT)) begin
          fail($sformatf("bench: frame %0d of the runt burst gives verdict %s in the model", index,
                         verdicts[index].name()));
        end
      end
      wait_drained(100000.0);
    end
    check_counters("after runts between frames");

    // Class limit, with egress frozen
    reg_write(class_address(LIMITED_CLASS, CLASS_LIMIT), 32'd4);
    freeze(NUM_CLASSES - 1);
    send_expect(plain_spec(LIMITED_CLASS, 128), 1'b0, VERDICT_ACCEPT, "under the class limit");
    idle_core(24);
    send_expect(plain_spec(LIMITED_CLASS, 100), 1'b0, VERDICT_ACCEPT, "up to the class limit");
    idle_core(24);
    send_expect(plain_spec(LIMITED_CLASS, 64),  1'b0, VERDICT_LIMIT,  "over the class limit");
    idle_core(24);
    send_expect(plain_spec(LIMITED_CLASS, 200), 1'b0, VERDICT_LIMIT,  "over the class limit");
    idle_core(24);
    check_counters("at the class limit");

    // No free segment
    fill_buffer(1, 0);
    send_expect(plain_spec(2, 128), 1'b0, VERDICT_NO_BUFFER, "two segments with one free");
    idle_core(24);
    send_expect(plain_spec(2, 64),  1'b0, VERDICT_ACCEPT,    "the last segment");
    idle_core(24);
    send_expect(plain_spec(0, 64),  1'b0, VERDICT_NO_BUFFER, "no segment free");
    idle_core(24);
    send_expect(plain_spec(LIMITED_CLASS, 64), 1'b0, VERDICT_LIMIT, "limit before buffer");
    idle_core(24);
    check_counters("with a full buffer");
    thaw();
    wait_drained(400000.0);
    check_counters("after drops");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    flow_entry_t flows [$];
    frame_spec_t spec;
    verdict_t    verdict;
    bit          user;
    bit [31:0]   value;
    bit          taken;
    int          kind;

    power_up();
    resync();
    for (int round = 0; round < 3; round++) begin

      // Random configuration at a quiet moment
      for (int register_index = 0; register_index < 8; register_index++) begin
        reg_write(REG_DSCP_MAP + 12'(4 * register_index), random.next());
      end
      reg_write(REG_PCP_MAP, random.next());
      reg_write(REG_DEFAULT_CLASS, 32'(random.range(0, 15)));
      reg_write(REG_CTRL, {16'h88B5, 15'b0, 1'(random.chance(80))});
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        set_class(class_index, random.range(48, 256), random.range(64, 1536), random.range(512, 4000),
                  random.range(0, 8000), random.chance(20), random.chance(30));
      end
      pick_flows(8, 500 + 40 * round, flows);
      foreach (flows[index]) begin
        if (random.chance(75)) begin
          install(flows[index].flow, flows[index].template, random.next());
        end
      end
      if (round == 2) begin
        suspend(flows[0].flow, taken);
      end

      // Traffic with gaps, drops and a varying framer
      source.random      = random;
      source.noise       = 1'b1;
      source.gap_percent = random.range(0, 30);
      sink.random        = random;
      sink.ready_percent = random.range(50, 100);
      for (int count = 0; count < 90; count++) begin
        spec = random_spec(random, flows, 20);
        kind = random.range(0, 99);
        user = kind < 4;
        if (kind >= 4 && kind < 7) begin
          spec.length = random.chance(50) ? random.range(20, 63) : random.range(1537, 1700);
        end
        send(spec, user, verdict);
        if (random.chance(10)) begin
          idle_core(random.range(1, 60));
        end
        if (random.chance(5)) begin
          sink.ready_percent = random.range(30, 100);
        end
      end
      source.gap_percent = 0;
      wait_drained(400000.0);
      check_counters($sformatf("after random round %0d", round));
      reg_read(REG_STATUS, value);
      if (!value[STATUS_DRAIN_DONE]) begin
        fail("DRAIN_DONE is 0 with every packet delivered");
      end
    end
  endtask

  // ==========================================================================
  // Run: full_buffer
  // ==========================================================================

  // Short frames against a full buffer, so that runts, longer frames and the
  // read-out meet on the last free segments. Frames whose acceptance is then
  // free are resolved from what the framer receives. Whether this traffic
  // reaches a drop depends on the ratio of clk_core to clk_modem, so its
  // counts are printed and are not a bar: the race below is.
  task automatic full_buffer_traffic(input int traffic_seed, input int rounds);
    flow_entry_t flows [$];
    frame_spec_t specs [$];
    frame_spec_t spec;
    verdict_t    verdicts [$];
    int          pick;

    random        = new(64'(traffic_seed));
    source.random = random;
    sink.random   = random;
    next_serial   = 1;
    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(12, 1, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, random.next());
    end

    // Runts, plain frames and compressed IPv4 and IPv6 frames of 64 to 80 bytes
    model.allow_either = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      specs.delete();
      for (int count = 0; count < 10; count++) begin
        pick = random.range(0, 99);
        if (pick < 30) begin
          spec = plain_spec(random.range(0, 3), random.range(1, 60));
        end else if (pick < 60) begin
          spec = flow_spec(flows[2 * random.range(0, 5) + 1], random.range(0, 2), random.range(0, 3),
                           random.range(65, 80));
        end else if (pick < 80) begin
          spec = flow_spec(flows[2 * random.range(0, 5)], random.range(0, 2), random.range(0, 3),
                           random.range(64, 80));
        end else begin
          spec = frame_spec(FRAME_IPV6_TCP, random.range(0, 2), random.range(0, 3), random.range(65, 80),
                            make_tuple(3, 1'b1));
        end
        specs.push_back(spec);
      end
      send_burst(specs, verdicts);
    end
    wait_drained(400000.0);
    model.allow_either = 1'b0;
    $display("full_buffer: seed %0d, %0d frames of free acceptance, %0d of them dropped",
             traffic_seed, model.either_total, model.either_dropped);

    // Counters and the sequence number of every flow's next frame
    check_counters("after full-buffer traffic");
    foreach (flows[index]) begin
      check_context(flows[index].flow, "sequence after full-buffer traffic");
    end

    // All 256 segments free again
    freeze(NUM_CLASSES - 1);
    fill_buffer(0, 2);
    send_expect(plain_spec(2, 64), 1'b0, VERDICT_NO_BUFFER, "one segment too many");
    thaw();
    wait_drained(400000.0);
    check_counters("after the buffer fill");
  endtask

  // The race by construction. Egress is frozen by the plug and the buffer
  // filled until no segment is free. The read-out is then released, and
  // after a delay of some core cycles one probe frame starts that needs at
  // least RACE_CLAIMS segments. The read-out frees at most one segment for
  // each 16 framer words (160 ns at 100 MHz, 21 core cycles at 130 MHz and
  // 19 at 115 MHz), while the probe claims one segment for each 8 beats, so
  // a probe that starts at the release is dropped at any core period under
  // 20 ns. The sweep runs 75 core cycles in steps of 5, more than three
  // segments' read-out, so that the probes that start late find room. Every
  // probe starts while the plug is still leaving, so the model gives each
  // one free acceptance, which is resolved from what the framer receives.
  localparam int RACE_CLAIMS = 2;

  // Fills a frozen buffer to no free segment with 65-byte frames, two
  // segments each, back to back in classes 0 and 2, then one 64-byte frame
  // in class 2 if one segment is left. Short frames fill and drain in half
  // the time of long ones.
  task automatic fill_short();
    frame_spec_t specs [$];
    verdict_t    verdicts [$];
    int          free_segments;
    free_segments = SEGMENTS - model.used_segments;
    for (int count = 0; count < free_segments / 2; count++) begin
      specs.push_back(plain_spec(2 * (count % 2), 65));
    end
    if (free_segments % 2 != 0) begin
      specs.push_back(plain_spec(2, 64));
    end
    send_burst(specs, verdicts);
    foreach (verdicts[index]) begin
      if (verdicts[index] != VERDICT_ACCEPT) begin
        fail($sformatf("bench: fill frame %0d of a frozen buffer gives verdict %s in the model",
                       index, verdicts[index].name()));
      end
    end
    if (SEGMENTS - model.used_segments != 0) begin
      fail($sformatf("bench: the frozen buffer has %0d free segments after the fill",
                     SEGMENTS - model.used_segments));
    end
  endtask

  // One point of the sweep: the probe starts delay core cycles after the
  // read-out is released. Gives whether the probe's acceptance was free and
  // whether it was then dropped.
  task automatic race_point(input frame_spec_t probe, input int delay, output bit either, output bit dropped);
    int unsigned either_before;
    int unsigned dropped_before;
    verdict_t    verdict;

    freeze(NUM_CLASSES - 1);
    fill_short();
    either_before      = model.either_total;
    dropped_before     = model.either_dropped;
    throttle           = 1'b0;
    model.allow_either = 1'b1;
    thaw();
    idle_core(delay);
    send(probe, 1'b0, verdict);
    throttle           = 1'b1;
    wait_drained(400000.0);
    model.allow_either = 1'b0;
    either  = model.either_total != either_before;
    dropped = model.either_dropped != dropped_before;
  endtask

  // A sweep of probes of one kind. Both outcomes must occur among the probes
  // of free acceptance, or the sweep did not reach the race.
  task automatic race_sweep(input string part, input flow_entry_t flow, input bit compressed,
                            input int first_delay, input int step, input int points);
    frame_spec_t probe;
    bit          either;
    bit          dropped;
    int          free_total;
    int          free_dropped;
    int          sure_total;
    int          last_drop;
    int          first_accept;
    int          delay;

    free_total   = 0;
    free_dropped = 0;
    sure_total   = 0;
    last_drop    = -1;
    first_accept = -1;
    for (int point = 0; point < points; point++) begin
      delay = first_delay + point * step;
      if (compressed) begin
        probe = flow_spec(flow, 0, 1, 64 * RACE_CLAIMS + 60);
      end else begin
        probe = plain_spec(1, 64 * RACE_CLAIMS - 28);
      end
      race_point(probe, delay, either, dropped);
      if (!either) begin
        sure_total++;
      end else begin
        free_total++;
        if (dropped) begin
          free_dropped++;
          last_drop = delay;
        end else if (first_accept < 0) begin
          first_accept = delay;
        end
      end
    end
    $display("full_buffer: race of %s probes at %0.3f ns, delays %0d to %0d cycles in steps of %0d, %0d frames of free acceptance, %0d of them dropped, %0d of sure outcome, last drop at %0d, first acceptance at %0d",
             part, race_period(), first_delay, first_delay + (points - 1) * step, step, free_total,
             free_dropped, sure_total, last_drop, first_accept);
    if (free_dropped == 0 || free_dropped == free_total) begin
      fail($sformatf("bench: the %s race did not give both outcomes on the last free segments", part));
    end
  endtask

  function automatic real race_period();
    real period;
    period = 8.695;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // The random traffic of seeds 1 and 3, then the race with plain probes
  // and with compressed IPv6 probes, whose compression and sequence numbers
  // the probes' outcomes move. +seed runs one seed's traffic instead, and
  // shifts the sweep by the seed.
  task automatic run_full_buffer();
    flow_entry_t flow;
    int          seeds [$];
    int          rounds [$];
    int          given;
    int          shift;
    seeds  = '{1, 3};
    rounds = '{200, 300};
    shift  = 0;
    if ($value$plusargs("seed=%d", given)) begin
      seeds  = '{given};
      rounds = '{300};
      shift  = given % 4;
    end
    foreach (seeds[index]) begin
      if (index > 0) begin
        new_model();
      end
      full_buffer_traffic(seeds[index], rounds[index]);
    end

    new_model();
    next_serial = 1;
    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    flow = make_flow(make_tuple(2, 1'b1), 1'b1);
    install(flow.flow, flow.template, 32'h0000_5000);
    race_sweep("plain", flow, 1'b0, shift, 5, 16);
    race_sweep("compressed", flow, 1'b1, shift, 5, 16);
    check_counters("after the race");
    check_context(flow.flow, "sequence after the race");
  endtask

  // ==========================================================================
  // Run: exhausted_buffer
  // ==========================================================================

  // Pipeline waits end within a few cycles, so a longer wait for sw_tready
  // with a beat offered is taken as a wait for buffer, which the switch
  // interface never has.
  localparam int READY_WAIT_LIMIT = 32;

  bit ready_watch  = 1'b0;
  int ready_wait   = 0;
  int longest_wait = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && sw_tvalid && !sw_tready) begin
      ready_wait++;
    end else begin
      ready_wait = 0;
    end
    if (ready_watch && ready_wait > longest_wait) begin
      longest_wait = ready_wait;
    end
    if (ready_watch && ready_wait == READY_WAIT_LIMIT + 1) begin
      fail($sformatf("sw_tready low for more than %0d core cycles with a beat offered and the framer running",
                     READY_WAIT_LIMIT));
    end
  end

  // Twelve 1536-byte frames fill the buffer against a running framer, then
  // twenty rounds of a 66-byte compressed IPv6 frame, a 190-byte single-tagged
  // frame and eight 69-byte compressed frames meet the last free segments back
  // to back, and sw_tready, every outcome and sequence number, the counters
  // and a full buffer afterwards are checked.
  task automatic run_exhausted_buffer();
    flow_entry_t flow;
    frame_spec_t specs [$];
    verdict_t    verdicts [$];

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    flow = make_flow(make_tuple(1, 1'b1), 1'b1);
    install(flow.flow, flow.template, 32'h0000_7000);

    for (int count = 0; count < 12; count++) begin
      specs.push_back(frame_spec(FRAME_OTHER, 0, 0, 1536, make_tuple(900, 1'b0)));
    end
    for (int round = 0; round < 20; round++) begin
      specs.push_back(flow_spec(flow, 0, 0, 66));
      specs.push_back(frame_spec(FRAME_OTHER, 1, 0, 190, make_tuple(900, 1'b0)));
      for (int count = 0; count < 8; count++) begin
        specs.push_back(flow_spec(flow, 1, 0, 69));
      end
    end

    // Back to back, without pacing
    throttle           = 1'b0;
    model.allow_either = 1'b1;
    longest_wait       = 0;
    ready_watch        = 1'b1;
    send_burst(specs, verdicts);
    ready_watch        = 1'b0;
    throttle           = 1'b1;
    wait_drained(400000.0);
    model.allow_either = 1'b0;
    $display("exhausted_buffer: %0d frames, %0d of free acceptance, %0d of them dropped, sw_tready low for at most %0d cycles",
             specs.size(), model.either_total, model.either_dropped, longest_wait);
    check_counters("after the exhausted buffer");
    check_context(flow.flow, "sequence after the exhausted buffer");

    // All 256 segments free again
    freeze(NUM_CLASSES - 1);
    fill_buffer(0, 2);
    send_expect(plain_spec(2, 64), 1'b0, VERDICT_NO_BUFFER, "one segment too many");
    thaw();
    wait_drained(400000.0);
    check_counters("after the buffer fill");
  endtask

  // ==========================================================================
  // Runs: runt_burst, backlog_release, full_stream and context_sweep
  // ==========================================================================

  // Four runs that press on the stalls of the parser's stage B, which hold
  // a beat in stage A (make parser-stalls measures them). They are not among
  // sign-off's bench entries.
  //
  // runt_burst: a compressed IPv6 frame with two tags, of 71, 200 or 600
  // bytes, then one to eight runts of 6, 8 or 14 bytes, then a compressed
  // IPv6 frame whose last beat is partial (67 bytes untagged, 77 bytes with
  // two tags) and a 100-byte frame, back to back in every combination.
  task automatic run_runt_burst();
    flow_entry_t flow;
    frame_spec_t specs [$];
    verdict_t    verdicts [$];
    int          first_lengths [3];
    int          runt_lengths [3];

    first_lengths = '{200, 71, 600};
    runt_lengths = '{6, 8, 14};
    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    flow = make_flow(make_tuple(1, 1'b1), 1'b1);
    install(flow.flow, flow.template, 32'h0000_7000);

    throttle           = 1'b0;
    model.allow_either = 1'b1;
    foreach (first_lengths[first]) begin
      for (int runts = 1; runts <= 8; runts++) begin
        foreach (runt_lengths[runt]) begin
          for (int two_tags = 0; two_tags < 2; two_tags++) begin
            specs.delete();
            specs.push_back(flow_spec(flow, 2, 0, first_lengths[first]));
            for (int count = 0; count < runts; count++) begin
              specs.push_back(plain_spec(1, runt_lengths[runt]));
            end
            specs.push_back(flow_spec(flow, 2 * two_tags, 0, two_tags ? 77 : 67));
            specs.push_back(plain_spec(1, 100));
            send_burst(specs, verdicts);
            idle_core(60);
          end
        end
      end
    end
    throttle = 1'b1;
    wait_drained(400000.0);
    model.allow_either = 1'b0;
    check_counters("after the runt bursts");
    check_context(flow.flow, "sequence after the runt bursts");
  endtask

  // The framer is held and 64-byte frames fill the buffer to 8 free
  // segments, then the framer is let go while specs arrive back to back.
  // Any frame may find room or not in the meantime.
  task automatic hold_backlog();
    wait_drained(400000.0);
    sink.hold    = 1'b1;
    model.frozen = 1'b1;
    while (SEGMENTS - model.used_segments > 8) begin
      send_expect(plain_spec(model.used_segments % NUM_CLASSES, 64), 1'b0, VERDICT_ACCEPT, "backlog");
    end
    idle_core(100);
  endtask

  task automatic release_backlog(input frame_spec_t specs [$]);
    verdict_t verdicts [$];
    throttle           = 1'b0;
    model.allow_either = 1'b1;
    model.frozen       = 1'b0;
    sink.hold          = 1'b0;
    send_burst(specs, verdicts);
    throttle = 1'b1;
    wait_drained(400000.0);
    model.allow_either = 1'b0;
  endtask

  // backlog_release: the framer is held while 64-byte frames of all four
  // classes fill the buffer to 8 free segments, then released while 300
  // compressed IPv6 frames arrive back to back, so that the read-out pops
  // at its highest rate against the enqueues. Three rounds: frames of 73 to
  // 79 bytes with two tags; those alternating with untagged frames of 65 to
  // 71 bytes; and every third frame 200 bytes long.
  task automatic run_backlog_release();
    flow_entry_t flow;
    frame_spec_t specs [$];
    int          length;
    int          tags;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    flow = make_flow(make_tuple(1, 1'b1), 1'b1);
    install(flow.flow, flow.template, 32'h0000_7000);

    for (int round = 0; round < 3; round++) begin
      hold_backlog();
      specs.delete();
      for (int count = 0; count < 300; count++) begin
        tags   = 2;
        length = 73 + count % 7;
        if (round == 1 && count % 2 == 0) begin
          tags   = 0;
          length = 65 + count % 7;
        end
        if (round == 2 && count % 3 == 0) begin
          length = 200;
        end
        specs.push_back(flow_spec(flow, tags, count % NUM_CLASSES, length));
      end
      release_backlog(specs);
    end
    check_counters("after the backlog releases");
    check_context(flow.flow, "sequence after the backlog releases");
  endtask

  // full_stream: the framer is held while 64-byte frames fill the buffer to
  // 8 free segments, then released while 1,500 frames arrive back to back,
  // so that every admission waits on a release and the segmenter may need a
  // segment that the free list has only just found. Round one sends plain
  // frames of 64 to 72 bytes, whose decision comes soonest and leaves the
  // segmenter the least slack. Round two mixes runts, plain frames and
  // compressed IPv4 and IPv6 frames.
  task automatic run_full_stream();
    flow_entry_t flows [$];
    frame_spec_t specs [$];
    int          pick;

    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(12, 1, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, random.next());
    end

    for (int round = 0; round < 2; round++) begin
      hold_backlog();
      specs.delete();
      for (int count = 0; count < 1500; count++) begin
        pick = random.range(0, 99);
        if (round == 0 || (pick >= 20 && pick < 50)) begin
          specs.push_back(plain_spec(random.range(0, 3), random.range(64, 72)));
        end else if (pick < 20) begin
          specs.push_back(plain_spec(random.range(0, 3), random.range(1, 60)));
        end else if (pick < 75) begin
          specs.push_back(flow_spec(flows[2 * random.range(0, 5)], random.range(0, 2), random.range(0, 3),
                                    random.range(64, 80)));
        end else begin
          specs.push_back(flow_spec(flows[2 * random.range(0, 5) + 1], random.range(0, 2), random.range(0, 3),
                                    random.range(65, 80)));
        end
      end
      release_backlog(specs);
    end
    check_counters("after the full streams");
    foreach (flows[index]) begin
      check_context(flows[index].flow, "sequence after the full streams");
    end
  endtask


  // context_sweep: a context command written from the APB side at every
  // offset from 15 core cycles before to 15 after the start of a pair of
  // runts, an IPv4/UDP frame of an installed flow with no, one or two tags
  // whose header point is its last beat (38 to 40 or 46 to 48 bytes), then
  // a non-IP frame of 33 to 40 bytes (header point at beat 3). A command taken while the
  // first header waits delays its context read by a cycle, so the second
  // frame's last beat waits in stage A. Every other pair is followed by
  // compressed frames of 64 to 80 bytes, IPv4 and IPv6. The command is a
  // read back of a flow that carries no traffic, checked afterwards.
  bit sweep_command_done = 1'b0;

  task automatic run_context_sweep();
    flow_entry_t flows [$];
    frame_spec_t specs [$];
    verdict_t    verdicts [$];
    int          first_lengths [3];
    int          pair;

    first_lengths = '{38, 46, 46};
    power_up();
    resync();
    program_maps();
    enable_compression(1'b1);
    pick_flows(3, 400, flows);
    foreach (flows[index]) begin
      install(flows[index].flow, flows[index].template, 32'(1000 * index));
    end

    pair = 0;
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -15; offset <= 15; offset++) begin
        specs.delete();
        specs.push_back(flow_spec(flows[0], variant, pair % NUM_CLASSES, first_lengths[variant] + pair % 3));
        specs.push_back(frame_spec(FRAME_OTHER, 0, 1, 33 + pair % 8, make_tuple(901, 1'b0)));
        if (pair % 2 == 1) begin
          specs.push_back(flow_spec(flows[0], pair % 3, 2, 64 + pair % 17));
          specs.push_back(flow_spec(flows[1], pair % 3, 3, 65 + pair % 16));
        end
        pair++;

        // The command process ends on a flag of the module: Verilator gave a
        // forked process its own copy of the task's variables.
        sweep_command_done = 1'b0;
        fork
          begin
            idle_core((offset < 0) ? -offset : 0);
            reg_write(REG_CTX_COMMAND, {14'b0, OP_READ_BACK, 7'b0, 9'(flows[2].flow)});
            sweep_command_done = 1'b1;
          end
        join_none
        idle_core((offset > 0) ? offset : 0);
        send_burst(specs, verdicts);
        wait (sweep_command_done);
        check_context(flows[2].flow, "read back during the sweep");
      end
    end
    wait_drained(400000.0);
    $display("context_sweep: %0d pairs, each with a command", pair);
    check_counters("after the context sweep");
    for (int index = 0; index < 2; index++) begin
      check_context(flows[index].flow, "sequence after the context sweep");
    end
  endtask

  // ==========================================================================
  // Model against the worked examples of the interface document
  // ==========================================================================

  function automatic void check_model();
    frame_spec_t spec;
    byte_queue_t frame;
    byte_queue_t compressed_frame;
    header_t     header;

    // Flow index of 192.168.1.10:5000 to 10.0.0.1:6000
    spec.kind                   = FRAME_IPV4_UDP;
    spec.tags                   = 0;
    spec.pcp                    = '0;
    spec.dscp                   = '0;
    spec.length                 = 100;
    spec.tuple.source           = {96'h0, 32'hC0A8_010A};
    spec.tuple.destination      = {96'h0, 32'h0A00_0001};
    spec.tuple.source_port      = 16'd5000;
    spec.tuple.destination_port = 16'd6000;
    spec.serial                 = 32'h0102_0304;
    header = parse(make_frame(spec));
    if (!header.compressible || header.flow != 9'h12D) begin
      fail($sformatf("bench model gives flow %03h for the worked example, not 12D", header.flow));
    end

    // Single-tagged IPv4 frame of n bytes: bytes 36 to n-7 carry bytes 42 to n-1
    spec.tags = 1;
    frame     = make_frame(spec);
    header    = parse(frame);
    compressed_frame = model.compress(frame, header, 32'h0A0B_0C0D);
    if (header.l3_offset != 18 || header.region != 30 || compressed_frame.size() != 94
        || compressed_frame[16] != 8'h88 || compressed_frame[17] != 8'hB5 || compressed_frame[32] != 8'h0A
        || compressed_frame[35] != 8'h0D || compressed_frame[36] != frame[42]
        || compressed_frame[93] != frame[99] || compressed_frame[29] != frame[29]) begin
      fail("bench model does not lay out the worked compression example");
    end
  endfunction

  // ==========================================================================
  // Run processes
  // ==========================================================================

  // Each run has a process of its own, because Verilator inlines every task
  // into its calling process and one process holding all runs took half an
  // hour to compile.
  string run_names [18] = '{"workload", "egress_stall", "reset_core", "reset_modem", "reset_apb",
                            "queue_race", "context", "template_replace", "registers", "scheduling",
                            "drops", "random", "full_buffer", "exhausted_buffer", "runt_burst",
                            "backlog_release", "full_stream", "context_sweep"};
  int    run_code       = -2;
  bit    run_finished   = 1'b0;

  initial begin
    wait (run_code == 0);
    run_workload(1'b0);
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 1);
    run_workload(1'b1);
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 2);
    run_reset_core();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 3);
    run_reset_modem();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 4);
    run_reset_apb();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 5);
    run_queue_race();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 6);
    run_context();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 7);
    run_template_replace();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 8);
    run_registers();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 9);
    run_scheduling();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 10);
    run_drops();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 11);
    run_random();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 12);
    run_full_buffer();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 13);
    run_exhausted_buffer();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 14);
    run_runt_burst();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 15);
    run_backlog_release();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 16);
    run_full_stream();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 17);
    run_context_sweep();
    run_finished = 1'b1;
  end

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  // A fresh model for a run that starts with a power-up
  function automatic void new_model();
    real period;
    period = 8.695;
    void'($value$plusargs("period_ns=%f", period));
    model = new();
    model.return_window = RETURN_CYCLES * period;
  endfunction

  // Bench settings back to their defaults between joined runs
  function automatic void reset_bench();
    new_model();
    throttle              = 1'b1;
    source.gap_percent    = 0;
    source.noise          = 1'b0;
    sink.hold             = 1'b0;
    sink.ready_percent    = 100;
    sink.stall_per_packet = 1'b0;
    sink.measuring        = 1'b0;
    traffic_short         = 20;
    traffic_minimum       = 64;
    core_flush            = 1'b0;
    cut_allowed           = 1'b0;
    cut_packets           = 0;
    cut_packet            = null;
    aborted_packets       = 0;
    cut_head_class        = -1;
  endfunction

  initial begin
    realtime limit;
    string   parts [$];
    int      codes [$];
    int      first;
    int      code;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    new_model();
    source.random = random;
    sink.random   = random;
    limit = 3000000.0;
    check_model();

    fork
      begin
        #(limit);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit / 1000.0));
      end
    join_none

    // Sign-off takes at most twelve entries, so one entry can join runs with
    // "+". Each joined run begins with a power-up. reset_modem+reset_apb
    // shares one as two short tests of one domain's reset alone, and
    // drops+exhausted_buffer as two tests of dropped frames.
    first = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == "+") begin
        parts.push_back(test_name.substr(first, position - 1));
        first = position + 1;
      end
    end
    foreach (parts[part]) begin
      code = -1;
      foreach (run_names[index]) begin
        if (run_names[index] == parts[part]) begin
          code = index;
        end
      end
      if (code < 0) begin
        fail($sformatf("unknown run %s", parts[part]));
      end
      codes.push_back(code);
    end
    foreach (codes[part]) begin
      if (part > 0) begin
        reset_bench();
      end
      run_finished = 1'b0;
      run_code     = codes[part];
      wait (run_finished);
    end

    if (!bench_failed) begin
      $display("%s: %0d packets delivered, %0.1f us simulated", test_name, delivered_total, $realtime / 1000.0);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

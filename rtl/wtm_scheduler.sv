// ============================================================================
// wtm_scheduler.sv  Strict priority over deficit round robin
// ============================================================================

module wtm_scheduler import wtm_pkg::*; (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Configuration
  input  logic [NUM_CLASSES*12-1:0]       cfg_class_quantum,
  input  logic [NUM_CLASSES-1:0]          cfg_quantum_write,
  input  logic [NUM_CLASSES-1:0]          cfg_class_strict,
  input  logic [NUM_CLASSES-1:0]          cfg_class_shaped,

  // Shapers and queues
  input  logic [NUM_CLASSES-1:0]          bucket_ok,
  input  logic                            accounting_busy,
  input  logic [NUM_CLASSES*9-1:0]        class_count,
  input  logic [NUM_CLASSES*SEG_BITS-1:0] class_head,
  input  logic [NUM_CLASSES*11-1:0]       class_length,
  input  logic [NUM_CLASSES-1:0]          class_length_valid,
  input  logic                            pop_pending,
  input  logic [CLASS_BITS-1:0]           pop_pending_class,
  input  logic                            pop_busy,
  input  logic [CLASS_BITS-1:0]           pop_busy_class,

  // Read-out engine
  input  logic                            engine_idle,
  input  logic                            flush,
  input  logic                            desc_valid,
  input  logic [10:0]                     desc_length,
  output logic                            start_valid,
  output logic [CLASS_BITS-1:0]           start_class,
  output logic [SEG_BITS-1:0]             start_segment,
  output logic [CLASS_BITS-1:0]           serving_class
);

  // A deficit stays below a quantum plus one packet, 5631 bytes, and is
  // held at its top when a class passed over by its shaper keeps gaining.
  localparam int DEFICIT_BITS = 13;

  logic [NUM_CLASSES-1:0]  eligible_next;
  logic [NUM_CLASSES-1:0]  eligible;
  logic [NUM_CLASSES-1:0]  class_empty;
  logic                    was_idle;

  logic [NUM_CLASSES*DEFICIT_BITS-1:0] deficit;
  logic [NUM_CLASSES*DEFICIT_BITS-1:0] deficit_visit;

  logic [NUM_CLASSES-1:0]  stay_next;
  logic [NUM_CLASSES-1:0]  visit_next;
  logic [NUM_CLASSES-1:0]  stay;
  logic [NUM_CLASSES-1:0]  visit;
  logic [NUM_CLASSES-1:0]  known;
  logic [CLASS_BITS-1:0]   rr_pointer;
  logic [NUM_CLASSES-1:0]  stale;
  logic [NUM_CLASSES-1:0]  stale_late;
  logic [NUM_CLASSES-1:0]  quantum_late;
  logic [NUM_CLASSES-1:0]  quantum_hold;
  logic [NUM_CLASSES*11-1:0] test_length;

  logic [NUM_CLASSES-1:0]  strict_eligible;
  logic [NUM_CLASSES-1:0]  drr_eligible;
  logic [NUM_CLASSES-1:0]  drr_above;
  logic [NUM_CLASSES-1:0]  pointer_mask;
  logic [NUM_CLASSES-1:0]  next_mask;
  logic [NUM_CLASSES-1:0]  update_mask;
  logic [CLASS_BITS-1:0]   strict_class;
  logic [CLASS_BITS-1:0]   next_class;
  logic                    decide;
  logic                    drr_turn;
  logic                    current_wait;
  logic                    next_held;
  logic                    pick_strict;
  logic                    pick_current;
  logic                    pick_next;
  logic                    move_on;

  logic                    chosen_valid;
  logic [CLASS_BITS-1:0]   chosen_class;
  logic                    chosen_drr;
  logic [10:0]             chosen_length;
  logic                    serving_drr;
  logic [10:0]             serving_length;
  logic                    head_ready;
  logic [10:0]             current_length;
  logic [10:0]             next_length;

  logic                    update_valid;
  logic [CLASS_BITS-1:0]   update_class;
  logic                    update_quantum;
  logic [10:0]             update_length;
  logic [DEFICIT_BITS-1:0] update_base;
  logic [DEFICIT_BITS-1:0] update_visit;
  logic [DEFICIT_BITS-1:0] deficit_next;

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  // The packet just read out still counts until the pop takes it, so a
  // class whose only packet waits for its pop is not eligible.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic [8:0] count;
      logic       pending;
      count            = class_count[c*9 +: 9];
      pending          = pop_pending && pop_pending_class == CLASS_BITS'(c);
      class_empty[c]   = count == 9'd0;
      eligible_next[c] = !class_empty[c]
                      && !(pending && count == 9'd1)
                      && (!cfg_class_shaped[c] || bucket_ok[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
      was_idle <= 1'b0;
    end else begin
      eligible <= eligible_next;
      was_idle <= engine_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Head length against the deficit
  // --------------------------------------------------------------------------

  // A round-robin class is served while its head's stored length fits in
  // its deficit (stay), and a class the pointer moves to first adds its
  // quantum (visit). Both tests are registered.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic [10:0]             length;
      logic [DEFICIT_BITS-1:0] current;
      logic [DEFICIT_BITS:0]   sum;
      length  = class_length[c*11 +: 11];
      current = deficit[c*DEFICIT_BITS +: DEFICIT_BITS];
      sum     = {1'b0, current} + (DEFICIT_BITS+1)'(cfg_class_quantum[c*12 +: 12]);
      deficit_visit[c*DEFICIT_BITS +: DEFICIT_BITS] = sum[DEFICIT_BITS] ? '1 : sum[DEFICIT_BITS-1:0];
      stay_next[c]  = class_length_valid[c] && DEFICIT_BITS'(length) <= current;
      visit_next[c] = class_length_valid[c] && (DEFICIT_BITS+1)'(length) <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stay  <= '0;
      visit <= '0;
      known <= '0;
    end else begin
      stay  <= stay_next;
      visit <= visit_next;
      known <= class_length_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------

  assign strict_eligible = eligible & cfg_class_strict;
  assign drr_eligible    = eligible & ~cfg_class_strict;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      drr_above[c]    = drr_eligible[c] && CLASS_BITS'(c) > rr_pointer;
      pointer_mask[c] = CLASS_BITS'(c) == rr_pointer;
      next_mask[c]    = CLASS_BITS'(c) == next_class;
      update_mask[c]  = CLASS_BITS'(c) == update_class;
      stale[c]        = update_valid && update_mask[c];
    end
  end

  // Highest strict class
  always_comb begin
    strict_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (strict_eligible[c]) begin
        strict_class = CLASS_BITS'(c);
      end
    end
  end

  // Next round-robin class after the pointer, wrapping round to itself
  always_comb begin
    next_class = rr_pointer;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (drr_eligible[c]) begin
        next_class = CLASS_BITS'(c);
      end
    end
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (drr_above[c]) begin
        next_class = CLASS_BITS'(c);
      end
    end
  end

  // The eligibility register must have seen the last pop request, so the
  // engine has to be idle for a cycle before a choice. A class whose
  // deficit changed in the last two cycles has stale tests and is not
  // decided on. A head length not known yet keeps the pointer where it is.
  // A visit waits while the next class's quantum is written and for the
  // cycle after, because its registered test holds the quantum of the
  // cycle before the choice and its deficit update the quantum of the
  // cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quantum_late <= '0;
    end else begin
      quantum_late <= cfg_quantum_write;
    end
  end

  assign quantum_hold = cfg_quantum_write | quantum_late;

  assign decide       = engine_idle && was_idle && !chosen_valid && !accounting_busy && !flush;
  assign drr_turn     = decide && strict_eligible == '0 && drr_eligible != '0
                     && ((stale | stale_late) & (pointer_mask | next_mask)) == '0;
  assign pick_strict  = decide && strict_eligible != '0;
  assign current_wait = (drr_eligible & ~known & pointer_mask) != '0;
  assign next_held    = (quantum_hold & next_mask) != '0;
  assign pick_current = drr_turn && (drr_eligible & stay & pointer_mask) != '0;
  assign pick_next    = drr_turn && !pick_current && !current_wait && !next_held && (visit & next_mask) != '0;
  assign move_on      = drr_turn && !pick_current && !current_wait && !next_held && (visit & next_mask) == '0;

  always_comb begin
    current_length = '0;
    next_length    = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (rr_pointer == CLASS_BITS'(c)) begin
        current_length = class_length[c*11 +: 11];
      end
      if (next_class == CLASS_BITS'(c)) begin
        next_length = class_length[c*11 +: 11];
      end
    end
  end

  // A chosen class whose head is still being popped waits for the new head
  assign head_ready = !(pop_pending && pop_pending_class == chosen_class)
                   && !(pop_busy && pop_busy_class == chosen_class);

  assign start_valid   = chosen_valid && engine_idle && head_ready && !flush;
  assign start_class   = chosen_class;
  assign start_segment = class_head[chosen_class*SEG_BITS +: SEG_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid  <= 1'b0;
      chosen_class  <= '0;
      chosen_drr    <= 1'b0;
      serving_class <= '0;
      serving_drr   <= 1'b0;
      rr_pointer    <= CLASS_BITS'(NUM_CLASSES - 1);
    end else begin
      if (pick_strict) begin
        chosen_valid <= 1'b1;
        chosen_class <= strict_class;
        chosen_drr   <= 1'b0;
      end else if (pick_current) begin
        chosen_valid <= 1'b1;
        chosen_class <= rr_pointer;
        chosen_drr   <= 1'b1;
      end else if (pick_next) begin
        chosen_valid <= 1'b1;
        chosen_class <= next_class;
        chosen_drr   <= 1'b1;
      end else if (start_valid) begin
        chosen_valid <= 1'b0;
      end
      if (start_valid) begin
        serving_class <= chosen_class;
        serving_drr   <= chosen_drr;
      end
      if (pick_next || move_on) begin
        rr_pointer <= next_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_current) begin
      chosen_length <= current_length;
    end else if (pick_next) begin
      chosen_length <= next_length;
    end
    if (start_valid) begin
      serving_length <= chosen_length;
    end
  end

  // --------------------------------------------------------------------------
  // Deficits
  // --------------------------------------------------------------------------

  // A decision changes its class's deficit in the next cycle. A visit adds
  // the quantum and a chosen head takes off its stored length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      stale_late   <= '0;
    end else begin
      update_valid <= pick_current || pick_next || move_on;
      stale_late   <= stale;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_current) begin
      update_class   <= rr_pointer;
      update_quantum <= 1'b0;
      update_length  <= current_length;
    end else if (pick_next) begin
      update_class   <= next_class;
      update_quantum <= 1'b1;
      update_length  <= next_length;
    end else if (move_on) begin
      update_class   <= next_class;
      update_quantum <= 1'b1;
      update_length  <= '0;
    end
  end

  always_comb begin
    update_base  = '0;
    update_visit = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (update_class == CLASS_BITS'(c)) begin
        update_base  = deficit[c*DEFICIT_BITS +: DEFICIT_BITS];
        update_visit = deficit_visit[c*DEFICIT_BITS +: DEFICIT_BITS];
      end
    end
  end

  assign deficit_next = (update_quantum ? update_visit : update_base) - DEFICIT_BITS'(update_length);

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_deficit
    logic                    clear;
    logic                    load;
    logic                    deficit_clk;
    logic [DEFICIT_BITS-1:0] value;

    // The deficit of an empty class is 0
    assign clear = class_empty[c] && value != '0;
    assign load  = clear || (update_valid && update_class == CLASS_BITS'(c));

    wtm_clock_gate deficit_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (deficit_clk)
    );

    always_ff @(posedge deficit_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= deficit_next;
      end
    end

    assign deficit[c*DEFICIT_BITS +: DEFICIT_BITS] = value;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Head lengths of the registered tests, read only by the check below
  always_ff @(posedge clk) begin
    test_length <= class_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      head_length_moved: assert (!(pick_current || pick_next)
                                 || (pick_current ? current_length == test_length[rr_pointer*11 +: 11]
                                                  : next_length == test_length[next_class*11 +: 11]))
        else $error("class %0d head length changed between its test and its choice",
                    pick_current ? rr_pointer : next_class);
      chosen_length_read: assert (!(desc_valid && serving_drr) || desc_length == serving_length)
        else $error("class %0d chosen for %0d bytes, descriptor holds %0d",
                    serving_class, serving_length, desc_length);
      deficit_underflow: assert (!update_valid
                                 || DEFICIT_BITS'(update_length) <= (update_quantum ? update_visit : update_base))
        else $error("class %0d pays %0d bytes beyond its deficit", update_class, update_length);
      clear_and_update: assert (!(update_valid && (class_empty & update_mask) != '0))
        else $error("deficit update for class %0d, which is empty", update_class);
      start_without_packet: assert (!(start_valid && class_count[chosen_class*9 +: 9] == 9'd0))
        else $error("class %0d started with an empty queue", chosen_class);
      pointer_range: assert (rr_pointer < CLASS_BITS'(NUM_CLASSES))
        else $error("round-robin pointer %0d out of range", rr_pointer);
    end
  end

endmodule

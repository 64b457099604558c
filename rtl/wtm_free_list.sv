// ============================================================================
// wtm_free_list.sv  Free-segment bitmap with prefetched segments
// ============================================================================

module wtm_free_list
  import wtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  take,
  output logic                  slot_valid,
  output logic [7:0]            slot_segment,

  input  logic                  end_valid,
  input  logic                  end_drop,

  input  logic                  rel_valid,
  input  logic [7:0]            rel_segment,

  input  logic [8:0]            available,
  input  logic [8:0]            claimed_unused
);

  localparam int SLOTS  = 4;
  localparam int GROUPS = SEGMENTS / 16;

  logic [SEGMENTS-1:0] free;
  logic [SEGMENTS-1:0] pending;

  // --------------------------------------------------------------------------
  // Three-cycle search
  // --------------------------------------------------------------------------

  logic              search_start;
  logic              search_group;
  logic              search_pick;
  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_first [GROUPS];
  logic              found;
  logic [7:0]        found_segment;
  logic [3:0]        pick_group;
  logic              pick_any;

  logic [7:0]        slot [SLOTS];
  logic [1:0]        slot_wr_ptr;
  logic [1:0]        slot_rd_ptr;
  logic [2:0]        slot_level;
  logic              slot_push;

  assign search_start = !search_group && !search_pick && (slot_level < 3'(SLOTS));
  assign slot_push    = search_pick && found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_group <= 1'b0;
      search_pick  <= 1'b0;
    end else begin
      search_group <= search_start;
      search_pick  <= search_group;
    end
  end

  // Lowest free segment within each group of 16
  always_ff @(posedge clk) begin
    if (search_start) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g]   <= free[16*g +: 16] != 16'd0;
        group_first[g] <= 4'd0;
        for (int b = 15; b >= 0; b--) begin
          if (free[16*g + b]) begin
            group_first[g] <= 4'(b);
          end
        end
      end
    end
  end

  // Lowest group with a free segment
  always_comb begin
    pick_group = 4'd0;
    pick_any   = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = 4'(g);
        pick_any   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= search_group && pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (search_group) begin
      found_segment <= {pick_group, group_first[pick_group]};
    end
  end

  // --------------------------------------------------------------------------
  // Prefetched segments
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (slot_push) begin
      slot[slot_wr_ptr] <= found_segment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_wr_ptr <= 2'd0;
      slot_rd_ptr <= 2'd0;
      slot_level  <= 3'd0;
      slot_valid  <= 1'b0;
    end else begin
      if (slot_push) begin
        slot_wr_ptr <= slot_wr_ptr + 2'd1;
      end
      if (take) begin
        slot_rd_ptr <= slot_rd_ptr + 2'd1;
      end
      slot_level <= slot_level + {2'd0, slot_push} - {2'd0, take};
      slot_valid <= (slot_level + {2'd0, slot_push} - {2'd0, take}) != 3'd0;
    end
  end

  assign slot_segment = slot[slot_rd_ptr];

  // --------------------------------------------------------------------------
  // Bitmaps
  // --------------------------------------------------------------------------

  // Segments taken for the frame being written stay pending until its end,
  // then they are kept (accepted) or returned to the free map (dropped).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free    <= '1;
      pending <= '0;
    end else begin
      for (int s = 0; s < SEGMENTS; s++) begin
        free[s] <= (free[s] || (end_drop && pending[s]) || (rel_valid && (rel_segment == 8'(s)))) &&
                   !(slot_push && (found_segment == 8'(s)));
        pending[s] <= (pending[s] && !end_valid) || (take && (slot_segment == 8'(s)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // available + claimed + in use = 256
      a_segments_conserved: assert ((10'(available) + 10'(claimed_unused)) == (10'($countones(free)) + 10'(slot_level)));
      a_release_in_use: assert (!rel_valid || (!free[rel_segment] && !pending[rel_segment]));
      a_take_slot: assert (!take || (slot_level != 3'd0));
      a_push_free: assert (!slot_push || free[found_segment]);
    end
  end

endmodule

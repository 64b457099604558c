// ============================================================================
// wtm_profile_source.sv  Modulation profile source on prof_*
// ============================================================================

module wtm_profile_source (
  input  logic        clk,
  output logic        valid,
  output logic [3:0]  id,
  output logic [15:0] cost
);

  initial begin
    valid = 1'b0;
    id    = '0;
    cost  = '0;
  end

  // One cycle of prof_valid, set and cleared on falling edges. With start_now
  // it is raised at once and held over the next rising edge.
  task automatic send(input bit [3:0] profile_id, input bit [15:0] profile_cost, input bit start_now);
    if (!start_now) begin
      @(negedge clk);
    end
    valid = 1'b1;
    id    = profile_id;
    cost  = profile_cost;
    @(posedge clk);
    @(negedge clk);
    valid = 1'b0;
  endtask

endmodule

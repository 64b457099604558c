// ============================================================================
// wtm_apb_master.sv  APB4 master for the register port
// ============================================================================

module wtm_apb_master
  import wtm_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // A transfer ends within 16 pclk cycles of its setup phase
  int wait_limit = 15;
  int accesses       = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  // Inputs change on the falling edge only, and go idle when no access runs
  bit busy = 1'b0;

  always @(negedge clk) begin
    if (!busy) begin
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
      pstrb   = 4'h0;
    end
  end

  // ==========================================================================
  // One access
  // ==========================================================================

  // With start_now the setup phase begins at once, so that the slave samples
  // it at the next edge. An APB reset abandons the access, as the system's
  // own master would be reset with it.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        input bit [3:0] strobe, input bit start_now,
                        output bit [31:0] read_data, output bit error, output bit abandoned,
                        output int wait_cycles);
    read_data   = '0;
    error       = 1'b0;
    abandoned   = 1'b0;
    wait_cycles = 0;
    busy        = 1'b1;
    accesses++;

    // Setup phase
    if (!start_now) begin
      @(negedge clk);
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    pstrb   = write ? strobe : 4'h0;
    @(posedge clk);

    // Access phase
    if (rst_n) begin
      @(negedge clk);
      penable = 1'b1;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error     = pslverr;
          break;
        end
        wait_cycles++;
        if (wait_cycles > wait_limit) begin
          bench_fail($sformatf("APB transfer to %03h took more than %0d pclk cycles at %0t",
                               address, wait_limit + 1, $realtime));
          break;
        end
      end
    end else begin
      abandoned = 1'b1;
    end
    busy = 1'b0;
  endtask

endmodule

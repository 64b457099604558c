// ============================================================================
// wtm_egress_fifo.sv  Asynchronous word FIFO from core to modem
// ============================================================================

module wtm_egress_fifo import wtm_pkg::*; (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_modem,
  input  logic                  rst_modem_n,
  input  logic                  scan_en,
  input  logic                  modem_in_reset,

  // Buffer read data and tag (clk_core)
  input  logic                  in_valid,
  input  logic                  in_skip,
  input  logic [63:0]           in_data,
  input  logic [3:0]            in_count,
  input  logic                  in_last,
  input  logic [CLASS_BITS-1:0] in_class,
  input  logic                  in_compressed,
  input  logic                  in_epoch,

  // Read-ahead credit (clk_core)
  input  logic                  reserve,
  output logic                  room,
  output logic                  flush,

  // Packet ends (clk_core)
  output logic                  end_valid,
  output logic                  end_sent,
  output logic [CLASS_BITS-1:0] end_class,
  output logic                  end_compressed,
  output logic                  end_epoch,
  output logic [3:0]            end_index,
  output logic [4:0]            read_pointer,

  // Read side (clk_modem)
  input  logic [3:0]            read_index,
  output logic [63:0]           read_data,
  output logic [3:0]            read_count,
  output logic                  read_last,
  output logic [4:0]            write_gray_sync,
  input  logic [4:0]            read_gray
);

  localparam int DEPTH         = 16;
  localparam int SETTLE_CYCLES = 8;

  logic [3:0]         settle;
  logic               write;
  logic [4:0]         write_pointer;
  logic [4:0]         write_pointer_next;
  logic [4:0]         write_gray;
  logic [4:0]         issue_pointer;
  logic [4:0]         read_gray_sync;
  logic [4:0]         used;

  logic [DEPTH*64-1:0] entry_data;
  logic [DEPTH*4-1:0]  entry_count;
  logic [DEPTH-1:0]    entry_last;

  // --------------------------------------------------------------------------
  // Modem reset seen from the core side
  // --------------------------------------------------------------------------

  // The write side stays empty while the modem is in reset and for eight
  // cycles after, and after its own reset, until the synchronized read
  // pointer can no longer hold a value from before the reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle <= 4'(SETTLE_CYCLES);
    end else if (modem_in_reset) begin
      settle <= 4'(SETTLE_CYCLES);
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign flush = modem_in_reset || settle != 4'd0;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign write              = in_valid && !in_skip && !flush;
  assign write_pointer_next = flush ? 5'd0 : write_pointer + 5'(write);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      issue_pointer <= '0;
      room          <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      issue_pointer <= flush ? 5'd0 : issue_pointer + 5'(reserve);
      room          <= !flush && (reserve ? used <= 5'd14 : used <= 5'd15);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [3:0]  count;
    logic        last;

    wtm_clock_gate entry_gate (
      .clk         (clk_core),
      .enable      (write && write_pointer[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= in_data;
      count <= in_count;
      last  <= in_last;
    end

    assign entry_data[i*64 +: 64] = data;
    assign entry_count[i*4 +: 4]  = count;
    assign entry_last[i]          = last;
  end

  // --------------------------------------------------------------------------
  // Read pointer in the core domain
  // --------------------------------------------------------------------------

  wtm_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_read_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        read_pointer[b] <= ^(read_gray_sync >> b);
      end
    end
  end

  // Words issued to the buffer hold their entry from the issue onwards
  assign used = issue_pointer - read_pointer;

  // --------------------------------------------------------------------------
  // Packet ends
  // --------------------------------------------------------------------------

  // A packet whose last word was read from the buffer counts as sent, even
  // when the word meets the flush of a modem reset. Only the packet still
  // being read out when the reset is seen is cut, and its skipped last
  // word counts it as dropped, so a modem reset drops one packet at most.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_valid      <= 1'b0;
      end_sent       <= 1'b0;
      end_class      <= '0;
      end_compressed <= 1'b0;
      end_epoch      <= 1'b0;
      end_index      <= '0;
    end else begin
      end_valid <= in_valid && in_last;
      if (in_valid && in_last) begin
        end_sent       <= !in_skip;
        end_class      <= in_class;
        end_compressed <= in_compressed;
        end_epoch      <= in_epoch;
        end_index      <= write_pointer[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  wtm_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_write_sync (
    .clk   (clk_modem),
    .rst_n (rst_modem_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_data  = entry_data[read_index*64 +: 64];
  assign read_count = entry_count[read_index*4 +: 4];
  assign read_last  = entry_last[read_index];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
    end else begin
      fifo_overflow: assert (flush || used <= 5'(DEPTH))
        else $error("%0d words held in a FIFO of %0d", used, DEPTH);
      write_without_credit: assert (!write || write_pointer - read_pointer < 5'(DEPTH))
        else $error("write into a full FIFO");
      word_count_range: assert (!(in_valid && !in_skip)
                                || (in_count != 4'd0 && in_count <= 4'd8 && (in_last || in_count == 4'd8)))
        else $error("word with byte count %0d", in_count);
    end
  end

endmodule

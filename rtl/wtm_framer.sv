// ============================================================================
// wtm_framer.sv  Modem side of the egress FIFO and framer port
// ============================================================================

module wtm_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // Egress FIFO read side
  input  logic [4:0]  write_gray_sync,
  output logic [3:0]  read_index,
  input  logic [63:0] read_data,
  input  logic [3:0]  read_count,
  input  logic        read_last,
  output logic [4:0]  read_gray,

  // Framer
  output logic [31:0] fr_data,
  output logic [3:0]  fr_keep,
  output logic        fr_last,
  output logic        fr_error,
  output logic        fr_valid,
  input  logic        fr_ready
);

  localparam int SETTLE_CYCLES = 8;

  logic [3:0]  settle;
  logic        quiet;
  logic [4:0]  write_pointer;

  logic [4:0]  fetch_pointer;
  logic        fetch_half;
  logic [4:0]  release_pointer;
  logic        out_final;
  logic        in_packet;
  logic        abort_pending;

  logic        available;
  logic        single_half;
  logic        word_final;
  logic [2:0]  half_bytes;
  logic [3:0]  word_keep;
  logic        abort_due;
  logic        load_candidate;

  // State after the output register is loaded (l_) and while it stalls (s_)
  logic [31:0] ready_data;
  logic [3:0]  ready_keep;
  logic        ready_last;
  logic        ready_error;
  logic        ready_valid;
  logic        ready_final;
  logic [4:0]  ready_fetch_pointer;
  logic        ready_fetch_half;
  logic [4:0]  ready_release_pointer;
  logic [4:0]  ready_read_gray;
  logic        ready_in_packet;

  logic [31:0] wait_data;
  logic [3:0]  wait_keep;
  logic        wait_last;
  logic        wait_error;
  logic        wait_valid;
  logic        wait_final;
  logic [4:0]  wait_fetch_pointer;
  logic        wait_fetch_half;
  logic [4:0]  wait_release_pointer;
  logic [4:0]  wait_read_gray;
  logic        wait_in_packet;
  logic        wait_abort_pending;

  // --------------------------------------------------------------------------
  // Core reset seen from the modem side
  // --------------------------------------------------------------------------

  // The read side stays empty while the core is in reset and for eight
  // cycles after, and after its own reset, until the synchronized write
  // pointer can no longer hold a value from before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'(SETTLE_CYCLES);
    end else if (core_in_reset) begin
      settle <= 4'(SETTLE_CYCLES);
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign quiet = core_in_reset || settle != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        write_pointer[b] <= ^(write_gray_sync >> b);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next half-word from the FIFO
  // --------------------------------------------------------------------------

  // Low half first. A last word of four bytes or fewer has only its low half.
  assign read_index  = fetch_pointer[3:0];
  assign available   = !quiet && fetch_pointer != write_pointer;
  assign single_half = read_last && read_count <= 4'd4;
  assign word_final  = fetch_half || single_half;

  always_comb begin
    if (fetch_half) begin
      half_bytes = 3'(read_count - 4'd4);
    end else if (read_count >= 4'd4) begin
      half_bytes = 3'd4;
    end else begin
      half_bytes = read_count[2:0];
    end
    case (half_bytes)
      3'd1:    word_keep = 4'b0001;
      3'd2:    word_keep = 4'b0011;
      3'd3:    word_keep = 4'b0111;
      default: word_keep = 4'b1111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The abort word (last and error, no bytes) follows every modem reset,
  // and a core reset while a packet is open on the port.
  assign abort_due      = abort_pending || (core_in_reset && (fr_valid ? !fr_last : in_packet));
  assign load_candidate = !abort_due && available;

  assign ready_valid           = abort_due || available;
  assign ready_data            = load_candidate ? (fetch_half ? read_data[63:32] : read_data[31:0]) : 32'd0;
  assign ready_keep            = load_candidate ? word_keep : 4'd0;
  assign ready_last            = abort_due || (load_candidate && read_last && word_final);
  assign ready_error           = abort_due;
  assign ready_final           = load_candidate && word_final;
  assign ready_in_packet       = fr_valid ? !fr_last : in_packet;
  assign ready_release_pointer = quiet ? 5'd0 : release_pointer + 5'(fr_valid && out_final);
  assign ready_read_gray       = ready_release_pointer ^ (ready_release_pointer >> 1);

  always_comb begin
    ready_fetch_pointer = fetch_pointer;
    ready_fetch_half    = fetch_half;
    if (quiet) begin
      ready_fetch_pointer = 5'd0;
      ready_fetch_half    = 1'b0;
    end else if (load_candidate) begin
      ready_fetch_pointer = word_final ? fetch_pointer + 5'd1 : fetch_pointer;
      ready_fetch_half    = !word_final;
    end
  end

  // A held word stays, and an empty register loads without fr_ready
  assign wait_data            = fr_valid ? fr_data : ready_data;
  assign wait_keep            = fr_valid ? fr_keep : ready_keep;
  assign wait_last            = fr_valid ? fr_last : ready_last;
  assign wait_error           = fr_valid ? fr_error : ready_error;
  assign wait_valid           = fr_valid || ready_valid;
  assign wait_final           = fr_valid ? out_final && !quiet : ready_final;
  assign wait_fetch_pointer   = fr_valid ? (quiet ? 5'd0 : fetch_pointer) : ready_fetch_pointer;
  assign wait_fetch_half      = fr_valid ? fetch_half && !quiet : ready_fetch_half;
  assign wait_release_pointer = quiet ? 5'd0 : release_pointer;
  assign wait_read_gray       = wait_release_pointer ^ (wait_release_pointer >> 1);
  assign wait_in_packet       = in_packet;
  assign wait_abort_pending   = fr_valid && abort_due;

  // fr_ready only selects between the two prepared states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_data         <= '0;
      fr_keep         <= '0;
      fr_last         <= 1'b0;
      fr_error        <= 1'b0;
      fr_valid        <= 1'b0;
      out_final       <= 1'b0;
      fetch_pointer   <= '0;
      fetch_half      <= 1'b0;
      release_pointer <= '0;
      read_gray       <= '0;
      in_packet       <= 1'b0;
      abort_pending   <= 1'b1;
    end else begin
      fr_data         <= fr_ready ? ready_data : wait_data;
      fr_keep         <= fr_ready ? ready_keep : wait_keep;
      fr_last         <= fr_ready ? ready_last : wait_last;
      fr_error        <= fr_ready ? ready_error : wait_error;
      fr_valid        <= fr_ready ? ready_valid : wait_valid;
      out_final       <= fr_ready ? ready_final : wait_final;
      fetch_pointer   <= fr_ready ? ready_fetch_pointer : wait_fetch_pointer;
      fetch_half      <= fr_ready ? ready_fetch_half : wait_fetch_half;
      release_pointer <= fr_ready ? ready_release_pointer : wait_release_pointer;
      read_gray       <= fr_ready ? ready_read_gray : wait_read_gray;
      in_packet       <= fr_ready ? ready_in_packet : wait_in_packet;
      abort_pending   <= fr_ready ? 1'b0 : wait_abort_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      fetch_past_write: assert (quiet || fetch_pointer - release_pointer <= 5'd16)
        else $error("fetch pointer ran ahead of the FIFO");
      keep_without_bytes: assert (!fr_valid || fr_error || fr_keep != 4'd0)
        else $error("data word with no byte enabled");
      gap_in_keep: assert (!fr_valid || fr_keep == 4'b0000 || fr_keep == 4'b0001
                           || fr_keep == 4'b0011 || fr_keep == 4'b0111 || fr_keep == 4'b1111)
        else $error("fr_keep %b is not contiguous from lane 0", fr_keep);
    end
  end

endmodule

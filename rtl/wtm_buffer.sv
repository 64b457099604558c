// ============================================================================
// wtm_buffer.sv  Segment buffer of four banks in two pairs
// ============================================================================

module wtm_buffer #(
  parameter int TAG_BITS = 11
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Write port from ingress, {segment, word}
  input  logic                wr_valid,
  input  logic [10:0]         wr_addr,
  input  logic [63:0]         wr_data,

  // Read port
  input  logic                rd_valid,
  input  logic                rd_skip,
  input  logic [10:0]         rd_addr,
  input  logic [TAG_BITS-1:0] rd_tag,
  output logic                rd_ready,

  // Read data, four cycles after the accepted request
  output logic                out_valid,
  output logic                out_skip,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [63:0]         out_data
);

  logic [1:0]          write_bank;
  logic [1:0]          read_bank;
  logic [8:0]          write_address;
  logic [8:0]          read_address;
  logic                read_go;
  logic [3:0]          bank_write;
  logic [3:0]          bank_read;

  logic [3:0]          bank_men;
  logic [3:0]          bank_wen;
  logic [3:0]          bank_ren;
  logic [8:0]          bank_addr [4];
  logic [63:0]         bank_din [4];
  logic [63:0]         bank_dout [4];
  logic [63:0]         pair_a_data;
  logic [63:0]         pair_b_data;

  logic [3:0]          stage_valid;
  logic [3:0]          stage_skip;
  logic [2:0]          stage_pair_b;
  logic [TAG_BITS-1:0] stage_tag [4];

  // --------------------------------------------------------------------------
  // Bank decode
  // --------------------------------------------------------------------------

  // Word w of segment s lies in bank w mod 4 at address 2s + w/4
  assign write_bank    = wr_addr[1:0];
  assign read_bank     = rd_addr[1:0];
  assign write_address = {wr_addr[10:3], wr_addr[2]};
  assign read_address  = {rd_addr[10:3], rd_addr[2]};

  // A read to the bank that ingress writes in the same cycle waits one
  // cycle. A skipped request only carries its tag down the stages.
  assign rd_ready = rd_skip || !(wr_valid && write_bank == read_bank);
  assign read_go  = rd_valid && !rd_skip && rd_ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = wr_valid && write_bank == 2'(b);
      bank_read[b]  = read_go && read_bank == 2'(b);
    end
  end

  // --------------------------------------------------------------------------
  // Pair channels and banks
  // --------------------------------------------------------------------------

  wtm_buffer_channel u_channel_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .upper_write   (bank_write[0]),
    .upper_read    (bank_read[0]),
    .lower_write   (bank_write[1]),
    .lower_read    (bank_read[1]),
    .write_address (write_address),
    .read_address  (read_address),
    .write_data    (wr_data),
    .upper_men     (bank_men[0]),
    .upper_wen     (bank_wen[0]),
    .upper_ren     (bank_ren[0]),
    .upper_addr    (bank_addr[0]),
    .upper_din     (bank_din[0]),
    .upper_dout    (bank_dout[0]),
    .lower_men     (bank_men[1]),
    .lower_wen     (bank_wen[1]),
    .lower_ren     (bank_ren[1]),
    .lower_addr    (bank_addr[1]),
    .lower_din     (bank_din[1]),
    .lower_dout    (bank_dout[1]),
    .read_data     (pair_a_data)
  );

  wtm_buffer_channel u_channel_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .upper_write   (bank_write[2]),
    .upper_read    (bank_read[2]),
    .lower_write   (bank_write[3]),
    .lower_read    (bank_read[3]),
    .write_address (write_address),
    .read_address  (read_address),
    .write_data    (wr_data),
    .upper_men     (bank_men[2]),
    .upper_wen     (bank_wen[2]),
    .upper_ren     (bank_ren[2]),
    .upper_addr    (bank_addr[2]),
    .upper_din     (bank_din[2]),
    .upper_dout    (bank_dout[2]),
    .lower_men     (bank_men[3]),
    .lower_wen     (bank_wen[3]),
    .lower_ren     (bank_ren[3]),
    .lower_addr    (bank_addr[3]),
    .lower_din     (bank_din[3]),
    .lower_dout    (bank_dout[3]),
    .read_data     (pair_b_data)
  );

  // Whole words only, so the bit mask is tied to all ones
  wtm_sram_1p512x64 buf_ram0 (
    .clk  (clk),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (bank_din[0]),
    .bm   ({64{1'b1}}),
    .dout (bank_dout[0])
  );

  wtm_sram_1p512x64 buf_ram1 (
    .clk  (clk),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (bank_din[1]),
    .bm   ({64{1'b1}}),
    .dout (bank_dout[1])
  );

  wtm_sram_1p512x64 buf_ram2 (
    .clk  (clk),
    .men  (bank_men[2]),
    .wen  (bank_wen[2]),
    .ren  (bank_ren[2]),
    .addr (bank_addr[2]),
    .din  (bank_din[2]),
    .bm   ({64{1'b1}}),
    .dout (bank_dout[2])
  );

  wtm_sram_1p512x64 buf_ram3 (
    .clk  (clk),
    .men  (bank_men[3]),
    .wen  (bank_wen[3]),
    .ren  (bank_ren[3]),
    .addr (bank_addr[3]),
    .din  (bank_din[3]),
    .bm   ({64{1'b1}}),
    .dout (bank_dout[3])
  );

  // --------------------------------------------------------------------------
  // Request tags and pair select
  // --------------------------------------------------------------------------

  // Stage 0 holds the macro pins, 1 the macro output, 2 the bank read
  // registers and 3 the pair-select register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_skip   <= '0;
      stage_pair_b <= '0;
    end else begin
      stage_valid  <= {stage_valid[2:0], rd_valid && rd_ready};
      stage_skip   <= {stage_skip[2:0], rd_skip};
      stage_pair_b <= {stage_pair_b[1:0], read_bank[1]};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= rd_tag;
    stage_tag[1] <= stage_tag[0];
    stage_tag[2] <= stage_tag[1];
    stage_tag[3] <= stage_tag[2];
  end

  wtm_pair_select u_pair_select (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (stage_valid[2] && !stage_skip[2]),
    .select_b    (stage_pair_b[2]),
    .pair_a_data (pair_a_data),
    .pair_b_data (pair_b_data),
    .read_data   (out_data)
  );

  assign out_valid = stage_valid[3];
  assign out_skip  = stage_skip[3];
  assign out_tag   = stage_tag[3];

endmodule

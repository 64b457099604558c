// ============================================================================
// wtm_accounting.sv  Airtime charge and per-class token buckets
// ============================================================================

module wtm_accounting import wtm_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,

  // Configuration and modulation cost (8.8 fixed point)
  input  logic [NUM_CLASSES*16-1:0]   cfg_class_rate,
  input  logic [NUM_CLASSES*20-1:0]   cfg_class_burst,
  input  logic [15:0]                 profile_cost,

  // Stored length of the packet just chosen
  input  logic                        charge_valid,
  input  logic [CLASS_BITS-1:0]       charge_class,
  input  logic [10:0]                 charge_length,

  output logic [NUM_CLASSES-1:0]      bucket_ok,
  output logic                        busy
);

  // Buckets count 1/256 bytes, signed, with 20 integer bits and one bit
  // more at the top for the overshoot of the burst clamp below. Sums take
  // one bit more again, so that a refill or a charge never wraps.
  localparam int BUCKET_BITS = 29;
  localparam int SUM_BITS    = 30;

  // Reset to the burst register's reset value of 4096 bytes. The floor is
  // the most negative 20-bit integer.
  localparam logic [BUCKET_BITS-1:0] BUCKET_RESET = 29'h0010_0000;
  localparam logic [BUCKET_BITS-1:0] BUCKET_FLOOR = 29'h1800_0000;

  logic [4:0]                  stage_valid;
  logic [CLASS_BITS-1:0]       class_1;
  logic [CLASS_BITS-1:0]       class_2;
  logic [CLASS_BITS-1:0]       class_3;
  logic [10:0]                 length_1;
  logic [15:0]                 cost_1;
  logic [18:0]                 product_low_2;
  logic [18:0]                 product_high_2;
  logic [18:0]                 charge_3;
  logic signed [SUM_BITS-1:0]  delta_4;
  logic [NUM_CLASSES-1:0]      charged_4;

  logic [BUCKET_BITS-1:0]      bucket [NUM_CLASSES];

  // --------------------------------------------------------------------------
  // Charge pipeline
  // --------------------------------------------------------------------------

  // charge = (length x cost) >> 8 in bytes, taken as two 11x8 products.
  // The product's low byte is dropped, so the high product adds whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], charge_valid};
    end
  end

  always_ff @(posedge clk) begin
    length_1       <= charge_length;
    cost_1         <= profile_cost;
    class_1        <= charge_class;
    product_low_2  <= 19'(length_1 * cost_1[7:0]);
    product_high_2 <= 19'(length_1 * cost_1[15:8]);
    class_2        <= class_1;
    charge_3       <= product_high_2 + (product_low_2 >> 8);
    class_3        <= class_2;
    delta_4        <= $signed({14'd0, cfg_class_rate[class_3*16 +: 16]}) - $signed({3'd0, charge_3, 8'd0});
  end

  // The charged class is decoded a stage early, off the bucket adders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charged_4 <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        charged_4[c] <= stage_valid[2] && class_3 == CLASS_BITS'(c);
      end
    end
  end

  // The scheduler waits until the charged bucket has settled
  assign busy = stage_valid != '0;

  // --------------------------------------------------------------------------
  // Token buckets
  // --------------------------------------------------------------------------

  // Every cycle a bucket gains its rate in 1/256 bytes, and in the charge
  // cycle the rate less the charge. The burst clamp compares the bucket
  // itself, not the sum, to keep the adder and the compare side by side.
  // A bucket can then pass its burst by less than two rates for a cycle.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_bucket
    logic [19:0]                burst;
    logic [BUCKET_BITS-1:0]     limit;
    logic signed [SUM_BITS-1:0] increment;
    logic signed [SUM_BITS-1:0] current;
    logic signed [SUM_BITS-1:0] sum;
    logic                       full;
    logic                       under;

    // A burst above 0x7FFFF, which the bucket cannot hold, counts as 0x7FFFF
    assign burst     = cfg_class_burst[c*20 +: 20];
    assign limit     = burst[19] ? {2'b00, 19'h7_FFFF, 8'd0} : {2'b00, burst[18:0], 8'd0};
    assign increment = charged_4[c] ? delta_4 : $signed({14'd0, cfg_class_rate[c*16 +: 16]});
    assign current   = $signed({{(SUM_BITS-BUCKET_BITS){bucket[c][BUCKET_BITS-1]}}, bucket[c]});
    assign sum       = current + increment;
    assign full      = current >= $signed({{(SUM_BITS-BUCKET_BITS){1'b0}}, limit});
    assign under     = sum < $signed({{(SUM_BITS-BUCKET_BITS){1'b1}}, BUCKET_FLOOR});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bucket[c] <= BUCKET_RESET;
      end else if (full && !charged_4[c]) begin
        bucket[c] <= limit;
      end else if (under) begin
        bucket[c] <= BUCKET_FLOOR;
      end else begin
        bucket[c] <= sum[BUCKET_BITS-1:0];
      end
    end

    assign bucket_ok[c] = !bucket[c][BUCKET_BITS-1];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      charge_overlap: assert (!(charge_valid && busy))
        else $error("charge while the previous one is in flight");
      charge_class_range: assert (!(charge_valid && charge_class >= CLASS_BITS'(NUM_CLASSES)))
        else $error("charge for class %0d", charge_class);
    end
  end

endmodule

// ============================================================================
// rate_charge_miter.sv  Token buckets with class rates that differ in reset
// ============================================================================

module rate_charge_miter import wtm_pkg::*; (
  input  logic                      raw_rst_n,
  input  logic [NUM_CLASSES*16-1:0] rate,
  input  logic [NUM_CLASSES*16-1:0] rate_in_reset,
  input  logic [NUM_CLASSES*20-1:0] cfg_class_burst,
  input  logic [15:0]               profile_cost,
  input  logic                      charge_valid,
  input  logic [CLASS_BITS-1:0]     charge_class,
  input  logic [10:0]               charge_length,
  output logic                      differ
);

  logic                      clk;
  logic                      rst_n;
  logic [NUM_CLASSES*16-1:0] gate_rate;
  logic [NUM_CLASSES-1:0]    gold_bucket_ok;
  logic [NUM_CLASSES-1:0]    gate_bucket_ok;
  logic                      gold_busy;
  logic                      gate_busy;

  formal_clock u_clock (
    .clk (clk)
  );

  wtm_reset_sync u_reset (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .scan_mode (1'b0),
    .rst_n     (rst_n)
  );

  // The rates of the two copies agree whenever the core is out of reset,
  // as the register-map proof shows, and are free while it is in reset.
  assign gate_rate = rst_n ? rate : rate_in_reset;

  wtm_accounting gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_class_rate  (rate),
    .cfg_class_burst (cfg_class_burst),
    .profile_cost    (profile_cost),
    .charge_valid    (charge_valid),
    .charge_class    (charge_class),
    .charge_length   (charge_length),
    .bucket_ok       (gold_bucket_ok),
    .busy            (gold_busy)
  );

  wtm_accounting_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_class_rate  (gate_rate),
    .cfg_class_burst (cfg_class_burst),
    .profile_cost    (profile_cost),
    .charge_valid    (charge_valid),
    .charge_class    (charge_class),
    .charge_length   (charge_length),
    .bucket_ok       (gate_bucket_ok),
    .busy            (gate_busy)
  );

  assign differ = gold_bucket_ok != gate_bucket_ok || gold_busy != gate_busy;

endmodule

// ============================================================================
// wtm_pkg.sv  Sizes shared by every Winkle-TM unit
// ============================================================================

package wtm_pkg;

  // Sizing
  parameter int NUM_CLASSES  = 4;
  parameter int CLASS_BITS   = 4;
  parameter int SCAN_CHAINS  = 24;

  // Buffer
  parameter int SEGMENTS     = 256;
  parameter int SEG_BITS     = 8;
  parameter int WORDS_PER_SEG = 8;

  // Frame length limits in bytes
  parameter int MIN_FRAME    = 64;
  parameter int MAX_FRAME    = 1536;

  // Flows
  parameter int FLOWS        = 512;
  parameter int FLOW_BITS    = 9;

  // Metal revision, ID[7:0]. The layout sets it by joining each bit of
  // wtm_metal_revision to its tie-high or its tie-low cell, so a metal-only
  // change of the layout changes it, and this value with it.
  parameter logic [7:0] METAL_REVISION = 8'h01;

endpackage

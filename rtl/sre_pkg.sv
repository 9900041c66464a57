// Sizes shared by the front end and the slices.
package sre_pkg;

  localparam int BANK_QUEUE_DEPTH = 32;   // 8 to 32; frozen with the outline
  localparam int SLOT_COUNT       = 128;
  localparam int MODEL_CREDITS    = 8;

endpackage

// =============================================================================
// viterbi_pkg.sv    Sizes of the Viterbi decoder
// =============================================================================

package viterbi_pkg;

  localparam int STEP_WIDTH = 10;              // step counters, modulo 1,024
  localparam int STORAGE    = 512;             // trellis steps in both macros
  localparam int BLOCK      = 192;             // steps decoded per pass
  localparam int DEPTH      = 96;              // traceback depth
  localparam int SPAN       = BLOCK + DEPTH;   // reads of a regular pass
  localparam int CHUNK      = 64;              // bits per reorder chunk
  localparam int STASH      = BLOCK / CHUNK - 1;

endpackage

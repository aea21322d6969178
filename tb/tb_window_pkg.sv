// =============================================================================
// tb_window_pkg.sv    DAB transform window start, measured
// =============================================================================

package tb_window_pkg;

  bit  window_watch = 1'b0;
  real window_errors [$];

endpackage

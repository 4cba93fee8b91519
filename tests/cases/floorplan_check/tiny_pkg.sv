// Package of the tiny case

package tiny_pkg;
  localparam int SLICE_SCAN_CHAINS = 1;
endpackage

// Package of the tiny top

package tiny_pkg;
  localparam int TOP_SCAN_CHAINS = 2;
endpackage

// ============================================================================
// jde.v : jitter decomposition engine, three lanes
// ============================================================================

// The three- and four-lane macros share their ports and body, so that one
// chip can hold both under their own names.
module jde #(
  parameter LANES       = 3,
  parameter SCAN_CHAINS = 4
)
`include "jde_top.vh"

endmodule

// ============================================================================
// jde4.v : jitter decomposition engine, four lanes
// ============================================================================

// The three- and four-lane macros share their ports and body, so that one
// chip can hold both under their own names.
module jde4 #(
  parameter LANES       = 4,
  parameter SCAN_CHAINS = 4
)
`include "jde_top.vh"

endmodule

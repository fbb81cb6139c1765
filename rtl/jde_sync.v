// ============================================================================
// jde_sync.v : two-flop synchronizer
// ============================================================================

module jde_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  // No reset, because the reset synchronizers are built from this module
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule

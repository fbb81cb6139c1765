// ============================================================================
// jde_tb_loop.sv : loop sum terms checked inside the timing unit
// ============================================================================

// The loop sum adds every lane's TIE without a mask, so a lane without a
// record must present zero in every cycle.
module jde_tb_loop_check #(
  parameter LANES = 4
) (
  input wire                clk,
  input wire                reset,
  input wire [LANES-1:0]    rec_valid,
  input wire [LANES*16-1:0] rec_tie
);

  always @(posedge clk)
    if (reset === 1'b0)
      for (int lane = 0; lane < LANES; lane++)
        assert (rec_valid[lane] !== 1'b0 || rec_tie[16*lane +: 16] === 16'h0)
          else $error("loop sum: lane %0d presents TIE %0d without a record", lane,
                      $signed(rec_tie[16*lane +: 16]));

endmodule

bind jde_timing jde_tb_loop_check #(.LANES(LANES)) u_loop_check (
  .clk       (clk),
  .reset     (reset),
  .rec_valid (rec_valid),
  .rec_tie   (rec_tie)
);

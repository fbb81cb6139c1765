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

  longint         cycles_checked = 0;
  longint         idle_terms     = 0;
  longint         after_record   = 0;
  reg [LANES-1:0] valid_before   = '0;

  // Terms right after a record are the ones that a held TIE would spoil
  always @(posedge clk)
    if (reset === 1'b0) begin
      cycles_checked++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rec_valid[lane] === 1'b0)
          idle_terms++;
        if (rec_valid[lane] === 1'b0 && valid_before[lane] === 1'b1)
          after_record++;
        assert (rec_valid[lane] !== 1'b0 || rec_tie[16*lane +: 16] === 16'h0)
          else $error("loop sum: lane %0d presents TIE %0d without a record", lane,
                      $signed(rec_tie[16*lane +: 16]));
      end
      valid_before <= rec_valid;
    end

  final
    $display("loop_sum: %0d cycles checked, %0d lane terms without a record, %0d of them right after one",
             cycles_checked, idle_terms, after_record);

endmodule

bind jde_timing jde_tb_loop_check #(.LANES(LANES)) u_loop_check (
  .clk       (clk),
  .reset     (reset),
  .rec_valid (rec_valid),
  .rec_tie   (rec_tie)
);

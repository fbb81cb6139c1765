// ==============================================================================
// power_dump.sv : activity of the engine over one phase of the power run
// ==============================================================================

`timescale 1ns/1ps

// Bound into jde_tb. With +dump_file it dumps from time 0 and ends the run at
// +dump_end_ns; without it, it does nothing. Verilator's SAIF counts from
// time 0 in any case, so a phase is the difference of the dumps that end at
// its start and at its end (power_window.py).
module power_dump;

  real   end_ns;
  string path;

  initial if ($value$plusargs("dump_file=%s", path)) begin
    if (!$value$plusargs("dump_end_ns=%f", end_ns) || end_ns <= 0.0) begin
      $display("power_dump: FAIL no +dump_end_ns");
      $fatal(1);
    end
    $dumpfile(path);
    $dumpvars(0, jde_tb.dut);
    #(end_ns);
    $display("power_dump: end %0.3f ns", $realtime);
    $dumpflush;
    $finish;
  end

endmodule

bind jde_tb power_dump u_power_dump ();

// ==============================================================================
// power_dump.sv : activity and stream records of the power run
// ==============================================================================

`timescale 1ns/1ps

// Bound into jde_tb. With +dump_file it dumps from time 0 and ends the run at
// +dump_end_ns. Verilator's SAIF counts from time 0 in any case, so a phase is
// the difference of the dumps that end at its start and at its end
// (power_window.py). With +record_file it writes the time and filled slots of
// every stream beat, from which power_phases.py takes each phase's records,
// and the clock period that the run ended on.
module power_dump (
  input wire       clk,
  input wire       tvalid,
  input wire       tready,
  input wire [7:0] tkeep
);

  real    end_ns;
  string  path;
  string  record_path;
  integer record_file = 0;
  longint beats       = 0;
  real    last_edge   = -1.0;
  real    clock_ns    = 0.0;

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

  // Stream records
  initial if ($value$plusargs("record_file=%s", record_path)) begin
    record_file = $fopen(record_path, "w");
    if (record_file == 0) begin
      $display("power_dump: FAIL cannot write %s", record_path);
      $fatal(1);
    end
  end

  always @(posedge clk)
    if (record_file != 0) begin
      if (last_edge >= 0.0)
        clock_ns = $realtime - last_edge;
      last_edge = $realtime;
      if (tvalid === 1'b1 && tready === 1'b1) begin
        beats++;
        if (tkeep !== 8'h00)
          $fwrite(record_file, "beat %0.3f %b\n", $realtime, {tkeep[6], tkeep[4], tkeep[2], tkeep[0]});
      end
    end

  final
    if (record_file != 0) begin
      $fwrite(record_file, "clock %0.6f\n", clock_ns);
      $fwrite(record_file, "end %0.3f %0d\n", $realtime, beats);
      $fclose(record_file);
    end

endmodule

bind jde_tb power_dump u_power_dump (
  .clk    (clk_smp),
  .tvalid (m_axis_tvalid),
  .tready (m_axis_tready),
  .tkeep  (m_axis_tkeep)
);

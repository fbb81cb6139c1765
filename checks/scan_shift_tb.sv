// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter SCAN_CHAINS = 4
);

  localparam real PERIOD_NS = 10.0;

  localparam FLUSH   = 0;
  localparam MARK    = 1;
  localparam DATA    = 2;
  localparam DONE    = 3;

  reg                    clk_smp       = 1'b0;
  reg                    clk_ring      = 1'b0;
  reg                    rst_smp_n     = 1'b1;
  reg                    rst_ring_n    = 1'b1;
  reg  [159:0]           smp_data      = '0;
  reg                    smp_valid     = 1'b0;
  reg                    m_axis_tready = 1'b1;
  reg                    ring_in_valid = 1'b0;
  reg                    ring_in_write = 1'b0;
  reg                    ring_in_ack   = 1'b0;
  reg  [15:0]            ring_in_addr  = '0;
  reg  [31:0]            ring_in_data  = '0;
  reg  [3:0]             ring_node_id  = '0;
  reg                    scan_en       = 1'b1;
  reg  [SCAN_CHAINS-1:0] scan_in       = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [16:0] m_axis_tuser;
  wire        ring_out_valid;
  wire        ring_out_write;
  wire        ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;

  // Top of the level
`ifdef JDE_FOUR_LANES
  jde4 u_dut (
`else
  jde u_dut (
`endif
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  integer scan_flops;
  integer limit;
  integer failures = 0;
  integer total    = 0;

  integer stage      [SCAN_CHAINS];
  integer length     [SCAN_CHAINS];
  integer known_run  [SCAN_CHAINS];
  integer start      [SCAN_CHAINS];
  integer mismatches [SCAN_CHAINS];
  reg     level      [SCAN_CHAINS];
  bit     sent       [SCAN_CHAINS][$];

  // The last chain is on clk_ring, the others on clk_smp
  function automatic string clock_name(input integer chain);
    return (chain == SCAN_CHAINS - 1) ? "clk_ring" : "clk_smp";
  endfunction

  // --------------------------------------------------------------------------
  // One chain, one cycle
  // --------------------------------------------------------------------------

  // The output is sampled and the next input driven in the low half of the
  // clock. An output seen at cycle m left the chain's input at cycle m - length,
  // inverted once for every flop, since the scan flop has only QN.
  task automatic step(input integer chain, input integer cycle);
    reg observed;
    reg expected;
    observed = scan_out[chain];
    case (stage[chain])
      FLUSH: begin
        scan_in[chain] = 1'b0;
        known_run[chain] = $isunknown(observed) ? 0 : known_run[chain] + 1;
        if (known_run[chain] == 16) begin
          stage[chain] = MARK;
          level[chain] = observed;
          start[chain] = cycle;
          scan_in[chain] = 1'b1;
        end else if (cycle > limit) begin
          $display("scan_shift: chain %0d on %s gives no known output after %0d cycles of zeros",
                   chain, clock_name(chain), cycle);
          stage[chain] = DONE;
          failures++;
        end
      end
      MARK: begin
        scan_in[chain] = 1'b0;
        if ($isunknown(observed)) begin
          $display("scan_shift: chain %0d on %s gives X while the marker moves, cycle %0d",
                   chain, clock_name(chain), cycle);
          stage[chain] = DONE;
          failures++;
        end else if (observed !== level[chain]) begin
          length[chain] = cycle - start[chain];
          stage[chain] = DATA;
          start[chain] = cycle + 1;
        end else if (cycle - start[chain] > limit) begin
          $display("scan_shift: chain %0d on %s never passes the marker", chain, clock_name(chain));
          stage[chain] = DONE;
          failures++;
        end
      end
      DATA: begin
        if (cycle - start[chain] >= length[chain]) begin
          expected = sent[chain][cycle - start[chain] - length[chain]] ^ length[chain][0];
          if (observed !== expected) begin
            if (mismatches[chain] < 8) begin
              $display("scan_shift: chain %0d bit %0d out %b, %b expected",
                       chain, cycle - start[chain] - length[chain], observed, expected);
            end
            mismatches[chain]++;
          end
        end
        if (cycle - start[chain] == 2 * length[chain] - 1) begin
          stage[chain] = DONE;
          if (mismatches[chain]) begin
            failures++;
          end
          $display("scan_shift: chain %0d on %s, %0d flops, %0d of %0d bits out as shifted in",
                   chain, clock_name(chain), length[chain],
                   length[chain] - mismatches[chain], length[chain]);
          total += length[chain];
        end else begin
          sent[chain].push_back($urandom_range(1, 0));
          scan_in[chain] = sent[chain][$];
        end
      end
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Chains of one clock
  // --------------------------------------------------------------------------

  // The other clock stays low, so a flop of the wrong domain on a chain
  // breaks that chain.
  task automatic shift(input bit ring);
    integer cycle;
    bit busy;
    busy = 1'b1;
    for (cycle = 0; busy; cycle++) begin
      #(PERIOD_NS / 4);
      busy = 1'b0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ((chain == SCAN_CHAINS - 1) == ring && stage[chain] != DONE) begin
          step(chain, cycle);
          busy |= stage[chain] != DONE;
        end
      end
      #(PERIOD_NS / 4);
      if (ring) clk_ring = 1'b1; else clk_smp = 1'b1;
      #(PERIOD_NS / 2);
      if (ring) clk_ring = 1'b0; else clk_smp = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $error("no +scan_flops count of the netlist's scan flops");
      $finish;
    end
    limit = scan_flops + 64;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stage[chain]      = FLUSH;
      length[chain]     = 0;
      known_run[chain]  = 0;
      mismatches[chain] = 0;
    end

    shift(1'b0);
    shift(1'b1);

    if (total != scan_flops) begin
      $display("scan_shift: the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
      failures++;
    end
    if (failures) begin
      $display("scan_shift: FAIL %0d faults in %0d chains", failures, SCAN_CHAINS);
      $error("scan chains faulty");
    end else begin
      $display("scan_shift: PASS %0d chains, %0d of %0d scan flops", SCAN_CHAINS, total, scan_flops);
    end
    $finish;
  end

endmodule

// ============================================================================
// reset_x_tb.sv : known outputs after both resets, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths from the interface specification, section 6
  localparam real RING_PERIOD_NS    = 10.0;
  localparam      SMP_RESET_CYCLES  = 4;
  localparam      RING_RESET_CYCLES = 4;
  localparam      CHECK_CYCLES      = 400;

  reg         clk_smp       = 1'b0;
  reg         clk_ring      = 1'b0;
  reg         rst_smp_n     = 1'b0;
  reg         rst_ring_n    = 1'b0;
  reg [159:0] smp_data      = '0;
  reg         smp_valid     = 1'b0;
  reg         m_axis_tready = 1'b1;
  reg         ring_in_valid = 1'b0;
  reg         ring_in_write = 1'b0;
  reg         ring_in_ack   = 1'b0;
  reg [15:0]  ring_in_addr  = '0;
  reg [31:0]  ring_in_data  = '0;
  reg [3:0]   ring_node_id  = 4'h3;
  reg         scan_en       = 1'b0;
  reg [3:0]   scan_in       = '0;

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
  wire [3:0]  scan_out;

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

  // The clk_smp period is the level's own, so the run has no default.
  real smp_period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period_ns) || smp_period_ns <= 0.0) begin
      $display("reset_x: FAIL no clk_smp period, +period_ns");
      $fatal(1);
    end
    $display("reset_x: clk_smp period %0.6f ns", smp_period_ns);
    forever #(smp_period_ns / 2) clk_smp = ~clk_smp;
  end

  always #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------

  bit     checking = 1'b0;
  real    first_unknown [string];
  integer unknown_bits  [string];

  task automatic look(input string name, input logic [63:0] value, input integer width);
    integer count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += $isunknown(value[i]);
    end
    if (count && !first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      unknown_bits[name]  = count;
    end
  endtask

  task automatic look_all();
    look("m_axis_tdata",   m_axis_tdata,   64);
    look("m_axis_tkeep",   m_axis_tkeep,   8);
    look("m_axis_tvalid",  m_axis_tvalid,  1);
    look("m_axis_tlast",   m_axis_tlast,   1);
    look("m_axis_tuser",   m_axis_tuser,   17);
    look("ring_out_valid", ring_out_valid, 1);
    look("ring_out_write", ring_out_write, 1);
    look("ring_out_ack",   ring_out_ack,   1);
    look("ring_out_addr",  ring_out_addr,  16);
    look("ring_out_data",  ring_out_data,  32);
    look("scan_out",       scan_out,       4);
  endtask

  always @(negedge clk_smp or negedge clk_ring) begin
    if (checking) begin
      look_all();
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  initial begin
    repeat (SMP_RESET_CYCLES) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    wait (rst_smp_n && rst_ring_n);
    $display("reset_x: both resets released at %0.3f ns", $realtime);
    checking = 1'b1;
    look_all();
    repeat (CHECK_CYCLES) @(posedge clk_smp);
    look_all();

    foreach (first_unknown[name]) begin
      $display("reset_x: %s has %0d unknown bits at %0.3f ns", name, unknown_bits[name], first_unknown[name]);
    end
    if (first_unknown.num()) begin
      $display("reset_x: FAIL %0d outputs unknown after reset", first_unknown.num());
      $error("outputs unknown after reset");
    end else begin
      $display("reset_x: PASS every output known for %0d clk_smp cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule

// ============================================================================
// jde_pattern_bank.v : pattern sum and count update, residual bin
// ============================================================================

module jde_pattern_bank (
  input  wire        clk,
  input  wire        reset,
  input  wire [2:0]  cfg_hist_shift,

  input  wire        rec_valid,
  input  wire [15:0] rec_tie,
  input  wire [6:0]  rec_pattern,

  input  wire        ext_read,
  input  wire        ext_write,
  input  wire [6:0]  ext_addr,
  input  wire [63:0] ext_wdata,
  input  wire [63:0] ext_wmask,
  output wire [63:0] ext_rdata,

  output reg         bin_valid,
  output reg  [7:0]  bin,
  output wire        busy
);

  // --------------------------------------------------------------------------
  // Histogram shift
  // --------------------------------------------------------------------------

  // Copied at every lane clock edge from the register block in the far
  // corner. The setting changes only while acquisition is stopped, and the
  // lane clock runs for several cycles before a record reaches B3.
  reg [2:0] shift_copy;

  always @(posedge clk) begin
    shift_copy <= cfg_hist_shift;
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  reg        b1_valid;
  reg [6:0]  b1_address;
  reg [15:0] b1_tie;

  reg        b2_valid;
  reg [6:0]  b2_address;
  reg [15:0] b2_tie;
  reg [63:0] b2_read;
  reg        b2_from_b3;
  reg        b2_from_b4;
  reg        b2_from_b5;
  reg        b2_from_read;

  reg        b3_valid;
  reg [6:0]  b3_address;
  reg [63:0] b3_word;
  reg [16:0] b3_residual;

  reg        b4_valid;
  reg [6:0]  b4_address;
  reg [63:0] b4_word;

  reg [63:0] b5_word;

  reg        ext_pending;

  wire [63:0] read_data;

  // --------------------------------------------------------------------------
  // Bank macro
  // --------------------------------------------------------------------------

  // The fit drives the ext port only while no record is in flight, so the
  // local valids choose the port.
  jde_bank_ram u_ram (
    .clk          (clk),
    .read_enable  (rec_valid | ext_read),
    .read_addr    (rec_valid ? rec_pattern : ext_addr),
    .read_data    (read_data),
    .write_enable (b3_valid | ext_write),
    .write_addr   (b3_valid ? b3_address : ext_addr),
    .write_data   (b3_valid ? b3_word : ext_wdata),
    .write_mask   (ext_wmask | {64{b3_valid}})
  );

  // --------------------------------------------------------------------------
  // B0 to B1: address read
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= rec_valid;
    end
  end

  always @(posedge clk) begin
    if (rec_valid) begin
      b1_address <= rec_pattern;
      b1_tie     <= rec_tie;
    end
  end

  // --------------------------------------------------------------------------
  // B1 to B2: read data, hazard compare
  // --------------------------------------------------------------------------

  // The three updates ahead of this one are not yet in the word read. They
  // sit in B2, B3 and B4 now and move to B3, B4 and B5 by the select.
  wire hit_b2 = b2_valid & (b2_address == b1_address);
  wire hit_b3 = b3_valid & (b3_address == b1_address);
  wire hit_b4 = b4_valid & (b4_address == b1_address);

  always @(posedge clk) begin
    if (reset) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always @(posedge clk) begin
    if (b1_valid) begin
      b2_address   <= b1_address;
      b2_tie       <= b1_tie;
      b2_from_b3   <= hit_b2;
      b2_from_b4   <= ~hit_b2 & hit_b3;
      b2_from_b5   <= ~hit_b2 & ~hit_b3 & hit_b4;
      b2_from_read <= ~hit_b2 & ~hit_b3 & ~hit_b4;
    end
  end

  // The ext read data shares the B2 read register
  always @(posedge clk) begin
    if (b1_valid | ext_pending) begin
      b2_read <= read_data;
    end
  end

  assign ext_rdata = b2_read;

  // --------------------------------------------------------------------------
  // B2 to B3: newest word, sum and count
  // --------------------------------------------------------------------------

  wire [63:0] operand = ({64{b2_from_b3}}   & b3_word) |
                        ({64{b2_from_b4}}   & b4_word) |
                        ({64{b2_from_b5}}   & b5_word) |
                        ({64{b2_from_read}} & b2_read);

  wire [31:0] operand_sum   = operand[63:32];
  wire [15:0] operand_count = operand[31:16];
  wire [15:0] operand_mean  = operand[15:0];

  wire        count_full = &operand_count;
  wire [31:0] next_sum   = operand_sum + {{16{b2_tie[15]}}, b2_tie};
  wire [15:0] next_count = operand_count + 16'd1;

  wire [63:0] next_word  = count_full ? operand : {next_sum, next_count, operand_mean};
  wire [16:0] residual   = {b2_tie[15], b2_tie} - {operand_mean[15], operand_mean};

  always @(posedge clk) begin
    if (reset) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always @(posedge clk) begin
    if (b2_valid) begin
      b3_address  <= b2_address;
      b3_word     <= next_word;
      b3_residual <= residual;
    end
  end

  // --------------------------------------------------------------------------
  // B3: write, residual bin
  // --------------------------------------------------------------------------

  // Round to nearest with ties away from zero: add half a step, less one for
  // a negative residual, then shift arithmetically.
  wire               negative = b3_residual[16];
  wire        [7:0]  half     = (8'd1 << shift_copy) >> 1;
  wire        [7:0]  rounding = half - {7'd0, negative & (|shift_copy)};
  wire signed [17:0] biased   = {negative, b3_residual} + {10'd0, rounding};
  wire signed [17:0] scaled   = biased >>> shift_copy;

  // Offset by 128 and clamp to 0..255
  wire               in_range = (&scaled[17:7]) | ~(|scaled[17:7]);
  wire        [7:0]  next_bin = in_range ? {~scaled[7], scaled[6:0]} : {8{~scaled[17]}};

  always @(posedge clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= b3_valid;
    end
  end

  always @(posedge clk) begin
    if (b3_valid) begin
      bin <= next_bin;
    end
  end

  // --------------------------------------------------------------------------
  // B4 and B5: last two written words
  // --------------------------------------------------------------------------

  // B5 needs no valid, because its word is chosen only through the B4
  // compare a cycle earlier. The lane clock may stop with B4 valid: the edge
  // that takes the next update into B1 empties B4 before the compare.
  always @(posedge clk) begin
    if (reset) begin
      b4_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid;
    end
  end

  always @(posedge clk) begin
    if (b3_valid) begin
      b4_address <= b3_address;
      b4_word    <= b3_word;
    end
  end

  always @(posedge clk) begin
    if (b4_valid) begin
      b5_word <= b4_word;
    end
  end

  // --------------------------------------------------------------------------
  // Ext read and busy
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      ext_pending <= 1'b0;
    end else begin
      ext_pending <= ext_read;
    end
  end

  assign busy = b1_valid | b2_valid | b3_valid | bin_valid | ext_pending;

endmodule

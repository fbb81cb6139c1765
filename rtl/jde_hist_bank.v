// ============================================================================
// jde_hist_bank.v : residual histogram bin update
// ============================================================================

module jde_hist_bank (
  input  wire        clk,
  input  wire        reset,

  input  wire        bin_valid,
  input  wire [7:0]  bin,

  input  wire        ext_read,
  input  wire        ext_write,
  input  wire [6:0]  ext_addr,
  input  wire [63:0] ext_wdata,
  input  wire [63:0] ext_wmask,
  output wire [63:0] ext_rdata,

  output wire        busy
);

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  reg        b1_valid;
  reg [6:0]  b1_address;
  reg [1:0]  b1_field;

  reg        b2_valid;
  reg [6:0]  b2_address;
  reg [3:0]  b2_field;
  reg [63:0] b2_read;
  reg        b2_from_b3;
  reg        b2_from_b4;
  reg        b2_from_b5;
  reg        b2_from_read;

  reg        b3_valid;
  reg [6:0]  b3_address;
  reg [63:0] b3_word;

  reg        b4_valid;
  reg [6:0]  b4_address;
  reg [63:0] b4_word;

  reg [63:0] b5_word;

  reg        ext_pending;

  wire [6:0]  bin_address = {1'b0, bin[7:2]};
  wire [63:0] read_data;

  // --------------------------------------------------------------------------
  // Bank macro
  // --------------------------------------------------------------------------

  // The fit drives the ext port only while no bin is in flight, so the local
  // valids choose the port.
  jde_bank_ram u_ram (
    .clk          (clk),
    .read_enable  (bin_valid | ext_read),
    .read_addr    (bin_valid ? bin_address : ext_addr),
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
      b1_valid <= bin_valid;
    end
  end

  always @(posedge clk) begin
    if (bin_valid) begin
      b1_address <= bin_address;
      b1_field   <= bin[1:0];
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
      b2_field     <= 4'd1 << b1_field;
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
  // B2 to B3: newest word, field increment
  // --------------------------------------------------------------------------

  wire [63:0] operand = ({64{b2_from_b3}}   & b3_word) |
                        ({64{b2_from_b4}}   & b4_word) |
                        ({64{b2_from_b5}}   & b5_word) |
                        ({64{b2_from_read}} & b2_read);

  wire [63:0] next_word;

  genvar field;
  generate
    for (field = 0; field < 4; field = field + 1) begin : g_field
      wire [15:0] count     = operand[16*field +: 16];
      wire        increment = b2_field[field] & ~(&count);
      assign next_word[16*field +: 16] = count + {15'd0, increment};
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always @(posedge clk) begin
    if (b2_valid) begin
      b3_address <= b2_address;
      b3_word    <= next_word;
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

  assign busy = b1_valid | b2_valid | b3_valid | ext_pending;

endmodule

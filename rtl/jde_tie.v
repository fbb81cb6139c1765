// ============================================================================
// jde_tie.v : edge phase, TIE and symbol pattern of one lane
// ============================================================================

module jde_tie (
  input  wire         clk,
  input  wire         reset,
  input  wire         cfg_pam4,
  input  wire [23:0]  cfg_ups,
  input  wire [15:0]  cfg_spu,

  input  wire         edge_valid,
  input  wire         edge_prev,
  input  wire         edge_accum,
  input  wire [16:0]  edge_time,

  input  wire [31:0]  phase_current,
  input  wire [31:0]  phase_previous,
  input  wire [511:0] history_levels,
  input  wire [15:0]  history_valid,
  input  wire [3:0]   history_pointer_next,
  input  wire [2:0]   history_oldest,
  input  wire [2:0]   history_newest,

  output reg          rec_valid,
  output reg          rec_prev,
  output reg          rec_accum,
  output wire [15:0]  rec_tie,
  output reg  [6:0]   rec_pattern,
  output reg          rec_disagree,
  output reg          rec_gap,
  output wire         busy
);

  // The centre weight of T3 is 2048 * (t + SPU + ANCHOR) + 1023 - TIE * SPU
  // + (TIE < 0), and its bits 30:23 give the history index of the centre after
  // the edge. ANCHOR is 2048 for the rounding of the centre plus 4096 times the
  // index of sample 0 of the edge's own word (112, or 96 for a carried
  // crossing), less 87424 for the sign terms of the T3 product rows.
  localparam [18:0] ANCHOR_OWN     = 19'd373376;
  localparam [18:0] ANCHOR_CARRIED = 19'd307840;

  // --------------------------------------------------------------------------
  // Rate settings
  // --------------------------------------------------------------------------

  // The settings come from the register block in the far corner, so each
  // lane takes its own copy. They change only while acquisition is stopped,
  // and the lane clock runs for several cycles before an edge reaches T1, so
  // the copies equal them whenever they are read. The copies load only at a
  // reset or when a setting differs, which keeps their clock still in a run.
  reg [23:0] ups_copy;
  reg [15:0] spu_copy;

  wire settings_changed = (ups_copy != cfg_ups) | (spu_copy != cfg_spu);

  always @(posedge clk) begin
    if (reset | settings_changed) begin
      ups_copy <= cfg_ups;
      spu_copy <= cfg_spu;
    end
  end

  genvar digit;
  genvar k;

  // --------------------------------------------------------------------------
  // T1: edge time product
  // --------------------------------------------------------------------------

  // Radix-4 Booth rows of t * UPS, kept modulo 2^36, with the rounding 2048
  // and the sign constant -(2^25 + 2^27 + .. + 2^35) placed in free bits
  wire [18:0] time_bits = {1'b0, edge_time, 1'b0};
  wire [7:0]  time_negative;
  wire [35:0] time_row [0:8];

  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : g_time_digit
      wire [2:0]  triple    = time_bits[2*digit +: 3];
      wire        one       = triple[1] ^ triple[0];
      wire        two       = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      wire [24:0] magnitude = ({25{one}} & {1'b0, ups_copy}) | ({25{two}} & {ups_copy, 1'b0});
      wire [24:0] partial   = magnitude ^ {25{triple[2]}};
      wire [35:0] placed    = {11'd0, partial} << (2 * digit);

      // The top digit is never negative, because t is below 2^17
      if (digit < 8) begin : g_sign
        assign time_negative[digit] = triple[2];
      end

      if (digit == 0) begin : g_first
        assign time_row[digit] = placed | {1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1,
                                           ~triple[2], triple[2], triple[2], 25'd0};
      end else if (digit <= 5) begin : g_signed
        assign time_row[digit] = placed | ({35'd0, ~triple[2]} << (25 + 2 * digit)) |
                                 ({35'd0, time_negative[digit-1]} << (2 * digit - 2));
      end else if (digit == 6) begin : g_round
        assign time_row[digit] = placed | ({35'd0, time_negative[digit-1]} << (2 * digit - 2)) |
                                 36'h000000800;
      end else begin : g_high
        assign time_row[digit] = placed | ({35'd0, time_negative[digit-1]} << (2 * digit - 2));
      end
    end
  endgenerate

  // Carry-save levels 9 -> 6 -> 4 -> 3 -> 2
  wire [35:0] time_a0 = time_row[0] ^ time_row[1] ^ time_row[2];
  wire [35:0] time_a1 = {(time_row[0][34:0] & time_row[1][34:0]) | (time_row[0][34:0] & time_row[2][34:0]) |
                         (time_row[1][34:0] & time_row[2][34:0]), 1'b0};
  wire [35:0] time_a2 = time_row[3] ^ time_row[4] ^ time_row[5];
  wire [35:0] time_a3 = {(time_row[3][34:0] & time_row[4][34:0]) | (time_row[3][34:0] & time_row[5][34:0]) |
                         (time_row[4][34:0] & time_row[5][34:0]), 1'b0};
  wire [35:0] time_a4 = time_row[6] ^ time_row[7] ^ time_row[8];
  wire [35:0] time_a5 = {(time_row[6][34:0] & time_row[7][34:0]) | (time_row[6][34:0] & time_row[8][34:0]) |
                         (time_row[7][34:0] & time_row[8][34:0]), 1'b0};

  wire [35:0] time_b0 = time_a0 ^ time_a1 ^ time_a2;
  wire [35:0] time_b1 = {(time_a0[34:0] & time_a1[34:0]) | (time_a0[34:0] & time_a2[34:0]) |
                         (time_a1[34:0] & time_a2[34:0]), 1'b0};
  wire [35:0] time_b2 = time_a3 ^ time_a4 ^ time_a5;
  wire [35:0] time_b3 = {(time_a3[34:0] & time_a4[34:0]) | (time_a3[34:0] & time_a5[34:0]) |
                         (time_a4[34:0] & time_a5[34:0]), 1'b0};

  wire [35:0] time_c0 = time_b0 ^ time_b1 ^ time_b2;
  wire [35:0] time_c1 = {(time_b0[34:0] & time_b1[34:0]) | (time_b0[34:0] & time_b2[34:0]) |
                         (time_b1[34:0] & time_b2[34:0]), 1'b0};

  wire [35:0] time_d0 = time_c0 ^ time_c1 ^ time_b3;
  wire [35:0] time_d1 = {(time_c0[34:0] & time_c1[34:0]) | (time_c0[34:0] & time_b3[34:0]) |
                         (time_c1[34:0] & time_b3[34:0]), 1'b0};

  // t * UPS + 2048, of which bits 35:12 are rnd(t * UPS / 4096) modulo one UI
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] time_product = time_d0 + time_d1;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [18:0] anchor_base = edge_prev ? ANCHOR_CARRIED : ANCHOR_OWN;
  wire [18:0] anchor      = {2'b00, edge_time} + {3'b000, spu_copy} + anchor_base;

  reg         stage1_valid;
  reg         stage1_prev;
  reg         stage1_accum;
  reg  [23:0] stage1_offset;
  reg  [18:0] stage1_anchor;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= edge_valid;
    end
  end

  always @(posedge clk) begin
    if (edge_valid) begin
      stage1_prev   <= edge_prev;
      stage1_accum  <= edge_accum;
      stage1_offset <= time_product[35:12];
      stage1_anchor <= anchor;
    end
  end

  // --------------------------------------------------------------------------
  // T2: edge phase
  // --------------------------------------------------------------------------

  // Without an edge the adder holds the last edge's phase, so that it stays
  // still while the reference phase moves every cycle. A phase forced to zero
  // between edges would switch the adder twice for each lone edge.
  // Only the phase below one UI reaches the TIE, because the TIE drops whole
  // UIs.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] phase_selected = stage1_prev ? phase_previous : phase_current;
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [23:0] phase_held;

  always @(posedge clk) begin
    if (stage1_valid) begin
      phase_held <= phase_selected[23:0];
    end
  end

  wire [23:0] phase_edge = stage1_valid ? phase_selected[23:0] : phase_held;

  wire [23:0] edge_phase = phase_edge + stage1_offset;

  // TIE is D + round_up, with ties away from zero
  wire [11:0] phase_whole  = edge_phase[23:12];
  wire        round_up     = edge_phase[11] & (~edge_phase[23] | (|edge_phase[10:0]));
  wire        tie_negative = phase_whole[11] & ~(&phase_whole & round_up);

  reg         stage2_valid;
  reg         stage2_prev;
  reg         stage2_accum;
  reg  [11:0] stage2_whole;
  reg         stage2_round;
  reg         stage2_negative;
  reg  [18:0] stage2_anchor;

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    if (stage1_valid) begin
      stage2_prev     <= stage1_prev;
      stage2_accum    <= stage1_accum;
      stage2_whole    <= phase_whole;
      stage2_round    <= round_up;
      stage2_negative <= tie_negative;
      stage2_anchor   <= stage1_anchor;
    end
  end

  // --------------------------------------------------------------------------
  // T3: TIE and centre weight
  // --------------------------------------------------------------------------

  wire [12:0] tie_value = {stage2_whole[11], stage2_whole} + {12'd0, stage2_round};

  // Radix-4 Booth rows of -D * SPU and the row of -round_up * SPU, with the
  // +1 of each negation placed in a free bit of a later row
  wire [12:0] whole_bits = {stage2_whole, 1'b0};
  wire [5:0]  whole_negate;
  wire [31:0] weight_row [0:5];

  generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : g_whole_digit
      wire [2:0]  triple    = whole_bits[2*digit +: 3];
      wire        one       = triple[1] ^ triple[0];
      wire        two       = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      wire [16:0] magnitude = ({17{one}} & {1'b0, spu_copy}) | ({17{two}} & {spu_copy, 1'b0});
      wire [16:0] partial   = magnitude ^ {17{~triple[2]}};
      wire [31:0] placed    = {14'd0, triple[2], partial} << (2 * digit);

      assign whole_negate[digit] = ~triple[2];

      if (digit == 0) begin : g_first
        assign weight_row[digit] = placed;
      end else if (digit == 2) begin : g_round
        assign weight_row[digit] = placed | ({31'd0, whole_negate[digit-1]} << (2 * digit - 2)) |
                                   {31'd0, stage2_round};
      end else begin : g_later
        assign weight_row[digit] = placed | ({31'd0, whole_negate[digit-1]} << (2 * digit - 2));
      end
    end
  endgenerate

  wire [31:0] round_row  = {14'd0, ~stage2_round, {17{stage2_round}} & ~{1'b0, spu_copy}};
  wire [31:0] anchor_row = {2'b00, stage2_anchor, stage2_negative, {10{~stage2_negative}}};
  wire [31:0] last_row   = {21'd0, whole_negate[5], 10'd0};

  // Carry-save levels 9 -> 6 -> 4 -> 3 -> 2
  wire [31:0] weight_a0 = weight_row[0] ^ weight_row[1] ^ weight_row[2];
  wire [31:0] weight_a1 = {(weight_row[0][30:0] & weight_row[1][30:0]) | (weight_row[0][30:0] & weight_row[2][30:0]) |
                           (weight_row[1][30:0] & weight_row[2][30:0]), 1'b0};
  wire [31:0] weight_a2 = weight_row[3] ^ weight_row[4] ^ weight_row[5];
  wire [31:0] weight_a3 = {(weight_row[3][30:0] & weight_row[4][30:0]) | (weight_row[3][30:0] & weight_row[5][30:0]) |
                           (weight_row[4][30:0] & weight_row[5][30:0]), 1'b0};
  wire [31:0] weight_a4 = round_row ^ anchor_row ^ last_row;
  wire [31:0] weight_a5 = {(round_row[30:0] & anchor_row[30:0]) | (round_row[30:0] & last_row[30:0]) |
                           (anchor_row[30:0] & last_row[30:0]), 1'b0};

  wire [31:0] weight_b0 = weight_a0 ^ weight_a1 ^ weight_a2;
  wire [31:0] weight_b1 = {(weight_a0[30:0] & weight_a1[30:0]) | (weight_a0[30:0] & weight_a2[30:0]) |
                           (weight_a1[30:0] & weight_a2[30:0]), 1'b0};
  wire [31:0] weight_b2 = weight_a3 ^ weight_a4 ^ weight_a5;
  wire [31:0] weight_b3 = {(weight_a3[30:0] & weight_a4[30:0]) | (weight_a3[30:0] & weight_a5[30:0]) |
                           (weight_a4[30:0] & weight_a5[30:0]), 1'b0};

  wire [31:0] weight_c0 = weight_b0 ^ weight_b1 ^ weight_b2;
  wire [31:0] weight_c1 = {(weight_b0[30:0] & weight_b1[30:0]) | (weight_b0[30:0] & weight_b2[30:0]) |
                           (weight_b1[30:0] & weight_b2[30:0]), 1'b0};

  wire [31:0] weight_d0 = weight_c0 ^ weight_c1 ^ weight_b3;
  wire [31:0] weight_d1 = {(weight_c0[30:0] & weight_c1[30:0]) | (weight_c0[30:0] & weight_b3[30:0]) |
                           (weight_c1[30:0] & weight_b3[30:0]), 1'b0};

  // The weight lies in 0 to 2^31, and bits 11:0 carry nothing past the sum
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] centre_weight = weight_d0 + weight_d1;
  /* verilator lint_on UNUSEDSIGNAL */

  // UI centres m = -3, -5 and -6 lie 3, 5 and 6 times SPU / 2048 samples
  // before the centre after the edge
  wire [17:0] spu_times_3 = {2'b00, spu_copy} + {1'b0, spu_copy, 1'b0};
  wire [18:0] spu_times_5 = {3'b000, spu_copy} + {1'b0, spu_copy, 2'b00};

  reg         stage3_valid;
  reg         stage3_prev;
  reg         stage3_accum;
  reg  [12:0] stage3_tie;
  reg  [18:0] stage3_weight;
  reg  [17:0] stage3_spu3;
  reg  [18:0] stage3_spu5;
  reg  [3:0]  stage3_pointer;

  always @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    if (stage2_valid) begin
      stage3_prev    <= stage2_prev;
      stage3_accum   <= stage2_accum;
      stage3_tie     <= tie_value;
      stage3_weight  <= centre_weight[30:12];
      stage3_spu3    <= spu_times_3;
      stage3_spu5    <= spu_times_5;
      stage3_pointer <= history_pointer_next;
    end
  end

  // --------------------------------------------------------------------------
  // T4: symbol gather, pattern and gap rule
  // --------------------------------------------------------------------------

  wire [18:0] centre_offset [0:6];

  assign centre_offset[0] = 19'd0;
  assign centre_offset[1] = {3'b000, spu_copy};
  assign centre_offset[2] = {2'b00, spu_copy, 1'b0};
  assign centre_offset[3] = {1'b0, stage3_spu3};
  assign centre_offset[4] = {1'b0, spu_copy, 2'b00};
  assign centre_offset[5] = stage3_spu5;
  assign centre_offset[6] = {stage3_spu3, 1'b0};

  // Indices below 0 read history word 0 sample 0 and indices past 159 read
  // word 9 sample 15, a clamp that only acts outside the supported rate. The
  // clamp words are shared by the lanes, so they enter only with an edge.
  wire [2:0] oldest    = {3{stage3_valid}} & history_oldest;
  wire [2:0] newest    = {3{stage3_valid}} & history_newest;
  wire [3:0] word_base = stage3_weight[18:15] + stage3_pointer;

  wire [1:0]  symbol [0:6];
  wire [6:0]  symbol_word_valid;

  generate
    for (k = 0; k < 7; k = k + 1) begin : g_centre
      // The difference is split at bit 15, and the pointer is added to the
      // word part while the low bits borrow, so the select keeps its depth.
      // Bits 10:0 only carry into the index.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [15:0] low_difference = {1'b0, stage3_weight[14:0]} - {1'b0, centre_offset[k][14:0]};
      /* verilator lint_on UNUSEDSIGNAL */
      wire        borrow         = low_difference[15];
      wire [4:0]  logical_word   = {1'b0, stage3_weight[18:15]} - {1'b0, centre_offset[k][18:15]} - {4'd0, borrow};
      wire [3:0]  stored_word    = word_base - centre_offset[k][18:15] - {3'd0, borrow};
      wire        below          = logical_word[4];
      wire        above          = ~below & (logical_word[3:0] > 4'd9);
      wire [7:0]  index          = {stored_word, low_difference[14:11]};

      assign symbol_word_valid[k] = below ? oldest[2] : above ? newest[2] : history_valid[stored_word];

      // Centres before m = -2 only feed the NRZ bit
      if (k < 3) begin : g_level
        assign symbol[k] = below ? oldest[1:0] : above ? newest[1:0] : history_levels[{index, 1'b0} +: 2];
      end else begin : g_bit
        assign symbol[k] = {below ? oldest[1] : above ? newest[1] : history_levels[{index, 1'b1}], 1'b0};
      end
    end
  endgenerate

  wire [6:0] pattern_nrz   = {symbol[6][1], symbol[5][1], symbol[4][1], symbol[3][1],
                              symbol[2][1], symbol[1][1], symbol[0][1]};
  wire [6:0] pattern_pam4  = {1'b0, symbol[2], symbol[1], symbol[0]};

  wire       gap_nrz       = ~&symbol_word_valid;
  wire       gap_pam4      = ~&symbol_word_valid[2:0];
  wire       symbol_gap    = cfg_pam4 ? gap_pam4 : gap_nrz;

  wire       disagree_nrz  = symbol[1][1] == symbol[0][1];
  wire       disagree_pam4 = symbol[1] == symbol[0];

  wire       record        = stage3_valid & ~symbol_gap;

  // --------------------------------------------------------------------------
  // Record outputs
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_gap   <= 1'b0;
    end else begin
      rec_valid <= record;
      rec_gap   <= stage3_valid & symbol_gap;
    end
  end

  reg  [15:0] record_tie;

  // Fields hold after a record, and readers take them with rec_valid
  always @(posedge clk) begin
    if (record) begin
      rec_prev     <= stage3_prev;
      rec_accum    <= stage3_accum;
      record_tie   <= {{3{stage3_tie[12]}}, stage3_tie};
      rec_pattern  <= cfg_pam4 ? pattern_pam4 : pattern_nrz;
      rec_disagree <= cfg_pam4 ? disagree_pam4 : disagree_nrz;
    end
  end

  // The loop sum in the timing unit adds the TIE of every lane unmasked, so
  // a lane without a record presents zero here
  assign rec_tie = {16{rec_valid}} & record_tie;

  assign busy = stage1_valid | stage2_valid | stage3_valid | rec_valid | rec_gap;

endmodule

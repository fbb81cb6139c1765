// ============================================================================
// jde_interp.v : polyphase crossing interpolator, one edge lane
// ============================================================================

module jde_interp (
  input  wire        clk,
  input  wire        reset,

  input  wire        lane_valid,
  input  wire        lane_prev,
  input  wire        lane_accum,
  input  wire        lane_rising,
  input  wire [3:0]  lane_pair,
  input  wire [39:0] lane_samples,
  input  wire [9:0]  lane_level,

  output reg         edge_valid,
  output reg         edge_prev,
  output reg         edge_accum,
  output reg  [16:0] edge_time,
  output wire        busy
);

  // --------------------------------------------------------------------------
  // Restoring division step
  // --------------------------------------------------------------------------

  // One quotient bit and the next remainder. The remainder never exceeds the
  // divisor, so the trial difference lies within 2^18 either way.
  function [18:0] divide_step;
    input [17:0] remainder;
    input [17:0] divisor;
    reg   [18:0] trial;
    begin
      trial       = {remainder, 1'b0} - {1'b0, divisor};
      divide_step = trial[18] ? {1'b0, remainder[16:0], 1'b0} : {1'b1, trial[17:0]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Polyphase filter
  // --------------------------------------------------------------------------

  wire signed [21:0] sample_prior = {{12{lane_samples[9]}},  lane_samples[9:0]};
  wire signed [21:0] sample_start = {{12{lane_samples[19]}}, lane_samples[19:10]};
  wire signed [21:0] sample_end   = {{12{lane_samples[29]}}, lane_samples[29:20]};
  wire signed [21:0] sample_next  = {{12{lane_samples[39]}}, lane_samples[39:30]};
  wire signed [21:0] threshold    = {{2{lane_level[9]}}, lane_level, 10'd0};

  // Phase p less the threshold, coefficients in signed-digit form
  wire signed [21:0] phase_1 = - (sample_prior <<< 6) + (sample_prior <<< 4) - sample_prior
                               + (sample_start <<< 10) - (sample_start <<< 5) - (sample_start <<< 2) - sample_start
                               + (sample_end <<< 7) - (sample_end <<< 5) - (sample_end <<< 2) + sample_end
                               - (sample_next <<< 3) + sample_next
                               - threshold;

  wire signed [21:0] phase_2 = - (sample_prior <<< 6) - (sample_prior <<< 3)
                               + (sample_start <<< 10) - (sample_start <<< 7) - (sample_start <<< 3)
                               + (sample_end <<< 8) - (sample_end <<< 5) + (sample_end <<< 3)
                               - (sample_next <<< 5) + (sample_next <<< 3)
                               - threshold;

  wire signed [21:0] phase_3 = - (sample_prior <<< 6) - (sample_prior <<< 4) + (sample_prior <<< 2) + sample_prior
                               + (sample_start <<< 10) - (sample_start <<< 8) - (sample_start <<< 5) + (sample_start <<< 3) + sample_start
                               + (sample_end <<< 9) - (sample_end <<< 7) + (sample_end <<< 4) - sample_end
                               - (sample_next <<< 6) + (sample_next <<< 4) + (sample_next <<< 2) - sample_next
                               - threshold;

  wire signed [21:0] phase_4 = - (sample_prior <<< 6)
                               + (sample_start <<< 9) + (sample_start <<< 6)
                               + (sample_end <<< 9) + (sample_end <<< 6)
                               - (sample_next <<< 6)
                               - threshold;

  wire signed [21:0] phase_5 = - (sample_prior <<< 6) + (sample_prior <<< 4) + (sample_prior <<< 2) - sample_prior
                               + (sample_start <<< 9) - (sample_start <<< 7) + (sample_start <<< 4) - sample_start
                               + (sample_end <<< 10) - (sample_end <<< 8) - (sample_end <<< 5) + (sample_end <<< 3) + sample_end
                               - (sample_next <<< 6) - (sample_next <<< 4) + (sample_next <<< 2) + sample_next
                               - threshold;

  wire signed [21:0] phase_6 = - (sample_prior <<< 5) + (sample_prior <<< 3)
                               + (sample_start <<< 8) - (sample_start <<< 5) + (sample_start <<< 3)
                               + (sample_end <<< 10) - (sample_end <<< 7) - (sample_end <<< 3)
                               - (sample_next <<< 6) - (sample_next <<< 3)
                               - threshold;

  wire signed [21:0] phase_7 = - (sample_prior <<< 3) + sample_prior
                               + (sample_start <<< 7) - (sample_start <<< 5) - (sample_start <<< 2) + sample_start
                               + (sample_end <<< 10) - (sample_end <<< 5) - (sample_end <<< 2) - sample_end
                               - (sample_next <<< 6) + (sample_next <<< 4) - sample_next
                               - threshold;

  // Phases 0 and 8 are the pair's own samples
  wire signed [10:0] phase_0 = sample_start[10:0] - threshold[20:10];
  wire signed [10:0] phase_8 = sample_end[10:0] - threshold[20:10];

  // The two phases either side of the crossing differ by less than 2^18, so
  // each phase keeps its exact sign and only its low 18 bits. Phases 2 and 6
  // are multiples of 8 and phase 4 of 64. The coefficients also tie low bits
  // together for any samples, and those are stored once. Bit 0 of each odd
  // phase, bit 3 of phases 2 and 6 and bit 6 of phase 4 equal bit 0 of phase
  // 1. Bit 1 of phase 5 and bit 4 of phase 2 equal bit 1 of phase 1, and bit
  // 1 of phase 7 and bit 4 of phase 6 equal bit 1 of phase 3.
  wire unused_phase_bits = |{phase_0[10:8], phase_1[20:18], phase_2[20:18], phase_2[4:0], phase_3[20:18],
                             phase_3[0], phase_4[20:18], phase_4[6:0], phase_5[20:18], phase_5[1:0],
                             phase_6[20:18], phase_6[4:0], phase_7[20:18], phase_7[1:0], phase_8[10:8]};

  reg        filter_valid;
  reg        filter_prev;
  reg        filter_accum;
  reg        filter_rising;
  reg [3:0]  filter_pair;
  reg [7:0]  filter_phase_0;
  reg [18:0] filter_phase_1;
  reg [13:0] filter_phase_2;
  reg [17:0] filter_phase_3;
  reg [11:0] filter_phase_4;
  reg [16:0] filter_phase_5;
  reg [13:0] filter_phase_6;
  reg [16:0] filter_phase_7;
  reg [7:0]  filter_phase_8;

  always @(posedge clk) begin
    if (reset) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= lane_valid;
    end
  end

  always @(posedge clk) begin
    if (lane_valid) begin
      filter_prev    <= lane_prev;
      filter_accum   <= lane_accum;
      filter_rising  <= lane_rising;
      filter_pair    <= lane_pair;
      filter_phase_0 <= phase_0[7:0];
      filter_phase_1 <= {phase_1[21], phase_1[17:0]};
      filter_phase_2 <= {phase_2[21], phase_2[17:5]};
      filter_phase_3 <= {phase_3[21], phase_3[17:1]};
      filter_phase_4 <= {phase_4[21], phase_4[17:7]};
      filter_phase_5 <= {phase_5[21], phase_5[17:2]};
      filter_phase_6 <= {phase_6[21], phase_6[17:5]};
      filter_phase_7 <= {phase_7[21], phase_7[17:2]};
      filter_phase_8 <= phase_8[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sub-interval search, numerator and divisor
  // --------------------------------------------------------------------------

  wire [17:0] value_0 = {filter_phase_0, 10'd0};
  wire [17:0] value_1 = filter_phase_1[17:0];
  wire [17:0] value_2 = {filter_phase_2[12:0], filter_phase_1[1:0], 3'd0};
  wire [17:0] value_3 = {filter_phase_3[16:0], filter_phase_1[0]};
  wire [17:0] value_4 = {filter_phase_4[10:0], filter_phase_1[0], 6'd0};
  wire [17:0] value_5 = {filter_phase_5[15:0], filter_phase_1[1:0]};
  wire [17:0] value_6 = {filter_phase_6[12:0], filter_phase_3[0], filter_phase_1[0], 3'd0};
  wire [17:0] value_7 = {filter_phase_7[15:0], filter_phase_3[0], filter_phase_1[0]};
  wire [17:0] value_8 = {filter_phase_8, 10'd0};

  // Phases past the threshold in the direction of the crossing
  wire [7:1] past = {~filter_phase_7[16],
                     ~filter_phase_6[13],
                     ~filter_phase_5[16],
                     ~filter_phase_4[11],
                     ~filter_phase_3[17],
                     ~filter_phase_2[13],
                     ~filter_phase_1[18]} ^ {7{~filter_rising}};

  // Phase 0 is never past and phase 8 always is
  wire [7:0] entry;

  assign entry[0] = past[1];
  assign entry[1] = past[2] & ~past[1];
  assign entry[2] = past[3] & ~(|past[2:1]);
  assign entry[3] = past[4] & ~(|past[3:1]);
  assign entry[4] = past[5] & ~(|past[4:1]);
  assign entry[5] = past[6] & ~(|past[5:1]);
  assign entry[6] = past[7] & ~(|past[6:1]);
  assign entry[7] = ~(|past[7:1]);

  wire [2:0] subinterval = {|entry[7:4], entry[7] | entry[6] | entry[3] | entry[2], entry[7] | entry[5] | entry[3] | entry[1]};

  wire [17:0] value_low  = ({18{entry[0]}} & value_0) |
                           ({18{entry[1]}} & value_1) |
                           ({18{entry[2]}} & value_2) |
                           ({18{entry[3]}} & value_3) |
                           ({18{entry[4]}} & value_4) |
                           ({18{entry[5]}} & value_5) |
                           ({18{entry[6]}} & value_6) |
                           ({18{entry[7]}} & value_7);

  wire [17:0] value_high = ({18{entry[0]}} & value_1) |
                           ({18{entry[1]}} & value_2) |
                           ({18{entry[2]}} & value_3) |
                           ({18{entry[3]}} & value_4) |
                           ({18{entry[4]}} & value_5) |
                           ({18{entry[5]}} & value_6) |
                           ({18{entry[6]}} & value_7) |
                           ({18{entry[7]}} & value_8);

  // A rising crossing works on the complements of the phases. The divisor is
  // then one subtraction in both directions and the numerator an increment.
  wire [17:0] oriented_low  = value_low ^ {18{filter_rising}};
  wire [17:0] oriented_high = value_high ^ {18{filter_rising}};
  wire [17:0] numerator     = oriented_low + {17'd0, filter_rising};
  wire [17:0] divisor       = oriented_low - oriented_high;

  reg        select_valid;
  reg        select_prev;
  reg        select_accum;
  reg [6:0]  select_coarse;
  reg [17:0] select_numerator;
  reg [17:0] select_divisor;

  always @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= filter_valid;
    end
  end

  always @(posedge clk) begin
    if (filter_valid) begin
      select_prev      <= filter_prev;
      select_accum     <= filter_accum;
      select_coarse    <= {filter_pair, subinterval};
      select_numerator <= numerator;
      select_divisor   <= divisor;
    end
  end

  // --------------------------------------------------------------------------
  // Quotient bits 9 to 2
  // --------------------------------------------------------------------------

  wire [18:0] step_9 = divide_step(select_numerator, select_divisor);
  wire [18:0] step_8 = divide_step(step_9[17:0], select_divisor);

  reg        upper_valid;
  reg        upper_prev;
  reg        upper_accum;
  reg [6:0]  upper_coarse;
  reg [17:0] upper_divisor;
  reg [17:0] upper_remainder;
  reg [1:0]  upper_quotient;

  always @(posedge clk) begin
    if (reset) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= select_valid;
    end
  end

  always @(posedge clk) begin
    if (select_valid) begin
      upper_prev      <= select_prev;
      upper_accum     <= select_accum;
      upper_coarse    <= select_coarse;
      upper_divisor   <= select_divisor;
      upper_remainder <= step_8[17:0];
      upper_quotient  <= {step_9[18], step_8[18]};
    end
  end

  wire [18:0] step_7 = divide_step(upper_remainder, upper_divisor);
  wire [18:0] step_6 = divide_step(step_7[17:0], upper_divisor);
  wire [18:0] step_5 = divide_step(step_6[17:0], upper_divisor);

  reg        middle_valid;
  reg        middle_prev;
  reg        middle_accum;
  reg [6:0]  middle_coarse;
  reg [17:0] middle_divisor;
  reg [17:0] middle_remainder;
  reg [4:0]  middle_quotient;

  always @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= upper_valid;
    end
  end

  always @(posedge clk) begin
    if (upper_valid) begin
      middle_prev      <= upper_prev;
      middle_accum     <= upper_accum;
      middle_coarse    <= upper_coarse;
      middle_divisor   <= upper_divisor;
      middle_remainder <= step_5[17:0];
      middle_quotient  <= {upper_quotient, step_7[18], step_6[18], step_5[18]};
    end
  end

  wire [18:0] step_4 = divide_step(middle_remainder, middle_divisor);
  wire [18:0] step_3 = divide_step(step_4[17:0], middle_divisor);
  wire [18:0] step_2 = divide_step(step_3[17:0], middle_divisor);

  reg        lower_valid;
  reg        lower_prev;
  reg        lower_accum;
  reg [6:0]  lower_coarse;
  reg [17:0] lower_divisor;
  reg [17:0] lower_remainder;
  reg [7:0]  lower_quotient;

  always @(posedge clk) begin
    if (reset) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= middle_valid;
    end
  end

  always @(posedge clk) begin
    if (middle_valid) begin
      lower_prev      <= middle_prev;
      lower_accum     <= middle_accum;
      lower_coarse    <= middle_coarse;
      lower_divisor   <= middle_divisor;
      lower_remainder <= step_2[17:0];
      lower_quotient  <= {middle_quotient, step_4[18], step_3[18], step_2[18]};
    end
  end

  // --------------------------------------------------------------------------
  // Last quotient bits, rounding, edge time
  // --------------------------------------------------------------------------

  wire [18:0] step_1 = divide_step(lower_remainder, lower_divisor);
  wire        step_0 = {step_1[17:0], 1'b0} >= {1'b0, lower_divisor};

  // The fraction is the 10-bit quotient plus one, halved. A numerator equal
  // to the divisor gives 1023 instead of 1024, which rounds to the same 512.
  wire [9:0]  quotient = {lower_quotient, step_1[18], step_0};
  wire [16:0] time_sum = {1'b0, lower_coarse, 9'd0} + {8'd0, quotient[9:1]} + {16'd0, quotient[0]};

  always @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= lower_valid;
    end
  end

  always @(posedge clk) begin
    if (lower_valid) begin
      edge_prev   <= lower_prev;
      edge_accum  <= lower_accum;
      edge_time   <= time_sum;
    end
  end

  assign busy = filter_valid | select_valid | upper_valid | middle_valid | lower_valid | edge_valid;

endmodule

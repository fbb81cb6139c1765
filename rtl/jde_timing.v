// ============================================================================
// jde_timing.v : reference phase, level history and slot delay
// ============================================================================

module jde_timing #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                reset,
  input  wire [23:0]         cfg_ups,
  input  wire                cfg_pam4,
  input  wire                cfg_loop_en,
  input  wire [3:0]          cfg_loop_gain,
  input  wire [31:0]         cfg_phase_init,
  input  wire                stopped,

  input  wire                slot_run,
  input  wire                slot_first,
  input  wire                slot_word_valid,
  input  wire                slot_last,
  input  wire [31:0]         slot_levels,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [LANES-1:0]    rec_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [LANES*16-1:0] rec_tie,

  output reg  [31:0]         phase_current,
  output reg  [31:0]         phase_previous,
  output wire [511:0]        history_levels,
  output wire [15:0]         history_valid,
  output wire [3:0]          history_pointer_next,
  output wire [2:0]          history_oldest,
  output wire [2:0]          history_newest,
  output wire                record_run,
  output wire                record_last,
  output reg  [15:0]         record_stamp,
  output reg                 run_pam4
);

  genvar entry;
  genvar lane;

  // --------------------------------------------------------------------------
  // Slot delay
  // --------------------------------------------------------------------------

  // Slot flags by age in cycles
  reg  [10:1] run_delay;
  reg  [9:1]  first_delay;
  reg  [10:1] last_delay;

  // Each chain loads only when a flag moves, so its clock stays still
  // through a run
  wire [10:1] run_next   = {run_delay[9:1], slot_run};
  wire [9:1]  first_next = {first_delay[8:1], slot_first};
  wire [10:1] last_next  = {last_delay[9:1], slot_last};

  always @(posedge clk) begin
    if (reset) begin
      run_delay <= 10'd0;
    end else if (run_next != run_delay) begin
      run_delay <= run_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      first_delay <= 9'd0;
    end else if (first_next != first_delay) begin
      first_delay <= first_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      last_delay <= 10'd0;
    end else if (last_next != last_delay) begin
      last_delay <= last_next;
    end
  end

  assign record_run  = run_delay[10];
  assign record_last = last_delay[10];

  // Record stamp, counted ten cycles behind the slots. A crossing carried out
  // of the last running slot lands in the slot after it, which reads the last
  // stamp plus one.
  always @(posedge clk) begin
    if (reset | first_delay[9]) begin
      record_stamp <= 16'd0;
    end else begin
      record_stamp <= record_stamp + {15'd0, run_delay[10]};
    end
  end

  // --------------------------------------------------------------------------
  // Level history
  // --------------------------------------------------------------------------

  // Sixteen words written in turn. The pointer advances in every cycle, so
  // ages count slots, and it names the oldest word, which the next slot
  // replaces. History word j of the edges in T4 is stored word pointer + j.
  reg  [31:0] history_word [0:15];
  reg  [15:0] history_word_valid;
  reg  [3:0]  history_pointer;

  wire        word_valid = slot_run & slot_word_valid;

  always @(posedge clk) begin
    if (reset) begin
      history_pointer <= 4'd0;
    end else begin
      history_pointer <= history_pointer + 4'd1;
    end
  end

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_store
      wire written = history_pointer == entry;

      // Valid bits, cleared behind slot 0
      always @(posedge clk) begin
        if (reset) begin
          history_word_valid[entry] <= 1'b0;
        end else if (written) begin
          history_word_valid[entry] <= word_valid;
        end else begin
          history_word_valid[entry] <= history_word_valid[entry] & ~slot_first;
        end
      end

      // An invalid slot leaves a stale word that is never read as valid
      always @(posedge clk) begin
        if (written & word_valid) begin
          history_word[entry] <= slot_levels;
        end
      end

      assign history_levels[32*entry +: 32] = history_word[entry];
    end
  endgenerate

  assign history_valid        = history_word_valid;
  assign history_pointer_next = history_pointer + 4'd1;

  // Clamped indices read history word 0 sample 0 and word 9 sample 15
  wire [3:0] newest_pointer = history_pointer + 4'd9;

  assign history_oldest = {history_word_valid[history_pointer], history_word[history_pointer][1:0]};
  assign history_newest = {history_word_valid[newest_pointer], history_word[newest_pointer][31:30]};

  // --------------------------------------------------------------------------
  // Loop correction
  // --------------------------------------------------------------------------

  // The records arrive in the cycle that loads P[w+4], which leaves no time for
  // a carry-propagate sum before the shift. The correction -rnd(S / 2^G) is
  // taken as floor((h - 1 - S + (S < 0)) / 2^G) with h = 2^(G-1), or -S for
  // G = 0. The sum stays in carry-save form, each vector is shifted by G on its
  // own, and the carry out of the dropped bits (0 to 2) picks one of three
  // phase sums at the end. The constant h - 1 + LANES is split at bit G.
  localparam        SUM_WIDTH  = 35;
  localparam [15:0] LANE_COUNT = LANES[15:0];

  // Gain terms
  wire        gain_zero_next = cfg_loop_gain == 4'd0;
  wire [15:0] gain_one_hot   = 16'd1 << cfg_loop_gain;
  wire [15:0] half_minus     = gain_zero_next ? 16'd0 : (gain_one_hot >> 1) - 16'd1;
  wire [15:0] loop_constant  = half_minus + LANE_COUNT;
  wire [14:0] gain_mask_next = gain_one_hot[14:0] - 15'd1;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] whole_next     = loop_constant >> cfg_loop_gain;
  /* verilator lint_on UNUSEDSIGNAL */

  // Settings of the run
  // Slots still in flight when a write clears RUN finish with the run's mode
  // and loop setting. Each copy takes the setting when the run's first slot
  // reaches the stage that reads it, and follows it while no slot of a run
  // is on the way there, so that a reset mid-run leaves no stale copy.
  reg         run_loop_en;

  always @(posedge clk) begin
    if (reset) begin
      run_pam4    <= 1'b0;
      run_loop_en <= 1'b0;
    end else begin
      if (first_delay[8] | ~(|run_delay[9:1])) begin
        run_pam4 <= cfg_pam4;
      end
      if (first_delay[4] | ~(|run_delay[5:1])) begin
        run_loop_en <= cfg_loop_en;
      end
    end
  end

  // S of slots before slot 0 is zero, and those records reach the loop in the
  // three cycles after P[0] is presented
  wire        loop_active_next = run_loop_en & ~(first_delay[6] | first_delay[7] | first_delay[8]);

  // Registered one cycle ahead of each phase update, so that the loop path
  // starts from flops. A loop that is off selects no bit.
  reg         gain_zero;
  reg  [15:0] gain_select;
  reg  [14:0] gain_mask;
  reg  [14:0] constant_part;
  reg  [28:4] phase_step;

  // Loaded in the run's first slot, and later only when a value changes
  wire [15:0]  gain_next = {16{loop_active_next}} & gain_one_hot;
  wire [28:4]  step_next = {1'b0, cfg_ups} + {14'd0, {3{loop_active_next}} & whole_next[2:0], 8'd0};
  wire         step_load = first_delay[5] | (gain_next != gain_select) | (step_next != phase_step);

  always @(posedge clk) begin
    if (run_delay[5] & step_load) begin
      gain_select    <= gain_next;
      phase_step     <= step_next;
    end
  end

  // The gain setting changes only while acquisition is stopped, or at a reset
  // that is followed by a stopped stretch before any run, and every use of
  // these is masked by gain_select. They load while stopped and hold in a run.
  always @(posedge clk) begin
    if (stopped) begin
      gain_zero      <= gain_zero_next;
      gain_mask      <= gain_mask_next;
      constant_part  <= loop_constant[14:0] & gain_mask_next;
    end
  end

  // Rows of -T - 1. A lane without a record presents a TIE of zero, so the
  // rows need no mask.
  wire [SUM_WIDTH-1:0] tie_row [0:3];
  wire [17:0]          tie_extended [0:3];

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_row
      if (lane < LANES) begin : g_used
        assign tie_row[lane]      = ~{{(SUM_WIDTH-16){rec_tie[lane*16+15]}}, rec_tie[lane*16 +: 16]};
        assign tie_extended[lane] = {{2{rec_tie[lane*16+15]}}, rec_tie[lane*16 +: 16]};
      end else begin : g_unused
        assign tie_row[lane]      = {SUM_WIDTH{1'b0}};
        assign tie_extended[lane] = 18'd0;
      end
    end
  endgenerate

  // Two carry-save levels
  wire [SUM_WIDTH-1:0] level1_sum   = tie_row[0] ^ tie_row[1] ^ tie_row[2];
  wire [SUM_WIDTH-1:0] level1_carry = {(tie_row[0][SUM_WIDTH-2:0] & tie_row[1][SUM_WIDTH-2:0]) |
                                       (tie_row[0][SUM_WIDTH-2:0] & tie_row[2][SUM_WIDTH-2:0]) |
                                       (tie_row[1][SUM_WIDTH-2:0] & tie_row[2][SUM_WIDTH-2:0]), 1'b0};
  wire [SUM_WIDTH-1:0] sum_vector   = level1_sum ^ level1_carry ^ tie_row[3];
  wire [SUM_WIDTH-1:0] carry_vector = {(level1_sum[SUM_WIDTH-2:0] & level1_carry[SUM_WIDTH-2:0]) |
                                       (level1_sum[SUM_WIDTH-2:0] & tie_row[3][SUM_WIDTH-2:0]) |
                                       (level1_carry[SUM_WIDTH-2:0] & tie_row[3][SUM_WIDTH-2:0]), 1'b0};

  // Vectors shifted by G, with the gain decoded one-hot
  wire [19:0] correction_sum;
  wire [19:0] correction_carry;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin : g_shift
      assign correction_sum[bit_index]   = |(gain_select & sum_vector[bit_index +: 16]);
      assign correction_carry[bit_index] = |(gain_select & carry_vector[bit_index +: 16]);
    end
  endgenerate

  // Sign of S
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] tie_total    = tie_extended[0] + tie_extended[1] + tie_extended[2] + tie_extended[3];
  /* verilator lint_on UNUSEDSIGNAL */
  wire        sum_negative = tie_total[17] & ~gain_zero;

  // Carry out of the bits below G
  wire [14:0] low_sum       = sum_vector[14:0] & gain_mask;
  wire [14:0] low_carry     = carry_vector[14:0] & gain_mask;
  wire [14:0] dropped_sum   = low_sum ^ low_carry ^ constant_part;
  wire [15:0] dropped_carry = {(low_sum & low_carry) | (low_sum & constant_part) | (low_carry & constant_part), 1'b0};
  wire [15:0] dropped_plain = {1'b0, dropped_sum} + (dropped_carry & {1'b0, gain_mask});
  wire [15:0] dropped_sign  = {1'b0, dropped_sum} + (dropped_carry & {1'b0, gain_mask}) + 16'd1;

  wire        round_first   = |(gain_select & dropped_carry);
  wire        round_plain   = |(gain_select & dropped_plain);
  wire        round_sign    = |(gain_select & dropped_sign);
  wire        round_second  = sum_negative ? round_sign : round_plain;

  // --------------------------------------------------------------------------
  // Reference phase
  // --------------------------------------------------------------------------

  // P[w] in cycle D + 7 of slot w. The pair advances once more in the slot
  // after the last running slot, so that a crossing carried out of that slot
  // reads P[E] of its own word as the previous phase (specification, section
  // 5.2). Only that carried crossing reads the pair in the slot after the run.
  wire        phase_load    = first_delay[6];
  wire        phase_advance = run_delay[6] | run_delay[7];
  wire [31:0] phase_base    = phase_current + {3'd0, phase_step, 4'd0};

  // Phase sums for a carry of 0, 1 and 2
  wire [19:0] high_sum      = phase_base[31:12] ^ correction_sum ^ correction_carry;
  wire [19:0] high_carry    = {(phase_base[30:12] & correction_sum[18:0]) |
                               (phase_base[30:12] & correction_carry[18:0]) |
                               (correction_sum[18:0] & correction_carry[18:0]), 1'b0};
  wire [19:0] phase_high_0  = high_sum + high_carry;
  wire [19:0] phase_high_1  = high_sum + high_carry + 20'd1;
  wire [19:0] phase_high_2  = high_sum + {high_carry[19:1], 1'b1} + 20'd1;
  wire [19:0] phase_high    = (round_first & round_second) ? phase_high_2 :
                              (round_first ^ round_second) ? phase_high_1 : phase_high_0;
  wire [31:0] phase_next    = {phase_high, phase_base[11:0]};

  always @(posedge clk) begin
    if (phase_load | phase_advance) begin
      phase_current  <= phase_load ? cfg_phase_init : phase_next;
      phase_previous <= phase_current;
    end
  end

endmodule

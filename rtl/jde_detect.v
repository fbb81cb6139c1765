// ============================================================================
// jde_detect.v : crossing detector, compaction and slot control
// ============================================================================

module jde_detect #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 clk_front,
  input  wire                 reset,

  input  wire                 cfg_run,
  input  wire                 cfg_pam4,
  input  wire [9:0]           cfg_thresh0,
  input  wire [9:0]           cfg_thresh1,
  input  wire [9:0]           cfg_thresh2,
  input  wire [3:0]           cfg_dist,
  input  wire [15:0]          cfg_window_words,

  input  wire [159:0]         smp_data,
  input  wire                 smp_valid,

  output wire                 front_busy,
  output reg                  running,

  output reg  [LANES-1:0]     lane_valid,
  output wire [LANES-1:0]     lane_prev,
  output reg  [LANES-1:0]     lane_accum,
  output reg  [LANES-1:0]     lane_rising,
  output reg  [LANES*4-1:0]   lane_pair,
  output reg  [LANES*40-1:0]  lane_samples,
  output reg  [LANES*10-1:0]  lane_level,

  output reg                  slot_run,
  output reg                  slot_first,
  output reg                  slot_word_valid,
  output reg                  slot_last,
  output reg  [31:0]          slot_levels,
  output wire                 window_end,
  output wire [4:0]           gap_count,
  output wire [4:0]           drop_count
);

  localparam RANKS = LANES + 1;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // Level code from the three threshold compares of one sample
  function [1:0] level_code;
    input [2:0] above;
    input       pam4;
    begin
      if (pam4) begin
        level_code = {1'b0, above[0]} + {1'b0, above[1]} + {1'b0, above[2]};
      end else begin
        level_code = {above[1], above[1]};
      end
    end
  endfunction

  // Qualification of a crossing by the level codes either side. Returns
  // {qualified, threshold index, rising}.
  function [3:0] qualify;
    input [1:0] level_prior;
    input [1:0] level_next;
    input [2:0] crossed;
    input [2:0] rises;
    reg         adjacent;
    reg         outer;
    reg   [1:0] index;
    reg         upward;
    begin
      adjacent = ({1'b0, level_next} == {1'b0, level_prior} + 3'd1) | ({1'b0, level_prior} == {1'b0, level_next} + 3'd1);
      outer    = ((level_prior == 2'd0) & (level_next == 2'd3)) | ((level_prior == 2'd3) & (level_next == 2'd0));
      index    = adjacent ? ((level_next < level_prior) ? level_next : level_prior) : 2'd1;
      upward   = level_next > level_prior;
      qualify  = {(adjacent | outer) & crossed[index] & (rises[index] == upward), index, upward};
    end
  endfunction

  // Saturating sum of two thermometer counts, bit k meaning at least k+1
  function [RANKS-1:0] combine;
    input [RANKS-1:0] low;
    input [RANKS-1:0] high;
    integer k;
    integer i;
    begin
      for (k = 0; k < RANKS; k = k + 1) begin
        combine[k] = low[k] | high[k];
        for (i = 0; i < k; i = i + 1) begin
          combine[k] = combine[k] | (low[i] & high[k-1-i]);
        end
      end
    end
  endfunction

  function [3:0] popcount;
    input [14:0] bits;
    reg   [2:0]  quarter_0;
    reg   [2:0]  quarter_1;
    reg   [2:0]  quarter_2;
    reg   [1:0]  quarter_3;
    begin
      quarter_0 = ({2'd0, bits[0]}  + {2'd0, bits[1]})  + ({2'd0, bits[2]}  + {2'd0, bits[3]});
      quarter_1 = ({2'd0, bits[4]}  + {2'd0, bits[5]})  + ({2'd0, bits[6]}  + {2'd0, bits[7]});
      quarter_2 = ({2'd0, bits[8]}  + {2'd0, bits[9]})  + ({2'd0, bits[10]} + {2'd0, bits[11]});
      quarter_3 = ({1'd0, bits[12]} + {1'd0, bits[13]}) + {1'd0, bits[14]};
      popcount  = ({1'd0, quarter_0} + {1'd0, quarter_1}) + ({1'd0, quarter_2} + {2'd0, quarter_3});
    end
  endfunction

  // One-hot select of pair data: index, rising, pair, samples s[n-1] to s[n+2]
  function [46:0] pick;
    input [15:0]  chosen;
    input [189:0] window;
    input [15:0]  rising;
    input [31:0]  index;
    integer m;
    begin
      pick = 47'd0;
      for (m = 0; m < 16; m = m + 1) begin
        pick = pick | ({47{chosen[m]}} & {index[2*m +: 2], rising[m], m[3:0], window[10*m +: 40]});
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Local settings
  // --------------------------------------------------------------------------

  // The settings come from the register block in the far corner and fan out
  // to every compare, so a local copy is taken on the front clock. The copies
  // load only while acquisition is stopped and no word of the last run is
  // left in the port, flag and rank stages or the carry. The first word of a
  // run is taken at an edge at which running is still low, so they follow a
  // change up to that edge, and the words taken before RUN is cleared keep
  // their settings. A run set again within three cycles of the clearing
  // write would start on the old settings; the mailbox spaces writes further.
  wire       settings_load;
  wire [3:0] distance = (cfg_dist == 4'd0) ? 4'd1 : (cfg_dist > 4'd8) ? 4'd8 : cfg_dist;

  reg       pam4_mode;
  reg [9:0] threshold_0;
  reg [9:0] threshold_1;
  reg [9:0] threshold_2;
  reg [8:1] distance_select;
  reg [7:1] distance_over;

  genvar d;
  generate
    for (d = 1; d <= 8; d = d + 1) begin : g_distance_select
      always @(posedge clk_front) begin
        if (settings_load) begin
          distance_select[d] <= (distance == d);
        end
      end
    end
    for (d = 1; d < 8; d = d + 1) begin : g_distance_over
      always @(posedge clk_front) begin
        if (settings_load) begin
          distance_over[d] <= (distance > d);
        end
      end
    end
  endgenerate

  always @(posedge clk_front) begin
    if (settings_load) begin
      pam4_mode   <= cfg_pam4;
      threshold_0 <= cfg_thresh0;
      threshold_1 <= cfg_thresh1;
      threshold_2 <= cfg_thresh2;
    end
  end

  // distance_above[k] is set for D > k
  wire [15:0] distance_above = {8'd0, distance_over, 1'b1};

  // --------------------------------------------------------------------------
  // Run and slot control
  // --------------------------------------------------------------------------

  // Slot 0 is the first cycle with a valid word after RUN is set. Once
  // running, every cycle is a slot until RUN is cleared.
  wire port_run   = cfg_run & (running | smp_valid);
  wire port_first = cfg_run & ~running & smp_valid;
  wire port_word  = cfg_run & smp_valid;

  reg input_first;
  reg word_run;
  reg word_first;
  reg flag_run;
  reg flag_first;
  reg rank_run;
  reg rank_first;

  always @(posedge clk) begin
    if (reset) begin
      running     <= 1'b0;
      input_first <= 1'b0;
      word_run    <= 1'b0;
      word_first  <= 1'b0;
      flag_run    <= 1'b0;
      flag_first  <= 1'b0;
      rank_run    <= 1'b0;
      rank_first  <= 1'b0;
    end else begin
      running     <= port_run;
      input_first <= port_first;
      word_run    <= running;
      word_first  <= input_first;
      flag_run    <= word_run;
      flag_first  <= word_first;
      rank_run    <= flag_run;
      rank_first  <= flag_first;
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  reg         input_valid;
  reg [159:0] input_data;

  always @(posedge clk_front) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= port_word;
    end
  end

  always @(posedge clk_front) begin
    if (port_word) begin
      input_data <= smp_data;
    end
  end

  // Threshold compares of the word in the port register. The same compares
  // serve the word itself in the next stage and the look-ahead one cycle on.
  wire [47:0] input_above;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_compare
      assign input_above[3*i]   = $signed(input_data[10*i +: 10]) >= $signed(threshold_0);
      assign input_above[3*i+1] = $signed(input_data[10*i +: 10]) >= $signed(threshold_1);
      assign input_above[3*i+2] = $signed(input_data[10*i +: 10]) >= $signed(threshold_2);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Look-ahead word: compares and level codes before each pair
  // --------------------------------------------------------------------------

  reg         word_valid;
  reg [159:0] word_data;
  reg [47:0]  word_above;
  reg [31:0]  word_before;

  // Level codes of s[-8] to s[14], index k holding s[k-8]. Samples below 0
  // are the previous word's, still in word_above.
  wire [45:0] early_level;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_early_previous
      assign early_level[2*i +: 2] = level_code(word_above[3*(i+8) +: 3], pam4_mode);
    end
    for (i = 8; i < 23; i = i + 1) begin : g_early_current
      assign early_level[2*i +: 2] = level_code(input_above[3*(i-8) +: 3], pam4_mode);
    end
  endgenerate

  // A = L(s[n-D])
  wire [31:0] before_level;

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_before
      wire [1:0] option_1 = early_level[2*(n+7) +: 2];
      wire [1:0] option_2 = early_level[2*(n+6) +: 2];
      wire [1:0] option_3 = early_level[2*(n+5) +: 2];
      wire [1:0] option_4 = early_level[2*(n+4) +: 2];
      wire [1:0] option_5 = early_level[2*(n+3) +: 2];
      wire [1:0] option_6 = early_level[2*(n+2) +: 2];
      wire [1:0] option_7 = early_level[2*(n+1) +: 2];
      wire [1:0] option_8 = early_level[2*n +: 2];

      assign before_level[2*n +: 2] = ({2{distance_select[1]}} & option_1) |
                                      ({2{distance_select[2]}} & option_2) |
                                      ({2{distance_select[3]}} & option_3) |
                                      ({2{distance_select[4]}} & option_4) |
                                      ({2{distance_select[5]}} & option_5) |
                                      ({2{distance_select[6]}} & option_6) |
                                      ({2{distance_select[7]}} & option_7) |
                                      ({2{distance_select[8]}} & option_8);
    end
  endgenerate

  always @(posedge clk_front) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= input_valid;
    end
  end

  always @(posedge clk_front) begin
    if (input_valid) begin
      word_before <= before_level;
    end
  end

  // NRZ reads only the middle threshold, so the outer compares hold there
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_word_above
      always @(posedge clk_front) begin
        if (input_valid) begin
          word_above[3*i+1] <= input_above[3*i+1];
        end
      end

      always @(posedge clk_front) begin
        if (input_valid & pam4_mode) begin
          word_above[3*i]   <= input_above[3*i];
          word_above[3*i+2] <= input_above[3*i+2];
        end
      end
    end
  endgenerate

  // Crossings in pairs 0 to 14 of the word in the port register
  wire [14:0] input_crossed;

  generate
    for (n = 0; n < 15; n = n + 1) begin : g_input_crossed
      wire [2:0] crossed = input_above[3*n +: 3] ^ input_above[3*(n+1) +: 3];

      assign input_crossed[n] = pam4_mode ? |crossed : crossed[1];
    end
  endgenerate

  // A sample is copied only as a tap of a pair that crosses. Sample i is a
  // tap of pairs i-2 to i+1, and samples 0 and 1 also of pairs 14 and 15 of
  // the word before. Samples 14 and 15 always load, because pair 15 and the
  // next word's pair 0 are not known yet.
  wire [15:0] pair_crossed;
  wire        tail_crossed = pair_crossed[14] | pair_crossed[15];
  wire [13:0] word_need;

  generate
    for (i = 0; i < 14; i = i + 1) begin : g_word_need
      localparam LOW  = (i < 2) ? 0 : i - 2;
      localparam HIGH = i + 1;

      if (i < 2) begin : g_head
        assign word_need[i] = (|input_crossed[HIGH:LOW]) | tail_crossed;
      end else begin : g_body
        assign word_need[i] = |input_crossed[HIGH:LOW];
      end

      always @(posedge clk_front) begin
        if (input_valid & word_need[i]) begin
          word_data[10*i +: 10] <= input_data[10*i +: 10];
        end
      end
    end
  endgenerate

  always @(posedge clk_front) begin
    if (input_valid) begin
      word_data[159:140] <= input_data[159:140];
    end
  end

  // --------------------------------------------------------------------------
  // Crossings, qualification and gap rule
  // --------------------------------------------------------------------------

  // The word before is valid when the flag stage holds a valid word, and the
  // word after sits in the port register.
  wire previous_valid;
  wire next_valid = input_valid;

  // Level codes of s[2] to s[24], index k holding s[k+2]. Samples above 15
  // come from the look-ahead word, compared in this cycle.
  wire [45:0] late_level;

  generate
    for (i = 0; i < 14; i = i + 1) begin : g_late_current
      assign late_level[2*i +: 2] = level_code(word_above[3*(i+2) +: 3], pam4_mode);
    end
    for (i = 14; i < 23; i = i + 1) begin : g_late_next
      assign late_level[2*i +: 2] = level_code(input_above[3*(i-14) +: 3], pam4_mode);
    end
  endgenerate

  // Compares of s[0] to s[16]
  wire [50:0] pair_above = {input_above[2:0], word_above};

  wire [47:0] candidate;
  wire [15:0] candidate_rising;
  wire [14:0] gap;
  wire [31:0] word_levels;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_pair
      wire [1:0] option_1 = late_level[2*n +: 2];
      wire [1:0] option_2 = late_level[2*(n+1) +: 2];
      wire [1:0] option_3 = late_level[2*(n+2) +: 2];
      wire [1:0] option_4 = late_level[2*(n+3) +: 2];
      wire [1:0] option_5 = late_level[2*(n+4) +: 2];
      wire [1:0] option_6 = late_level[2*(n+5) +: 2];
      wire [1:0] option_7 = late_level[2*(n+6) +: 2];
      wire [1:0] option_8 = late_level[2*(n+7) +: 2];

      // B = L(s[n+1+D])
      wire [1:0] level_next = ({2{distance_select[1]}} & option_1) |
                              ({2{distance_select[2]}} & option_2) |
                              ({2{distance_select[3]}} & option_3) |
                              ({2{distance_select[4]}} & option_4) |
                              ({2{distance_select[5]}} & option_5) |
                              ({2{distance_select[6]}} & option_6) |
                              ({2{distance_select[7]}} & option_7) |
                              ({2{distance_select[8]}} & option_8);

      wire [1:0] level_prior = word_before[2*n +: 2];
      wire [2:0] crossed     = pair_above[3*n +: 3] ^ pair_above[3*(n+1) +: 3];
      wire [2:0] rises       = pair_above[3*(n+1) +: 3];

      // B arrives last, so the outcome for each value of B is formed first
      wire [3:0] outcome_0 = qualify(level_prior, 2'd0, crossed, rises);
      wire [3:0] outcome_1 = qualify(level_prior, 2'd1, crossed, rises);
      wire [3:0] outcome_2 = qualify(level_prior, 2'd2, crossed, rises);
      wire [3:0] outcome_3 = qualify(level_prior, 2'd3, crossed, rises);

      wire [3:0] outcome = (level_next == 2'd0) ? outcome_0 :
                           (level_next == 2'd1) ? outcome_1 :
                           (level_next == 2'd2) ? outcome_2 :
                                                  outcome_3;

      wire pair_valid   = word_valid & ((n < 15) | next_valid);
      wire any_crossed  = pam4_mode ? |crossed : crossed[1];
      wire reach_before = distance_above[n];
      wire reach_after;

      if (n >= 14) begin : g_reach_next
        assign reach_after = 1'b1;
      end else begin : g_reach_inside
        assign reach_after = distance_above[14-n];
      end

      wire span_valid = (~reach_before | previous_valid) & (~reach_after | next_valid);
      wire qualified  = outcome[3] & pair_valid & span_valid;

      assign candidate[3*n]        = qualified & (outcome[2:1] == 2'd0);
      assign candidate[3*n+1]      = qualified & (outcome[2:1] == 2'd1);
      assign candidate[3*n+2]      = qualified & (outcome[2:1] == 2'd2);
      assign candidate_rising[n]   = outcome[0];
      assign word_levels[2*n +: 2] = level_code(word_above[3*n +: 3], pam4_mode);
      assign pair_crossed[n]       = pair_valid & any_crossed;

      // Pair 15 always has the word after, so it never loses its span
      if (n < 15) begin : g_gap
        assign gap[n] = pair_valid & ~span_valid & any_crossed;
      end
    end
  endgenerate

  reg         flag_valid;
  reg [159:0] flag_data;
  reg [47:0]  flag_candidate;
  reg [23:0]  flag_previous;
  reg [15:0]  flag_rising;
  reg [14:0]  flag_gap;
  reg [31:0]  flag_levels;

  assign previous_valid = flag_valid;

  always @(posedge clk_front) begin
    if (reset) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= word_valid;
    end
  end

  // Mostly zero, so each loads only while it or its next value is nonzero
  always @(posedge clk_front) begin
    if (reset) begin
      flag_candidate <= 48'd0;
    end else if ((|candidate) | (|flag_candidate)) begin
      flag_candidate <= candidate;
    end
  end

  // Pairs 8 to 15 hold off the next word's first pairs
  always @(posedge clk_front) begin
    if (reset) begin
      flag_previous <= 24'd0;
    end else if ((|flag_candidate[47:24]) | (|flag_previous)) begin
      flag_previous <= flag_candidate[47:24];
    end
  end

  always @(posedge clk_front) begin
    if (reset) begin
      flag_gap <= 15'd0;
    end else if ((|gap) | (|flag_gap)) begin
      flag_gap <= gap;
    end
  end

  always @(posedge clk_front) begin
    if (word_valid) begin
      flag_rising <= candidate_rising;
    end
  end

  // The level words only reach the history. In NRZ the low bit of each code
  // equals the high bit and no reader takes it, so the low bits hold there
  // in every level stage, which keeps half of the history's write bus still.
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_flag_levels
      always @(posedge clk_front) begin
        if (word_valid) begin
          flag_levels[2*n+1] <= word_levels[2*n+1];
        end
      end

      always @(posedge clk_front) begin
        if (word_valid & pam4_mode) begin
          flag_levels[2*n] <= word_levels[2*n];
        end
      end
    end
  endgenerate

  // Sample 15 is also a tap of pair 0 of the next word, which crosses in the
  // port register
  wire        next_crossed = input_valid & input_crossed[0];
  wire [15:0] sample_need;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_sample_need
      localparam LOW  = (i < 2) ? 0 : i - 2;
      localparam HIGH = (i < 15) ? i + 1 : 15;

      if (i < 15) begin : g_inner
        assign sample_need[i] = |pair_crossed[HIGH:LOW];
      end else begin : g_last
        assign sample_need[i] = word_valid & ((|pair_crossed[HIGH:LOW]) | next_crossed);
      end

      always @(posedge clk_front) begin
        if (sample_need[i]) begin
          flag_data[10*i +: 10] <= word_data[10*i +: 10];
        end
      end
    end
  endgenerate

  // Window fields needed by the word in the flag stage: s[16] and s[17],
  // s[0] to s[15], s[-1]
  reg [17:0] flag_need;

  // Held while the crossings repeat from word to word
  wire [17:0] need_next = {tail_crossed, sample_need, pair_crossed[0]};

  always @(posedge clk_front) begin
    if (reset) begin
      flag_need <= 18'd0;
    end else if (need_next != flag_need) begin
      flag_need <= need_next;
    end
  end

  // --------------------------------------------------------------------------
  // Hold-off and rank
  // --------------------------------------------------------------------------

  // Candidates of pairs -8 to 15, index m holding pair m-8
  wire [71:0] candidate_history = {flag_candidate, flag_previous};

  wire [15:0]         timed;
  wire [RANKS*15-1:0] rank_step_0;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_hold
      wire [2:0] own = candidate_history[3*(n+8) +: 3];

      // A candidate of the same threshold in pairs n-D to n-1 holds it off,
      // whether it was timed or not
      wire [2:0] held = candidate_history[3*(n+7) +: 3] |
                        ({3{distance_above[1]}} & candidate_history[3*(n+6) +: 3]) |
                        ({3{distance_above[2]}} & candidate_history[3*(n+5) +: 3]) |
                        ({3{distance_above[3]}} & candidate_history[3*(n+4) +: 3]) |
                        ({3{distance_above[4]}} & candidate_history[3*(n+3) +: 3]) |
                        ({3{distance_above[5]}} & candidate_history[3*(n+2) +: 3]) |
                        ({3{distance_above[6]}} & candidate_history[3*(n+1) +: 3]) |
                        ({3{distance_above[7]}} & candidate_history[3*n +: 3]);

      assign timed[n] = |(own & ~held);
    end
  endgenerate

  // Prefix counts of timed crossings over pairs 0 to n, saturating at LANES+1
  wire [RANKS*15-1:0] rank_step_1;
  wire [RANKS*15-1:0] rank_step_2;
  wire [RANKS*15-1:0] rank_step_3;
  wire [RANKS*15-1:0] rank_step_4;

  generate
    for (n = 0; n < 15; n = n + 1) begin : g_prefix
      assign rank_step_0[RANKS*n +: RANKS] = {{(RANKS-1){1'b0}}, timed[n]};

      if (n >= 1) begin : g_level_1
        assign rank_step_1[RANKS*n +: RANKS] = combine(rank_step_0[RANKS*(n-1) +: RANKS], rank_step_0[RANKS*n +: RANKS]);
      end else begin : g_pass_1
        assign rank_step_1[RANKS*n +: RANKS] = rank_step_0[RANKS*n +: RANKS];
      end

      if (n >= 2) begin : g_level_2
        assign rank_step_2[RANKS*n +: RANKS] = combine(rank_step_1[RANKS*(n-2) +: RANKS], rank_step_1[RANKS*n +: RANKS]);
      end else begin : g_pass_2
        assign rank_step_2[RANKS*n +: RANKS] = rank_step_1[RANKS*n +: RANKS];
      end

      if (n >= 4) begin : g_level_3
        assign rank_step_3[RANKS*n +: RANKS] = combine(rank_step_2[RANKS*(n-4) +: RANKS], rank_step_2[RANKS*n +: RANKS]);
      end else begin : g_pass_3
        assign rank_step_3[RANKS*n +: RANKS] = rank_step_2[RANKS*n +: RANKS];
      end

      if (n >= 8) begin : g_level_4
        assign rank_step_4[RANKS*n +: RANKS] = combine(rank_step_3[RANKS*(n-8) +: RANKS], rank_step_3[RANKS*n +: RANKS]);
      end else begin : g_pass_4
        assign rank_step_4[RANKS*n +: RANKS] = rank_step_3[RANKS*n +: RANKS];
      end
    end
  endgenerate

  // rank_select[RANKS*n + m] is set for a timed crossing in pair n with m
  // timed crossings before it in the word. Pair n has at most n before it,
  // so only the first n+1 of its bits are stored.
  wire [RANKS*16-1:0] rank_select;

  // Pairs 0 to 2 hold six select bits between them and share one enable,
  // because synthesis gates no group below four bits
  wire [15:0] select_active;
  wire        early_select_load = |select_active[2:0];

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_rank
      localparam WIDTH = (n < RANKS) ? n + 1 : RANKS;

      wire [RANKS:0]   before_count;
      wire [RANKS-1:0] rank;
      reg  [WIDTH-1:0] select;
      wire             select_load;

      if (n == 0) begin : g_first_pair
        assign before_count = {{RANKS{1'b0}}, 1'b1};
      end else begin : g_later_pair
        assign before_count = {rank_step_4[RANKS*(n-1) +: RANKS], 1'b1};
      end

      assign rank = {RANKS{timed[n]}} & before_count[RANKS-1:0] & ~before_count[RANKS:1];

      assign select_active[n] = (|rank[WIDTH-1:0]) | (|select);

      if (n < 3) begin : g_early_load
        assign select_load = early_select_load;
      end else begin : g_own_load
        assign select_load = select_active[n];
      end

      always @(posedge clk_front) begin
        if (reset) begin
          select <= {WIDTH{1'b0}};
        end else if (select_load) begin
          select <= rank[WIDTH-1:0];
        end
      end

      if (WIDTH < RANKS) begin : g_short
        wire unused_rank = |rank[RANKS-1:WIDTH];

        assign rank_select[RANKS*n +: RANKS] = {{(RANKS-WIDTH){1'b0}}, select};
      end else begin : g_full
        assign rank_select[RANKS*n +: RANKS] = select;
      end
    end
  endgenerate

  reg                 rank_valid;
  reg [189:0]         rank_window;
  reg [4:0]           rank_total;
  reg [3:0]           rank_gap;
  reg [15:0]          rank_rising;
  reg [31:0]          rank_index;
  reg [31:0]          rank_levels;

  // Threshold index of each pair's candidate
  wire [31:0] candidate_index;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_index
      assign candidate_index[2*n +: 2] = {flag_candidate[3*n+2], flag_candidate[3*n+1]};
    end
  endgenerate

  always @(posedge clk_front) begin
    if (reset) begin
      rank_valid  <= 1'b0;
      rank_total  <= 5'd0;
    end else begin
      rank_valid  <= flag_valid;
      rank_total  <= {1'b0, popcount(timed[14:0])} + {4'd0, timed[15]};
    end
  end

  // The gap count is nonzero exactly when a gap flag is set
  always @(posedge clk_front) begin
    if (reset) begin
      rank_gap <= 4'd0;
    end else if ((|flag_gap) | (|rank_gap)) begin
      rank_gap <= popcount(flag_gap);
    end
  end

  always @(posedge clk_front) begin
    if (flag_valid) begin
      rank_rising <= flag_rising;
    end
  end

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_rank_levels
      always @(posedge clk_front) begin
        if (flag_valid) begin
          rank_levels[2*n+1] <= flag_levels[2*n+1];
        end
      end

      always @(posedge clk_front) begin
        if (flag_valid & pam4_mode) begin
          rank_levels[2*n] <= flag_levels[2*n];
        end
      end
    end
  endgenerate

  always @(posedge clk_front) begin
    if (flag_valid & ((|candidate_index) | (|rank_index))) begin
      rank_index <= candidate_index;
    end
  end

  // The sample window holds s[-1] to s[17]. Sample 15 of the word before is
  // still in the window, and samples 0 and 1 of the word after are in the
  // look-ahead stage. A field that does not load holds a sample that no pick
  // reads.
  always @(posedge clk_front) begin
    if (flag_valid & flag_need[0]) begin
      rank_window[9:0] <= rank_window[169:160];
    end
  end

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_window
      always @(posedge clk_front) begin
        if (flag_valid & flag_need[i+1]) begin
          rank_window[10*i+10 +: 10] <= flag_data[10*i +: 10];
        end
      end
    end
  endgenerate

  always @(posedge clk_front) begin
    if (flag_valid & flag_need[17]) begin
      rank_window[189:170] <= word_data[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  reg        window_open;
  reg [15:0] window_count;
  reg [12:0] window_gap;

  wire        window_enabled = |cfg_window_words;
  wire        window_active  = rank_first ? window_enabled : (window_open & window_enabled);
  wire        window_slot    = rank_run & window_active;
  wire [15:0] window_words   = (rank_first ? 16'd0 : window_count) + {15'd0, rank_valid};
  wire        window_last    = window_slot & rank_valid & (window_words == cfg_window_words);
  wire [12:0] gap_slots      = rank_first ? 13'd0 : window_gap;

  // After the last slot e, slots e+1 to e+8192 are the gap
  always @(posedge clk) begin
    if (reset) begin
      window_open  <= 1'b0;
      window_count <= 16'd0;
    end else if (~rank_run) begin
      window_open  <= 1'b0;
    end else if (window_slot) begin
      window_open  <= ~window_last;
      window_count <= window_words;
    end else begin
      window_open  <= &gap_slots;
      window_count <= 16'd0;
    end
  end

  // Inside a window the gap count stays zero without a load
  always @(posedge clk) begin
    if (reset) begin
      window_gap <= 13'd0;
    end else if (rank_run & ~window_slot) begin
      window_gap <= gap_slots + 13'd1;
    end else if (rank_run & (|window_gap)) begin
      window_gap <= 13'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane select and carry
  // --------------------------------------------------------------------------

  reg        carry_valid;
  reg        carry_accum;
  reg        carry_rising;
  reg [3:0]  carry_pair;
  reg [1:0]  carry_index;
  reg [39:0] carry_samples;

  assign settings_load = ~(running | word_run | flag_run | rank_run | carry_valid);

  // take[LANES*n + k]: pair n goes to lane k. Lane 0 belongs to the carried
  // crossing when there is one.
  wire [LANES*16-1:0] take;
  wire [15:0]         carry_take;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_take
      assign take[LANES*n] = ~carry_valid & rank_select[RANKS*n];
      for (d = 1; d < LANES; d = d + 1) begin : g_lane
        assign take[LANES*n+d] = carry_valid ? rank_select[RANKS*n+d-1] : rank_select[RANKS*n+d];
      end
      assign carry_take[n] = carry_valid ? rank_select[RANKS*n+LANES-1] : rank_select[RANKS*n+LANES];
    end
  endgenerate

  wire [46:0] carry_pick = pick(carry_take, rank_window, rank_rising, rank_index);
  wire        carry_next = |carry_take;

  always @(posedge clk_front) begin
    if (reset) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= carry_next;
    end
  end

  always @(posedge clk_front) begin
    if (carry_next) begin
      carry_accum   <= window_slot;
      carry_index   <= carry_pick[46:45];
      carry_rising  <= carry_pick[44];
      carry_pair    <= carry_pick[43:40];
      carry_samples <= carry_pick[39:0];
    end
  end

  // Lane outputs
  reg lane_carried;

  assign lane_prev = {{(LANES-1){1'b0}}, lane_carried};

  generate
    for (d = 0; d < LANES; d = d + 1) begin : g_output
      wire [15:0] chosen;

      for (n = 0; n < 16; n = n + 1) begin : g_chosen
        assign chosen[n] = take[LANES*n+d];
      end

      wire [46:0] word_pick = pick(chosen, rank_window, rank_rising, rank_index);
      wire        from_carry;

      if (d == 0) begin : g_carry
        assign from_carry = carry_valid;
      end else begin : g_word
        assign from_carry = 1'b0;
      end

      wire [46:0] lane_pick   = from_carry ? {carry_index, carry_rising, carry_pair, carry_samples} : word_pick;
      wire        lane_next   = from_carry | (|chosen);
      wire        lane_window = from_carry ? carry_accum : window_slot;
      wire [9:0]  threshold   = (lane_pick[46:45] == 2'd0) ? threshold_0 :
                                (lane_pick[46:45] == 2'd1) ? threshold_1 :
                                                             threshold_2;

      always @(posedge clk_front) begin
        if (reset) begin
          lane_valid[d] <= 1'b0;
        end else begin
          lane_valid[d] <= lane_next;
        end
      end

      always @(posedge clk_front) begin
        if (lane_next) begin
          lane_accum[d]            <= lane_window;
          lane_rising[d]           <= lane_pick[44];
          lane_pair[4*d +: 4]      <= lane_pick[43:40];
          lane_samples[40*d +: 40] <= lane_pick[39:0];
          lane_level[10*d +: 10]   <= threshold;
        end
      end

      // The interpolator takes the carried flag only with lane_valid[0]
      if (d == 0) begin : g_carried
        always @(posedge clk_front) begin
          if (reset) begin
            lane_carried <= 1'b0;
          end else if (lane_next) begin
            lane_carried <= carry_valid;
          end
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Slot outputs
  // --------------------------------------------------------------------------

  // Crossings past the lanes and the carry are dropped, at most 17 less the
  // LANES+1 taken
  wire [4:0] offered = rank_total + {4'd0, carry_valid};
  wire [3:0] surplus = offered[3:0] - RANKS[3:0];
  wire [3:0] dropped = (offered > RANKS[4:0]) ? surplus : 4'd0;

  reg [3:0] slot_gap;
  reg [3:0] slot_drop;

  assign gap_count  = {1'b0, slot_gap};
  assign drop_count = {1'b0, slot_drop};

  always @(posedge clk_front) begin
    if (reset) begin
      slot_word_valid <= 1'b0;
      slot_gap        <= 4'd0;
    end else begin
      slot_word_valid <= rank_valid;
      slot_gap        <= rank_gap;
    end
  end

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_slot_levels
      always @(posedge clk_front) begin
        if (reset) begin
          slot_levels[2*n+1] <= 1'b0;
        end else begin
          slot_levels[2*n+1] <= rank_valid & rank_levels[2*n+1];
        end
      end

      always @(posedge clk_front) begin
        if (reset) begin
          slot_levels[2*n] <= 1'b0;
        end else if (pam4_mode) begin
          slot_levels[2*n] <= rank_valid & rank_levels[2*n];
        end
      end
    end
  endgenerate

  always @(posedge clk_front) begin
    if (reset) begin
      slot_drop <= 4'd0;
    end else if ((|dropped) | (|slot_drop)) begin
      slot_drop <= dropped;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_run   <= 1'b0;
      slot_first <= 1'b0;
      slot_last  <= 1'b0;
    end else begin
      slot_run   <= rank_run;
      slot_first <= rank_first;
      slot_last  <= window_last;
    end
  end

  assign window_end = slot_last;

  assign front_busy = input_valid | word_valid | flag_valid | rank_valid | slot_word_valid | carry_valid | (|lane_valid);

endmodule

// ============================================================================
// jde_fit.v : window fit sequencer, clear pass and bank access
// ============================================================================

module jde_fit #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  cfg_pam4,
  input  wire [2:0]            cfg_hist_shift,
  input  wire [8:0]            cfg_tail_min,
  input  wire                  stopped,
  input  wire                  window_end,

  output wire                  fit_busy,
  output wire                  clear_busy,
  output wire                  bank_ext_active,

  output wire [6:0]            pattern_ext_addr,
  output wire [63:0]           pattern_ext_wdata,
  output wire [63:0]           pattern_ext_wmask,
  output wire [LANES-1:0]      pattern_ext_read,
  output wire [LANES-1:0]      pattern_ext_write,
  input  wire [LANES*64-1:0]   pattern_ext_rdata,

  output wire [6:0]            hist_ext_addr,
  output wire [63:0]           hist_ext_wdata,
  output wire [63:0]           hist_ext_wmask,
  output wire [LANES-1:0]      hist_ext_read,
  output wire [LANES-1:0]      hist_ext_write,
  input  wire [LANES*64-1:0]   hist_ext_rdata,

  input  wire                  bank_req,
  input  wire                  bank_write,
  input  wire [2:0]            bank_select,
  input  wire [6:0]            bank_word,
  input  wire                  bank_half,
  input  wire [31:0]           bank_wdata,
  output reg                   bank_done,
  output reg                   bank_denied,
  output wire [31:0]           bank_rdata,

  output reg                   result_valid,
  output reg  [1:0]            result_tail_valid,
  output reg  [127:0]          result_ddj,
  output reg  [15:0]           result_mu_left,
  output reg  [15:0]           result_sigma_left,
  output reg  [15:0]           result_mu_right,
  output reg  [15:0]           result_sigma_right,
  output reg  [15:0]           result_dj,
  output reg  [15:0]           result_rj,
  output reg  [24:0]           result_edges,
  output reg  [24:0]           result_disagree
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  // Division kinds
  localparam [1:0] KIND_MEAN  = 2'd0;
  localparam [1:0] KIND_SIGMA = 2'd1;
  localparam [1:0] KIND_MU    = 2'd2;

  // Accumulator targets
  localparam [2:0] STORE_NONE  = 3'd0;
  localparam [2:0] STORE_DDJ   = 3'd1;
  localparam [2:0] STORE_CROSS = 3'd2;
  localparam [2:0] STORE_DEN   = 3'd3;
  localparam [2:0] STORE_SIGMA = 3'd4;
  localparam [2:0] STORE_MU    = 3'd5;

  // Product shifts
  localparam [1:0] SHIFT_0  = 2'd0;
  localparam [1:0] SHIFT_15 = 2'd1;
  localparam [1:0] SHIFT_30 = 2'd2;

  // Operands of the tail solution, low limb 15 bits unsigned, high limb signed
  localparam [2:0] A_SQ_LOW  = 3'd0;
  localparam [2:0] A_SQ_HIGH = 3'd1;
  localparam [2:0] A_W_LOW   = 3'd2;
  localparam [2:0] A_W_HIGH  = 3'd3;
  localparam [2:0] A_POINTS  = 3'd4;
  localparam [2:0] A_SX_LOW  = 3'd5;
  localparam [2:0] A_SX_HIGH = 3'd6;

  localparam [3:0] B_SCALE     = 4'd0;
  localparam [3:0] B_MINUS_TWO = 4'd1;
  localparam [3:0] B_SQQ_LOW   = 4'd2;
  localparam [3:0] B_SQQ_HIGH  = 4'd3;
  localparam [3:0] B_SQ_LOW    = 4'd4;
  localparam [3:0] B_SQ_HIGH   = 4'd5;
  localparam [3:0] B_SXQ_LOW   = 4'd6;
  localparam [3:0] B_SXQ_HIGH  = 4'd7;
  localparam [3:0] B_SX_LOW    = 4'd8;
  localparam [3:0] B_SX_HIGH   = 4'd9;

  // Ring access states
  localparam [2:0] ACCESS_IDLE    = 3'd0;
  localparam [2:0] ACCESS_READ    = 3'd1;
  localparam [2:0] ACCESS_WAIT    = 3'd2;
  localparam [2:0] ACCESS_DATA    = 3'd3;
  localparam [2:0] ACCESS_WRITE   = 3'd4;
  localparam [2:0] ACCESS_RELEASE = 3'd5;

  // Lane masks
  localparam [2:0]       LANE_COUNT    = LANES[2:0];
  localparam [LANES-1:0] ALL_LANES     = {LANES{1'b1}};
  localparam [LANES-1:0] LANE_0        = {{(LANES-1){1'b0}}, 1'b1};
  localparam [LANES-1:0] LANE_1        = {{(LANES-2){1'b0}}, 2'b10};
  localparam [LANES-1:0] LANE_2        = {{(LANES-3){1'b0}}, 3'b100};
  localparam [LANES-1:0] SCRATCH_LANES = {{(LANES-3){1'b0}}, 3'b111};

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Sequence
  reg         clear_active;
  reg  [6:0]  clear_word;
  reg         wait_active;
  reg  [4:0]  wait_count;
  reg         phase_pattern;
  reg         phase_hist;
  reg         phase_tail;
  reg         phase_ddj;
  reg         fit_pam4;
  reg  [2:0]  fit_hist_shift;
  reg  [8:0]  fit_tail_min;

  // Bank port registers
  reg  [LANES-1:0] pattern_read_q;
  reg  [LANES-1:0] pattern_write_q;
  reg  [6:0]       pattern_address_q;
  reg  [LANES-1:0] hist_read_q;
  reg  [LANES-1:0] hist_write_q;
  reg  [6:0]       hist_address_q;
  reg  [31:0]      write_word;
  reg              write_upper;
  reg  [3:0]       write_fields;

  reg  [LANES-1:0] pattern_read_next;
  reg  [LANES-1:0] pattern_write_next;
  reg  [6:0]       pattern_address_next;
  reg  [LANES-1:0] hist_read_next;
  reg  [LANES-1:0] hist_write_next;
  reg  [6:0]       hist_address_next;
  reg  [31:0]      write_word_next;
  reg              write_upper_next;
  reg  [3:0]       write_fields_next;

  // Ring access
  reg  [2:0]  access_state;

  // Pattern merge
  reg  [7:0]  merge_issue;
  reg  [4:0]  merge_tick;
  reg         merge_live;
  reg  [47:0] merge_word;
  reg         merge_disagree;
  reg  [33:0] merge_sum;
  reg  [17:0] merge_count;
  reg  [6:0]  writeback_address;
  reg  [24:0] edges_work;
  reg  [24:0] disagree_work;

  // Divider
  reg         divide_active;
  reg  [5:0]  divide_count;
  reg  [37:0] divide_remainder;
  reg  [15:0] divide_quotient;
  reg         divide_overflow;
  reg         divide_negative;
  reg         divide_zero;
  reg  [1:0]  divide_kind;
  reg         divide_side;

  reg         quotient_valid;
  reg  [15:0] quotient_value;
  reg         quotient_overflow;
  reg         quotient_negative;
  reg         quotient_zero;
  reg  [1:0]  quotient_kind;
  reg         quotient_side;
  wire [15:0] quotient_final;

  // Histogram merge and tail loop
  reg  [9:0]  hist_count;
  reg  [LANES*16-1:0] bin_taken;
  reg         merged_valid;
  reg  [17:0] merged_count;
  reg         left_pending;
  reg  [25:0] cumulative;
  reg  [7:0]  item_bin;

  reg         item_valid;
  reg  [26:0] item_value;
  reg         item_side;
  reg         item_hit;
  reg         item_first;
  reg         item_last;

  reg         log_valid;
  reg  [8:0]  log_value;
  reg         log_positive;
  reg         log_side;
  reg         log_hit;
  reg         log_last;
  reg  [8:0]  log_edges;

  reg         table_valid;
  reg  [8:0]  table_address;
  reg         table_take;
  reg         table_side;
  reg         table_last;
  reg  [7:0]  table_bin;

  // Tail sums, left and right
  reg  [7:0]  points_left;
  reg  [7:0]  points_right;
  reg  [18:0] sum_q_left;
  reg  [18:0] sum_q_right;
  reg  [16:0] sum_x_left;
  reg  [16:0] sum_x_right;
  reg  [29:0] sum_qq_left;
  reg  [29:0] sum_qq_right;
  reg  [26:0] weighted_left;
  reg  [26:0] weighted_right;

  // Multiplier and accumulator
  reg  [15:0] multiply_a;
  reg  [15:0] multiply_b;
  reg         stage0_acc;
  reg         stage0_clear;
  reg         stage0_negate;
  reg  [1:0]  stage0_shift;
  reg  [2:0]  stage0_store;
  reg  [2:0]  stage0_target;
  reg         stage0_side;
  reg         stage0_loop;
  reg         stage0_take;
  reg         stage0_last;
  reg  [9:0]  stage0_x;

  reg  [23:0] multiply_low;
  reg  [23:0] multiply_high;
  reg         stage1_acc;
  reg         stage1_clear;
  reg         stage1_negate;
  reg  [1:0]  stage1_shift;
  reg  [2:0]  stage1_store;
  reg  [2:0]  stage1_target;
  reg         stage1_side;
  reg         stage1_loop;
  reg         stage1_take;
  reg         stage1_last;

  reg  [31:0] product;
  reg         stage2_acc;
  reg         stage2_clear;
  reg         stage2_negate;
  reg  [1:0]  stage2_shift;
  reg  [2:0]  stage2_store;
  reg  [2:0]  stage2_target;
  reg         stage2_side;
  reg         stage2_loop;
  reg         stage2_take;
  reg         stage2_last;

  reg  [47:0] accumulator;
  reg  [2:0]  store_kind;
  reg  [2:0]  store_target;
  reg         store_side;

  // Tail solution
  reg  [5:0]  finish_step;
  reg         divide_waiting;
  reg         tail_request;
  reg  [1:0]  request_kind;
  reg         request_side;
  reg  [27:0] cross_sum;
  reg  [37:0] denominator;
  reg  [1:0]  tail_ok;
  reg  [16:0] spread_work;
  reg  [16:0] total_work;

  // DDJ separation and read-back
  reg  [9:0]  ddj_issue;
  reg  [2:0]  ddj_pipe;
  reg  [8:0]  ddj_use;
  reg  [2:0]  readback_step;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  wire fit_running = wait_active | phase_pattern | phase_hist | phase_tail | phase_ddj;
  wire access_busy = access_state != ACCESS_IDLE;
  wire access_ext  = (access_state == ACCESS_READ) | (access_state == ACCESS_WAIT) |
                     (access_state == ACCESS_WRITE);

  assign fit_busy        = clear_active | fit_running | access_busy;
  assign clear_busy      = reset | clear_active;
  assign bank_ext_active = clear_active | phase_pattern | phase_hist | phase_tail | phase_ddj | access_ext;

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  wire [63:0] write_data = {write_word & {32{write_upper}}, write_word};
  wire [63:0] write_mask = {{16{write_fields[3]}}, {16{write_fields[2]}},
                            {16{write_fields[1]}}, {16{write_fields[0]}}};

  assign pattern_ext_addr  = pattern_address_q;
  assign pattern_ext_read  = pattern_read_q;
  assign pattern_ext_write = pattern_write_q;
  assign pattern_ext_wdata = write_data;
  assign pattern_ext_wmask = write_mask;

  assign hist_ext_addr  = hist_address_q;
  assign hist_ext_read  = hist_read_q;
  assign hist_ext_write = hist_write_q;
  assign hist_ext_wdata = write_data;
  assign hist_ext_wmask = write_mask;

  // Bins being merged, taken from the read registers a cycle before the sum
  wire [1:0]  bin_field = hist_count[2:1] - 2'd1;
  wire [15:0] lane_bin [0:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_bin
      if (lane < LANES) begin : g_present
        assign lane_bin[lane] = bin_taken[lane*16 +: 16];
      end else begin : g_absent
        assign lane_bin[lane] = 16'd0;
      end
    end
  endgenerate

  // One bank word at a time for the ring and the coefficients, selected by
  // bank kind (bit 2) and lane
  wire [2:0] word_select = phase_ddj ? {2'b10, ddj_use[8]} : bank_select;

  reg [63:0] selected_word;

  integer select_lane;
  always @(*) begin
    selected_word = 64'd0;
    for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1) begin
      if (word_select[1:0] == select_lane[1:0]) begin
        selected_word = word_select[2] ? hist_ext_rdata[select_lane*64 +: 64] :
                                         pattern_ext_rdata[select_lane*64 +: 64];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fit sequence
  // --------------------------------------------------------------------------

  wire fit_start = window_end & ~fit_running & ~clear_active;
  wire wait_done = wait_active & (wait_count == 5'd29);
  wire pattern_done;
  wire hist_done;
  wire finish_done;
  wire ddj_done;
  wire copy_now     = readback_step == 3'd4;
  wire readback_end = readback_step == 3'd5;

  always @(posedge clk) begin
    if (reset) begin
      clear_active  <= 1'b1;
      clear_word    <= 7'd0;
      wait_active   <= 1'b0;
      wait_count    <= 5'd0;
      phase_pattern <= 1'b0;
      phase_hist    <= 1'b0;
      phase_tail    <= 1'b0;
      phase_ddj     <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_word <= clear_word + 7'd1;
      end
      if (clear_active && clear_word == 7'd127) begin
        clear_active <= 1'b0;
      end

      if (fit_start) begin
        wait_active <= 1'b1;
        wait_count  <= 5'd0;
      end else if (wait_active) begin
        wait_count <= wait_count + 5'd1;
      end
      if (wait_done) begin
        wait_active   <= 1'b0;
        phase_pattern <= 1'b1;
      end

      if (pattern_done) begin
        phase_pattern <= 1'b0;
        phase_hist    <= 1'b1;
      end

      if (hist_done) begin
        phase_hist <= 1'b0;
        phase_tail <= 1'b1;
      end

      if (finish_done) begin
        phase_tail <= 1'b0;
        phase_ddj  <= 1'b1;
      end

      if (readback_end) begin
        phase_ddj <= 1'b0;
      end
    end
  end

  // Settings of the window
  always @(posedge clk) begin
    if (fit_start) begin
      fit_pam4       <= cfg_pam4;
      fit_hist_shift <= cfg_hist_shift;
      fit_tail_min   <= cfg_tail_min;
    end
  end

  // --------------------------------------------------------------------------
  // Bank port schedule
  // --------------------------------------------------------------------------

  // Histogram word 0 of lanes 0 to 2 is cleared by the merge and then holds
  // the DDJ terms (lanes 0 and 1) and the tail results (lane 2) until the
  // end of the fit, which reads them back and clears the word again. A DDJ
  // term is written two cycles after a coefficient read, never with one.
  wire       merge_read_now;
  wire [7:0] merge_address;
  wire       merge_write_now;
  wire       hist_read_now;
  wire [5:0] hist_word;
  wire       hist_clear_now;
  wire       tail_write_now;
  wire       ddj_read_now;
  wire       ddj_write_now;
  wire       access_start;
  wire       access_denied;

  wire [5:0]  ddj_position = ddj_issue[5:0];
  wire [2:0]  ddj_row      = ddj_issue[8:6];
  wire [6:0]  ddj_address  = fit_pam4 ? {1'b0, ddj_position} :
                                        {ddj_position[5:1], ddj_position[0], ~ddj_position[0]};
  wire [15:0] tail_value;
  wire [15:0] ddj_rounded;

  always @(*) begin
    pattern_read_next    = {LANES{1'b0}};
    pattern_write_next   = {LANES{1'b0}};
    pattern_address_next = pattern_address_q;
    hist_read_next       = {LANES{1'b0}};
    hist_write_next      = {LANES{1'b0}};
    hist_address_next    = hist_address_q;
    write_word_next      = write_word;
    write_upper_next     = write_upper;
    write_fields_next    = write_fields;

    // Clear pass, word 0 is set up during reset
    if (clear_active && clear_word != 7'd127) begin
      pattern_write_next   = ALL_LANES;
      pattern_address_next = clear_word + 7'd1;
      hist_write_next      = clear_word[6] | (&clear_word[5:0]) ? {LANES{1'b0}} : ALL_LANES;
      hist_address_next    = clear_word + 7'd1;
    end

    // Pattern merge
    if (merge_read_now) begin
      pattern_read_next    = ALL_LANES;
      pattern_address_next = merge_address[6:0];
    end
    if (merge_write_now) begin
      pattern_write_next   = ALL_LANES;
      pattern_address_next = writeback_address;
      write_word_next      = {16'd0, quotient_final};
      write_upper_next     = 1'b0;
      write_fields_next    = 4'b1111;
    end

    // Histogram merge
    if (hist_read_now) begin
      hist_read_next    = ALL_LANES;
      hist_address_next = {1'b0, hist_word};
    end
    if (hist_clear_now) begin
      hist_write_next   = ALL_LANES;
      write_word_next   = 32'd0;
      write_upper_next  = 1'b0;
      write_fields_next = 4'b1111;
    end

    // Tail results: mu left, sigma left, mu right, sigma right
    if (tail_write_now) begin
      hist_write_next   = LANE_2;
      hist_address_next = 7'd0;
      write_word_next   = {tail_value, tail_value};
      write_upper_next  = 1'b1;
      write_fields_next = 4'b0001 << {quotient_side, quotient_kind == KIND_SIGMA};
    end

    // DDJ separation: one mean and a quarter of a coefficient word per cycle
    if (ddj_read_now) begin
      pattern_read_next    = LANE_0;
      pattern_address_next = ddj_address;
      if (ddj_position[1:0] == 2'd0) begin
        hist_read_next    = ddj_row[2] ? LANE_1 : LANE_0;
        hist_address_next = {1'b1, ddj_row[1:0], ddj_position[5:2]};
      end
    end
    if (ddj_write_now) begin
      hist_write_next   = store_target[2] ? LANE_1 : LANE_0;
      hist_address_next = 7'd0;
      write_word_next   = {ddj_rounded, ddj_rounded};
      write_upper_next  = 1'b1;
      write_fields_next = 4'b0001 << store_target[1:0];
    end

    // Read-back
    if (readback_step == 3'd1) begin
      hist_read_next    = SCRATCH_LANES;
      hist_address_next = 7'd0;
    end
    if (copy_now) begin
      hist_write_next   = SCRATCH_LANES;
      write_word_next   = 32'd0;
      write_upper_next  = 1'b0;
      write_fields_next = 4'b1111;
    end

    // Ring access
    if (access_start && !access_denied) begin
      if (bank_write) begin
        pattern_write_next = bank_select[2] ? {LANES{1'b0}} : LANE_0 << bank_select[1:0];
        hist_write_next    = bank_select[2] ? LANE_0 << bank_select[1:0] : {LANES{1'b0}};
      end else begin
        pattern_read_next = bank_select[2] ? {LANES{1'b0}} : LANE_0 << bank_select[1:0];
        hist_read_next    = bank_select[2] ? LANE_0 << bank_select[1:0] : {LANES{1'b0}};
      end
      pattern_address_next = bank_word;
      hist_address_next    = bank_word;
      write_word_next      = bank_wdata;
      write_upper_next     = 1'b1;
      write_fields_next    = {bank_half, bank_half, ~bank_half, ~bank_half};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pattern_read_q    <= {LANES{1'b0}};
      pattern_write_q   <= ALL_LANES;
      pattern_address_q <= 7'd0;
      hist_read_q       <= {LANES{1'b0}};
      hist_write_q      <= ALL_LANES;
      hist_address_q    <= 7'd0;
      write_word        <= 32'd0;
      write_upper       <= 1'b0;
      write_fields      <= 4'b1111;
    end else begin
      pattern_read_q    <= pattern_read_next;
      pattern_write_q   <= pattern_write_next;
      pattern_address_q <= pattern_address_next;
      hist_read_q       <= hist_read_next;
      hist_write_q      <= hist_write_next;
      hist_address_q    <= hist_address_next;
      write_word        <= write_word_next;
      write_upper       <= write_upper_next;
      write_fields      <= write_fields_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ring access to the banks
  // --------------------------------------------------------------------------

  assign access_start  = (access_state == ACCESS_IDLE) & bank_req;
  assign access_denied = ~stopped | fit_running | clear_active | ({1'b0, bank_select[1:0]} >= LANE_COUNT);

  always @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      bank_done    <= 1'b0;
      bank_denied  <= 1'b0;
    end else begin
      bank_done   <= 1'b0;
      bank_denied <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start && access_denied) begin
            bank_done    <= 1'b1;
            bank_denied  <= 1'b1;
            access_state <= ACCESS_RELEASE;
          end else if (access_start && bank_write) begin
            access_state <= ACCESS_WRITE;
          end else if (access_start) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          bank_done    <= 1'b1;
          access_state <= ACCESS_RELEASE;
        end
        ACCESS_WRITE: begin
          bank_done    <= 1'b1;
          access_state <= ACCESS_RELEASE;
        end
        default: begin
          if (!bank_req && !bank_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // The word stays in the bank read register, so the half is selected in the
  // cycle of bank_done, when the requester takes it.
  assign bank_rdata = bank_denied ? 32'd0 : bank_half ? selected_word[63:32] : selected_word[31:0];

  // --------------------------------------------------------------------------
  // Pattern merge
  // --------------------------------------------------------------------------

  // One address every 17 cycles, the period of the divider. The word is read
  // in tick 0, so its request goes out in the cycle before, the last of the
  // wait or tick 16 of the address before. Lane l's sum and count are taken
  // from its read register in tick 2 + l and added in tick 3 + l, so that the
  // far banks reach a register and not the adder, and the divider takes the
  // sum in tick 7.
  wire       merge_issue_tick = wait_done | (phase_pattern & (merge_tick == 5'd16));
  wire       merge_take       = merge_live & (merge_tick >= 5'd2) & (merge_tick < 5'd2 + {2'd0, LANE_COUNT});
  wire       merge_accumulate = merge_live & (merge_tick >= 5'd3) & (merge_tick < 5'd3 + {2'd0, LANE_COUNT});
  wire       merge_load       = merge_live & (merge_tick == 5'd7);
  wire       merge_first      = merge_tick == 5'd3;
  wire [1:0] merge_lane       = merge_tick[1:0] - 2'd2;
  wire       issue_disagree   = fit_pam4 ? (merge_address[3:2] == merge_address[1:0]) | merge_address[6] :
                                           (merge_address[1] == merge_address[0]);

  assign merge_address   = wait_done ? 8'd0 : merge_issue;
  assign merge_read_now  = merge_issue_tick & ~merge_address[7];
  assign merge_write_now = quotient_valid & (quotient_kind == KIND_MEAN);
  assign pattern_done    = merge_write_now & (writeback_address == 7'd127);

  always @(posedge clk) begin
    if (wait_done) begin
      merge_tick <= 5'd0;
    end else if (phase_pattern) begin
      merge_tick <= (merge_tick == 5'd16) ? 5'd0 : merge_tick + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (merge_issue_tick) begin
      merge_issue <= merge_address + {7'd0, merge_read_now};
      merge_live  <= merge_read_now;
    end
    if (merge_read_now) begin
      merge_disagree <= issue_disagree;
    end
  end

  integer merge_select;
  always @(posedge clk) begin
    if (merge_take) begin
      for (merge_select = 0; merge_select < LANES; merge_select = merge_select + 1) begin
        if (merge_lane == merge_select[1:0]) begin
          merge_word <= pattern_ext_rdata[merge_select*64 + 16 +: 48];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (merge_accumulate) begin
      merge_sum   <= (merge_first ? 34'd0 : merge_sum) + {{2{merge_word[47]}}, merge_word[47:16]};
      merge_count <= (merge_first ? 18'd0 : merge_count) + {2'd0, merge_word[15:0]};
    end
  end

  // Window counts
  always @(posedge clk) begin
    if (wait_done) begin
      writeback_address <= 7'd0;
      edges_work        <= 25'd0;
      disagree_work     <= 25'd0;
    end else begin
      if (merge_load) begin
        edges_work <= edges_work + {7'd0, merge_count};
        if (merge_disagree) begin
          disagree_work <= disagree_work + {7'd0, merge_count};
        end
      end
      if (merge_write_now) begin
        writeback_address <= writeback_address + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // rnd(a / b) is (floor(2|a| / b) + 1) / 2 in magnitude, so the divider
  // develops floor(2|a| / b) to 16 bits and the final stage rounds. A 1
  // shifted out above those bits marks saturation.
  //
  // Means: 2|S| / C, started at bit 16 of the quotient, 17 steps.
  // Sigma: |Ns| 2^(H+8) / Den, mu: |Nm| 2^H / Den, both bit by bit from the
  // top of the 47-bit magnitude with the shift as trailing zero steps.
  //
  // The dividend shifts out of the accumulator and the divisor stays in the
  // denominator register, so the tail program waits while a division runs.
  reg  [5:0]  divide_limit;

  always @(*) begin
    case (divide_kind)
      KIND_SIGMA: divide_limit = 6'd54 + {3'd0, fit_hist_shift};
      KIND_MU:    divide_limit = 6'd46 + {3'd0, fit_hist_shift};
      default:    divide_limit = 6'd16;
    endcase
  end

  wire        divide_last    = divide_active & (divide_count == divide_limit);
  wire        tail_load      = tail_request & ~divide_active;
  wire        divide_load    = merge_load | tail_load;
  wire [47:0] load_source    = merge_load ? {{14{merge_sum[33]}}, merge_sum} : accumulator;
  wire        load_negative  = load_source[47];
  wire [46:0] load_magnitude = load_negative ? 47'd0 - load_source[46:0] : load_source[46:0];

  // Unless the quotient saturates, every partial remainder is below twice
  // the divisor, so bit 38 of the difference is its sign.
  wire [38:0] partial    = {divide_remainder, accumulator[46]};
  wire [38:0] difference = partial - {1'b0, denominator};
  wire        fits       = ~difference[38];

  always @(posedge clk) begin
    if (reset) begin
      divide_active  <= 1'b0;
      quotient_valid <= 1'b0;
    end else begin
      divide_active  <= divide_load | (divide_active & ~divide_last);
      quotient_valid <= divide_last;
    end
  end

  always @(posedge clk) begin
    if (merge_load) begin
      divide_remainder <= {20'd0, load_magnitude[33:16]};
      divide_negative  <= load_negative;
      divide_zero      <= merge_count == 18'd0;
      divide_kind      <= KIND_MEAN;
      divide_side      <= 1'b0;
    end else if (tail_load) begin
      divide_remainder <= 38'd0;
      divide_negative  <= load_negative & (request_kind == KIND_MU);
      divide_zero      <= 1'b0;
      divide_kind      <= request_kind;
      divide_side      <= request_side;
    end else if (divide_active) begin
      divide_remainder <= fits ? difference[37:0] : partial[37:0];
    end
  end

  always @(posedge clk) begin
    if (divide_load) begin
      divide_count    <= 6'd0;
      divide_quotient <= 16'd0;
      divide_overflow <= 1'b0;
    end else if (divide_active) begin
      divide_count    <= divide_count + 6'd1;
      divide_quotient <= {divide_quotient[14:0], fits};
      divide_overflow <= divide_overflow | divide_quotient[15];
    end
  end

  always @(posedge clk) begin
    if (divide_last) begin
      quotient_value    <= {divide_quotient[14:0], fits};
      quotient_overflow <= divide_overflow | divide_quotient[15];
      quotient_negative <= divide_negative;
      quotient_zero     <= divide_zero;
      quotient_kind     <= divide_kind;
      quotient_side     <= divide_side;
    end
  end

  wire [15:0] quotient_rounded = {1'b0, quotient_value[15:1]} + {15'd0, quotient_value[0]};
  wire        quotient_limit   = quotient_overflow | (&quotient_value);
  wire [15:0] quotient_signed  = quotient_negative ? 16'd0 - quotient_rounded : quotient_rounded;
  wire [15:0] quotient_bound   = quotient_negative ? 16'h8000 : 16'h7fff;

  assign quotient_final = quotient_zero  ? 16'd0 :
                          quotient_limit ? quotient_bound : quotient_signed;

  // --------------------------------------------------------------------------
  // Histogram merge
  // --------------------------------------------------------------------------

  // Word w is read in cycle 8w of the phase, word 0 in the last cycle of the
  // pattern merge, and cleared in 8w+2. Its four bins are taken from the read
  // registers in cycles 8w+2 to 8w+8 and summed a cycle later, two cycles
  // apart, while the read data is held.
  wire       bin_take  = phase_hist & ~hist_count[0] & (hist_count >= 10'd2) & (hist_count < 10'd513);
  wire       bin_now   = phase_hist & hist_count[0] & (hist_count >= 10'd3) & (hist_count < 10'd514);

  assign hist_word      = phase_hist ? hist_count[8:3] + 6'd1 : 6'd0;
  assign hist_read_now  = pattern_done | (phase_hist & (hist_count[2:0] == 3'd7) & (hist_count < 10'd504));
  assign hist_clear_now = phase_hist & (hist_count[2:0] == 3'd1) & ~hist_count[9];

  always @(posedge clk) begin
    if (pattern_done) begin
      hist_count <= 10'd0;
    end else if (phase_hist && hist_count != 10'd1023) begin
      hist_count <= hist_count + 10'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
      left_pending <= 1'b0;
    end else begin
      merged_valid <= bin_now;
      left_pending <= merged_valid;
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_bin_take
      always @(posedge clk) begin
        if (bin_take) begin
          bin_taken[lane*16 +: 16] <= hist_ext_rdata[lane*64 + 16*bin_field +: 16];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (bin_now) begin
      merged_count <= {2'd0, lane_bin[0]} + {2'd0, lane_bin[1]} + {2'd0, lane_bin[2]} + {2'd0, lane_bin[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Tail items, right then left for each bin
  // --------------------------------------------------------------------------

  // CR[k] = N - CL[k-1] is taken before the bin is added, CL[k] after it.
  wire [26:0] item_operand_a = left_pending ? {1'b0, cumulative} : {2'd0, edges_work};
  wire [26:0] item_operand_b = left_pending ? {9'd0, merged_count} : ~{1'b0, cumulative};
  wire [26:0] item_sum       = item_operand_a + item_operand_b + {26'd0, ~left_pending};
  wire        bin_hit        = (merged_count != 18'd0) & (item_bin != 8'd0) & (item_bin != 8'd255);

  always @(posedge clk) begin
    if (pattern_done) begin
      cumulative <= 26'd0;
      item_bin   <= 8'd0;
    end else if (left_pending) begin
      cumulative <= item_sum[25:0];
      item_bin   <= item_bin + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= merged_valid | left_pending;
    end
  end

  always @(posedge clk) begin
    if (merged_valid | left_pending) begin
      item_value <= item_sum;
      item_side  <= ~left_pending;
      item_hit   <= bin_hit;
      item_first <= merged_valid & (item_bin == 8'd0);
      item_last  <= left_pending & (item_bin == 8'd255);
    end
  end

  // lg(v) = 16 e + m, with m the four bits below the leading one, zero-filled.
  // lg(0) comes out as 0.
  reg [4:0] leading;

  integer bit_index;
  always @(*) begin
    leading = 5'd0;
    for (bit_index = 1; bit_index < 26; bit_index = bit_index + 1) begin
      if (item_value[bit_index]) begin
        leading = bit_index[4:0];
      end
    end
  end

  wire [29:0] padded   = {item_value[25:0], 4'd0};
  wire [3:0]  mantissa = padded[leading +: 4];
  wire        positive = ~item_value[26] & (|item_value[25:0]);

  always @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= item_valid;
    end
  end

  // N enters as the right item of bin 0, whose CR[0] is N itself
  always @(posedge clk) begin
    if (item_valid) begin
      log_value    <= {leading, mantissa};
      log_positive <= positive;
      log_side     <= item_side;
      log_hit      <= item_hit;
      log_last     <= item_last;
    end
    if (item_valid && item_first) begin
      log_edges <= {leading, mantissa};
    end
  end

  // The table is read at the depth less 16, and a depth below 16 has Q = 0
  wire [9:0] depth    = {1'b0, log_edges} - {1'b0, log_value};
  wire       depth_ok = ~depth[9] & (|depth[8:4]) & (depth[8:0] >= fit_tail_min);

  always @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= log_valid;
    end
  end

  always @(posedge clk) begin
    if (log_valid) begin
      table_address <= depth[8:0] - 9'd16;
      table_take    <= log_hit & log_positive & depth_ok;
      table_side    <= log_side;
      table_last    <= log_last;
    end
  end

  always @(posedge clk) begin
    if (pattern_done) begin
      table_bin <= 8'd0;
    end else if (table_valid && !table_side) begin
      table_bin <= table_bin + 8'd1;
    end
  end

  wire [10:0] q_value;

  jde_qscale_rom u_qscale (
    .address (table_address),
    .value   (q_value)
  );

  // x = 2k - 255 on the left, 2k - 257 on the right, in half bins
  wire [9:0] bin_edge = {1'b0, table_bin, 1'b1} - (table_side ? 10'd258 : 10'd256);

  // --------------------------------------------------------------------------
  // Tail sums
  // --------------------------------------------------------------------------

  // Sxq is not summed per point. The loop sums W = sum of the running Sq over
  // every bin, which is sum of q (255 - k), and the solution takes
  // Sxq = 255 Sq - 2 W on the left and 253 Sq - 2 W on the right.
  wire [10:0] loop_q        = multiply_a[10:0];
  wire [7:0]  loop_points   = stage0_side ? points_right   : points_left;
  wire [18:0] loop_sum_q    = stage0_side ? sum_q_right    : sum_q_left;
  wire [16:0] loop_sum_x    = stage0_side ? sum_x_right    : sum_x_left;
  wire [26:0] loop_weighted = stage0_side ? weighted_right : weighted_left;
  wire [29:0] loop_sum_qq   = stage2_side ? sum_qq_right   : sum_qq_left;

  wire [7:0]  next_points   = loop_points + {7'd0, stage0_take};
  wire [18:0] next_sum_q    = loop_sum_q + (stage0_take ? {8'd0, loop_q} : 19'd0);
  wire [16:0] next_sum_x    = loop_sum_x + (stage0_take ? {{7{stage0_x[9]}}, stage0_x} : 17'd0);
  wire [26:0] next_weighted = loop_weighted + {8'd0, loop_sum_q};
  wire [29:0] next_sum_qq   = loop_sum_qq + product[29:0];

  always @(posedge clk) begin
    if (pattern_done) begin
      points_left    <= 8'd0;
      points_right   <= 8'd0;
      sum_q_left     <= 19'd0;
      sum_q_right    <= 19'd0;
      sum_x_left     <= 17'd0;
      sum_x_right    <= 17'd0;
      weighted_left  <= 27'd0;
      weighted_right <= 27'd0;
    end else if (stage0_loop && stage0_side) begin
      points_right   <= next_points;
      sum_q_right    <= next_sum_q;
      sum_x_right    <= next_sum_x;
      weighted_right <= next_weighted;
    end else if (stage0_loop) begin
      points_left    <= next_points;
      sum_q_left     <= next_sum_q;
      sum_x_left     <= next_sum_x;
      weighted_left  <= next_weighted;
    end
  end

  always @(posedge clk) begin
    if (pattern_done) begin
      sum_qq_left  <= 30'd0;
      sum_qq_right <= 30'd0;
    end else if (stage2_loop && stage2_take && stage2_side) begin
      sum_qq_right <= next_sum_qq;
    end else if (stage2_loop && stage2_take) begin
      sum_qq_left  <= next_sum_qq;
    end
  end

  assign hist_done = stage2_loop & stage2_last;

  // --------------------------------------------------------------------------
  // Tail solution program
  // --------------------------------------------------------------------------

  // Each side takes 24 products, left in steps 0 to 23 and right in 24 to 47.
  // Ns and Nm leave the accumulator through the divider, so the program
  // waits at steps 16, 24, 40 and 48 until that division has ended.
  wire       finish_right = finish_step >= 6'd24;
  wire [5:0] finish_local = finish_right ? finish_step - 6'd24 : finish_step;
  wire       finish_wait  = (finish_local == 6'd0) | (finish_local == 6'd16) | (finish_local == 6'd24);
  wire       finish_hold  = divide_waiting & finish_wait;
  wire       finish_issue = phase_tail & ~finish_hold & (finish_step != 6'd48);

  assign finish_done = phase_tail & ~divide_waiting & ~quotient_valid & (finish_step == 6'd48);

  always @(posedge clk) begin
    if (hist_done) begin
      finish_step <= 6'd0;
    end else if (finish_issue) begin
      finish_step <= finish_step + 6'd1;
    end
  end

  // {operand a, operand b, shift, clear, negate, store}
  reg [13:0] finish_op;

  always @(*) begin
    case (finish_local[4:0])
      5'd0:    finish_op = {A_SQ_LOW,  B_SCALE,     SHIFT_0,  1'b1, 1'b0, STORE_NONE};
      5'd1:    finish_op = {A_SQ_HIGH, B_SCALE,     SHIFT_15, 1'b0, 1'b0, STORE_NONE};
      5'd2:    finish_op = {A_W_LOW,   B_MINUS_TWO, SHIFT_0,  1'b0, 1'b0, STORE_NONE};
      5'd3:    finish_op = {A_W_HIGH,  B_MINUS_TWO, SHIFT_15, 1'b0, 1'b0, STORE_CROSS};
      5'd4:    finish_op = {A_POINTS,  B_SQQ_LOW,   SHIFT_0,  1'b1, 1'b0, STORE_NONE};
      5'd5:    finish_op = {A_POINTS,  B_SQQ_HIGH,  SHIFT_15, 1'b0, 1'b0, STORE_NONE};
      5'd6:    finish_op = {A_SQ_LOW,  B_SQ_LOW,    SHIFT_0,  1'b0, 1'b1, STORE_NONE};
      5'd7:    finish_op = {A_SQ_LOW,  B_SQ_HIGH,   SHIFT_15, 1'b0, 1'b1, STORE_NONE};
      5'd8:    finish_op = {A_SQ_HIGH, B_SQ_LOW,    SHIFT_15, 1'b0, 1'b1, STORE_NONE};
      5'd9:    finish_op = {A_SQ_HIGH, B_SQ_HIGH,   SHIFT_30, 1'b0, 1'b1, STORE_DEN};
      5'd10:   finish_op = {A_POINTS,  B_SXQ_LOW,   SHIFT_0,  1'b1, 1'b0, STORE_NONE};
      5'd11:   finish_op = {A_POINTS,  B_SXQ_HIGH,  SHIFT_15, 1'b0, 1'b0, STORE_NONE};
      5'd12:   finish_op = {A_SQ_LOW,  B_SX_LOW,    SHIFT_0,  1'b0, 1'b1, STORE_NONE};
      5'd13:   finish_op = {A_SQ_LOW,  B_SX_HIGH,   SHIFT_15, 1'b0, 1'b1, STORE_NONE};
      5'd14:   finish_op = {A_SQ_HIGH, B_SX_LOW,    SHIFT_15, 1'b0, 1'b1, STORE_NONE};
      5'd15:   finish_op = {A_SQ_HIGH, B_SX_HIGH,   SHIFT_30, 1'b0, 1'b1, STORE_SIGMA};
      5'd16:   finish_op = {A_SX_LOW,  B_SQQ_LOW,   SHIFT_0,  1'b1, 1'b0, STORE_NONE};
      5'd17:   finish_op = {A_SX_LOW,  B_SQQ_HIGH,  SHIFT_15, 1'b0, 1'b0, STORE_NONE};
      5'd18:   finish_op = {A_SX_HIGH, B_SQQ_LOW,   SHIFT_15, 1'b0, 1'b0, STORE_NONE};
      5'd19:   finish_op = {A_SX_HIGH, B_SQQ_HIGH,  SHIFT_30, 1'b0, 1'b0, STORE_NONE};
      5'd20:   finish_op = {A_SQ_LOW,  B_SXQ_LOW,   SHIFT_0,  1'b0, 1'b1, STORE_NONE};
      5'd21:   finish_op = {A_SQ_LOW,  B_SXQ_HIGH,  SHIFT_15, 1'b0, 1'b1, STORE_NONE};
      5'd22:   finish_op = {A_SQ_HIGH, B_SXQ_LOW,   SHIFT_15, 1'b0, 1'b1, STORE_NONE};
      default: finish_op = {A_SQ_HIGH, B_SXQ_HIGH,  SHIFT_30, 1'b0, 1'b1, STORE_MU};
    endcase
  end

  wire [2:0] op_a_select = finish_op[13:11];
  wire [3:0] op_b_select = finish_op[10:7];
  wire [1:0] op_shift    = finish_op[6:5];
  wire       op_clear    = finish_op[4];
  wire       op_negate   = finish_op[3];
  wire [2:0] op_store    = finish_op[2:0];

  // Limbs of the solved side
  wire [7:0]  side_points   = finish_right ? points_right   : points_left;
  wire [18:0] side_sum_q    = finish_right ? sum_q_right    : sum_q_left;
  wire [16:0] side_sum_x    = finish_right ? sum_x_right    : sum_x_left;
  wire [29:0] side_sum_qq   = finish_right ? sum_qq_right   : sum_qq_left;
  wire [26:0] side_weighted = finish_right ? weighted_right : weighted_left;

  reg [15:0] op_a;
  reg [15:0] op_b;

  always @(*) begin
    case (op_a_select)
      A_SQ_LOW:  op_a = {1'b0, side_sum_q[14:0]};
      A_SQ_HIGH: op_a = {12'd0, side_sum_q[18:15]};
      A_W_LOW:   op_a = {1'b0, side_weighted[14:0]};
      A_W_HIGH:  op_a = {4'd0, side_weighted[26:15]};
      A_POINTS:  op_a = {8'd0, side_points};
      A_SX_LOW:  op_a = {1'b0, side_sum_x[14:0]};
      default:   op_a = {{14{side_sum_x[16]}}, side_sum_x[16:15]};
    endcase
  end

  always @(*) begin
    case (op_b_select)
      B_SCALE:     op_b = finish_right ? 16'd253 : 16'd255;
      B_MINUS_TWO: op_b = 16'hfffe;
      B_SQQ_LOW:   op_b = {1'b0, side_sum_qq[14:0]};
      B_SQQ_HIGH:  op_b = {1'b0, side_sum_qq[29:15]};
      B_SQ_LOW:    op_b = {1'b0, side_sum_q[14:0]};
      B_SQ_HIGH:   op_b = {12'd0, side_sum_q[18:15]};
      B_SXQ_LOW:   op_b = {1'b0, cross_sum[14:0]};
      B_SXQ_HIGH:  op_b = {{3{cross_sum[27]}}, cross_sum[27:15]};
      B_SX_LOW:    op_b = {1'b0, side_sum_x[14:0]};
      default:     op_b = {{14{side_sum_x[16]}}, side_sum_x[16:15]};
    endcase
  end

  wire op_divides   = (op_store == STORE_SIGMA) | (op_store == STORE_MU);
  wire store_divide = (store_kind == STORE_SIGMA) | (store_kind == STORE_MU);

  always @(posedge clk) begin
    if (reset) begin
      divide_waiting <= 1'b0;
    end else if (finish_issue && op_divides) begin
      divide_waiting <= 1'b1;
    end else if (divide_last && divide_kind != KIND_MEAN) begin
      divide_waiting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tail_request <= 1'b0;
    end else if (store_divide) begin
      tail_request <= 1'b1;
    end else if (tail_load) begin
      tail_request <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (store_divide) begin
      request_kind <= (store_kind == STORE_MU) ? KIND_MU : KIND_SIGMA;
      request_side <= store_side;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier, 16 x 16 signed in two stages
  // --------------------------------------------------------------------------

  wire ddj_issue_now  = ddj_pipe[2];
  wire loop_issue_now = table_valid;

  // The mean and the coefficient word both stay in the bank read registers
  // until the next read of that bank.
  wire [15:0] pattern_mean = pattern_ext_rdata[15:0];
  wire [15:0] coefficient  = selected_word[16*ddj_use[1:0] +: 16];

  always @(posedge clk) begin
    if (ddj_issue_now) begin
      multiply_a <= pattern_mean;
      multiply_b <= coefficient;
    end else if (loop_issue_now) begin
      multiply_a <= {5'd0, q_value};
      multiply_b <= {5'd0, q_value};
    end else if (finish_issue) begin
      multiply_a <= op_a;
      multiply_b <= op_b;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stage0_acc  <= 1'b0;
      stage0_loop <= 1'b0;
    end else begin
      stage0_acc  <= ddj_issue_now | finish_issue;
      stage0_loop <= loop_issue_now;
    end
  end

  always @(posedge clk) begin
    if (ddj_issue_now) begin
      stage0_clear  <= ddj_use[5:0] == 6'd0;
      stage0_negate <= 1'b0;
      stage0_shift  <= SHIFT_0;
      stage0_store  <= (ddj_use[5:0] == 6'd63) ? STORE_DDJ : STORE_NONE;
      stage0_target <= ddj_use[8:6];
      stage0_side   <= 1'b0;
    end else if (loop_issue_now) begin
      stage0_side   <= table_side;
      stage0_take   <= table_take & (|q_value);
      stage0_last   <= table_last;
      stage0_x      <= bin_edge;
    end else if (finish_issue) begin
      stage0_clear  <= op_clear;
      stage0_negate <= op_negate;
      stage0_shift  <= op_shift;
      stage0_store  <= op_store;
      stage0_target <= 3'd0;
      stage0_side   <= finish_right;
    end
  end

  wire signed [23:0] low_product  = $signed(multiply_a) * $signed({1'b0, multiply_b[7:0]});
  wire signed [23:0] high_product = $signed(multiply_a) * $signed(multiply_b[15:8]);

  always @(posedge clk) begin
    if (reset) begin
      stage1_acc  <= 1'b0;
      stage1_loop <= 1'b0;
      stage2_acc  <= 1'b0;
      stage2_loop <= 1'b0;
    end else begin
      stage1_acc  <= stage0_acc;
      stage1_loop <= stage0_loop;
      stage2_acc  <= stage1_acc;
      stage2_loop <= stage1_loop;
    end
  end

  always @(posedge clk) begin
    if (stage0_acc | stage0_loop) begin
      multiply_low  <= low_product;
      multiply_high <= high_product;
      stage1_clear  <= stage0_clear;
      stage1_negate <= stage0_negate;
      stage1_shift  <= stage0_shift;
      stage1_store  <= stage0_store;
      stage1_target <= stage0_target;
      stage1_side   <= stage0_side;
      stage1_take   <= stage0_take;
      stage1_last   <= stage0_last;
    end
  end

  always @(posedge clk) begin
    if (stage1_acc | stage1_loop) begin
      product       <= {multiply_high, 8'd0} + {{8{multiply_low[23]}}, multiply_low};
      stage2_clear  <= stage1_clear;
      stage2_negate <= stage1_negate;
      stage2_shift  <= stage1_shift;
      stage2_store  <= stage1_store;
      stage2_target <= stage1_target;
      stage2_side   <= stage1_side;
      stage2_take   <= stage1_take;
      stage2_last   <= stage1_last;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // 48 bits hold every sum of the fit: the largest, the mu numerator, stays
  // below 2^47 in magnitude, so partial sums may wrap and still end exact.
  reg [47:0] shifted_product;

  always @(*) begin
    case (stage2_shift)
      SHIFT_15: shifted_product = {{1{product[31]}}, product, 15'd0};
      SHIFT_30: shifted_product = {product[17:0], 30'd0};
      default:  shifted_product = {{16{product[31]}}, product};
    endcase
  end

  wire [47:0] accumulator_base    = stage2_clear ? 48'd0 : accumulator;
  wire [47:0] accumulator_operand = stage2_negate ? ~shifted_product : shifted_product;
  wire [47:0] accumulator_next    = accumulator_base + accumulator_operand + {47'd0, stage2_negate};

  // Loaded with the dividend magnitude, then shifted out one bit a step
  always @(posedge clk) begin
    if (merge_load) begin
      accumulator <= {1'b0, load_magnitude[15:0], 31'd0};
    end else if (tail_load) begin
      accumulator <= {1'b0, load_magnitude};
    end else if (divide_active) begin
      accumulator <= {accumulator[47], accumulator[45:0], 1'b0};
    end else if (stage2_acc) begin
      accumulator <= accumulator_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      store_kind <= STORE_NONE;
    end else begin
      store_kind <= stage2_acc ? stage2_store : STORE_NONE;
    end
  end

  always @(posedge clk) begin
    if (stage2_acc) begin
      store_target <= stage2_target;
      store_side   <= stage2_side;
    end
  end

  // A tail is valid when Den > 0. That alone implies n >= 2, because a single
  // point gives Den = q^2 - q^2 = 0.
  wire store_ok = ~accumulator[47] & (|accumulator[46:0]);

  always @(posedge clk) begin
    if (store_kind == STORE_CROSS) begin
      cross_sum <= accumulator[27:0];
    end
  end

  always @(posedge clk) begin
    if (merge_load) begin
      denominator <= {20'd0, merge_count};
    end else if (store_kind == STORE_DEN) begin
      denominator <= accumulator[37:0];
    end
  end

  always @(posedge clk) begin
    if (store_kind == STORE_DEN && store_side) begin
      tail_ok[1] <= store_ok;
    end
    if (store_kind == STORE_DEN && !store_side) begin
      tail_ok[0] <= store_ok;
    end
  end

  // Tail results go to the scratch word as they leave the divider
  wire quotient_ok = quotient_side ? tail_ok[1] : tail_ok[0];

  assign tail_value     = quotient_ok ? quotient_final : 16'd0;
  assign tail_write_now = quotient_valid & (quotient_kind != KIND_MEAN);

  // DJ and RJ are summed from the write register while the results go out
  // in the order sigma left, mu left, sigma right, mu right, so that the
  // result stage needs no arithmetic on the far bank read data.
  wire        tail_written = phase_tail & hist_write_q[2];
  wire [16:0] written_mu   = {write_word[15], write_word[15:0]};
  wire [16:0] written_sum  = {1'b0, write_word[15:0]};

  always @(posedge clk) begin
    if (tail_written && write_fields[0]) begin
      spread_work <= written_mu;
    end
    if (tail_written && write_fields[2]) begin
      spread_work <= written_mu - spread_work;
    end
    if (tail_written && write_fields[1]) begin
      total_work <= written_sum;
    end
    if (tail_written && write_fields[3]) begin
      total_work <= written_sum + total_work;
    end
  end

  // --------------------------------------------------------------------------
  // DDJ separation
  // --------------------------------------------------------------------------

  assign ddj_read_now  = phase_ddj & ~ddj_issue[9];
  assign ddj_write_now = store_kind == STORE_DDJ;
  assign ddj_done      = ddj_write_now & (store_target == 3'd7);

  always @(posedge clk) begin
    if (finish_done) begin
      ddj_issue <= 10'd0;
      ddj_use   <= 9'd0;
    end else begin
      if (ddj_read_now) begin
        ddj_issue <= ddj_issue + 10'd1;
      end
      if (ddj_pipe[2]) begin
        ddj_use <= ddj_use + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ddj_pipe <= 3'd0;
    end else begin
      ddj_pipe <= {ddj_pipe[1:0], ddj_read_now};
    end
  end

  // sat16(rnd(sum / 32768)), rounding up from one half, or from just above
  // one half for a negative sum
  wire        ddj_round  = accumulator[14] & (~accumulator[47] | (|accumulator[13:0]));
  wire [32:0] ddj_scaled = accumulator[47:15] + {32'd0, ddj_round};
  wire        ddj_fits   = (&ddj_scaled[32:15]) | ~(|ddj_scaled[32:15]);

  assign ddj_rounded = ddj_fits ? ddj_scaled[15:0] : (ddj_scaled[32] ? 16'h8000 : 16'h7fff);

  // Read-back: read the scratch word in step 1, take it in step 4, clear it
  // in step 5
  always @(posedge clk) begin
    if (reset) begin
      readback_step <= 3'd0;
    end else if (ddj_done) begin
      readback_step <= 3'd1;
    end else if (readback_end) begin
      readback_step <= 3'd0;
    end else if (readback_step != 3'd0) begin
      readback_step <= readback_step + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // DJ = sat16(mu right - mu left), RJ = rnd((sigma left + sigma right) / 2)
  wire        both_ok     = &tail_ok;
  wire        spread_fits = spread_work[16] == spread_work[15];
  wire [15:0] dj_value    = spread_fits ? spread_work[15:0] : (spread_work[16] ? 16'h8000 : 16'h7fff);
  wire [15:0] rj_value    = total_work[16:1] + {15'd0, total_work[0]};

  always @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= copy_now;
    end
  end

  // The result set changes only here, so it holds one window from this edge
  // to the end of the next fit. It is read only after a result_valid.
  always @(posedge clk) begin
    if (copy_now) begin
      result_tail_valid  <= tail_ok;
      result_ddj         <= hist_ext_rdata[127:0];
      result_mu_left     <= hist_ext_rdata[128 +: 16];
      result_sigma_left  <= hist_ext_rdata[144 +: 16];
      result_mu_right    <= hist_ext_rdata[160 +: 16];
      result_sigma_right <= hist_ext_rdata[176 +: 16];
      result_dj          <= both_ok ? dj_value : 16'd0;
      result_rj          <= both_ok ? rj_value : 16'd0;
      result_edges       <= edges_work;
      result_disagree    <= disagree_work;
    end
  end

endmodule

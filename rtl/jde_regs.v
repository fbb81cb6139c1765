// ============================================================================
// jde_regs.v : register map and clk_smp half of the mailbox
// ============================================================================

module jde_regs #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               clk_regs,
  input  wire               reset,
  input  wire               reset_ring,

  input  wire               mbox_req,
  input  wire [11:0]        mbox_addr,
  input  wire               mbox_write,
  input  wire [31:0]        mbox_wdata,
  output reg                mbox_ack,
  output reg  [31:0]        mbox_rdata,

  output reg                cfg_run,
  output reg                cfg_pam4,
  output reg                cfg_loop_en,
  output reg  [9:0]         cfg_thresh0,
  output reg  [9:0]         cfg_thresh1,
  output reg  [9:0]         cfg_thresh2,
  output reg  [3:0]         cfg_dist,
  output reg  [23:0]        cfg_ups,
  output reg  [15:0]        cfg_spu,
  output reg  [3:0]         cfg_loop_gain,
  output reg  [2:0]         cfg_hist_shift,
  output reg  [31:0]        cfg_phase_init,
  output reg  [15:0]        cfg_window_words,
  output reg  [8:0]         cfg_tail_min,
  output wire               stopped,

  input  wire               running,
  input  wire               fit_busy,
  input  wire               clear_busy,

  input  wire               count_clear,
  input  wire [4:0]         gap_front_count,
  input  wire [4:0]         drop_count,
  input  wire [LANES-1:0]   gap_tie,
  input  wire [LANES-1:0]   disagree,
  input  wire               overflow,

  output reg                bank_req,
  output wire               bank_write,
  output wire [2:0]         bank_select,
  output wire [6:0]         bank_word,
  output wire               bank_half,
  output wire [31:0]        bank_wdata,
  input  wire               bank_done,
  input  wire               bank_denied,
  input  wire [31:0]        bank_rdata,

  input  wire               result_valid,
  input  wire [1:0]         result_tail_valid,
  input  wire [127:0]       result_ddj,
  input  wire [15:0]        result_mu_left,
  input  wire [15:0]        result_sigma_left,
  input  wire [15:0]        result_mu_right,
  input  wire [15:0]        result_sigma_right,
  input  wire [15:0]        result_dj,
  input  wire [15:0]        result_rj,
  input  wire [24:0]        result_edges,
  input  wire [24:0]        result_disagree,

  output wire               load_enable
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam [10:0] ADDR_ID              = 11'h000;
  localparam [10:0] ADDR_CTRL            = 11'h001;
  localparam [10:0] ADDR_STATUS          = 11'h002;
  localparam [10:0] ADDR_THRESH_LOW      = 11'h003;
  localparam [10:0] ADDR_THRESH_HIGH     = 11'h004;
  localparam [10:0] ADDR_UPS             = 11'h005;
  localparam [10:0] ADDR_SPU             = 11'h006;
  localparam [10:0] ADDR_PHASE_INIT      = 11'h007;
  localparam [10:0] ADDR_WINDOW          = 11'h008;
  localparam [10:0] ADDR_CNT_GAP         = 11'h009;
  localparam [10:0] ADDR_CNT_DROP        = 11'h00A;
  localparam [10:0] ADDR_CNT_OVERFLOW    = 11'h00B;
  localparam [10:0] ADDR_CNT_DISAGREE    = 11'h00C;
  localparam [10:0] ADDR_RES_SEQ         = 11'h010;
  localparam [10:0] ADDR_RES_DDJ0        = 11'h011;
  localparam [10:0] ADDR_RES_DDJ1        = 11'h012;
  localparam [10:0] ADDR_RES_DDJ2        = 11'h013;
  localparam [10:0] ADDR_RES_DDJ3        = 11'h014;
  localparam [10:0] ADDR_RES_DDJ4        = 11'h015;
  localparam [10:0] ADDR_RES_DDJ5        = 11'h016;
  localparam [10:0] ADDR_RES_DDJ6        = 11'h017;
  localparam [10:0] ADDR_RES_DDJ7        = 11'h018;
  localparam [10:0] ADDR_RES_MU_LEFT     = 11'h019;
  localparam [10:0] ADDR_RES_SIGMA_LEFT  = 11'h01A;
  localparam [10:0] ADDR_RES_MU_RIGHT    = 11'h01B;
  localparam [10:0] ADDR_RES_SIGMA_RIGHT = 11'h01C;
  localparam [10:0] ADDR_RES_DJ          = 11'h01D;
  localparam [10:0] ADDR_RES_RJ          = 11'h01E;
  localparam [10:0] ADDR_RES_EDGES       = 11'h01F;
  localparam [10:0] ADDR_RES_DISAGREE    = 11'h020;

  localparam [23:0] ID_CODE              = 24'h4A4445;
  localparam [3:0]  LANE_COUNT           = LANES[3:0];

  // --------------------------------------------------------------------------
  // Mailbox, clk_smp half
  // --------------------------------------------------------------------------

  // The request synchronizer has no reset of its own, so reset_ring holds
  // the half idle instead. A clk_smp reset leaves the acknowledge and read
  // data alone, because the ring side may already have sampled them.
  wire request_sync;

  jde_sync u_sync_request (
    .clk (clk),
    .d   (mbox_req),
    .q   (request_sync)
  );

  reg        access_active;
  reg [11:0] access_addr;
  reg        access_write;
  reg [31:0] access_wdata;

  wire start = request_sync & ~mbox_ack & ~access_active & ~bank_req &
               ~clear_busy & ~reset & ~reset_ring;

  wire register_access = access_active & ~access_addr[11] & ~reset & ~reset_ring;
  wire bank_finish     = access_active & bank_req & bank_done & ~reset & ~reset_ring;
  wire complete        = register_access | bank_finish;

  // Address, direction and data are held by the ring side while the request
  // is high, and are taken once it has passed the synchronizer.
  always @(posedge clk_regs) begin
    if (start) begin
      access_addr  <= mbox_addr;
      access_write <= mbox_write;
      access_wdata <= mbox_wdata;
    end
  end

  // A clk_smp reset abandons an access that has not been answered. The ring
  // side still holds its request, so the access runs again after the clear
  // pass.
  always @(posedge clk_regs) begin
    if (reset | reset_ring) begin
      access_active <= 1'b0;
    end else if (start) begin
      access_active <= 1'b1;
    end else if (complete) begin
      access_active <= 1'b0;
    end
  end

  // The acknowledge loads only when it changes, so that an idle mailbox
  // leaves the register clock stopped
  wire ack_clear = ~request_sync & mbox_ack;
  wire ack_set   = request_sync & complete;

  always @(posedge clk_regs) begin
    if (reset_ring) begin
      mbox_ack <= 1'b0;
    end else if (ack_clear) begin
      mbox_ack <= 1'b0;
    end else if (ack_set) begin
      mbox_ack <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  // A bank access runs to bank_done even when reset_ring abandons it, so a
  // bank write is made whole and the fit sees a complete request.
  wire bank_claim = access_active & access_addr[11] & ~reset_ring;

  always @(posedge clk_regs) begin
    if (reset) begin
      bank_req <= 1'b0;
    end else if (bank_done) begin
      bank_req <= 1'b0;
    end else if (bank_claim) begin
      bank_req <= 1'b1;
    end
  end

  assign bank_write  = access_write;
  assign bank_select = access_addr[10:8];
  assign bank_word   = access_addr[7:1];
  assign bank_half   = access_addr[0];
  assign bank_wdata  = access_wdata;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  wire [10:0] offset         = access_addr[10:0];
  wire        register_write = register_access & access_write;
  wire        register_read  = register_access & ~access_write;

  wire        status_read    = register_read & (offset == ADDR_STATUS);
  wire        seq_read       = register_read & (offset == ADDR_RES_SEQ);
  wire        disagree_read  = register_read & (offset == ADDR_RES_DISAGREE);

  // --------------------------------------------------------------------------
  // Staged configuration
  // --------------------------------------------------------------------------

  // Every configuration write lands here, and a read returns it. The cfg_*
  // registers below take these values only while acquisition is stopped, so
  // the words and the fit still in flight after the clearing write keep the
  // settings of their run.
  wire ctrl_write   = register_write & (offset == ADDR_CTRL);
  wire config_write = ctrl_write |
                      (register_write & (offset == ADDR_THRESH_LOW)) |
                      (register_write & (offset == ADDR_THRESH_HIGH)) |
                      (register_write & (offset == ADDR_UPS)) |
                      (register_write & (offset == ADDR_SPU)) |
                      (register_write & (offset == ADDR_PHASE_INIT)) |
                      (register_write & (offset == ADDR_WINDOW));

  reg        stage_pam4;
  reg        stage_loop_en;
  reg [9:0]  stage_thresh0;
  reg [9:0]  stage_thresh1;
  reg [9:0]  stage_thresh2;
  reg [3:0]  stage_dist;
  reg [23:0] stage_ups;
  reg [15:0] stage_spu;
  reg [3:0]  stage_loop_gain;
  reg [2:0]  stage_hist_shift;
  reg [31:0] stage_phase_init;
  reg [15:0] stage_window_words;
  reg [8:0]  stage_tail_min;

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_pam4    <= 1'b0;
      stage_loop_en <= 1'b0;
    end else if (ctrl_write) begin
      stage_pam4    <= access_wdata[1];
      stage_loop_en <= access_wdata[2];
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_thresh0 <= 10'd0;
      stage_thresh1 <= 10'd0;
    end else if (register_write & (offset == ADDR_THRESH_LOW)) begin
      stage_thresh0 <= access_wdata[9:0];
      stage_thresh1 <= access_wdata[25:16];
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_thresh2 <= 10'd0;
      stage_dist    <= 4'd2;
    end else if (register_write & (offset == ADDR_THRESH_HIGH)) begin
      stage_thresh2 <= access_wdata[9:0];
      stage_dist    <= access_wdata[19:16];
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_ups <= 24'h400000;
    end else if (register_write & (offset == ADDR_UPS)) begin
      stage_ups <= access_wdata[23:0];
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_spu        <= 16'h2000;
      stage_loop_gain  <= 4'd0;
      stage_hist_shift <= 3'd0;
    end else if (register_write & (offset == ADDR_SPU)) begin
      stage_spu        <= access_wdata[15:0];
      stage_loop_gain  <= access_wdata[19:16];
      stage_hist_shift <= access_wdata[26:24];
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_phase_init <= 32'd0;
    end else if (register_write & (offset == ADDR_PHASE_INIT)) begin
      stage_phase_init <= access_wdata;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      stage_window_words <= 16'd0;
      stage_tail_min     <= 9'd0;
    end else if (register_write & (offset == ADDR_WINDOW)) begin
      stage_window_words <= access_wdata[15:0];
      stage_tail_min     <= access_wdata[24:16];
    end
  end

  // Pending from any configuration write until a load while stopped. While
  // it is low, every cfg_* register equals its staged value.
  reg settings_pending;

  wire settings_clear = stopped & settings_pending;

  always @(posedge clk_regs) begin
    if (reset) begin
      settings_pending <= 1'b0;
    end else if (config_write) begin
      settings_pending <= 1'b1;
    end else if (settings_clear) begin
      settings_pending <= 1'b0;
    end
  end

  wire settings_load = stopped & (settings_pending | ctrl_write);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // A write that sets RUN while a fit is busy is refused, so that the new
  // run's records never take the bank ports from the fit. The write's other
  // fields are staged as usual.
  wire run_refusal = ctrl_write & access_wdata[0] & ~cfg_run & fit_busy;

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_run <= 1'b0;
    end else if (ctrl_write) begin
      cfg_run <= access_wdata[0] & ~run_refusal;
    end
  end

  // The write that sets RUN may take slot 0 at the next edge, so PAM4 and
  // LOOP_EN come straight from that write rather than a cycle later through
  // the staging registers.
  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_pam4    <= 1'b0;
      cfg_loop_en <= 1'b0;
    end else if (settings_load) begin
      cfg_pam4    <= ctrl_write ? access_wdata[1] : stage_pam4;
      cfg_loop_en <= ctrl_write ? access_wdata[2] : stage_loop_en;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_thresh0 <= 10'd0;
      cfg_thresh1 <= 10'd0;
    end else if (settings_load) begin
      cfg_thresh0 <= stage_thresh0;
      cfg_thresh1 <= stage_thresh1;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_thresh2 <= 10'd0;
      cfg_dist    <= 4'd2;
    end else if (settings_load) begin
      cfg_thresh2 <= stage_thresh2;
      cfg_dist    <= stage_dist;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_ups <= 24'h400000;
    end else if (settings_load) begin
      cfg_ups <= stage_ups;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_spu        <= 16'h2000;
      cfg_loop_gain  <= 4'd0;
      cfg_hist_shift <= 3'd0;
    end else if (settings_load) begin
      cfg_spu        <= stage_spu;
      cfg_loop_gain  <= stage_loop_gain;
      cfg_hist_shift <= stage_hist_shift;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_phase_init <= 32'd0;
    end else if (settings_load) begin
      cfg_phase_init <= stage_phase_init;
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      cfg_window_words <= 16'd0;
      cfg_tail_min     <= 9'd0;
    end else if (settings_load) begin
      cfg_window_words <= stage_window_words;
      cfg_tail_min     <= stage_tail_min;
    end
  end

  // --------------------------------------------------------------------------
  // Stopped
  // --------------------------------------------------------------------------

  reg [5:0] stop_count;

  wire stop_clear   = cfg_run & (|stop_count);
  wire stop_advance = ~cfg_run & ~stop_count[5];

  always @(posedge clk_regs) begin
    if (reset | stop_clear) begin
      stop_count <= 6'd0;
    end else if (stop_advance) begin
      stop_count <= stop_count + 6'd1;
    end
  end

  assign stopped = stop_count[5];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  reg bank_refused;

  wire bank_refusal = bank_finish & bank_denied;

  always @(posedge clk_regs) begin
    if (reset | status_read) begin
      bank_refused <= 1'b0;
    end else if (bank_refusal) begin
      bank_refused <= 1'b1;
    end
  end

  reg run_refused;

  always @(posedge clk_regs) begin
    if (reset | status_read) begin
      run_refused <= 1'b0;
    end else if (run_refusal) begin
      run_refused <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  function [15:0] saturate_add;
    input [15:0] count;
    input [5:0]  increment;
    reg   [16:0] sum;
    begin
      sum          = {1'b0, count} + {11'd0, increment};
      saturate_add = sum[16] ? 16'hFFFF : sum[15:0];
    end
  endfunction

  function [3:0] lane_count;
    input [LANES-1:0] flags;
    integer lane;
    begin
      lane_count = 4'd0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_count = lane_count + {3'd0, flags[lane]};
      end
    end
  endfunction

  wire [3:0] tie_gaps      = lane_count(gap_tie);
  wire [3:0] disagreements = lane_count(disagree);

  wire [5:0] gap_increment      = {1'b0, gap_front_count} + {2'd0, tie_gaps};
  wire [5:0] drop_increment     = {1'b0, drop_count};
  wire [5:0] overflow_increment = {5'd0, overflow};
  wire [5:0] disagree_increment = {2'd0, disagreements};

  // Increments are nonzero exactly when one of their event flags is set
  wire gap_event      = (|gap_front_count) | (|gap_tie);
  wire drop_event     = |drop_count;
  wire disagree_event = |disagree;

  reg [15:0] count_gap;
  reg [15:0] count_drop;
  reg [15:0] count_overflow;
  reg [15:0] count_disagree;

  // Slot 0 clears each counter and counts its own events
  wire [15:0] base_gap      = count_clear ? 16'd0 : count_gap;
  wire [15:0] base_drop     = count_clear ? 16'd0 : count_drop;
  wire [15:0] base_overflow = count_clear ? 16'd0 : count_overflow;
  wire [15:0] base_disagree = count_clear ? 16'd0 : count_disagree;

  always @(posedge clk_regs) begin
    if (reset) begin
      count_gap <= 16'd0;
    end else if (count_clear | gap_event) begin
      count_gap <= saturate_add(base_gap, gap_increment);
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      count_drop <= 16'd0;
    end else if (count_clear | drop_event) begin
      count_drop <= saturate_add(base_drop, drop_increment);
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      count_overflow <= 16'd0;
    end else if (count_clear | overflow) begin
      count_overflow <= saturate_add(base_overflow, overflow_increment);
    end
  end

  always @(posedge clk_regs) begin
    if (reset) begin
      count_disagree <= 16'd0;
    end else if (count_clear | disagree_event) begin
      count_disagree <= saturate_add(base_disagree, disagree_increment);
    end
  end

  // --------------------------------------------------------------------------
  // Result sets
  // --------------------------------------------------------------------------

  // The fit holds its result buses until its next result, so they form the
  // second set together with pending_seq. A result arriving in the cycle of
  // a copy is taken with its own sequence number.
  reg        pending_seq_valid;
  reg [15:0] pending_seq;
  reg        read_open;

  wire        waiting  = pending_seq_valid | result_valid;
  wire [15:0] next_seq = pending_seq + {15'd0, result_valid};
  wire        copy     = waiting & (~read_open | seq_read | disagree_read);

  always @(posedge clk_regs) begin
    if (reset) begin
      pending_seq <= 16'd0;
    end else if (result_valid) begin
      pending_seq <= next_seq;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending_seq_valid <= 1'b0;
    end else begin
      pending_seq_valid <= waiting & ~copy;
    end
  end

  always @(posedge clk_regs) begin
    if (reset | reset_ring) begin
      read_open <= 1'b0;
    end else if (seq_read) begin
      read_open <= 1'b1;
    end else if (disagree_read) begin
      read_open <= 1'b0;
    end
  end

  reg [15:0]  res_seq;
  reg [1:0]   res_tail_valid;
  reg [127:0] res_ddj;
  reg [15:0]  res_mu_left;
  reg [15:0]  res_sigma_left;
  reg [15:0]  res_mu_right;
  reg [15:0]  res_sigma_right;
  reg [15:0]  res_dj;
  reg [15:0]  res_rj;
  reg [24:0]  res_edges;
  reg [24:0]  res_disagree;

  always @(posedge clk_regs) begin
    if (reset) begin
      res_seq         <= 16'd0;
      res_tail_valid  <= 2'd0;
      res_ddj         <= 128'd0;
      res_mu_left     <= 16'd0;
      res_sigma_left  <= 16'd0;
      res_mu_right    <= 16'd0;
      res_sigma_right <= 16'd0;
      res_dj          <= 16'd0;
      res_rj          <= 16'd0;
      res_edges       <= 25'd0;
      res_disagree    <= 25'd0;
    end else if (copy) begin
      res_seq         <= next_seq;
      res_tail_valid  <= result_tail_valid;
      res_ddj         <= result_ddj;
      res_mu_left     <= result_mu_left;
      res_sigma_left  <= result_sigma_left;
      res_mu_right    <= result_mu_right;
      res_sigma_right <= result_sigma_right;
      res_dj          <= result_dj;
      res_rj          <= result_rj;
      res_edges       <= result_edges;
      res_disagree    <= result_disagree;
    end
  end

  // A RES_SEQ read returns the set that it copies
  wire [17:0] seq_word = copy ? {result_tail_valid, next_seq} : {res_tail_valid, res_seq};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg [31:0] register_value;

  always @(*) begin
    case (offset)
      ADDR_ID:              register_value = {ID_CODE, 4'd0, LANE_COUNT};
      ADDR_CTRL:            register_value = {29'd0, stage_loop_en, stage_pam4, cfg_run};
      ADDR_STATUS:          register_value = {27'd0, run_refused, bank_refused, clear_busy, fit_busy, running};
      ADDR_THRESH_LOW:      register_value = {6'd0, stage_thresh1, 6'd0, stage_thresh0};
      ADDR_THRESH_HIGH:     register_value = {12'd0, stage_dist, 6'd0, stage_thresh2};
      ADDR_UPS:             register_value = {8'd0, stage_ups};
      ADDR_SPU:             register_value = {5'd0, stage_hist_shift, 4'd0, stage_loop_gain, stage_spu};
      ADDR_PHASE_INIT:      register_value = stage_phase_init;
      ADDR_WINDOW:          register_value = {7'd0, stage_tail_min, stage_window_words};
      ADDR_CNT_GAP:         register_value = {16'd0, count_gap};
      ADDR_CNT_DROP:        register_value = {16'd0, count_drop};
      ADDR_CNT_OVERFLOW:    register_value = {16'd0, count_overflow};
      ADDR_CNT_DISAGREE:    register_value = {16'd0, count_disagree};
      ADDR_RES_SEQ:         register_value = {14'd0, seq_word};
      ADDR_RES_DDJ0:        register_value = {{16{res_ddj[15]}},  res_ddj[15:0]};
      ADDR_RES_DDJ1:        register_value = {{16{res_ddj[31]}},  res_ddj[31:16]};
      ADDR_RES_DDJ2:        register_value = {{16{res_ddj[47]}},  res_ddj[47:32]};
      ADDR_RES_DDJ3:        register_value = {{16{res_ddj[63]}},  res_ddj[63:48]};
      ADDR_RES_DDJ4:        register_value = {{16{res_ddj[79]}},  res_ddj[79:64]};
      ADDR_RES_DDJ5:        register_value = {{16{res_ddj[95]}},  res_ddj[95:80]};
      ADDR_RES_DDJ6:        register_value = {{16{res_ddj[111]}}, res_ddj[111:96]};
      ADDR_RES_DDJ7:        register_value = {{16{res_ddj[127]}}, res_ddj[127:112]};
      ADDR_RES_MU_LEFT:     register_value = {{16{res_mu_left[15]}},     res_mu_left};
      ADDR_RES_SIGMA_LEFT:  register_value = {{16{res_sigma_left[15]}},  res_sigma_left};
      ADDR_RES_MU_RIGHT:    register_value = {{16{res_mu_right[15]}},    res_mu_right};
      ADDR_RES_SIGMA_RIGHT: register_value = {{16{res_sigma_right[15]}}, res_sigma_right};
      ADDR_RES_DJ:          register_value = {{16{res_dj[15]}},          res_dj};
      ADDR_RES_RJ:          register_value = {{16{res_rj[15]}},          res_rj};
      ADDR_RES_EDGES:       register_value = {7'd0, res_edges};
      ADDR_RES_DISAGREE:    register_value = {7'd0, res_disagree};
      default:              register_value = 32'd0;
    endcase
  end

  // The fit returns 0 for a denied bank read
  wire read_complete = complete & ~access_write;

  always @(posedge clk_regs) begin
    if (reset_ring) begin
      mbox_rdata <= 32'd0;
    end else if (read_complete) begin
      mbox_rdata <= register_access ? register_value : bank_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Register clock enable
  // --------------------------------------------------------------------------

  // Every load condition of the registers on clk_regs. The request
  // synchronizer and pending_seq_valid load in every cycle and stay on clk.
  assign load_enable = reset | reset_ring |
                       start | complete | ack_clear | ack_set |
                       bank_done | bank_claim |
                       config_write | settings_clear | settings_load |
                       ctrl_write | stop_clear | stop_advance |
                       status_read | bank_refusal |
                       count_clear | gap_event | drop_event | overflow | disagree_event |
                       result_valid | seq_read | disagree_read | copy |
                       read_complete;

endmodule

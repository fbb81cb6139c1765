// ============================================================================
// jde_top.vh : ports and body of the engine's top level
// ============================================================================

(
  input  wire                   clk_smp,
  input  wire                   rst_smp_n,
  input  wire [159:0]           smp_data,
  input  wire                   smp_valid,

  output wire [63:0]            m_axis_tdata,
  output wire [7:0]             m_axis_tkeep,
  output wire                   m_axis_tvalid,
  output wire                   m_axis_tlast,
  output wire [16:0]            m_axis_tuser,
  input  wire                   m_axis_tready,

  input  wire                   clk_ring,
  input  wire                   rst_ring_n,
  input  wire                   ring_in_valid,
  input  wire                   ring_in_write,
  input  wire                   ring_in_ack,
  input  wire [15:0]            ring_in_addr,
  input  wire [31:0]            ring_in_data,
  output wire                   ring_out_valid,
  output wire                   ring_out_write,
  output wire                   ring_out_ack,
  output wire [15:0]            ring_out_addr,
  output wire [31:0]            ring_out_data,
  input  wire [3:0]             ring_node_id,

  input  wire                   scan_en,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire smp_reset_n;
  wire ring_reset_n;
  wire ring_reset_smp_n;

  jde_sync u_sync_smp_reset (
    .clk (clk_smp),
    .d   (rst_smp_n),
    .q   (smp_reset_n)
  );

  jde_sync u_sync_ring_reset (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_reset_n)
  );

  jde_sync u_sync_ring_reset_smp (
    .clk (clk_smp),
    .d   (rst_ring_n),
    .q   (ring_reset_smp_n)
  );

  wire smp_reset      = ~smp_reset_n;
  wire ring_reset     = ~ring_reset_n;
  wire ring_reset_smp = ~ring_reset_smp_n;

  // Scan chains are stitched after placement
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  wire        cfg_run;
  wire        cfg_pam4;
  wire        cfg_loop_en;
  wire [9:0]  cfg_thresh0;
  wire [9:0]  cfg_thresh1;
  wire [9:0]  cfg_thresh2;
  wire [3:0]  cfg_dist;
  wire [23:0] cfg_ups;
  wire [15:0] cfg_spu;
  wire [3:0]  cfg_loop_gain;
  wire [2:0]  cfg_hist_shift;
  wire [31:0] cfg_phase_init;
  wire [15:0] cfg_window_words;
  wire [8:0]  cfg_tail_min;
  wire        stopped;

  // --------------------------------------------------------------------------
  // First-level clock gates
  // --------------------------------------------------------------------------

  wire             clk_ctrl;
  wire             clk_front;
  wire             clk_fit;
  wire [LANES-1:0] clk_lane;

  wire             front_busy;
  wire             fit_busy;
  wire             bank_ext_active;
  wire             window_end;
  wire             bank_req;
  wire [LANES-1:0] lane_start;
  wire [LANES-1:0] interp_busy;
  wire [LANES-1:0] tie_busy;
  wire [LANES-1:0] pattern_busy;
  wire [LANES-1:0] hist_busy;

  // Always enabled, so that control sinks see the same gate delay as the rest
  jde_clock_gate u_gate_ctrl (
    .clk         (clk_smp),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_ctrl)
  );

  jde_clock_gate u_gate_front (
    .clk         (clk_smp),
    .enable      (smp_valid | front_busy | smp_reset),
    .test_enable (scan_en),
    .gclk        (clk_front)
  );

  // Register block, on from any of its load conditions
  wire clk_regs;
  wire regs_enable;

  jde_clock_gate u_gate_regs (
    .clk         (clk_smp),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gclk        (clk_regs)
  );

  jde_clock_gate u_gate_fit (
    .clk         (clk_smp),
    .enable      (fit_busy | window_end | bank_req | smp_reset),
    .test_enable (scan_en),
    .gclk        (clk_fit)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_gate
      jde_clock_gate u_gate_lane (
        .clk         (clk_smp),
        .enable      (lane_start[lane] | interp_busy[lane] | tie_busy[lane] |
                      pattern_busy[lane] | hist_busy[lane] | bank_ext_active | smp_reset),
        .test_enable (scan_en),
        .gclk        (clk_lane[lane])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Input, detector and compaction
  // --------------------------------------------------------------------------

  wire [LANES-1:0]    lane_valid;
  wire [LANES-1:0]    lane_prev;
  wire [LANES-1:0]    lane_accum;
  wire [LANES-1:0]    lane_rising;
  wire [LANES*4-1:0]  lane_pair;
  wire [LANES*40-1:0] lane_samples;
  wire [LANES*10-1:0] lane_level;

  wire        slot_run;
  wire        slot_first;
  wire        slot_word_valid;
  wire        slot_last;
  wire [31:0] slot_levels;
  wire [4:0]  gap_front_count;
  wire [4:0]  drop_count;
  wire        running;

  assign lane_start = lane_valid;

  jde_detect #(
    .LANES (LANES)
  ) u_detect (
    .clk              (clk_ctrl),
    .clk_front        (clk_front),
    .reset            (smp_reset),
    .cfg_run          (cfg_run),
    .cfg_pam4         (cfg_pam4),
    .cfg_thresh0      (cfg_thresh0),
    .cfg_thresh1      (cfg_thresh1),
    .cfg_thresh2      (cfg_thresh2),
    .cfg_dist         (cfg_dist),
    .cfg_window_words (cfg_window_words),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .front_busy       (front_busy),
    .running          (running),
    .lane_valid       (lane_valid),
    .lane_prev        (lane_prev),
    .lane_accum       (lane_accum),
    .lane_rising      (lane_rising),
    .lane_pair        (lane_pair),
    .lane_samples     (lane_samples),
    .lane_level       (lane_level),
    .slot_run         (slot_run),
    .slot_first       (slot_first),
    .slot_word_valid  (slot_word_valid),
    .slot_last        (slot_last),
    .slot_levels      (slot_levels),
    .window_end       (window_end),
    .gap_count        (gap_front_count),
    .drop_count       (drop_count)
  );

  // --------------------------------------------------------------------------
  // Shared timing unit
  // --------------------------------------------------------------------------

  wire [31:0]      phase_current;
  wire [31:0]      phase_previous;
  wire [511:0]     history_levels;
  wire [15:0]      history_valid;
  wire [3:0]       history_pointer_next;
  wire [2:0]       history_oldest;
  wire [2:0]       history_newest;
  wire             record_run;
  wire             record_last;
  wire [15:0]      record_stamp;
  wire             run_pam4;

  wire [LANES-1:0]    rec_valid;
  wire [LANES-1:0]    rec_prev;
  wire [LANES-1:0]    rec_accum;
  wire [LANES-1:0]    rec_disagree;
  wire [LANES-1:0]    rec_gap;
  wire [LANES*16-1:0] rec_tie;
  wire [LANES*7-1:0]  rec_pattern;

  jde_timing #(
    .LANES (LANES)
  ) u_timing (
    .clk                  (clk_ctrl),
    .reset                (smp_reset),
    .cfg_ups              (cfg_ups),
    .cfg_pam4             (cfg_pam4),
    .cfg_loop_en          (cfg_loop_en),
    .cfg_loop_gain        (cfg_loop_gain),
    .cfg_phase_init       (cfg_phase_init),
    .stopped              (stopped),
    .slot_run             (slot_run),
    .slot_first           (slot_first),
    .slot_word_valid      (slot_word_valid),
    .slot_last            (slot_last),
    .slot_levels          (slot_levels),
    .rec_valid            (rec_valid),
    .rec_tie              (rec_tie),
    .phase_current        (phase_current),
    .phase_previous       (phase_previous),
    .history_levels       (history_levels),
    .history_valid        (history_valid),
    .history_pointer_next (history_pointer_next),
    .history_oldest       (history_oldest),
    .history_newest       (history_newest),
    .record_run           (record_run),
    .record_last          (record_last),
    .record_stamp         (record_stamp),
    .run_pam4             (run_pam4)
  );

  // --------------------------------------------------------------------------
  // Bank access from the fit sequencer
  // --------------------------------------------------------------------------

  wire [6:0]          pattern_ext_addr;
  wire [63:0]         pattern_ext_wdata;
  wire [63:0]         pattern_ext_wmask;
  wire [LANES-1:0]    pattern_ext_read;
  wire [LANES-1:0]    pattern_ext_write;
  wire [LANES*64-1:0] pattern_ext_rdata;
  wire [6:0]          hist_ext_addr;
  wire [63:0]         hist_ext_wdata;
  wire [63:0]         hist_ext_wmask;
  wire [LANES-1:0]    hist_ext_read;
  wire [LANES-1:0]    hist_ext_write;
  wire [LANES*64-1:0] hist_ext_rdata;

  // --------------------------------------------------------------------------
  // Edge lanes
  // --------------------------------------------------------------------------

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire        edge_valid;
      wire        edge_prev;
      wire        edge_accum;
      wire [16:0] edge_time;
      wire        bin_valid;
      wire [7:0]  bin;

      jde_interp u_interp (
        .clk         (clk_lane[lane]),
        .reset       (smp_reset),
        .lane_valid  (lane_valid[lane]),
        .lane_prev   (lane_prev[lane]),
        .lane_accum  (lane_accum[lane]),
        .lane_rising (lane_rising[lane]),
        .lane_pair   (lane_pair[lane*4 +: 4]),
        .lane_samples(lane_samples[lane*40 +: 40]),
        .lane_level  (lane_level[lane*10 +: 10]),
        .edge_valid  (edge_valid),
        .edge_prev   (edge_prev),
        .edge_accum  (edge_accum),
        .edge_time   (edge_time),
        .busy        (interp_busy[lane])
      );

      jde_tie u_tie (
        .clk                  (clk_lane[lane]),
        .reset                (smp_reset),
        .cfg_pam4             (run_pam4),
        .cfg_ups              (cfg_ups),
        .cfg_spu              (cfg_spu),
        .edge_valid           (edge_valid),
        .edge_prev            (edge_prev),
        .edge_accum           (edge_accum),
        .edge_time            (edge_time),
        .phase_current        (phase_current),
        .phase_previous       (phase_previous),
        .history_levels       (history_levels),
        .history_valid        (history_valid),
        .history_pointer_next (history_pointer_next),
        .history_oldest       (history_oldest),
        .history_newest       (history_newest),
        .rec_valid            (rec_valid[lane]),
        .rec_prev             (rec_prev[lane]),
        .rec_accum            (rec_accum[lane]),
        .rec_tie              (rec_tie[lane*16 +: 16]),
        .rec_pattern          (rec_pattern[lane*7 +: 7]),
        .rec_disagree         (rec_disagree[lane]),
        .rec_gap              (rec_gap[lane]),
        .busy                 (tie_busy[lane])
      );

      jde_pattern_bank u_pattern_bank (
        .clk            (clk_lane[lane]),
        .reset          (smp_reset),
        .cfg_hist_shift (cfg_hist_shift),
        .rec_valid      (rec_valid[lane] & rec_accum[lane]),
        .rec_tie        (rec_tie[lane*16 +: 16]),
        .rec_pattern    (rec_pattern[lane*7 +: 7]),
        .ext_read       (pattern_ext_read[lane]),
        .ext_write      (pattern_ext_write[lane]),
        .ext_addr       (pattern_ext_addr),
        .ext_wdata      (pattern_ext_wdata),
        .ext_wmask      (pattern_ext_wmask),
        .ext_rdata      (pattern_ext_rdata[lane*64 +: 64]),
        .bin_valid      (bin_valid),
        .bin            (bin),
        .busy           (pattern_busy[lane])
      );

      jde_hist_bank u_hist_bank (
        .clk       (clk_lane[lane]),
        .reset     (smp_reset),
        .bin_valid (bin_valid),
        .bin       (bin),
        .ext_read  (hist_ext_read[lane]),
        .ext_write (hist_ext_write[lane]),
        .ext_addr  (hist_ext_addr),
        .ext_wdata (hist_ext_wdata),
        .ext_wmask (hist_ext_wmask),
        .ext_rdata (hist_ext_rdata[lane*64 +: 64]),
        .busy      (hist_busy[lane])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  wire stream_overflow;

  jde_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk           (clk_ctrl),
    .reset         (smp_reset),
    .rec_valid     (rec_valid),
    .rec_tie       (rec_tie),
    .rec_prev      (rec_prev[0]),
    .record_run    (record_run),
    .record_last   (record_last),
    .record_stamp  (record_stamp),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .overflow      (stream_overflow)
  );

  // --------------------------------------------------------------------------
  // Fit sequencer
  // --------------------------------------------------------------------------

  wire         clear_busy;
  wire         bank_write;
  wire [2:0]   bank_select;
  wire [6:0]   bank_word;
  wire         bank_half;
  wire [31:0]  bank_wdata;
  wire         bank_done;
  wire         bank_denied;
  wire [31:0]  bank_rdata;

  wire         result_valid;
  wire [1:0]   result_tail_valid;
  wire [127:0] result_ddj;
  wire [15:0]  result_mu_left;
  wire [15:0]  result_sigma_left;
  wire [15:0]  result_mu_right;
  wire [15:0]  result_sigma_right;
  wire [15:0]  result_dj;
  wire [15:0]  result_rj;
  wire [24:0]  result_edges;
  wire [24:0]  result_disagree;

  jde_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk                (clk_fit),
    .reset              (smp_reset),
    .cfg_pam4           (cfg_pam4),
    .cfg_hist_shift     (cfg_hist_shift),
    .cfg_tail_min       (cfg_tail_min),
    .stopped            (stopped),
    .window_end         (window_end),
    .fit_busy           (fit_busy),
    .clear_busy         (clear_busy),
    .bank_ext_active    (bank_ext_active),
    .pattern_ext_addr   (pattern_ext_addr),
    .pattern_ext_wdata  (pattern_ext_wdata),
    .pattern_ext_wmask  (pattern_ext_wmask),
    .pattern_ext_read   (pattern_ext_read),
    .pattern_ext_write  (pattern_ext_write),
    .pattern_ext_rdata  (pattern_ext_rdata),
    .hist_ext_addr      (hist_ext_addr),
    .hist_ext_wdata     (hist_ext_wdata),
    .hist_ext_wmask     (hist_ext_wmask),
    .hist_ext_read      (hist_ext_read),
    .hist_ext_write     (hist_ext_write),
    .hist_ext_rdata     (hist_ext_rdata),
    .bank_req           (bank_req),
    .bank_write         (bank_write),
    .bank_select        (bank_select),
    .bank_word          (bank_word),
    .bank_half          (bank_half),
    .bank_wdata         (bank_wdata),
    .bank_done          (bank_done),
    .bank_denied        (bank_denied),
    .bank_rdata         (bank_rdata),
    .result_valid       (result_valid),
    .result_tail_valid  (result_tail_valid),
    .result_ddj         (result_ddj),
    .result_mu_left     (result_mu_left),
    .result_sigma_left  (result_sigma_left),
    .result_mu_right    (result_mu_right),
    .result_sigma_right (result_sigma_right),
    .result_dj          (result_dj),
    .result_rj          (result_rj),
    .result_edges       (result_edges),
    .result_disagree    (result_disagree)
  );

  // --------------------------------------------------------------------------
  // Registers and ring node
  // --------------------------------------------------------------------------

  wire        mbox_req;
  wire [11:0] mbox_addr;
  wire        mbox_write;
  wire [31:0] mbox_wdata;
  wire        mbox_ack;
  wire [31:0] mbox_rdata;

  jde_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk_ctrl),
    .clk_regs           (clk_regs),
    .reset              (smp_reset),
    .reset_ring         (ring_reset_smp),
    .mbox_req           (mbox_req),
    .mbox_addr          (mbox_addr),
    .mbox_write         (mbox_write),
    .mbox_wdata         (mbox_wdata),
    .mbox_ack           (mbox_ack),
    .mbox_rdata         (mbox_rdata),
    .cfg_run            (cfg_run),
    .cfg_pam4           (cfg_pam4),
    .cfg_loop_en        (cfg_loop_en),
    .cfg_thresh0        (cfg_thresh0),
    .cfg_thresh1        (cfg_thresh1),
    .cfg_thresh2        (cfg_thresh2),
    .cfg_dist           (cfg_dist),
    .cfg_ups            (cfg_ups),
    .cfg_spu            (cfg_spu),
    .cfg_loop_gain      (cfg_loop_gain),
    .cfg_hist_shift     (cfg_hist_shift),
    .cfg_phase_init     (cfg_phase_init),
    .cfg_window_words   (cfg_window_words),
    .cfg_tail_min       (cfg_tail_min),
    .stopped            (stopped),
    .running            (running),
    .fit_busy           (fit_busy),
    .clear_busy         (clear_busy),
    .count_clear        (slot_first),
    .gap_front_count    (gap_front_count),
    .drop_count         (drop_count),
    .gap_tie            (rec_gap),
    .disagree           (rec_valid & rec_disagree),
    .overflow           (stream_overflow),
    .bank_req           (bank_req),
    .bank_write         (bank_write),
    .bank_select        (bank_select),
    .bank_word          (bank_word),
    .bank_half          (bank_half),
    .bank_wdata         (bank_wdata),
    .bank_done          (bank_done),
    .bank_denied        (bank_denied),
    .bank_rdata         (bank_rdata),
    .result_valid       (result_valid),
    .result_tail_valid  (result_tail_valid),
    .result_ddj         (result_ddj),
    .result_mu_left     (result_mu_left),
    .result_sigma_left  (result_sigma_left),
    .result_mu_right    (result_mu_right),
    .result_sigma_right (result_sigma_right),
    .result_dj          (result_dj),
    .result_rj          (result_rj),
    .result_edges       (result_edges),
    .result_disagree    (result_disagree),
    .load_enable        (regs_enable)
  );

  jde_ring u_ring (
    .clk            (clk_ring),
    .reset          (ring_reset),
    .ring_node_id   (ring_node_id),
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
    .mbox_req       (mbox_req),
    .mbox_addr      (mbox_addr),
    .mbox_write     (mbox_write),
    .mbox_wdata     (mbox_wdata),
    .mbox_ack       (mbox_ack),
    .mbox_rdata     (mbox_rdata)
  );

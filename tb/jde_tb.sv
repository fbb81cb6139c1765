// ============================================================================
// jde_tb.sv : self-checking top-level testbench of the jitter engine
// ============================================================================

`timescale 1ns/1ps

module jde_tb;

  import jde_tb_pkg::*;
  import jde_model_pkg::*;

  localparam bit [3:0] NODE = 4'h9;

  // ==========================================================================
  // Engine and its ports
  // ==========================================================================

  logic         clk_smp       = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         rst_smp_n     = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic [159:0] smp_data      = '0;
  logic         smp_valid     = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack   = 1'b0;
  logic [15:0]  ring_in_addr  = '0;
  logic [31:0]  ring_in_data  = '0;
  logic [3:0]   ring_node_id  = NODE;
  logic         scan_en       = 1'b0;
  logic [3:0]   scan_in       = '0;

  wire  [63:0]  m_axis_tdata;
  wire  [7:0]   m_axis_tkeep;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [16:0]  m_axis_tuser;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [3:0]   scan_out;

`ifdef JDE_FOUR_LANES
  jde4 dut (
`else
  jde dut (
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

  // ==========================================================================
  // Run settings and shared objects
  // ==========================================================================

  localparam int POWER_SLOTS = 10000;

  // Rate registers of the full-rate clock pattern, one edge a lane a word
  localparam longint FULL_RATE_UPS = (LANES == 4) ? 64'h40_0000 : 64'h30_0000;
  localparam int     FULL_RATE_SPU = (LANES == 4) ? 8192 : 10923;

  string       test_name   = "workload";
  int          seed        = 1;
  real         period_ns   = 0.888889;
  real         ring_phase  = 3.1;
  real         watchdog_us = 100.0;

  jde_random   rng;
  jde_random   junk;
  jde_wave     wave;
  jde_model    model;
  jde_config_t cfg;

  // ==========================================================================
  // Failure bookkeeping
  // ==========================================================================

  int errors        = 0;
  int errors_shown  = 0;
  int checks_beats  = 0;
  int checks_values = 0;
  int checks_frames = 0;

  function automatic void fail(string message);
    errors++;
    if (errors - errors_shown <= 60)
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    else if (errors - errors_shown == 61)
      $display("further failures are counted but not printed");
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    checks_values++;
    if (got != expected)
      fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, got, got));
  endfunction

  function automatic void expect_word(string what, bit [31:0] got, bit [31:0] expected);
    checks_values++;
    if (got != expected)
      fail($sformatf("%s: expected 0x%08h (%0d), got 0x%08h (%0d)", what, expected, $signed(expected), got, $signed(got)));
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks_values++;
    if (!condition)
      fail(what);
  endfunction

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // ==========================================================================
  // Sample driver and stream consumer state
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;

  typedef struct {
    longint    slot;
    jde_beat_t beat;
  } expected_beat_t;

  longint         cycle          = 0;
  bit             traffic_on     = 1'b0;
  bit             hold_idle_word = 1'b0;
  longint         valid_until    = -1;
  longint         stop_last_slot = -1;
  bit             start_request  = 1'b0;
  bit             stop_request   = 1'b0;
  bit             model_active   = 1'b0;
  longint         slot0_cycle    = 0;
  real            slot0_time     = 0.0;
  longint         slots_pushed   = 0;
  longint         wave_word0     = 0;
  bit             first_word     = 1'b0;
  longint         last_valid_slot = 0;
  longint         model_tlast_slot = -1;

  int             gap_spacing_min = 0;
  int             gap_spacing_max = 0;
  int             gap_left        = 0;
  int             gap_countdown   = 0;
  int             gap_length      = 0;
  int             gaps_made       = 0;

  bit             stream_check_on = 1'b0;
  int             ready_mode      = READY_HIGH;
  int             ready_low_percent = 0;
  longint         stall_first     = -1;
  longint         stall_last      = -1;
  bit             ready_low_in_run = 1'b0;
  bit             ready_ever_low  = 1'b0;
  bit             stalled_last    = 1'b0;
  jde_beat_t      held_beat;
  longint         quiet_from      = -1;
  bit             quiet           = 1'b0;

  expected_beat_t expected [$];
  longint         pending_tlast [$];
  jde_record_t    recent_records [$];
  int             beats_received  = 0;
  int             beats_dropped   = 0;
  int             tlast_resent    = 0;
  int             model_beats     = 0;
  int             model_empty_tlast = 0;
  int             model_records   = 0;
  int             latency_beat    = -1;
  int             latency_worst   = 0;
  int             records_by_word [longint];
  int             carry_records   = 0;
  int             carry_runs      = 0;
  int             carry_series    = 0;
  int             carry_longest   = 0;
  longint         last_carry_slot = -10;
  int             tie_sum         = 0;
  int             tie_count       = 0;
  longint         tie_from_slot   = 0;
  longint         tie_to_slot     = 0;
  int             tie_late_count  = 0;
  int             tie_early_count = 0;
  longint         lanes_from_slot = 0;
  longint         lanes_to_slot   = 0;
  int             lane_records [4];
  int             lane_beats      = 0;
  longint         loop_last_slot [4];
  int             loop_last_tie [4];
  int             loop_quiet_slots [4];

  // ==========================================================================
  // Timed starts, stops and holes of the settings sequences
  // ==========================================================================

  // Cycles at which the sample driver starts a run (the word driven then is
  // slot 0) and stops the model after the word driven then, and slots of a
  // run whose words are invalid. A run armed by the test has had its
  // start_run call when the CTRL write that set RUN was answered.
  longint start_at_cycle = -1;
  longint stop_at_cycle  = -1;
  longint hole_first     = -1;
  longint hole_end       = -1;
  bit     model_armed    = 1'b0;

  // clk_smp rising edges in ps, with the cycle of the word each one takes
  longint smp_rise_ps     = -1;
  longint smp_rise_cycle  = 0;
  longint smp_first_ps    = -1;
  longint smp_first_cycle = 0;
  longint ring_mark_ps    = 0;
  longint ring_rises      = 0;

  // Taken into a real variable first, because Verilator truncates $realtime
  // to whole ns when it is multiplied in the same expression
  function automatic longint time_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  always @(posedge clk_smp) begin
    smp_rise_ps    = time_ps();
    smp_rise_cycle = cycle;
    if (smp_first_ps < 0) begin
      smp_first_ps    = smp_rise_ps;
      smp_first_cycle = cycle;
    end
  end

  always @(posedge clk_ring)
    ring_rises++;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clocks();
    fork
      forever #(period_ns / 2.0) clk_smp = ~clk_smp;
      begin
        #(ring_phase);
        forever #5.0 clk_ring = ~clk_ring;
      end
    join_none
  endtask

  // ==========================================================================
  // Stream consumer and checker
  // ==========================================================================

  function automatic bit ready_now();
    if (stall_first >= 0 && cycle >= stall_first && cycle <= stall_last)
      return 1'b0;
    if (ready_mode == READY_RANDOM)
      return !rng.chance(ready_low_percent);
    return 1'b1;
  endfunction

  function automatic string record_note(longint slot, int lane);
    foreach (recent_records[i])
      if (recent_records[i].slot == slot && recent_records[i].lane == lane)
        return $sformatf(" (model record: pattern %0d, prev %0d, accumulated %0d)",
                         recent_records[i].pattern, recent_records[i].prev, recent_records[i].accum);
    return "";
  endfunction

  function automatic void compare_beat(jde_beat_t got, jde_beat_t want, longint slot);
    bit [15:0] got_tie;
    bit [15:0] want_tie;
    checks_beats++;
    for (int k = 0; k < 4; k++) begin
      got_tie  = got.tdata[16*k +: 16];
      want_tie = want.tdata[16*k +: 16];
      if (got.tkeep[2*k +: 2] != want.tkeep[2*k +: 2] || got_tie != want_tie)
        fail($sformatf("slot %0d lane %0d: expected keep %b TIE %0d, got keep %b TIE %0d%s",
                       slot, k, want.tkeep[2*k +: 2], $signed(want_tie),
                       got.tkeep[2*k +: 2], $signed(got_tie), record_note(slot, k)));
    end
    if (got.tlast != want.tlast)
      fail($sformatf("slot %0d: expected tlast %0d, got %0d", slot, want.tlast, got.tlast));
    if (got.tuser != want.tuser)
      fail($sformatf("slot %0d: expected tuser 0x%0h, got 0x%0h", slot, want.tuser, got.tuser));
  endfunction

  function automatic void take_beat(jde_beat_t got);
    longint current;
    longint slot;
    int     latency;
    int     word_count;
    bit     drops_allowed;

    beats_received++;
    // The word of a slot is driven at the falling edge of its cycle and taken
    // at the next rising edge, and this beat, taken with m_axis_tready set, is
    // transferred at the next rising edge too. The difference of cycles is
    // therefore the count of clk_smp edges from the one that registers the
    // word to the one that transfers the beat.
    current = cycle - slot0_cycle;
    latency = int'((current - longint'(got.tuser[15:0])) & 65535);
    slot    = current - latency;

    // beat form
    for (int k = 0; k < 4; k++) begin
      if (got.tkeep[2*k] != got.tkeep[2*k+1])
        fail($sformatf("slot %0d: tkeep 0x%0h splits lane %0d", slot, got.tkeep, k));
      if (!got.tkeep[2*k] && got.tdata[16*k +: 16] != 16'h0)
        fail($sformatf("slot %0d: lane %0d is empty but carries data 0x%0h", slot, k, got.tdata[16*k +: 16]));
      if (k >= LANES && got.tkeep[2*k +: 2] != 2'b00)
        fail($sformatf("slot %0d: lane %0d filled in an engine of %0d lanes", slot, k, LANES));
    end
    if (got.tuser[16] && !got.tkeep[0])
      fail($sformatf("slot %0d: carried flag set with lane 0 empty", slot));

    // window marker sent again after an overflow, for the newest dropped
    // tlast beat only
    if (got.tkeep == 8'h0 && got.tlast && !got.tuser[16]) begin
      foreach (pending_tlast[i]) begin
        if (pending_tlast[i] == slot) begin
          pending_tlast.delete(i);
          tlast_resent++;
          return;
        end
      end
    end

    // beats lost at the stream FIFO
    drops_allowed = ready_low_in_run;
    while (expected.size() > 0 && expected[0].slot < slot) begin
      if (!drops_allowed)
        fail($sformatf("beat of slot %0d missing with m_axis_tready high (next beat has slot %0d)",
                       expected[0].slot, slot));
      beats_dropped++;
      if (expected[0].beat.tlast) begin
        pending_tlast.delete();
        pending_tlast.push_back(expected[0].slot);
      end
      void'(expected.pop_front());
    end

    // the marker of a window whose own beat was dropped, sent before any
    // later beat has shown the drop
    if (drops_allowed && got.tkeep == 8'h0 && got.tlast && !got.tuser[16] && expected.size() > 0 &&
        expected[0].slot == slot && expected[0].beat.tlast && expected[0].beat.tkeep != 8'h0) begin
      beats_dropped++;
      tlast_resent++;
      void'(expected.pop_front());
      return;
    end

    if (expected.size() == 0 || expected[0].slot != slot) begin
      fail($sformatf("unexpected beat for slot %0d (stamp %0d, keep 0x%0h, tlast %0d, next expected slot %0d)",
                     slot, got.tuser[15:0], got.tkeep, got.tlast,
                     (expected.size() > 0) ? expected[0].slot : -1));
      return;
    end
    compare_beat(got, expected[0].beat, slot);
    void'(expected.pop_front());

    // latency, fixed while the consumer never stalls
    if (!ready_low_in_run) begin
      if (latency_beat < 0)
        latency_beat = latency;
      else if (latency != latency_beat)
        fail($sformatf("slot %0d: latency %0d cycles, earlier beats took %0d", slot, latency, latency_beat));
      if (got.tkeep != 8'h0 && latency + int'(got.tuser[16]) > latency_worst)
        latency_worst = latency + int'(got.tuser[16]);
    end

    // records by lane over a chosen span of slots
    if (slot >= lanes_from_slot && slot < lanes_to_slot) begin
      lane_beats++;
      for (int k = 0; k < 4; k++)
        if (got.tkeep[2*k])
          lane_records[k]++;
    end

    // records by their own word
    for (int k = 0; k < 4; k++) begin
      if (got.tkeep[2*k]) begin
        longint own;
        own = slot - ((k == 0 && got.tuser[16]) ? 1 : 0);
        word_count = records_by_word.exists(own) ? records_by_word[own] : 0;
        records_by_word[own] = word_count + 1;
        if (slot >= tie_from_slot && slot < tie_to_slot) begin
          tie_sum += int'($signed(got.tdata[16*k +: 16]));
          tie_count++;
          if ($signed(got.tdata[16*k +: 16]) <= -16'sd1925)
            tie_late_count++;
          if ($signed(got.tdata[16*k +: 16]) >= 16'sd1925)
            tie_early_count++;
        end
      end
    end
    if (got.tuser[16]) begin
      carry_records++;
      if (last_carry_slot == slot - 1) begin
        carry_runs++;
        carry_series++;
      end else begin
        carry_series = 1;
      end
      if (carry_series > carry_longest)
        carry_longest = carry_series;
      last_carry_slot = slot;
    end
  endfunction

  task automatic stream_edge();
    jde_beat_t got;
    bit        ready;

    got.tdata = m_axis_tdata;
    got.tkeep = m_axis_tkeep;
    got.tlast = m_axis_tlast;
    got.tuser = m_axis_tuser;

    if (stream_check_on) begin
      if (quiet_from >= 0 && cycle >= quiet_from) begin
        expected.delete();
        pending_tlast.delete();
        quiet_from = -1;
        quiet      = 1'b1;
      end
      if (m_axis_tvalid !== 1'b1) begin
        if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 64'h0 || m_axis_tkeep !== 8'h0 ||
            m_axis_tlast !== 1'b0 || m_axis_tuser !== 17'h0)
          fail($sformatf("cycle %0d: stream outputs not zero while m_axis_tvalid is low", cycle));
        if (stalled_last)
          fail($sformatf("cycle %0d: beat withdrawn while m_axis_tready was low", cycle));
      end else begin
        if (quiet)
          fail($sformatf("cycle %0d: m_axis_tvalid high after a clk_smp reset, before a run", cycle));
        if (stalled_last && got != held_beat)
          fail($sformatf("cycle %0d: beat changed while m_axis_tready was low", cycle));
      end
    end

    ready = ready_now();
    m_axis_tready = ready;
    if (!ready) begin
      ready_low_in_run = 1'b1;
      ready_ever_low   = 1'b1;
    end
    stalled_last = stream_check_on && (m_axis_tvalid === 1'b1) && !ready;
    held_beat    = got;
    if (stream_check_on && m_axis_tvalid === 1'b1 && ready)
      take_beat(got);
  endtask

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  function automatic bit word_valid_now();
    if (gap_spacing_max == 0)
      return 1'b1;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (gap_countdown > 0) begin
      gap_countdown--;
      return 1'b1;
    end
    gap_length    = gap_length % 8 + 1;
    gap_left      = gap_length - 1;
    gap_countdown = rng.between(gap_spacing_min, gap_spacing_max);
    gaps_made++;
    return 1'b0;
  endfunction

  function automatic void drain_model();
    jde_beat_t      beat;
    expected_beat_t entry;
    longint         last;
    last = slots_pushed - 1;
    while (model.beats.size() > 0) begin
      beat        = model.beats.pop_front();
      entry.slot  = last - ((last - longint'(beat.tuser[15:0])) & 65535);
      entry.beat  = beat;
      expected.push_back(entry);
      if (beat.tlast)
        model_tlast_slot = entry.slot;
      model_beats++;
      if (beat.tkeep == 8'h0 && beat.tlast)
        model_empty_tlast++;
    end
    while (model.records.size() > 0) begin
      recent_records.push_back(model.records.pop_front());
      model_records++;
      note_loop_term(recent_records[recent_records.size() - 1]);
      if (recent_records.size() > 512)
        void'(recent_records.pop_front());
    end
  endfunction

  // Slots in which a lane has no record right after one with a nonzero TIE
  // while the loop runs. A record field that held its TIE into such a slot
  // would add it to the loop sum a second time.
  function automatic void note_loop_term(jde_record_t record);
    if (cfg.loop_en && loop_last_slot[record.lane] >= 0 && record.slot > loop_last_slot[record.lane] + 1 &&
        loop_last_tie[record.lane] != 0)
      loop_quiet_slots[record.lane]++;
    loop_last_slot[record.lane] = record.slot;
    loop_last_tie[record.lane]  = record.tie;
  endfunction

  function automatic bit [159:0] junk_word();
    return {junk.next32(), junk.next64(), junk.next64()};
  endfunction

  // Words built by a test, used ahead of the generator
  bit [159:0] crafted_words [$];
  bit         crafted_valid [$];

  // Crossings of T1 in the driven samples, to show that edges cross it more
  // than once
  int crossings_seen = 0;
  bit above_last     = 1'b0;

  function automatic void count_crossings(bit [159:0] word);
    bit above;
    for (int i = 0; i < 16; i++) begin
      above = $signed(word[10*i +: 10]) >= cfg.thresh1;
      if (above != above_last)
        crossings_seen++;
      above_last = above;
    end
  endfunction

  task automatic sample_edge();
    bit [159:0] word;
    bit         valid;

    if (cycle == start_at_cycle) begin
      start_request  = 1'b1;
      start_at_cycle = -1;
    end
    if (start_request) begin
      start_request    = 1'b0;
      if (!model_armed)
        model.start_run();
      model_armed      = 1'b0;
      model_active     = 1'b1;
      slot0_cycle      = cycle;
      slot0_time       = $realtime + period_ns / 2.0;
      slots_pushed     = 0;
      wave_word0       = wave.sample_next / 16;
      traffic_on       = 1'b1;
      first_word       = 1'b1;
      quiet            = 1'b0;
      ready_low_in_run = 1'b0;
      beats_dropped    = 0;
      recent_records.delete();
      records_by_word.delete();
      foreach (loop_last_slot[k])
        loop_last_slot[k] = -1;
      gap_left         = 0;
      gap_countdown    = rng.between(gap_spacing_min, gap_spacing_max);
    end

    if (traffic_on && crafted_words.size() > 0) begin
      word  = crafted_words.pop_front();
      valid = crafted_valid.pop_front();
      first_word = 1'b0;
      if (!valid)
        word = junk_word();
    end else if (traffic_on) begin
      word  = wave.next_word();
      valid = first_word || word_valid_now();
      if (valid_until >= 0 && slots_pushed > valid_until)
        valid = 1'b0;
      if (slots_pushed >= hole_first && slots_pushed < hole_end)
        valid = 1'b0;
      first_word = 1'b0;
      if (!valid)
        word = junk_word();
    end else begin
      valid = 1'b0;
      word  = hold_idle_word ? smp_data : junk_word();
    end
    smp_valid = valid;
    smp_data  = word;
    if (valid)
      count_crossings(word);

    if (model_active) begin
      model.push_slot(valid, word);
      if (valid)
        last_valid_slot = slots_pushed;
      slots_pushed++;
      if (cycle == stop_at_cycle) begin
        stop_request  = 1'b1;
        stop_at_cycle = -1;
      end
      if (stop_request) begin
        stop_request = 1'b0;
        model.stop_run();
        model_active = 1'b0;
      end
      drain_model();
    end
  endtask

  always @(negedge clk_smp) begin
    cycle++;
    stream_edge();
    sample_edge();
  end

  // ==========================================================================
  // Ring master and frame monitor
  // ==========================================================================

  int       ring_gap_max    = 2;
  bit       ring_foreign    = 1'b0;
  int       ring_limit      = 600;
  bit       monitor_on      = 1'b0;
  int       ring_low_edges  = 0;
  int       ring_high_edges = 0;
  bit       sent_valid;
  bit       sent_write;
  bit       sent_ack;
  bit [15:0] sent_addr;
  bit [31:0] sent_data;
  bit       sent_checked    = 1'b0;
  bit       sent_dropped    = 1'b0;
  bit       sent_quiet      = 1'b0;
  int       ring_frames     = 0;
  int       ring_answers    = 0;
  int       last_frames     = 0;

  task automatic ring_drive(bit valid, bit write, bit ack, bit [15:0] address, bit [31:0] data);
    ring_in_valid = valid;
    ring_in_write = write;
    ring_in_ack   = ack;
    ring_in_addr  = address;
    ring_in_data  = data;
  endtask

  // Frames with valid low carry random fields, so that a node that looks at
  // them without valid is caught.
  task automatic ring_idle();
    ring_drive(1'b0, junk.chance(50), junk.chance(50), {junk.chance(50) ? NODE : 4'(junk.below(16)), 12'(junk.below(64))},
               junk.next32());
  endtask

  task automatic ring_other_frame();
    bit [3:0] node;
    node = 4'(junk.below(15));
    if (node >= NODE)
      node = node + 4'd1;
    ring_drive(1'b1, junk.chance(50), junk.chance(50), {node, 12'(junk.below(4096))}, junk.next32());
  endtask

  task automatic ring_foreign_frame();
    if (junk.chance(25))
      ring_drive(1'b1, junk.chance(50), 1'b1, {NODE, 12'(junk.below(4096))}, junk.next32());
    else
      ring_other_frame();
  endtask

  always @(posedge clk_ring) begin
    sent_valid   = ring_in_valid;
    sent_write   = ring_in_write;
    sent_ack     = ring_in_ack;
    sent_addr    = ring_in_addr;
    sent_data    = ring_in_data;
    if (rst_ring_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    sent_checked = monitor_on && (ring_high_edges >= 3);
    sent_dropped = monitor_on && (ring_high_edges == 1 || ring_high_edges == 2);
    sent_quiet   = monitor_on && (ring_low_edges >= 3);
  end

  always @(negedge clk_ring) begin
    if (sent_checked) begin
      checks_frames++;
      if (ring_out_valid !== sent_valid) begin
        fail($sformatf("ring: frame valid %0d forwarded as valid %0d (addr 0x%0h, clk_ring edge %0d after rst_ring_n rose)",
                       sent_valid, ring_out_valid, sent_addr, ring_high_edges));
      end else if (sent_valid) begin
        if (ring_out_write !== sent_write || ring_out_addr !== sent_addr)
          fail($sformatf("ring: frame addr 0x%0h write %0d forwarded as addr 0x%0h write %0d",
                         sent_addr, sent_write, ring_out_addr, ring_out_write));
        if (sent_addr[15:12] != NODE || sent_ack) begin
          if (ring_out_ack !== sent_ack || ring_out_data !== sent_data)
            fail($sformatf("ring: frame for node %0d with ack %0d not forwarded unchanged (data 0x%0h ack %0d, got 0x%0h ack %0d)",
                           sent_addr[15:12], sent_ack, sent_data, sent_ack, ring_out_data, ring_out_ack));
        end else if (ring_out_ack !== 1'b1 && ring_out_data !== sent_data) begin
          fail($sformatf("ring: unanswered frame addr 0x%0h changed its data 0x%0h to 0x%0h",
                         sent_addr, sent_data, ring_out_data));
        end
      end
    end else if (sent_dropped) begin
      checks_frames++;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring: frame valid %0d addr 0x%0h at clk_ring edge %0d after rst_ring_n rose forwarded, inside the synchronized reset",
                       sent_valid, sent_addr, ring_high_edges));
    end else if (sent_quiet && ring_out_valid !== 1'b0) begin
      fail("ring: ring_out_valid high during a clk_ring reset");
    end
  end

  // Forwarded fields with valid low
  // The node loads its frame fields only with a valid frame, so they hold the
  // last frame (zero after reset) through the idle cycles that carry junk.
  // The copy is four-state, so that unknown DDJ data read before the
  // pseudo-inverse is loaded compares equal to itself while it is held.
  logic [49:0] ring_out_held;

  always @(negedge clk_ring) begin
    if (sent_checked && !sent_valid &&
        {ring_out_write, ring_out_ack, ring_out_addr, ring_out_data} !== ring_out_held)
      fail($sformatf("ring: idle cycle changed the forwarded fields to write %0d ack %0d addr 0x%0h data 0x%0h (held 0x%0h)",
                     ring_out_write, ring_out_ack, ring_out_addr, ring_out_data, ring_out_held));
    ring_out_held = {ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
  end

  // Frames for other nodes in every ring cycle, for the power phases. The
  // test issues no access of its own while they run.
  bit ring_traffic      = 1'b0;
  bit ring_traffic_last = 1'b0;

  always @(negedge clk_ring) begin
    if (ring_traffic) begin
      if (junk.chance(75))
        ring_other_frame();
      else
        ring_idle();
    end else if (ring_traffic_last) begin
      ring_idle();
    end
    ring_traffic_last = ring_traffic;
  end

  // Accesses are queued to one server process. Keeping the frame loop in a
  // single place stops the simulator from copying it into every caller.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit        single;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int            ring_issued = 0;
  int            ring_served = 0;
  bit [31:0]     ring_result;

  task automatic ring_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    ring_request_t request;
    int            ticket;
    request.write   = write;
    request.address = address;
    request.data    = wdata;
    request.single  = 1'b0;
    ring_requests.push_back(request);
    ring_issued++;
    ticket = ring_issued;
    wait (ring_served >= ticket);
    rdata = ring_result;
  endtask

  // One frame for this node, sent once and not collected
  task automatic ring_single(bit write, bit [11:0] address, bit [31:0] data);
    ring_request_t request;
    int            ticket;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.single  = 1'b1;
    ring_requests.push_back(request);
    ring_issued++;
    ticket = ring_issued;
    wait (ring_served >= ticket);
  endtask

  // The frame is repeated until it returns with ack high. A read frame
  // carries random data, which the mailbox must not compare.
  initial begin
    ring_request_t request;
    bit [15:0]     full;
    int            frames;
    int            idle;
    forever begin
      wait (ring_issued > ring_served);
      request = ring_requests.pop_front();
      full    = {NODE, request.address};
      frames  = 0;
      ring_result = 32'h0;
      @(negedge clk_ring);
      forever begin
        ring_drive(1'b1, request.write, 1'b0, full, request.write ? request.data : junk.next32());
        frames++;
        ring_frames++;
        @(negedge clk_ring);
        ring_idle();
        if (request.single)
          break;
        if (ring_out_valid === 1'b1 && ring_out_ack === 1'b1 && ring_out_addr === full &&
            ring_out_write === request.write) begin
          ring_result = ring_out_data;
          ring_answers++;
          last_frames = frames;
          if (request.write && ring_result !== request.data)
            fail($sformatf("ring: write of 0x%0h to 0x%03h answered with data 0x%0h",
                           request.data, request.address, ring_result));
          break;
        end
        if (frames >= ring_limit) begin
          fail($sformatf("ring: access to 0x%03h (write %0d) not answered after %0d frames",
                         request.address, request.write, frames));
          break;
        end
        idle = junk.below(ring_gap_max + 1);
        repeat (idle) begin
          if (ring_foreign && junk.chance(60))
            ring_foreign_frame();
          @(negedge clk_ring);
          ring_idle();
        end
      end
      ring_served++;
    end
  end

  // Test procedures live in a class so that the simulator builds each one
  // once instead of copying it into every caller.
  class jde_bench;

    // ========================================================================
    // Registers, configuration and runs
    // ========================================================================

    task automatic reg_write(bit [11:0] address, bit [31:0] value);
      bit [31:0] echo;
      ring_access(1'b1, address, value, echo);
    endtask

    task automatic reg_read(bit [11:0] address, output bit [31:0] value);
      ring_access(1'b0, address, 32'h0, value);
    endtask

    task automatic reg_check(bit [11:0] address, bit [31:0] expected_value, string what);
      bit [31:0] value;
      reg_read(address, value);
      expect_word($sformatf("%s (register 0x%03h)", what, address), value, expected_value);
    endtask

    function automatic bit [31:0] ctrl_word(bit run);
      return {29'h0, cfg.loop_en, cfg.pam4, run};
    endfunction

    // Without detector the threshold registers keep what an earlier write
    // left there
    task automatic write_config(bit detector = 1'b1);
      if (detector) begin
        reg_write(REG_THRESH_LOW,  {6'h0, 10'(cfg.thresh1), 6'h0, 10'(cfg.thresh0)});
        reg_write(REG_THRESH_HIGH, {12'h0, 4'(cfg.distance), 6'h0, 10'(cfg.thresh2)});
      end
      reg_write(REG_UPS,         {8'h0, 24'(cfg.ups)});
      reg_write(REG_SPU,         {5'h0, 3'(cfg.hist_shift), 4'h0, 4'(cfg.loop_gain), 16'(cfg.spu)});
      reg_write(REG_PHASE_INIT,  32'(cfg.phase_init));
      reg_write(REG_WINDOW,      {7'h0, 9'(cfg.tail_min), 16'(cfg.window_words)});
    endtask

    // Rate settings that agree with a signal of the given samples per UI
    function automatic void set_rate(real spu_value);
      cfg.ups = longint'($floor(16777216.0 / spu_value + 0.5));
      cfg.spu = int'($floor(spu_value * 2048.0 + 0.5));
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk_smp);
    endtask

    // Start a run whose reference lags the signal by tie_ui. Words stay invalid
    // until the CTRL write is answered, so that slot 0 is the first word after.
    task automatic run_start(real tie_ui, bit detector = 1'b1);
      traffic_on = 1'b0;
      wait_cycles(2);
      wave.retime();
      cfg.phase_init = longint'(wave.phase_at_next(tie_ui, real'(16777216.0) / real'(cfg.ups)));
      write_config(detector);
      model.set_config(cfg);
      reg_write(REG_CTRL, ctrl_word(1'b1));
      start_request = 1'b1;
      while (!model_active)
        @(negedge clk_smp);
    endtask

    function automatic longint slot_now();
      return cycle - slot0_cycle;
    endfunction

    task automatic wait_slot(longint slot);
      while (slot_now() < slot)
        @(negedge clk_smp);
    endtask

    // Every beat the model made must have arrived, or have been dropped where
    // back-pressure allows it
    task automatic stream_settle();
      wait_cycles(80);
      while (expected.size() > 0) begin
        if (!ready_low_in_run)
          fail($sformatf("beat of slot %0d never sent (keep 0x%0h, tlast %0d)",
                         expected[0].slot, expected[0].beat.tkeep, expected[0].beat.tlast));
        beats_dropped++;
        if (expected[0].beat.tlast) begin
          pending_tlast.delete();
          pending_tlast.push_back(expected[0].slot);
        end
        void'(expected.pop_front());
      end
      foreach (pending_tlast[i])
        fail($sformatf("tlast of the window ending at slot %0d never sent", pending_tlast[i]));
      pending_tlast.delete();
    endtask

    task automatic run_stop();
      traffic_on = 1'b0;
      wait_cycles(48);
      reg_write(REG_CTRL, ctrl_word(1'b0));
      stop_request = 1'b1;
      while (model_active)
        @(negedge clk_smp);
      stream_settle();
    endtask

    task automatic check_counters(string where);
      reg_check(REG_CNT_GAP,      32'(saturate16(model.cnt_gap)),      {where, " CNT_GAP"});
      reg_check(REG_CNT_DROP,     32'(saturate16(model.cnt_drop)),     {where, " CNT_DROP"});
      reg_check(REG_CNT_DISAGREE, 32'(saturate16(model.cnt_disagree)), {where, " CNT_DISAGREE"});
      reg_check(REG_CNT_OVERFLOW, 32'(saturate16(beats_dropped)),      {where, " CNT_OVERFLOW"});
    endtask

    // ========================================================================
    // Results and banks
    // ========================================================================

    typedef bit [31:0] result_words_t [RESULT_WORDS];

    function automatic bit find_result(int window_number, output jde_result_t result);
      for (int i = model.results.size() - 1; i >= 0; i--) begin
        if ((model.results[i].seq & 65535) == window_number) begin
          result = model.results[i];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic void compare_results(result_words_t words, bit ddj_known, string where);
      jde_result_t result;
      int          window_number;
      window_number = int'(words[0][15:0]);
      if (!find_result(window_number, result)) begin
        fail($sformatf("%s: RES_SEQ %0d names no window of the model (%0d windows)", where, window_number, model.results.size()));
        return;
      end
      expect_word({where, " RES_SEQ"}, words[0], {14'h0, result.right_valid, result.left_valid, 16'(result.seq)});
      if (ddj_known)
        for (int b = 0; b < 8; b++)
          expect_word($sformatf("%s RES_DDJ%0d", where, b), words[1+b], 32'(result.ddj[b]));
      expect_word({where, " RES_MU_LEFT"},     words[9],  32'(result.mu_left));
      expect_word({where, " RES_SIGMA_LEFT"},  words[10], 32'(result.sigma_left));
      expect_word({where, " RES_MU_RIGHT"},    words[11], 32'(result.mu_right));
      expect_word({where, " RES_SIGMA_RIGHT"}, words[12], 32'(result.sigma_right));
      expect_word({where, " RES_DJ"},          words[13], 32'(result.dj));
      expect_word({where, " RES_RJ"},          words[14], 32'(result.rj));
      expect_word({where, " RES_EDGES"},       words[15], 32'(result.edges));
      expect_word({where, " RES_DISAGREE"},    words[16], 32'(result.disagree));
    endfunction

    task automatic read_results(output result_words_t words);
      for (int i = 0; i < RESULT_WORDS; i++)
        reg_read(REG_RES_SEQ + 12'(i), words[i]);
    endtask

    // Poll RES_SEQ until it names the given window, then read the rest of the set
    task automatic wait_result(int window_number, bit ddj_known, string where);
      result_words_t words;
      int            polls;
      polls = 0;
      forever begin
        reg_read(REG_RES_SEQ, words[0]);
        if (int'(words[0][15:0]) == window_number)
          break;
        if (int'(words[0][15:0]) != window_number - 1)
          fail($sformatf("%s: RES_SEQ read %0d while waiting for window %0d", where, words[0][15:0], window_number));
        polls++;
        if (polls > 2000) begin
          fail($sformatf("%s: window %0d never reached RES_SEQ", where, window_number));
          return;
        end
        wait_cycles(40);
      end
      for (int i = 1; i < RESULT_WORDS; i++)
        reg_read(REG_RES_SEQ + 12'(i), words[i]);
      compare_results(words, ddj_known, where);
    endtask

    function automatic bit [11:0] bank_address(int bank, int word, int half);
      return REG_BANK | 12'(bank << 8) | 12'(word << 1) | 12'(half);
    endfunction

    task automatic bank_read(int bank, int word, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      reg_read(bank_address(bank, word, 0), low);
      reg_read(bank_address(bank, word, 1), high);
      value = {high, low};
    endtask

    // Writes the chosen halves and keeps the model's copy in step
    task automatic bank_write(int bank, int word, bit [63:0] value, bit [1:0] halves);
      bit [63:0] mask;
      mask = 64'h0;
      if (halves[0]) begin
        reg_write(bank_address(bank, word, 0), value[31:0]);
        mask[31:0] = 32'hFFFF_FFFF;
      end
      if (halves[1]) begin
        reg_write(bank_address(bank, word, 1), value[63:32]);
        mask[63:32] = 32'hFFFF_FFFF;
      end
      model.write_bank(bank, word, value, mask);
    endtask

    task automatic bank_check(int bank, int word, string where);
      bit [63:0] value;
      bit [63:0] want;
      bank_read(bank, word, value);
      want = model.read_bank(bank, word);
      checks_values++;
      if (value != want)
        fail($sformatf("%s: bank %0d word %0d expected 0x%016h, got 0x%016h", where, bank, word, want, value));
    endtask

    // Bank of a lane, 0 for the pattern bank and 1 for the histogram bank
    function automatic int lane_bank(int lane, int kind);
      return 4 * kind + lane;
    endfunction

    // Words the model holds as nonzero, plus a few others of each used bank
    task automatic bank_check_used(string where, int extra);
      bit [63:0] value;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank % 4 >= LANES)
          continue;
        for (int word = 0; word < ((bank < 4) ? 128 : 64); word++) begin
          value = model.read_bank(bank, word);
          if (value != 64'h0)
            bank_check(bank, word, where);
        end
        repeat (extra)
          bank_check(bank, rng.below((bank < 4) ? 128 : 64), where);
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Assert rst_smp_n now for the given clk_smp cycles. The stream must fall
    // silent within three cycles, and the model restarts from its reset state.
    task automatic smp_reset_pulse(int cycles);
      rst_smp_n    = 1'b0;
      quiet_from   = (clk_smp ? cycle + 1 : cycle) + 3;
      model_active = 1'b0;
      stop_request = 1'b0;
      #(period_ns * cycles);
      rst_smp_n = 1'b1;
      model.smp_reset();
      drain_model();
      expected.delete();
    endtask

    task automatic power_up(bit minimum);
      rst_smp_n  = 1'b0;
      rst_ring_n = 1'b0;
      if (minimum) begin
        #(1.3 + 0.01 * real'(rng.below(100)));
        fork
          #(period_ns * 4.0) rst_smp_n = 1'b1;
          #(40.0) rst_ring_n = 1'b1;
        join
      end else begin
        #(60.0);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        @(negedge clk_smp);
        rst_smp_n = 1'b1;
        repeat (4)
          @(negedge clk_ring);
      end
      model.smp_reset();
      drain_model();
      expected.delete();
      monitor_on      = 1'b1;
      stream_check_on = 1'b1;
      quiet           = 1'b1;
    endtask

    // ========================================================================
    // Figures and verdict
    // ========================================================================

    task automatic finish_run();
      $display("checks: %0d of %0d beats received, %0d frames, %0d ring accesses in %0d frames, %0d values",
               checks_beats, beats_received, checks_frames, ring_answers, ring_frames, checks_values);
      $display("model: %0d beats, %0d records; %0d beats dropped in the last run", model_beats, model_records,
               beats_dropped);
      if (!ready_ever_low && latency_beat >= 0)
        $display("FIGURE stream_latency_cycles %0d", latency_worst);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed", errors);
      $finish;
    endtask

    // ========================================================================
    // Signal presets
    // ========================================================================

    task automatic nrz_setup(real spu_value, int source);
      wave.pam4   = 1'b0;
      wave.spu    = spu_value;
      wave.source = source;
      wave.level  = '{-250.0, -80.0, 80.0, 250.0};
      cfg          = model.reset_config();
      cfg.pam4     = 1'b0;
      cfg.thresh0  = -160;
      cfg.thresh1  = 0;
      cfg.thresh2  = 160;
      cfg.distance     = int'($floor(spu_value / 2.0));
      set_rate(spu_value);
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    // Longest span of words from first_min on, ending before end_max, whose
    // generator edge count is exactly LANES a word and whose ends lie clear
    // of edges, so that engine and generator give each edge the same word
    task automatic steady_span(longint first_min, longint end_max, output longint first_word,
                               output longint end_word);
      int drift;
      first_word = first_min;
      while (wave.edge_near(wave_word0 + first_word, 0.3))
        first_word++;
      drift    = 0;
      end_word = first_word;
      for (longint w = first_word; w < end_max; w++) begin
        drift += wave.edges_between(wave_word0 + w, wave_word0 + w + 1) - LANES;
        if (drift == 0 && !wave.edge_near(wave_word0 + w + 1, 0.3))
          end_word = w + 1;
      end
    endtask

    function automatic int records_between(longint first_word, longint end_word);
      int records;
      records = 0;
      for (longint w = first_word; w < end_word; w++)
        if (records_by_word.exists(w))
          records += records_by_word[w];
      return records;
    endfunction

    // Full-rate NRZ clock pattern at 16 / LANES samples per UI, one edge a
    // lane in every word (4.5 GBd at four lanes). The edges sit 0.1 sample
    // before the word boundaries, so jitter moves them across and the carry
    // runs in series.
    task automatic nrz_full_rate();
      nrz_setup(16.0 / real'(LANES), SOURCE_CLOCK);
      wave.start     = 15.9;
      wave.rise      = 1.6;
      wave.rj        = 0.02;
      wave.pj        = 0.03;
      wave.pj_period = 97.0;
      wave.noise     = 2.0;
      cfg.loop_en    = 1'b1;
      cfg.loop_gain  = 5;
      cfg.hist_shift = 3;
    endtask

    task automatic test_workload();
      bit [31:0] value;
      longint    first_word;
      longint    end_word;
      int        records;
      int        target;

      watchdog_us = 80.0;
      power_up(1'b0);
      reg_check(REG_ID, ID_VALUE, "ID");

      nrz_full_rate();
      cfg.window_words = 2048;
      cfg.tail_min     = 24;
      loop_terms_clear();
      run_start(0.0);
      expect_value($sformatf("workload: UPS for 16/%0d samples per UI", LANES), cfg.ups, FULL_RATE_UPS);
      expect_value($sformatf("workload: SPU for 16/%0d samples per UI", LANES), cfg.spu, FULL_RATE_SPU);

      // Window 1 ends at slot 2047, and its fit within 3,563 cycles
      wait_slot(2047 + 3564);
      reg_read(REG_RES_SEQ, value);
      expect_value("workload: RES_SEQ 3,564 cycles after the end of window 1", value[15:0], 1);
      wait_result(1, 1'b0, "workload window 1");
      wait_slot(11000);
      run_stop();
      check_counters("workload");
      expect_value("workload: crossings dropped at the lane rate", model.cnt_drop, 0);
      loop_terms_check("workload", -1);

      steady_span(200, last_valid_slot - 200, first_word, end_word);
      target  = LANES * int'(end_word - first_word);
      records = records_between(first_word, end_word);
      expect_true($sformatf("workload: steady interval too short (%0d words)", end_word - first_word),
                  end_word - first_word > 5000);
      expect_true($sformatf("workload: carry used in consecutive slots only %0d times", carry_runs), carry_runs >= 20);
      $display("steady interval: words %0d to %0d, %0d generator edges, %0d records, %0d carried, %0d carried in series",
               first_word, end_word - 1, wave.edges_between(wave_word0 + first_word, wave_word0 + end_word),
               records, carry_records, carry_runs);
      $display("FIGURE lane_edges_per_cycle %0.4f", real'(records) / real'(target));
      $display("FIGURE steady_start_ns %0.1f", slot0_time + period_ns * real'(first_word));
      $display("FIGURE steady_end_ns %0.1f", slot0_time + period_ns * real'(end_word));

      carry_series_run();
      advance_run(16.0 / real'(LANES), 0);
      advance_run(16.0 / real'(LANES) + 0.2, 1);
    endtask

    // Span of words from first_min on, ending before end_max, whose ends lie
    // clear of edges by the given distance in samples
    task automatic clear_span(longint first_min, longint end_max, real distance, output longint first_word,
                              output longint end_word);
      first_word = first_min;
      while (first_word < end_max && wave.edge_near(wave_word0 + first_word, distance))
        first_word++;
      end_word = end_max;
      while (end_word > first_word && wave.edge_near(wave_word0 + end_word, distance))
        end_word--;
    endtask

    // Records of the words of a span against the edges that the generator
    // put into them, for signals in which every symbol change is timed
    task automatic every_edge_timed(string where, longint first_word, longint end_word, int min_words);
      int edges;
      int records;
      edges   = wave.edges_between(wave_word0 + first_word, wave_word0 + end_word);
      records = records_between(first_word, end_word);
      $display("%s: words %0d to %0d, %0d generator edges, %0d records", where, first_word, end_word - 1, edges,
               records);
      expect_true($sformatf("%s: span of %0d words too short to count edges", where, end_word - first_word),
                  end_word - first_word >= min_words);
      expect_value({where, ": records against generator edges"}, records, edges);
    endtask

    // Clock pattern with one edge a lane a word, whose edges drift slowly
    // across the word boundary. Periodic jitter of 0.1 sample over 2,000 UI
    // moves the edge of pair 0 into pair 15 of the word before and back.
    // While the edges lie early, the first such word holds LANES + 1
    // crossings and every later word LANES of its own and the carried one,
    // so a crossing is carried in every slot of the series and none may be
    // dropped.
    task automatic carry_series_run();
      longint first_word;
      longint end_word;

      nrz_setup(16.0 / real'(LANES), SOURCE_CLOCK);
      wave.start     = 0.0;
      wave.rise      = 1.6;
      wave.rj        = 0.004;
      wave.pj        = -0.1 / wave.spu;
      wave.pj_period = 2000.0;
      wave.noise     = 2.0;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 5;
      cfg.hist_shift   = 3;
      cfg.window_words = 60000;
      carry_records = 0;
      carry_runs    = 0;
      carry_longest = 0;
      run_start(0.0);
      wait_slot(2400);
      run_stop();
      check_counters("carry series");
      expect_value("carry series: crossings dropped", model.cnt_drop, 0);
      $display("carry series: %0d carried records, %0d in consecutive slots, longest series %0d slots",
               carry_records, carry_runs, carry_longest);
      expect_true($sformatf("carry series: longest series of carries only %0d slots", carry_longest),
                  carry_longest >= 150);
      clear_span(100, last_valid_slot - 100, 0.05, first_word, end_word);
      every_edge_timed("carry series", first_word, end_word, 1500);
      $display("FIGURE carry_start_ns %0.1f", slot0_time + period_ns * real'(first_word));
      $display("FIGURE carry_end_ns %0.1f", slot0_time + period_ns * real'(end_word));
      bank_check_used("carry series", 0);
    endtask

    // Clock pattern with one edge a lane a word, its crossings 0.1 sample
    // after samples 0, 16 / LANES and so on, whose edges advance by the
    // given samples over 1,000 words and then hold. The carry starts past
    // 0.1 sample and the first drop comes past one UI and 0.1 sample, so an
    // advance of one UI drops nothing and one of a UI and 0.2 sample drops
    // exactly one crossing.
    task automatic advance_run(real samples, int drops);
      string  where;
      longint first_word;
      longint end_word;
      int     edges;
      int     records;

      where = $sformatf("advance of %0.1f samples", samples);
      nrz_setup(16.0 / real'(LANES), SOURCE_CLOCK);
      wave.start           = 0.1;
      wave.rise            = 1.6;
      wave.rj              = 0.0;
      wave.pj              = 0.0;
      wave.noise           = 2.0;
      wave.advance_ui      = samples / wave.spu;
      wave.advance_from    = 200 * LANES;
      wave.advance_symbols = 1000 * LANES;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 5;
      cfg.hist_shift   = 3;
      cfg.window_words = 60000;
      carry_longest = 0;
      run_start(0.0);
      wait_slot(1500);
      run_stop();
      wave.advance_ui = 0.0;
      check_counters(where);
      expect_value({where, ": crossings dropped"}, model.cnt_drop, drops);
      clear_span(100, last_valid_slot - 100, 0.05, first_word, end_word);
      edges   = wave.edges_between(wave_word0 + first_word, wave_word0 + end_word);
      records = records_between(first_word, end_word);
      $display("%s: words %0d to %0d, %0d generator edges, %0d records, %0d dropped, longest series of carries %0d",
               where, first_word, end_word - 1, edges, records, model.cnt_drop, carry_longest);
      $display("FIGURE advance%0d_start_ns %0.1f", drops, slot0_time + period_ns * real'(first_word));
      $display("FIGURE advance%0d_end_ns %0.1f", drops, slot0_time + period_ns * real'(end_word));
      expect_true($sformatf("%s: span of %0d words too short to count edges", where, end_word - first_word),
                  end_word - first_word >= 1200);
      expect_value({where, ": records against generator edges less the drops"}, records, edges - drops);
      expect_true($sformatf("%s: longest series of carries only %0d slots", where, carry_longest),
                  carry_longest >= 300);
    endtask

    // ========================================================================
    // Test: nrz16
    // ========================================================================

    // Phase A puts edges at the end of a word with TIE near -0.5 UI, so that the
    // symbol after the edge lies in word k+2. Phases B and C start the loop at
    // offsets of both signs and check that the mean TIE settles at zero.
    // Mean TIE in UI of the records of slots first to last - 1 of a run
    task automatic tie_window(longint first, longint last);
      tie_sum         = 0;
      tie_count       = 0;
      tie_late_count  = 0;
      tie_early_count = 0;
      tie_from_slot   = first;
      tie_to_slot     = last;
    endtask

    // Records by lane of the beats of slots first to last - 1
    task automatic lane_window(longint first, longint last);
      foreach (lane_records[k])
        lane_records[k] = 0;
      lane_beats      = 0;
      lanes_from_slot = first;
      lanes_to_slot   = last;
    endtask

    function automatic real tie_mean();
      return (tie_count > 0) ? real'(tie_sum) / real'(tie_count) / 4096.0 : 99.0;
    endfunction

    task automatic loop_terms_clear();
      foreach (loop_quiet_slots[k])
        loop_quiet_slots[k] = 0;
    endtask

    // Lanes 0 to top_lane must have fallen idle after a record with the loop
    // on. A negative top_lane only prints the counts.
    task automatic loop_terms_check(string where, int top_lane);
      $display("%s: slots without a record right after a record, with the loop on, by lane: %0d %0d %0d %0d",
               where, loop_quiet_slots[0], loop_quiet_slots[1], loop_quiet_slots[2], loop_quiet_slots[3]);
      for (int k = 0; k <= top_lane; k++)
        expect_true($sformatf("%s: lane %0d never fell idle after a record with the loop on", where, k),
                    loop_quiet_slots[k] > 0);
    endtask

    task automatic test_nrz16();
      real offsets [2] = '{0.3, -0.3};
      real mean;

      watchdog_us = 100.0;
      power_up(1'b0);

      nrz_setup(16.0, SOURCE_PRBS7);
      wave.start = 15.95;
      wave.rise  = 4.0;
      wave.rj    = 0.004;
      wave.noise = 1.5;
      cfg.distance     = 8;
      cfg.loop_en      = 1'b0;
      cfg.hist_shift   = 2;
      cfg.window_words = 60000;
      tie_window(0, 1000000);
      run_start(-0.495);
      wait_slot(1500);
      run_stop();
      check_counters("nrz16 phase A");
      $display("edges at the end of a word: %0d of %0d records with TIE at or below -0.47 UI", tie_late_count, tie_count);
      expect_true("nrz16: too few edges at the end of a word with TIE near -0.5 UI",
                  tie_count > 500 && tie_late_count * 2 > tie_count);
      bank_check_used("nrz16 patterns", 0);

      loop_terms_clear();
      foreach (offsets[i]) begin
        cfg.loop_en      = 1'b1;
        cfg.loop_gain    = 2;
        cfg.window_words = 0;
        wave.rj          = 0.01;
        wave.start       = 7.3;
        wave.source      = (i == 0) ? SOURCE_CLOCK : SOURCE_PRBS7;
        tie_window(0, 10);
        run_start(offsets[i]);
        wait_slot(800);
        mean = tie_mean();
        $display("loop from %0.2f UI: first records %0.4f UI", offsets[i], mean);
        expect_true($sformatf("nrz16: loop run did not start at %0.1f UI (%0.4f)", offsets[i], mean),
                    mean > offsets[i] - 0.05 && mean < offsets[i] + 0.05);
        tie_window(800, 1000000);
        wait_slot(1300);
        run_stop();
        check_counters($sformatf("nrz16 loop from %0.1f UI", offsets[i]));
        mean = tie_mean();
        $display("loop from %0.2f UI: mean TIE %0.4f UI over %0d records", offsets[i], mean, tie_count);
        expect_true($sformatf("nrz16: mean TIE %0.4f UI did not settle at zero from %0.1f UI", mean, offsets[i]),
                    tie_count > 100 && mean < 0.01 && mean > -0.01);
      end
      loop_terms_check("nrz16 loop", 0);

      // Loop gains 6 to 15 at three edges a slot, from 0.45 UI, so that
      // the sum of a slot reaches 2^12 and the high gains round it to 1 LSB
      for (int gain = 6; gain < 16; gain++) begin
        nrz_full_rate();
        cfg.loop_gain    = gain;
        cfg.window_words = 0;
        run_start(0.45);
        wait_slot(200);
        run_stop();
        check_counters($sformatf("nrz16 loop gain %0d", gain));
      end
    endtask

    // ========================================================================
    // Test: pam4
    // ========================================================================

    task automatic test_pam4();
      int adjacent;
      int outer;
      int s_before;
      int s_after;

      watchdog_us = 360.0;
      power_up(1'b0);

      wave.pam4   = 1'b1;
      wave.level  = '{-300.0, -100.0, 100.0, 300.0};
      wave.source = SOURCE_RANDOM;
      wave.spu    = 4.0;
      wave.start  = 1.3;
      wave.rise   = 1.2;
      wave.rj     = 0.02;
      wave.noise  = 3.0;
      cfg          = model.reset_config();
      cfg.pam4     = 1'b1;
      cfg.thresh0  = -200;
      cfg.thresh1  = 0;
      cfg.thresh2  = 200;
      cfg.distance     = 2;
      cfg.hist_shift   = 3;
      cfg.window_words = 1024;
      cfg.tail_min     = 16;
      set_rate(4.0);
      wave.snap_levels = '{-200, 0, 200};
      wave.snap_width  = 4;
      run_start(0.05);
      wait_slot(1200);
      wait_result(1, 1'b0, "pam4 window 1");
      run_stop();
      check_counters("pam4 at 4 samples per UI");
      $display("pam4 at 4 samples per UI: %0d crossings dropped", model.cnt_drop);
      if (LANES == 4)
        expect_value("pam4 at 4.5 GBd: crossings dropped", model.cnt_drop, 0);

      adjacent = 0;
      outer    = 0;
      foreach (recent_records[i]) begin
        s_before = (recent_records[i].pattern >> 2) & 3;
        s_after  = recent_records[i].pattern & 3;
        if (s_after - s_before == 1 || s_before - s_after == 1)
          adjacent++;
        if (s_after - s_before == 3 || s_before - s_after == 3)
          outer++;
      end
      expect_true($sformatf("pam4: %0d adjacent and %0d outer records among the last ones", adjacent, outer),
                  adjacent > 20 && outer > 5);

      wave.spu    = 8.0;
      wave.rise   = 2.5;
      wave.start  = 5.1;
      wave.source = SOURCE_LIST;
      wave.pattern = '{0, 1, 3, 2, 0, 3, 1, 1, 2, 3, 0, 2, 1, 0, 3, 3};
      cfg.distance         = 4;
      cfg.window_words = 60000;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 4;
      set_rate(8.0);
      run_start(-0.2);
      wait_slot(600);
      wave.source = SOURCE_RANDOM;
      wait_slot(3000);
      run_stop();
      $display("pam4: %0d samples set exactly to a threshold", wave.snapped);
      expect_true("pam4: too few samples exactly on a threshold", wave.snapped > 200);

      // Slow edges put the qualification samples of two-level steps on the
      // thresholds, where the level code decides whether an edge is timed
      wave.rise        = 7.0;
      wave.snap_width  = 8;
      cfg.window_words = 0;
      run_start(0.1);
      wait_slot(2000);
      run_stop();
      check_counters("pam4 with slow edges");
      wave.snap_levels.delete();
      check_counters("pam4 at 8 samples per UI");
      bank_check_used("pam4 patterns", 1);

      // 16 samples per UI, edges at the end of a word with TIE near -0.5 UI,
      // so that the centre after the edge lies in word k+2, then edges at
      // the start of a word with TIE near +0.5 UI
      pam4_wide("pam4 at 16 samples per UI, TIE near -0.5 UI", 15.95, -0.495);
      $display("pam4 at 16 samples per UI: %0d of %0d records with TIE at or below -0.47 UI", tie_late_count,
               tie_count);
      expect_true("pam4: too few edges at the end of a word with TIE near -0.5 UI",
                  tie_count > 400 && tie_late_count * 2 > tie_count);
      pam4_wide("pam4 at 16 samples per UI, TIE near +0.5 UI", 0.4, 0.495);
      $display("pam4 at 16 samples per UI: %0d of %0d records with TIE at or above +0.47 UI", tie_early_count,
               tie_count);
      expect_true("pam4: too few edges at the start of a word with TIE near +0.5 UI",
                  tie_count > 400 && tie_early_count * 2 > tie_count);
      bank_check_used("pam4 at 16 samples per UI", 0);

      // Stops whose CTRL write changes PAM4 or LOOP_EN while crossings of the
      // last words are in flight. They must complete with the run's settings.
      wave.spu    = 4.0;
      wave.start  = 1.3;
      wave.rise   = 1.2;
      wave.rj     = 0.02;
      wave.noise  = 3.0;
      cfg.distance     = 2;
      cfg.loop_gain    = 4;
      cfg.window_words = 60000;
      set_rate(4.0);
      stop_trial("stop 1, NRZ kept",               1'b0, 1'b0, 1'b0, 1'b0, 0);
      stop_trial("stop 2, NRZ to PAM4",            1'b0, 1'b0, 1'b1, 1'b0, 0);
      stop_trial("stop 3, NRZ to PAM4",            1'b0, 1'b0, 1'b1, 1'b0, 1);
      stop_trial("stop 4, PAM4 kept",              1'b1, 1'b0, 1'b1, 1'b0, 0);
      stop_trial("stop 5, PAM4 to NRZ",            1'b1, 1'b0, 1'b0, 1'b0, 0);
      stop_trial("stop 6, PAM4 to NRZ",            1'b1, 1'b0, 1'b0, 1'b0, 2);
      stop_trial("stop 7, NRZ, loop switched off", 1'b0, 1'b1, 1'b0, 1'b0, 1);
      stop_trial("stop 8, PAM4, loop switched on", 1'b1, 1'b0, 1'b1, 1'b1, 2);

      // DIST and T2 for the next signal written while RUN is set. The run
      // keeps its own until it stops, and the next run takes them without
      // another write.
      settings_trial("settings 1, stop after the last record", 1'b0, '{1, 8, 3, 6});
      settings_trial("settings 2, stop with words in flight", 1'b1, '{2, 7, 4, 5});

      // Stops with a crossing carried out of the last running slot
      stop_carried = 0;
      for (int trial = 0; trial < 4; trial++)
        stop_carry_trial($sformatf("stop carry %0d", trial + 1), 1'(trial % 2));
      $display("stop carry: %0d records carried out of the last running slot", stop_carried);
      expect_true("stop carry: too few records carried out of the last running slot", stop_carried >= 3);
    endtask

    // A crossing carried out of the last running slot is timed in the next
    // slot against the phase of its own word (specification, section 5.2).
    // A square wave with an edge every 3 samples (4 at three lanes) carries a
    // crossing out of every slot, and the rate of 5 samples per UI makes a
    // slot's phase step 3.2 UI, so the phase of the slot before gives another
    // TIE.
    int stop_carried = 0;

    task automatic stop_carry_trial(string where, bit loop_en);
      smp_reset_pulse(4);
      nrz_setup((LANES == 4) ? 3.0 : 4.0, SOURCE_CLOCK);
      set_rate(5.0);
      wave.start = 0.25 + 0.5 * rng.uniform();
      wave.rise  = 1.0;
      wave.rj    = 0.0;
      wave.pj    = 0.0;
      wave.noise = 0.0;
      cfg.distance     = 1;
      cfg.loop_en      = loop_en;
      cfg.loop_gain    = 4;
      cfg.hist_shift   = 3;
      cfg.window_words = 60000;
      run_start(0.0);
      wait_slot(200 + rng.below(100));
      stop_in_flight(where, 1'b0, loop_en, 0);
      foreach (recent_records[i])
        if (recent_records[i].prev && recent_records[i].slot == stop_last_slot + 1)
          stop_carried++;
    endtask

    // clk_smp edges from the clk_ring edge at which the node takes a frame to
    // the edge that writes the register: two synchronizer stages, the start
    // of the access and the write (interface specification, section 4.3).
    // Stops 1 and 4, which change no setting, fail if it becomes shorter.
    localparam int WRITE_EDGES = 4;

    task automatic pam4_wide(string where, real start, real tie_ui);
      wave.spu    = 16.0;
      wave.start  = start;
      wave.rise   = 4.0;
      wave.rj     = 0.004;
      wave.noise  = 1.5;
      wave.source = SOURCE_RANDOM;
      cfg.distance     = 8;
      cfg.loop_en      = 1'b0;
      cfg.window_words = 60000;
      set_rate(16.0);
      tie_window(0, 1000000);
      run_start(tie_ui);
      wait_slot(1500);
      run_stop();
      check_counters(where);
    endtask

    // Each stop starts from a clk_smp reset, so that the banks hold only its
    // own records
    task automatic stop_trial(string where, bit pam4, bit loop_en, bit pam4_next, bit loop_next, int lag);
      smp_reset_pulse(4);
      cfg.pam4    = pam4;
      cfg.loop_en = loop_en;
      run_start(0.05);
      wait_slot(300);
      stop_in_flight(where, pam4_next, loop_next, lag);
    endtask

    // The frame that clears RUN is driven straight onto the ring, and the
    // last valid word is taken lag clk_smp edges before the edge that writes
    // CTRL. A lag of 0 puts the last valid word on that edge, where RUN still
    // reads set. The access is collected later by its first repeated frame.
    task automatic stop_in_flight(string where, bit pam4_next, bit loop_next, int lag);
      bit [31:0] ctrl;
      longint    last_slot;
      int        failures;
      int        late_records;
      bit        checked [int];

      failures = errors;
      ctrl     = {29'h0, loop_next, pam4_next, 1'b0};
      @(negedge clk_ring);
      ring_drive(1'b1, 1'b1, 1'b0, {NODE, REG_CTRL}, ctrl);
      @(posedge clk_ring);
      last_slot   = (clk_smp ? slots_pushed - 1 : slots_pushed - 2) + WRITE_EDGES - lag;
      valid_until = last_slot;
      stop_last_slot = last_slot;
      @(negedge clk_ring);
      ring_idle();
      repeat (30)
        @(negedge clk_ring);
      reg_write(REG_CTRL, ctrl);
      expect_value({where, ": frames to collect the CTRL write"}, last_frames, 1);

      stop_request = 1'b1;
      while (model_active)
        @(negedge clk_smp);
      cfg.pam4    = pam4_next;
      cfg.loop_en = loop_next;
      model.set_config(cfg);
      traffic_on  = 1'b0;
      valid_until = -1;
      stream_settle();
      check_counters(where);

      // Pattern words of the records still in the lanes when the write
      // landed
      late_records = 0;
      foreach (recent_records[i]) begin
        if (recent_records[i].slot > last_slot - 16 && recent_records[i].accum)
          checked[128 * recent_records[i].lane + recent_records[i].pattern] = 1;
        if (recent_records[i].slot > last_slot - 5)
          late_records++;
      end
      foreach (checked[key])
        bank_check(lane_bank(key / 128, 0), key % 128, where);
      $display("%s: last valid word in slot %0d, %0d records of the last five words, %0d failed checks", where,
               last_slot, late_records, errors - failures);
      expect_true({where, ": no record of the last five words"}, late_records > 0);
    endtask

    // PAM4 at 4 samples per UI with T2 200 and the first DIST, three writes
    // while RUN is set, then a run at 10 samples per UI that must take T2 150
    // and the last DIST. Across the two trials every DIST value is held or
    // written while running. Taken too early, a DIST of 5 or more holds off
    // crossings of one threshold one UI apart, and T2 150 moves every T2
    // crossing. At exactly 4 samples per UI the crossings keep their pairs, so
    // the first trial adds 0.5 UI of periodic jitter to move them through
    // every pair, and gaps to reach the spans that a larger DIST extends.
    task automatic settings_trial(string where, bit in_flight, int distances [4]);
      int failures;
      int upper_records;

      failures = errors;
      smp_reset_pulse(4);
      wave.spu    = 4.0;
      wave.start  = 1.3;
      wave.rise   = 1.2;
      wave.rj     = 0.02;
      wave.noise  = 3.0;
      wave.pj        = in_flight ? 0.0 : 0.5;
      wave.pj_period = 61.0;
      wave.source = SOURCE_RANDOM;
      cfg.pam4         = 1'b1;
      cfg.loop_en      = 1'b0;
      cfg.thresh2      = 200;
      cfg.distance     = distances[0];
      cfg.window_words = 60000;
      set_rate(4.0);
      gap_spacing_min = 4;
      gap_spacing_max = in_flight ? 0 : 40;
      run_start(0.05);

      for (int step = 1; step < 4; step++) begin
        wait_slot(300 * step);
        cfg.thresh2  = 150;
        cfg.distance = distances[step];
        reg_write(REG_THRESH_HIGH, {12'h0, 4'(cfg.distance), 6'h0, 10'(cfg.thresh2)});
        model.set_config(cfg);
        reg_check(REG_THRESH_HIGH, {12'h0, 4'(cfg.distance), 6'h0, 10'(cfg.thresh2)}, {where, " THRESH_HIGH"});
      end

      wait_slot(1200);
      if (in_flight) begin
        stop_in_flight(where, cfg.pam4, cfg.loop_en, 0);
      end else begin
        run_stop();
        check_counters(where);
      end
      gap_spacing_max = 0;

      // Records that step between levels 2 and 3
      upper_records = 0;
      foreach (recent_records[i])
        if (recent_records[i].slot > 400 && ((recent_records[i].pattern >> 2) & 3) + (recent_records[i].pattern & 3) == 5)
          upper_records++;
      expect_true({where, ": no T2 record after the write"}, upper_records > 20);

      wave.spu  = 10.0;
      wave.rise = 3.0;
      set_rate(10.0);
      run_start(0.05, 1'b0);
      wait_slot(900);
      run_stop();
      check_counters({where, ", next run"});
      bank_check_used(where, 0);
      $display("%s: %0d T2 records after the write, %0d failed checks", where, upper_records, errors - failures);
    endtask

    // ========================================================================
    // Test: gaps
    // ========================================================================

    task automatic test_gaps();
      watchdog_us = 70.0;
      power_up(1'b0);

      nrz_setup(5.3, SOURCE_PRBS7);
      wave.start = 2.2;
      wave.rise  = 2.0;
      wave.rj    = 0.02;
      wave.noise = 2.0;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 3;
      cfg.hist_shift   = 3;
      cfg.window_words = 1500;
      cfg.tail_min     = 16;
      wave.snap_levels = '{0};
      wave.snap_width  = 3;
      gap_spacing_min  = 4;
      gap_spacing_max  = 40;
      loop_terms_clear();
      run_start(0.1);
      wait_slot(1900);
      wait_result(1, 1'b0, "gaps window 1");
      run_stop();
      check_counters("gaps");
      loop_terms_check("gaps", LANES - 1);
      expect_true($sformatf("gaps: only %0d gaps made", gaps_made), gaps_made > 80);
      expect_true("gaps: no crossing was lost to a gap", model.cnt_gap > 0);
      gap_spacing_max = 0;
      wave.snap_levels.delete();
    endtask

    // ========================================================================
    // Test: noise
    // ========================================================================

    // Slow, noisy edges cross the threshold several times. Every rising edge
    // that ends within 0.8 sample of a word boundary is forced into the shape
    // that times it at 65536, the last point of pair 15.
    // One record per generator edge over the last run, on a span whose ends
    // are clear of edges
    task automatic check_one_record_per_edge(string where);
      longint first_word;
      longint end_word;
      int     records;
      int     edges;
      first_word = 50;
      end_word   = last_valid_slot - 50;
      while (wave.edge_near(wave_word0 + first_word, 2.0))
        first_word++;
      while (wave.edge_near(wave_word0 + end_word, 2.0))
        end_word--;
      edges   = wave.edges_between(wave_word0 + first_word, wave_word0 + end_word);
      records = 0;
      for (longint w = first_word; w < end_word; w++)
        if (records_by_word.exists(w))
          records += records_by_word[w];
      $display("%s: %0d edges, %0d records", where, edges, records);
      expect_value({where, ": records against generator edges"}, records, edges);
    endtask

    // Slow, noisy edges cross the threshold several times. In the first run
    // every rising edge that ends within 0.8 sample of a word boundary is
    // forced into the shape that times it at 65536, the last point of pair
    // 15. In the second run the edges sit on word boundaries, so that the
    // extra crossings of one edge fall in two words.
    task automatic test_noise();
      watchdog_us = 60.0;
      power_up(1'b0);

      nrz_setup(7.62, SOURCE_PRBS7);
      wave.level      = '{-150.0, -60.0, 60.0, 150.0};
      wave.start      = 4.4;
      wave.rise       = 8.0;
      wave.noise_peak = 45.0;
      wave.rj         = 0.01;
      wave.force_word_end = 1'b1;
      wave.force_level    = 0;
      cfg.distance   = 4;
      cfg.hist_shift = 3;
      run_start(0.15);
      crossings_seen = 0;
      wait_slot(2000);
      run_stop();
      check_counters("noise at the end of pair 15");
      check_one_record_per_edge("noise at the end of pair 15");
      $display("%0d crossings of T1 for %0d edges, %0d rising edges forced to the end of pair 15",
               crossings_seen, wave.edges_total, wave.forced_edges);
      expect_true("noise: too few crossings forced to the end of pair 15", wave.forced_edges >= 20);
      expect_true("noise: too few edges cross the threshold more than once", crossings_seen > wave.edges_total * 11 / 10);

      nrz_setup(16.0, SOURCE_PRBS7);
      wave.level      = '{-150.0, -60.0, 60.0, 150.0};
      wave.start      = 0.0;
      wave.rise       = 12.0;
      wave.noise_peak = 40.0;
      wave.rj         = 0.005;
      wave.force_word_end = 1'b0;
      cfg.hist_shift = 3;
      wave.edges_total = 0;
      run_start(-0.1);
      crossings_seen = 0;
      wait_slot(1500);
      run_stop();
      check_counters("noise on word boundaries");
      $display("%0d crossings of T1 for %0d edges", crossings_seen, wave.edges_total);
      expect_true("noise: too few edges on word boundaries cross the threshold more than once",
                  crossings_seen > wave.edges_total * 11 / 10);
      check_one_record_per_edge("noise on word boundaries");

      hold_sweep(1'b0, 1);
      for (int threshold = 0; threshold < 3; threshold++)
        hold_sweep(1'b1, threshold);
      hold_edges("hold-off example", '{-100, -50, -5, 3, -2, 8, 60, 100}, 1'b0, 1);

      // Candidates in pairs n, n + 2 and n + 4, each holding off the next.
      // A hold-off by timed crossings alone would time pair n + 4 as well.
      hold_edges("hold-off chain, NRZ", '{-100, -50, -5, 3, -2, 8, -3, 7, 60, 100}, 1'b0, 1);
      hold_edges("hold-off chain, PAM4, T2", '{-100, -50, -5, 3, -2, 8, -3, 7, 60, 100}, 1'b1, 2);
    endtask

    // Noisy edges under DIST = 2, given as samples from s[n-2] on, whose
    // rising crossings in pairs n, n + 2 and so on are candidates and whose
    // falling crossings between them are not, because their direction
    // disagrees with their level codes. The specification's hold-off example
    // is -100, -50, -5, 3, -2, 8, 60 and 100. Each candidate holds off the
    // next, so every edge gives one record. The edge is placed with pair n
    // at every place in a word, rising and falling, with flat samples around
    // it, and is scaled to the band of the given threshold.
    task automatic hold_edges(string where, int noisy [], bit pam4, int threshold);
      int middles [3] = '{-200, 0, 200};
      int samples [$];
      int middle;
      int level;
      int words [16];
      int edges;

      errors_shown = errors;
      edges  = 0;
      middle = pam4 ? middles[threshold] : 0;
      level  = middle - 100;
      repeat (48)
        samples.push_back(level);
      for (int place = 0; place < 16; place++)
        for (int rising = 1; rising >= 0; rising--) begin
          while ((samples.size() + 2) % 16 != place)
            samples.push_back(level);
          foreach (noisy[i])
            samples.push_back(middle + (rising ? noisy[i] : -noisy[i]));
          level = middle + (rising ? 100 : -100);
          repeat (12)
            samples.push_back(level);
          edges++;
        end
      while (samples.size() % 16 != 0)
        samples.push_back(level);
      repeat (64)
        samples.push_back(level);
      for (int w = 0; w < samples.size() / 16; w++) begin
        foreach (words[i])
          words[i] = samples[16 * w + i];
        push_crafted(words, 1'b1);
      end

      cfg              = model.reset_config();
      cfg.pam4         = pam4;
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      set_rate(5.0);
      cfg.hist_shift   = 3;
      cfg.window_words = 60000;
      cfg.phase_init   = rng.next32();
      crafted_start();
      wait_slot(samples.size() / 16 - 3);
      run_stop();
      check_counters(where);
      $display("%s: %0d noisy edges, %0d records", where, edges, recent_records.size());
      expect_value({where, ": records"}, recent_records.size(), edges);
      crafted_words.delete();
      crafted_valid.delete();
    endtask

    // Words in which a candidate in pair n - d holds off one of the same
    // threshold in pair n under DIST = 8, for d = 2 to 8 and n = d to 15,
    // rising and falling. A crossing back in pair n - d + 1 lies between the
    // two and is no candidate, because its direction disagrees with its
    // level codes. Each word sits between words at its start and end levels,
    // so every span reads clean codes and only pair n - d is timed. Four low
    // words lead, so that the NRZ pattern of the first edge finds its history.
    task automatic hold_sweep(bit pam4, int threshold);
      int    lows [3]  = '{-300, -100, 100};
      int    highs [3] = '{-100, 100, 300};
      int    samples [16];
      int    low;
      int    high;
      int    sign;
      int    patterns;
      string where;

      where    = pam4 ? $sformatf("hold sweep, PAM4, T%0d", threshold) : "hold sweep, NRZ";
      errors_shown = errors;
      low      = pam4 ? lows[threshold] : -200;
      high     = pam4 ? highs[threshold] : 200;
      samples  = '{default: low};
      patterns = 0;
      repeat (4)
        push_crafted(samples, 1'b1);
      for (int d = 2; d <= 8; d++)
        for (int n = d; n < 16; n++)
          for (int rising = 1; rising >= 0; rising--) begin
            sign = rising ? 1 : -1;
            foreach (samples[i])
              samples[i] = (i <= n - d) ? (rising ? low : high) :
                           (i == n - d + 1) ? (low + high) / 2 + 50 * sign :
                           (i <= n) ? (low + high) / 2 - 50 * sign : (rising ? high : low);
            push_crafted(samples, 1'b1);
            samples = '{default: rising ? high : low};
            push_crafted(samples, 1'b1);
            patterns++;
          end
      repeat (4)
        push_crafted(samples, 1'b1);

      cfg          = model.reset_config();
      cfg.pam4     = pam4;
      cfg.thresh0  = -200;
      cfg.thresh1  = 0;
      cfg.thresh2  = 200;
      cfg.distance = 8;
      set_rate(8.0);
      cfg.hist_shift   = 3;
      cfg.window_words = 60000;
      cfg.phase_init   = rng.next32();
      crafted_start();
      wait_slot(2 * patterns + 6);
      run_stop();
      check_counters(where);
      $display("%s: %0d words with a held-off candidate, %0d records", where, patterns, recent_records.size());
      expect_value({where, ": records"}, recent_records.size(), patterns);
      crafted_words.delete();
      crafted_valid.delete();
    endtask

    // ========================================================================
    // Test: banks
    // ========================================================================

    // Lane 0 records that hit the entry of the record spacing slots before
    // them, with other lane 0 entries or none in between
    function automatic int repeat_hits(int spacing);
      int last_slot [int];
      int hits;
      hits = 0;
      foreach (recent_records[i]) begin
        if (recent_records[i].lane != 0)
          continue;
        if (last_slot.exists(recent_records[i].pattern) &&
            recent_records[i].slot - last_slot[recent_records[i].pattern] == spacing)
          hits++;
        last_slot[recent_records[i].pattern] = recent_records[i].slot;
      end
      return hits;
    endfunction

    task automatic banks_phase(string name, real spu_value, int source, real start, real dcd, int slots,
                               int spacing);
      nrz_setup(spu_value, source);
      wave.start = start;
      wave.dcd   = dcd;
      wave.rise  = 1.0;
      cfg.hist_shift   = 4;
      cfg.window_words = 60000;
      run_start(0.07);
      wait_slot(slots);
      run_stop();
      check_counters(name);
      bank_check_used(name, 1);
    endtask

    task automatic test_banks();
      bit [63:0] word;
      int        hot_pattern;
      int        hot_hist;
      int        hot_field;
      int        hot_tie;
      int        hot_bin;

      watchdog_us = 260.0;
      power_up(1'b0);

      // Lane 0 hits one pattern entry and one bin in every slot
      banks_phase("banks every slot", 4.0, SOURCE_CLOCK, 1.7, 0.0, 300, 1);

      // One entry every second slot, then every third slot
      wave.pattern = '{0, 3, 0, 0};
      banks_phase("banks every second slot", 8.0, SOURCE_LIST, -3.5, 0.0, 300, 2);
      wave.pattern = '{0, 3, 0, 0, 0, 0};
      banks_phase("banks every third slot", 8.0, SOURCE_LIST, -3.5, 0.0, 300, 3);

      // Two entries in turn, first in different words, then in neighbouring bins
      banks_phase("banks alternating words", 16.0, SOURCE_CLOCK, 7.5, 0.1, 300, 2);
      banks_phase("banks alternating bins", 16.0, SOURCE_CLOCK, 7.5, 0.004, 300, 2);

      // Saturation: preload the hot entries one below the limit. The bin
      // follows the residual rule with a mean of zero, since no fit has run.
      hot_pattern = -1;
      hot_tie     = 0;
      foreach (recent_records[i])
        if (recent_records[i].lane == 0) begin
          hot_pattern = recent_records[i].pattern;
          hot_tie     = recent_records[i].tie;
        end
      expect_true("banks: no lane 0 record to preload", hot_pattern >= 0);
      hot_bin   = ((hot_tie >= 0) ? (2 * hot_tie + 16) / 32 : -((-2 * hot_tie + 16) / 32)) + 128;
      hot_bin   = (hot_bin < 0) ? 0 : (hot_bin > 255) ? 255 : hot_bin;
      hot_hist  = hot_bin / 4;
      hot_field = hot_bin % 4;
      if (hot_pattern >= 0 && hot_hist >= 0) begin
        word = model.read_bank(0, hot_pattern);
        word[31:16] = 16'd65534;
        bank_write(0, hot_pattern, word, 2'b11);
        word = model.read_bank(4, hot_hist);
        word[16*hot_field +: 16] = 16'd65534;
        bank_write(4, hot_hist, word, 2'b01 << (hot_field / 2));
        bank_check(0, hot_pattern, "banks preload");
        bank_check(4, hot_hist, "banks preload");
        banks_phase("banks saturation", 16.0, SOURCE_CLOCK, 7.5, 0.004, 40, 2);
        word = model.read_bank(0, hot_pattern);
        expect_value("banks: model count after saturation", word[31:16], 65535);
        word = model.read_bank(4, hot_hist);
        expect_value("banks: model bin after saturation", word[16*hot_field +: 16], 65535);
      end

      banks_full_sums();
      banks_full_window();
    endtask

    // Windows of 65,535 valid words of the clock pattern with one edge a
    // lane a word, its rising edges in pair 0, so that every lane takes a
    // record in every slot without a carry. At four lanes lanes 0 and 2 take
    // every rising edge, so their counts of pattern 0x55 reach 65,535 and
    // the merged count is 131,070. The first window loses the records of its
    // first words, whose symbols lie before slot 0, so the second window is
    // the full one. The loop is off and the reference lags by 0.1 UI, so
    // that a merged count cut to 16 bits would double the mean.
    task automatic banks_full_window();
      jde_result_t result;
      bit [31:0]   value;
      int          window_number;
      longint      second_end;

      reg_read(REG_RES_SEQ, value);
      window_number = int'(value[15:0]) + 1;
      nrz_setup(16.0 / real'(LANES), SOURCE_CLOCK);
      wave.start = 0.5;
      wave.rise  = 1.6;
      wave.noise = 2.0;
      cfg.loop_en      = 1'b0;
      cfg.hist_shift   = 3;
      cfg.window_words = 65535;
      cfg.tail_min     = 24;
      carry_records    = 0;
      run_start(0.1);
      wait_slot(65535 + 60);
      wait_result(window_number, 1'b0, "banks full window, first window");
      second_end = 65534 + GAP_SLOTS + 65535;
      wait_slot(second_end + 60);
      wait_result(window_number + 1, 1'b0, "banks full window, second window");
      run_stop();
      check_counters("banks full window");
      expect_value("banks full window: crossings carried", carry_records, 0);
      expect_true("banks full window: no result", find_result(window_number + 1, result));
      expect_value("banks full window: records of the second window", result.edges, LANES * 65535);
      bank_check_used("banks full window", 0);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_check(lane, 'h55, "banks full window, merged rising pattern");
        bank_check(lane, 'h2A, "banks full window, merged falling pattern");
      end
      value = 32'(model.read_bank(0, 'h55));
      $display("banks full window: %0d records, merged mean of pattern 0x55 %0d", result.edges,
               $signed(value[15:0]));
    endtask

    // Pattern words and bins at the limits of their fields in every lane,
    // merged by the fit of a one-word window on a flat signal. The merged sum
    // needs 34 bits and the merged count and bin 18 bits, and a sum cut to
    // fewer bits changes the sign or the size of the mean.
    task automatic banks_full_sums();
      int        addresses [5] = '{9, 10, 17, 18, 33};
      bit [31:0] status;
      bit [63:0] word;
      bit [31:0] sum;
      string     means;

      for (int lane = 0; lane < LANES; lane++) begin
        bank_write(lane, 9, {32'h8000_0000, 16'hFFFF, 16'h0}, 2'b11);
        bank_write(lane, 10, {32'h7FFF_FFFF, 16'hFFFF, 16'h0}, 2'b11);
        sum = (lane == 0) ? 32'h8000_0000 : 32'h7FFF_FFFF;
        bank_write(lane, 17, {sum, 16'hFFFF, 16'h0}, 2'b11);
        bank_write(lane, 18, {~sum, 16'hFFFF, 16'h0}, 2'b11);
        bank_write(lane, 33, {32'(-40000 * (lane + 1)), 16'(20000 + lane), 16'h0}, 2'b11);
        bank_write(lane_bank(lane, 1), 20, 64'hFFFF_FFFF_FFFF_FFFF, 2'b11);
        bank_write(lane_bank(lane, 1), 43, {16'hFFFF, 16'(1000 * lane), 16'hFFFE, 16'h0001}, 2'b11);
      end

      nrz_setup(8.0, SOURCE_LIST);
      wave.pattern = '{1};
      cfg.hist_shift   = 1;
      cfg.window_words = 1;
      cfg.tail_min     = 0;
      run_start(0.0);
      wait_slot(40);
      run_stop();
      for (int polls = 0; polls < 400; polls++) begin
        reg_read(REG_STATUS, status);
        if (!status[1])
          break;
      end
      expect_true("banks full sums: the fit did not end", !status[1]);
      wait_result(1, 1'b0, "banks full sums");
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (addresses[i])
          bank_check(lane, addresses[i], "banks full sums, merged pattern word");
        bank_check(lane_bank(lane, 1), 20, "banks full sums, histogram word after the merge");
      end
      foreach (addresses[i]) begin
        word  = model.read_bank(0, addresses[i]);
        means = {means, $sformatf(" %0d", $signed(word[15:0]))};
      end
      $display("banks full sums: means of pattern words 9, 10, 17, 18 and 33:%s", means);
    endtask

    // ========================================================================
    // Test: fit
    // ========================================================================

    // Fit of a known histogram and known pattern sums, loaded while
    // stopped. A one-word window on a flat signal adds no record to them.
    task automatic fit_preloaded(int window_number);
      bit [63:0] word;
      int        count;
      int        lane_total;
      int        address;
      int        share;
      real       left;
      real       right;

      for (int lane = 0; lane < 2; lane++) begin
        lane_total = 0;
        for (int w = 0; w < 64; w++) begin
          word = 64'h0;
          for (int f = 0; f < 4; f++) begin
            left  = real'(4 * w + f - 108 - 4 * lane);
            right = real'(4 * w + f - 151 + 2 * lane);
            count = round_real(700.0 * $exp(-left * left / 72.0) + 500.0 * $exp(-right * right / 50.0));
            word[16*f +: 16] = 16'(count);
            lane_total += count;
          end
          if (word != 64'h0)
            bank_write(4 + lane, w, word, 2'b11);
        end
        for (int i = 0; i < 8; i++) begin
          address = 4 * (2 * i + lane) + ((i % 2 == 1) ? 2 : 1);
          share   = (i == 7) ? lane_total : lane_total / 8;
          lane_total -= share;
          word[63:32] = 32'(share * rng.between(-400, 400));
          word[31:16] = 16'(share);
          word[15:0]  = 16'(rng.between(-50, 50));
          bank_write(lane, address, word, 2'b11);
        end
      end

      nrz_setup(8.0, SOURCE_LIST);
      wave.pattern = '{1};
      cfg.hist_shift   = 3;
      cfg.window_words = 1;
      cfg.tail_min     = 16;
      run_start(0.0);
      wait_slot(40);
      wait_result(window_number, 1'b1, "fit of preloaded banks");
      run_stop();
    endtask

    // Smallest count whose log code lg is the given value (16 and up)
    function automatic longint count_of_log(int log_code);
      return longint'(16 + log_code % 16) << (log_code / 16 - 4);
    endfunction

    // Log code lg of a count of 16 and up
    function automatic int log_of_count(longint count);
      int exponent;
      exponent = 4;
      while ((count >> (exponent + 1)) != 0)
        exponent++;
      return 16 * exponent + int'((count >> (exponent - 4)) & 15);
    endfunction

    // Fit whose left cumulative counts step through every log code from 64
    // to 319, one bin at a time, against a record count whose log code is
    // log_n. The tail points then take every table index from log_n - 335
    // to log_n - 80.
    task automatic fit_sweep(int window_number, int log_n);
      bit [63:0] word;
      longint    remaining;
      longint    count;
      int        index;

      for (int w = 0; w < 64; w++) begin
        for (int f = 0; f < 4; f++) begin
          index = 4 * w + f;
          count = (index == 0) ? 16 : count_of_log(64 + index) - count_of_log(63 + index);
          word[16*f +: 16] = 16'(count);
        end
        bank_write(4, w, word, 2'b11);
      end

      remaining = count_of_log(log_n);
      index     = 0;
      while (remaining > 0) begin
        count = (remaining > 65535) ? 65535 : remaining;
        bank_write(index % LANES, index / LANES, {32'h0, 16'(count), 16'h0}, 2'b01);
        remaining -= count;
        index++;
      end
      expect_true($sformatf("fit sweep: lg(N) %0d needs more pattern counts than the lanes hold", log_n),
                  index <= LANES * 128);

      nrz_setup(8.0, SOURCE_LIST);
      wave.pattern = '{1};
      cfg.hist_shift   = 4;
      cfg.window_words = 1;
      cfg.tail_min     = 0;
      run_start(0.0);
      wait_slot(40);
      wait_result(window_number, 1'b1, $sformatf("fit of a log sweep against lg(N) %0d", log_n));
      run_stop();
    endtask

    // Fit of two narrow peaks at the ends of the histogram, with the widest
    // bins
    task automatic fit_extreme(int window_number);
      bit [63:0] word;
      bit [31:0] status;
      word = {16'd20, 16'd300, 16'd2000, 16'd9000};
      bank_write(4, 0, word, 2'b11);
      word = {16'd9000, 16'd2000, 16'd300, 16'd20};
      bank_write(4, 63, word, 2'b11);
      bank_write(0, 5, {32'h0, 16'd22640, 16'h0}, 2'b01);

      nrz_setup(8.0, SOURCE_LIST);
      wave.pattern = '{1};
      cfg.hist_shift   = 7;
      cfg.window_words = 1;
      cfg.tail_min     = 0;
      run_start(0.0);
      wait_slot(40);
      run_stop();

      // New settings while the fit runs, which takes those of the window's
      // last slot
      cfg.hist_shift = 2;
      cfg.tail_min   = 300;
      reg_write(REG_SPU,    {5'h0, 3'(cfg.hist_shift), 4'h0, 4'(cfg.loop_gain), 16'(cfg.spu)});
      reg_write(REG_WINDOW, {7'h0, 9'(cfg.tail_min), 16'(cfg.window_words)});
      model.set_config(cfg);
      reg_read(REG_STATUS, status);
      expect_true("fit: the fit of two peaks ended before its settings were changed", status[1]);
      wait_result(window_number, 1'b1, "fit of two peaks at the histogram ends");
    endtask

    // A CTRL write that stops acquisition and sets PAM4 lands between the
    // window's last slot and the start of its fit. The signal holds still
    // over the last 40 words of the window, so that no record is in the
    // pipeline when the write lands and only the fit can see the new mode.
    // The fit must keep NRZ, the mode of the window's last slot.
    task automatic fit_mode_change(int window_number, int offset);
      nrz_setup(8.0, SOURCE_PRBS7);
      wave.start = 2.1;
      wave.rise  = 3.0;
      wave.rj    = 0.02;
      cfg.hist_shift   = 2;
      cfg.window_words = 200;
      cfg.tail_min     = 24;
      valid_until      = 199;
      run_start(0.0);
      wait_slot(159);
      wave.source     = SOURCE_LIST;
      wave.pattern    = '{1};
      wave.list_index = 0;
      wait_slot(199 + offset);
      cfg.pam4 = 1'b1;
      reg_write(REG_CTRL, ctrl_word(1'b0));
      stop_request = 1'b1;
      while (model_active)
        @(negedge clk_smp);
      model.set_config(cfg);
      traffic_on  = 1'b0;
      valid_until = -1;
      stream_settle();
      foreach (recent_records[i])
        expect_true($sformatf("fit: record in slot %0d, inside the quiet end of the window", recent_records[i].slot),
                    recent_records[i].slot < 175);
      wait_result(window_number, 1'b1, $sformatf("fit after RUN cleared and PAM4 set %0d cycles after the window", offset));
    endtask

    // Two fits of one-word windows on loaded pattern words, with a result
    // read held open from before the first fit until the second fit merges.
    // The first result then waits in the second set while the second fit
    // runs, and the read that copies it must still return the first window.
    // Pattern words 0 and 127, the first and last that the merge writes
    // back, hold counts in different lanes.
    task automatic fit_held_set();
      result_words_t words;
      bit [31:0]     status;
      int            window_number;

      bank_write(0, 0, {32'(-900 * 37), 16'd900, 16'h0}, 2'b11);
      bank_write(LANES - 1, 127, {32'(1300 * 211), 16'd1300, 16'h0}, 2'b11);
      bank_write(1, 77, {32'(-250 * 5), 16'd250, 16'h0}, 2'b11);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_check(lane, 0, "held set, pattern word 0 loaded");
        bank_check(lane, 127, "held set, pattern word 127 loaded");
      end

      reg_read(REG_RES_SEQ, words[0]);
      window_number = int'(words[0][15:0]) + 1;

      nrz_setup(8.0, SOURCE_LIST);
      wave.pattern = '{1};
      cfg.hist_shift   = 3;
      cfg.window_words = 1;
      cfg.tail_min     = 16;
      run_start(0.0);
      wait_slot(40);
      run_stop();
      for (int polls = 0; polls < 400; polls++) begin
        reg_read(REG_STATUS, status);
        if (!status[1])
          break;
      end
      expect_true("held set: the first fit did not end", !status[1]);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_check(lane, 0, "held set, pattern word 0 after the merge");
        bank_check(lane, 127, "held set, pattern word 127 after the merge");
      end

      run_start(0.0);
      wait_slot(400);
      reg_read(REG_STATUS, status);
      expect_true("held set: the second fit was not running at the copy", status[1]);
      read_results(words);
      expect_value("held set: window of the copied set", words[0][15:0], window_number);
      compare_results(words, 1'b1, "held set copied during the next fit");
      wait_result(window_number + 1, 1'b1, "held set, second fit");
      run_stop();
    endtask

    task automatic test_fit();
      result_words_t words;
      bit [31:0]     status;
      bit [63:0]     coefficients;
      bit            busy_seen;
      int            value;

      watchdog_us = 900.0;
      power_up(1'b0);

      // Pseudo-inverse, mostly small with some full-scale entries
      for (int lane = 0; lane < 2; lane++) begin
        for (int w = 64; w < 128; w++) begin
          for (int f = 0; f < 4; f++) begin
            value = rng.chance(5) ? rng.between(-32768, 32767) : rng.between(-3000, 3000);
            coefficients[16*f +: 16] = 16'(value);
          end
          bank_write(4 + lane, w, coefficients, 2'b11);
        end
      end
      repeat (6)
        bank_check(4 + rng.below(2), 64 + rng.below(64), "fit pseudo-inverse");

      nrz_setup(6.4, SOURCE_PRBS7);
      wave.start     = 2.9;
      wave.rise      = 5.0;
      wave.rj        = 0.03;
      wave.pj        = 0.02;
      wave.pj_period = 37.0;
      wave.noise     = 2.0;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 5;
      cfg.hist_shift   = 2;
      cfg.window_words = 800;
      cfg.tail_min     = 24;
      run_start(0.0);

      // Window 1, polled until it appears
      wait_slot(850);
      wait_result(1, 1'b1, "fit window 1");
      read_results(words);
      compare_results(words, 1'b1, "fit window 1 reread");

      // Window 2 ends at slot 9792. This read opens before its fit ends and
      // closes after, so it must return window 1 throughout.
      wait_slot(799 + 8193 + 800 + 40);
      reg_read(REG_RES_SEQ, words[0]);
      for (int i = 1; i < 5; i++)
        reg_read(REG_RES_SEQ + 12'(i), words[i]);
      busy_seen = 1'b0;
      for (int polls = 0; polls < 400; polls++) begin
        reg_read(REG_STATUS, status);
        if (status[1])
          busy_seen = 1'b1;
        else
          break;
      end
      expect_true("fit: fit not busy when the straddling read started", busy_seen);
      for (int i = 5; i < RESULT_WORDS; i++)
        reg_read(REG_RES_SEQ + 12'(i), words[i]);
      expect_value("fit: straddling read window", words[0][15:0], 1);
      compare_results(words, 1'b1, "fit straddling read");
      wait_result(2, 1'b1, "fit window 2");

      wait_slot(10100);
      run_stop();
      check_counters("fit");
      expect_true("fit: window 1 has no valid tails", model.results.size() > 0 && model.results[0].left_valid &&
                  model.results[0].right_valid);
      for (int lane = 0; lane < LANES; lane++)
        for (int kind = 0; kind < 2; kind++)
          repeat (4)
            bank_check(lane_bank(lane, kind), rng.below(kind == 0 ? 128 : 64), "fit banks");
      fit_preloaded(3);
      fit_sweep(4, log_of_count(longint'(LANES) * 128 * 65535));
      fit_sweep(5, 144);
      fit_extreme(6);
      fit_mode_change(7, 0);
      fit_mode_change(8, 12);

      // Settings held for the run
      for (int lag = 0; lag <= 4; lag++)
        fit_mode_stop(9 + lag, lag);
      settings_held(14);
      fit_held_set();
      interlock();
    endtask

    // ========================================================================
    // Settings held for the run (sequences of fit and ring)
    // ========================================================================

    function automatic bit [31:0] config_register(bit [11:0] address, jde_config_t value, bit run);
      case (address)
        REG_CTRL:        return {29'h0, value.loop_en, value.pam4, run};
        REG_THRESH_LOW:  return {6'h0, 10'(value.thresh1), 6'h0, 10'(value.thresh0)};
        REG_THRESH_HIGH: return {12'h0, 4'(value.distance), 6'h0, 10'(value.thresh2)};
        REG_UPS:         return {8'h0, 24'(value.ups)};
        REG_SPU:         return {5'h0, 3'(value.hist_shift), 4'h0, 4'(value.loop_gain), 16'(value.spu)};
        REG_PHASE_INIT:  return 32'(value.phase_init);
        REG_WINDOW:      return {7'h0, 9'(value.tail_min), 16'(value.window_words)};
        default:         return 32'h0;
      endcase
    endfunction

    task automatic config_write(bit [11:0] address, bit run = 1'b0);
      reg_write(address, config_register(address, cfg, run));
      model.set_config(cfg);
    endtask

    // Every configuration register reads the value last written
    task automatic config_check(string where, bit run);
      jde_config_t value;
      value = model.written_config();
      for (int address = REG_CTRL; address <= REG_WINDOW; address++)
        if (address != REG_STATUS)
          reg_check(12'(address), config_register(12'(address), value, run), {where, ", read back"});
    endtask

    // Pattern words of the accumulated records of slots first to end - 1
    task automatic pattern_check(string where, longint first, longint end_slot);
      bit checked [int];
      foreach (recent_records[i])
        if (recent_records[i].slot >= first && recent_records[i].slot < end_slot && recent_records[i].accum)
          checked[128 * recent_records[i].lane + recent_records[i].pattern] = 1;
      foreach (checked[key])
        bank_check(lane_bank(key / 128, 0), key % 128, where);
    endtask

    task automatic ring_mark();
      @(posedge clk_ring);
      ring_mark_ps = time_ps();
    endtask

    // Cycle of the word taken at the clk_smp edge at which a write lands
    // whose frame is taken the given number of clk_ring edges after the
    // marked one. Near is set when that clk_ring edge falls within 60 ps of
    // a clk_smp edge, where the bench cannot tell which comes first.
    function automatic longint landing_cycle(int edges, output bit near);
      longint period;
      longint since;
      period = (smp_rise_ps - smp_first_ps) / (smp_rise_cycle - smp_first_cycle);
      if ((smp_rise_ps - smp_first_ps) % (smp_rise_cycle - smp_first_cycle) != 0)
        fail($sformatf("bench: clk_smp period is not a whole number of ps (%0d ps over %0d cycles)",
                       smp_rise_ps - smp_first_ps, smp_rise_cycle - smp_first_cycle));
      since = ring_mark_ps + 10000 * longint'(edges) - smp_rise_ps;
      near  = (since % period) < 60 || (since % period) > period - 60;
      return smp_rise_cycle + since / period + WRITE_EDGES;
    endfunction

    // First edge from the given one on at which a write, and a second one
    // seven edges later, both land clear of a clk_smp edge
    function automatic int clear_edge(int first, bit pair);
      bit near;
      bit near_second;
      for (int edges = first; edges < first + 40; edges++) begin
        void'(landing_cycle(edges, near));
        near_second = 1'b0;
        if (pair)
          void'(landing_cycle(edges + 7, near_second));
        if (!near && !near_second)
          return edges;
      end
      fail("bench: no clk_ring edge clear of the clk_smp edges");
      return first;
    endfunction

    // A register write sent once onto the ring, taken at the given clk_ring
    // edge after the marked one. Call it at the marked edge.
    task automatic frame_at(int edges, bit [11:0] address, bit [31:0] data, longint landing, string where);
      repeat (edges)
        @(negedge clk_ring);
      ring_drive(1'b1, 1'b1, 1'b0, {NODE, address}, data);
      ring_frames++;
      @(posedge clk_ring);
      expect_value({where, ": clk_smp cycle of the word at the edge at which the write lands"},
                   clk_smp ? cycle + WRITE_EDGES : cycle + WRITE_EDGES - 1, landing);
      @(negedge clk_ring);
      ring_idle();
    endtask

    // Two writes back to back. The first frame is sent once, and the second
    // in every clk_ring cycle after it until it returns with ack high, so
    // that the second access starts in the first cycle in which the mailbox
    // takes it. The first access is not collected. An access is done six
    // edges after its start, so the second starts at the seventh edge after
    // the first and is answered on its 14th frame.
    task automatic frame_pair(int edges, bit [11:0] first_address, bit [31:0] first_data, longint landing,
                              bit [11:0] second_address, bit [31:0] second_data, string where);
      int frames;
      repeat (edges)
        @(negedge clk_ring);
      ring_drive(1'b1, 1'b1, 1'b0, {NODE, first_address}, first_data);
      ring_frames++;
      @(posedge clk_ring);
      expect_value({where, ": clk_smp cycle of the word at the edge at which the first write lands"},
                   clk_smp ? cycle + WRITE_EDGES : cycle + WRITE_EDGES - 1, landing);
      frames = 0;
      forever begin
        @(negedge clk_ring);
        if (frames > 0 && ring_out_valid === 1'b1 && ring_out_ack === 1'b1 && ring_out_write === 1'b1 &&
            ring_out_addr === {NODE, second_address}) begin
          if (ring_out_data !== second_data)
            fail($sformatf("%s: second write answered with data 0x%0h", where, ring_out_data));
          ring_answers++;
          break;
        end
        if (frames == 40) begin
          fail($sformatf("%s: second write not answered after %0d frames", where, frames));
          break;
        end
        ring_drive(1'b1, 1'b1, 1'b0, {NODE, second_address}, second_data);
        ring_frames++;
        frames++;
      end
      ring_idle();
      expect_value({where, ": frames of the second write until it was answered"}, frames, 14);
    endtask

    // Clears RUN so that the CTRL write lands lag words after the window's
    // last word, with the run's words valid up to the write. Call it about
    // 100 words before the window would end, with every word of the run
    // valid so far. A hole of invalid words 50 words before the end moves
    // the window's last word onto the right edge. With second_address above
    // 0, a second write follows back to back.
    task automatic clear_after_window(string where, int window_words, bit [31:0] ctrl, int lag,
                                      bit [11:0] second_address, bit [31:0] second_data,
                                      output longint window_last);
      longint landing;
      int     edges;
      bit     near;

      ring_mark();
      edges = clear_edge(3, second_address != 0);
      landing = landing_cycle(edges, near);
      while (landing - slot0_cycle - lag < longint'(window_words) - 1) begin
        edges   = clear_edge(edges + 1, second_address != 0);
        landing = landing_cycle(edges, near);
      end
      window_last = landing - slot0_cycle - lag;
      hole_first  = window_words - 50;
      hole_end    = hole_first + window_last - (window_words - 1);
      expect_true($sformatf("%s: bench at slot %0d, too late for a hole at slot %0d", where, slot_now(), hole_first),
                  hole_first > slot_now() + 2);
      stop_at_cycle = landing;
      if (second_address != 0)
        frame_pair(edges, REG_CTRL, ctrl, landing, second_address, second_data, where);
      else
        frame_at(edges, REG_CTRL, ctrl, landing, where);
      while (model_active)
        @(negedge clk_smp);
      traffic_on = 1'b0;
      hole_first = -1;
      hole_end   = -1;
      $display("%s: window ends in slot %0d, RUN cleared in slot %0d, hole of %0d words", where, window_last,
               landing - slot0_cycle, window_last - (window_words - 1));
    endtask

    task automatic pam4_random(real spu_value);
      wave.pam4      = 1'b1;
      wave.level     = '{-300.0, -100.0, 100.0, 300.0};
      wave.source    = SOURCE_RANDOM;
      wave.spu       = spu_value;
      wave.start     = 1.3;
      wave.rise      = 1.5;
      wave.rj        = 0.02;
      wave.pj        = 0.0;
      wave.noise     = 3.0;
      gap_spacing_max = 0;
      valid_until     = -1;
    endtask

    // The clearing CTRL write changes PAM4 and lands lag cycles after the
    // window's last word, with the records of the last words still in the
    // lanes. The fit of the window must keep the window's mode. Even lags
    // run NRZ and clear to PAM4, odd lags the other way.
    task automatic fit_mode_stop(int window_number, int lag);
      string     where;
      longint    window_last;
      bit [31:0] ctrl;

      where = $sformatf("fit mode, RUN cleared %0d cycles after the window's last word", lag);
      pam4_random(5.0);
      cfg              = model.reset_config();
      cfg.pam4         = lag % 2;
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.hist_shift   = 2;
      cfg.window_words = 300;
      cfg.tail_min     = 16;
      set_rate(5.0);
      run_start(0.0);
      wait_slot(cfg.window_words - 100);

      cfg.pam4 = !cfg.pam4;
      ctrl     = ctrl_word(1'b0);
      clear_after_window(where, cfg.window_words, ctrl, lag, 12'h0, 32'h0, window_last);
      model.set_config(cfg);
      repeat (8)
        @(negedge clk_ring);
      reg_write(REG_CTRL, ctrl);
      expect_value({where, ": frames to collect the CTRL write"}, last_frames, 1);
      stream_settle();
      expect_value({where, ": slot of the window's last word"}, model_tlast_slot, window_last);
      check_counters(where);
      wait_result(window_number, 1'b1, where);
    endtask

    // Three runs, A (NRZ, loop on), B (PAM4, loop off) and C (NRZ, loop
    // on), each of which must use the settings that held when its RUN was
    // set. While A runs, every field is written inside its window with
    // values that no run uses. RUN is cleared two cycles after A's window
    // ends, with the PAM4 and LOOP_EN of B, and SPU follows back to back
    // while A's records and fit are in flight, then the other registers. B
    // is set with its valid words held back, so that THRESH_LOW, THRESH_HIGH
    // and PHASE_INIT for C land between RUN and slot 0, and a CTRL write for
    // C lands six cycles after slot 0, before the loop and the TIE unit take
    // their mode. UPS, SPU and WINDOW for C are written inside B's window.
    // B's window is abandoned, and C is set back to back with B's clearing
    // write, with its slot 0 on the edge after the setting write lands and a
    // PAM4 that differs from the clearing write's.
    task automatic settings_held(int window_number);
      string       where;
      longint      window_last;
      longint      landing;
      longint      stop_cycle;
      longint      start_cycle;
      int          edges;
      bit          near;
      bit [31:0]   value;
      jde_config_t run_b;
      jde_config_t run_c;

      // Run A
      where = "settings, run A";
      pam4_random(5.0);
      cfg              = model.reset_config();
      cfg.pam4         = 1'b0;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 4;
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.hist_shift   = 3;
      cfg.window_words = 2600;
      cfg.tail_min     = 16;
      set_rate(5.0);
      run_start(0.05);

      wait_slot(100);
      cfg.pam4       = 1'b1;
      cfg.loop_en    = 1'b0;
      config_write(REG_CTRL, 1'b1);
      cfg.thresh0    = -150;
      cfg.thresh1    = 30;
      config_write(REG_THRESH_LOW);
      cfg.thresh2    = 150;
      cfg.distance   = 6;
      config_write(REG_THRESH_HIGH);
      cfg.ups        = 24'h40_0000;
      config_write(REG_UPS);
      cfg.spu        = 'h2000;
      cfg.loop_gain  = 1;
      cfg.hist_shift = 6;
      config_write(REG_SPU);
      cfg.phase_init = rng.next32();
      config_write(REG_PHASE_INIT);
      cfg.window_words = 500;
      cfg.tail_min     = 40;
      config_write(REG_WINDOW);
      config_check({where, ", written while running"}, 1'b1);
      expect_true($sformatf("%s: writes ran past the window (slot %0d)", where, slot_now()), slot_now() < 2450);

      // Run B settings: CTRL in the clearing write, then SPU back to back
      run_b              = cfg;
      run_b.pam4         = 1'b1;
      run_b.loop_en      = 1'b0;
      run_b.thresh0      = -220;
      run_b.thresh1      = -10;
      run_b.thresh2      = 180;
      run_b.distance     = 2;
      run_b.ups          = longint'($floor(16777216.0 / 6.4 + 0.5));
      run_b.spu          = int'($floor(6.4 * 2048.0 + 0.5));
      run_b.loop_gain    = 3;
      run_b.hist_shift   = 2;
      run_b.window_words = 3000;
      run_b.tail_min     = 20;

      wait_slot(2500);
      cfg.pam4       = run_b.pam4;
      cfg.loop_en    = run_b.loop_en;
      cfg.spu        = run_b.spu;
      cfg.loop_gain  = run_b.loop_gain;
      cfg.hist_shift = run_b.hist_shift;
      clear_after_window(where, 2600, ctrl_word(1'b0), 2, REG_SPU, config_register(REG_SPU, cfg, 1'b0),
                         window_last);
      model.set_config(cfg);
      stream_settle();
      expect_value({where, ": slot of the window's last word"}, model_tlast_slot, window_last);

      // The rest of B while A's fit runs
      pam4_random(6.4);
      wave.retime();
      cfg.window_words = run_b.window_words;
      cfg.tail_min     = run_b.tail_min;
      config_write(REG_WINDOW);
      cfg.ups = run_b.ups;
      config_write(REG_UPS);
      cfg.thresh0 = run_b.thresh0;
      cfg.thresh1 = run_b.thresh1;
      config_write(REG_THRESH_LOW);
      cfg.thresh2  = run_b.thresh2;
      cfg.distance = run_b.distance;
      config_write(REG_THRESH_HIGH);
      cfg.phase_init = longint'(wave.phase_at_next(0.05, 6.4));
      config_write(REG_PHASE_INIT);
      reg_read(REG_STATUS, value);
      expect_true({where, ": fit no longer busy after the writes for run B"}, value[1]);
      config_check({where, ", written after RUN was cleared"}, 1'b0);
      run_b = cfg;
      wait_result(window_number, 1'b1, {where, " window"});
      check_counters(where);
      pattern_check({where, " patterns"}, window_last - 14, window_last + 3);

      // Run B, slot 0 held back
      where = "settings, run B";
      config_write(REG_CTRL, 1'b1);
      model.start_run();
      model_armed = 1'b1;

      run_c              = cfg;
      run_c.pam4         = 1'b0;
      run_c.loop_en      = 1'b1;
      run_c.thresh0      = -180;
      run_c.thresh1      = 15;
      run_c.thresh2      = 210;
      run_c.distance     = 6;
      run_c.ups          = longint'($floor(16777216.0 / 6.3 + 0.5));
      run_c.spu          = int'($floor(6.3 * 2048.0 + 0.5));
      run_c.loop_gain    = 5;
      run_c.hist_shift   = 4;
      run_c.phase_init   = rng.next32();
      run_c.window_words = 700;
      run_c.tail_min     = 12;

      cfg.thresh0 = run_c.thresh0;
      cfg.thresh1 = run_c.thresh1;
      config_write(REG_THRESH_LOW);
      cfg.thresh2  = run_c.thresh2;
      cfg.distance = run_c.distance;
      config_write(REG_THRESH_HIGH);
      cfg.phase_init = run_c.phase_init;
      config_write(REG_PHASE_INIT);

      ring_mark();
      edges       = clear_edge(2, 1'b0);
      landing     = landing_cycle(edges, near);
      start_at_cycle = landing - 6;
      expect_true({where, ": bench too late for slot 0"}, start_at_cycle > cycle + 1);
      cfg.pam4    = run_c.pam4;
      cfg.loop_en = run_c.loop_en;
      frame_at(edges, REG_CTRL, ctrl_word(1'b1), landing, where);
      model.set_config(cfg);
      repeat (8)
        @(negedge clk_ring);
      reg_write(REG_CTRL, ctrl_word(1'b1));
      expect_value({where, ": frames to collect the CTRL write"}, last_frames, 1);
      expect_value({where, ": slot at which CTRL for run C lands"}, landing - slot0_cycle, 6);

      wait_slot(150);
      cfg.ups = run_c.ups;
      config_write(REG_UPS);
      cfg.spu        = run_c.spu;
      cfg.loop_gain  = run_c.loop_gain;
      cfg.hist_shift = run_c.hist_shift;
      config_write(REG_SPU);
      cfg.window_words = run_c.window_words;
      cfg.tail_min     = run_c.tail_min;
      config_write(REG_WINDOW);
      config_check({where, ", written while running"}, 1'b1);

      // RUN cleared and set back to back, with no fit running
      wait_slot(1200);
      reg_check(REG_STATUS, 32'h1, {where, " STATUS before RUN is cleared and set"});
      ring_mark();
      edges          = clear_edge(3, 1'b1);
      stop_cycle     = landing_cycle(edges, near);
      start_cycle    = landing_cycle(edges + 7, near) + 1;
      stop_at_cycle  = stop_cycle;
      start_at_cycle = start_cycle;
      $display("%s: RUN cleared in slot %0d and set again %0d cycles later", where, stop_cycle - slot0_cycle,
               start_cycle - 1 - stop_cycle);
      frame_pair(edges, REG_CTRL, {29'h0, run_b.loop_en, run_b.pam4, 1'b0}, stop_cycle, REG_CTRL, ctrl_word(1'b1),
                 where);
      while (slot0_cycle != start_cycle)
        @(negedge clk_smp);

      // Run C to the end of its window and fit
      where = "settings, run C";
      wait_slot(run_c.window_words + 40);
      wait_result(window_number + 1, 1'b1, {where, " window"});
      run_stop();
      check_counters(where);
      pattern_check({where, " patterns"}, run_c.window_words - 16, run_c.window_words);
      config_check({where, ", stopped"}, 1'b0);
    endtask

    // RUN cleared and set again back to back, with T0 to T2 and DIST for
    // the second run written while the first runs and PAM4 and LOOP_EN in
    // the setting write. No window ends and no field that the detector
    // reads directly changes, so the release 1.1 rules give the same
    // records, and the second run's slot 0 lies on the edge after RUN is set.
    task automatic ring_back_to_back();
      string  where;
      longint stop_cycle;
      longint start_cycle;
      longint first_slot;
      int     edges;
      bit     near;

      where = "ring, RUN cleared and set back to back";
      pam4_random(5.0);
      cfg              = model.reset_config();
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.loop_gain    = 3;
      cfg.hist_shift   = 3;
      cfg.window_words = 60000;
      set_rate(5.0);
      run_start(0.05);

      wait_slot(100);
      cfg.thresh0 = -170;
      cfg.thresh1 = 20;
      config_write(REG_THRESH_LOW);
      cfg.thresh2  = 230;
      cfg.distance = 3;
      config_write(REG_THRESH_HIGH);
      cfg.pam4    = 1'b1;
      cfg.loop_en = 1'b1;
      model.set_config(cfg);

      wait_slot(500);
      reg_check(REG_STATUS, 32'h1, {where, " STATUS before RUN is cleared and set"});
      ring_mark();
      edges          = clear_edge(3, 1'b1);
      stop_cycle     = landing_cycle(edges, near);
      start_cycle    = landing_cycle(edges + 7, near) + 1;
      stop_at_cycle  = stop_cycle;
      start_at_cycle = start_cycle;
      frame_pair(edges, REG_CTRL, {29'h0, 1'b0, 1'b0, 1'b0}, stop_cycle, REG_CTRL, ctrl_word(1'b1), where);
      while (slot0_cycle != start_cycle)
        @(negedge clk_smp);
      $display("%s: set %0d cycles after the clear", where, start_cycle - 1 - stop_cycle);
      config_check({where, ", second run"}, 1'b1);
      wait_slot(200);
      run_stop();
      check_counters(where);
      pattern_check({where, " patterns"}, 0, 16);
    endtask

    // ========================================================================
    // Start refused during a fit (sequences of fit)
    // ========================================================================

    // Landing slots, counted from the slot 0 of a one-word window on the
    // loaded banks, of the first and the last read that returns STATUS[1]
    int busy_first = -1;
    int busy_last  = -1;

    // HIST_SHIFT of the one-word windows. The fit ends 3,540 + 4 HIST_SHIFT
    // cycles after its window's last slot.
    int interlock_shift = 3;

    // Every sequence starts from a clk_smp reset, so that the banks hold only
    // the loaded words and a fault in one sequence does not reach the next
    task automatic interlock_reset();
      errors_shown   = errors;
      traffic_on     = 1'b0;
      start_at_cycle = -1;
      stop_at_cycle  = -1;
      model_armed    = 1'b0;
      wait_cycles(2);
      smp_reset_pulse(4);
      cfg = model.reset_config();
    endtask

    // Two peaks in the histograms of lanes 0 and 1 and their edges in three
    // pattern words, transition patterns in NRZ and in PAM4
    task automatic interlock_load();
      bank_write(4, 20, {16'd600, 16'd2500, 16'd900, 16'd40}, 2'b11);
      bank_write(5, 44, {16'd30, 16'd800, 16'd2200, 16'd500}, 2'b11);
      bank_write(0, 1, {32'(-120 * 3000), 16'd3000, 16'h0}, 2'b11);
      bank_write(1, 6, {32'(85 * 2570), 16'd2570, 16'h0}, 2'b11);
      bank_write(2, 9, {32'(17 * 2000 + 999), 16'd2000, 16'h0}, 2'b11);
    endtask

    task automatic interlock_banks(string where);
      bank_check(4, 20, where);
      bank_check(5, 44, where);
      bank_check(0, 1, where);
      bank_check(1, 6, where);
      bank_check(2, 9, where);
    endtask

    // One-word window on the loaded banks, after a reset. With an offset of
    // 0 or more, slot 0 is held back so that a frame taken at the returned
    // clk_ring edge after the mark lands offset cycles after slot 0, in the
    // returned cycle. With a negative offset slot 0 comes at once.
    task automatic interlock_window(bit pam4, int offset, output longint mark, output int edges,
                                    output longint landing);
      bit near;

      interlock_reset();
      interlock_load();
      nrz_setup(8.0, SOURCE_LIST);
      wave.pattern     = '{1};
      cfg.pam4         = pam4;
      cfg.hist_shift   = interlock_shift;
      cfg.window_words = 1;
      cfg.tail_min     = 16;
      wave.retime();
      cfg.phase_init = longint'(wave.phase_at_next(0.0, real'(16777216.0) / real'(cfg.ups)));
      write_config();
      model.set_config(cfg);
      reg_write(REG_CTRL, ctrl_word(1'b1));
      expect_true("interlock: start of the one-word window refused by the model", model.set_run(1'b0));
      model_armed = 1'b1;

      ring_mark();
      #(0.1);
      mark    = ring_rises;
      edges   = 0;
      landing = -1;
      if (offset < 0) begin
        start_at_cycle = cycle + 3;
      end else begin
        edges          = clear_edge((4 * offset) / 45 + 2, 1'b0);
        landing        = landing_cycle(edges, near);
        start_at_cycle = landing - offset;
        while (start_at_cycle <= cycle + 2) begin
          edges          = clear_edge(edges + 1, 1'b0);
          landing        = landing_cycle(edges, near);
          start_at_cycle = landing - offset;
        end
      end
      if (offset < 0)
        interlock_slot0(-1);
    endtask

    // Waits for the slot 0 that interlock_window placed
    task automatic interlock_slot0(longint placed);
      while (!model_active)
        @(negedge clk_smp);
      if (placed >= 0)
        expect_value("interlock: slot 0 of the one-word window", slot0_cycle, placed);
    endtask

    // RUN cleared with the run's own PAM4 and LOOP_EN, no record in flight
    task automatic interlock_clear();
      traffic_on = 1'b0;
      reg_write(REG_CTRL, ctrl_word(1'b0));
      stop_request = 1'b1;
      while (model_active)
        @(negedge clk_smp);
      stream_settle();
    endtask

    // One frame taken at the given clk_ring edge after the mark, and
    // collected later by its first repeated frame
    task automatic frame_far(longint mark, int edges, bit write, bit [11:0] address, bit [31:0] data,
                             longint landing, string where);
      while (ring_rises < mark + edges - 1)
        @(negedge clk_ring);
      expect_value({where, ": clk_ring edge of the placed frame"}, ring_rises, mark + edges - 1);
      ring_drive(1'b1, write, 1'b0, {NODE, address}, write ? data : junk.next32());
      ring_frames++;
      @(posedge clk_ring);
      expect_value({where, ": clk_smp cycle of the word at the edge at which the access lands"},
                   clk_smp ? cycle + WRITE_EDGES : cycle + WRITE_EDGES - 1, landing);
      @(negedge clk_ring);
      ring_idle();
    endtask

    // The answer goes to a member instead of an output argument, because
    // the simulator then cleared a string local to the caller.
    bit [31:0] collected;

    task automatic frame_collect(bit write, bit [11:0] address, bit [31:0] data, string where);
      repeat (8)
        @(negedge clk_ring);
      ring_access(write, address, write ? data : 32'h0, collected);
      expect_value({where, ": frames to collect the placed access"}, last_frames, 1);
    endtask

    // STATUS with the model's STATUS[4], which the read clears
    task automatic status_check(string where, bit running, bit busy);
      reg_check(REG_STATUS, {27'h0, model.read_run_refused(), 2'b00, busy, running}, {where, " STATUS"});
    endtask

    // Polls STATUS until the fit has ended
    task automatic interlock_idle(string where);
      bit [31:0] value;
      for (int polls = 0; polls < 100; polls++) begin
        reg_read(REG_STATUS, value);
        expect_word({where, " STATUS while the fit ends, other than bit 1"}, value & ~32'h2,
                    {27'h0, model.read_run_refused(), 4'h0});
        if (!value[1])
          return;
      end
      fail($sformatf("%s: fit still busy after 100 reads of STATUS", where));
    endtask

    // Signal for the words sent while RUN is expected to stay clear, whose
    // records would show a run that started
    task automatic interlock_traffic();
      wave.source = SOURCE_PRBS7;
      wave.rise   = 3.0;
      wave.rj     = 0.02;
      traffic_on  = 1'b1;
    endtask

    // The next run, set once the fit has ended, with a window of 160 words
    // and its fit
    task automatic interlock_next_run(string where, bit pam4, int window_number);
      if (pam4) begin
        pam4_random(5.0);
      end else begin
        nrz_setup(5.0, SOURCE_PRBS7);
        wave.start = 1.7;
        wave.rise  = 1.5;
        wave.rj    = 0.02;
        wave.noise = 2.0;
      end
      cfg              = model.reset_config();
      cfg.pam4         = pam4;
      cfg.loop_en      = !pam4;
      cfg.loop_gain    = 4;
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.hist_shift   = 2;
      cfg.window_words = 160;
      cfg.tail_min     = 16;
      set_rate(5.0);
      run_start(0.0);
      wait_slot(cfg.window_words + 40);
      wait_result(window_number, 1'b1, {where, ", next run"});
      run_stop();
      check_counters({where, ", next run"});
    endtask

    // STATUS[1] as a read returns it that lands offset cycles after the slot
    // 0 of a one-word window. RUN is kept set for a probe of the fit's start
    // and cleared at slot 60 for a probe of its end.
    task automatic busy_probe(int offset, bit keep_run, output bit busy);
      string     probe_where;
      longint    mark;
      int        edges;
      longint    landing;
      bit [31:0] value;

      probe_where = $sformatf("interlock, STATUS read %0d cycles after a window", offset);
      interlock_window(1'b0, offset, mark, edges, landing);
      if (!keep_run) begin
        interlock_slot0(landing - offset);
        wait_slot(60);
        interlock_clear();
      end
      frame_far(mark, edges, 1'b0, REG_STATUS, 32'h0, landing, probe_where);
      if (keep_run)
        interlock_slot0(landing - offset);
      frame_collect(1'b0, REG_STATUS, 32'h0, probe_where);
      value = collected;
      // STATUS[0] rises in a cycle near slot 0 that the specification does
      // not give, so it is not checked there
      if (offset < 8)
        value[0] = keep_run;
      expect_word({probe_where, ", STATUS other than bit 1"}, value & ~32'h2, {31'h0, keep_run});
      busy = value[1];
      $display("%s: STATUS 0x%0h", probe_where, value);
    endtask

    // First landing slot that reads the fit busy. The fit owns the banks
    // from the end of the window, so the search starts between slots 0 and
    // 12.
    task automatic find_busy_first();
      int below;
      int above;
      int middle;
      bit busy;

      below = 0;
      busy_probe(below, 1'b1, busy);
      expect_true("interlock: fit busy at a read landing in slot 0", !busy);
      above = 12;
      busy_probe(above, 1'b1, busy);
      while (!busy && above < 200) begin
        above += 16;
        busy_probe(above, 1'b1, busy);
      end
      expect_true($sformatf("interlock: no read up to slot %0d found the fit busy", above), busy);
      while (above - below > 1) begin
        middle = (below + above) / 2;
        busy_probe(middle, 1'b1, busy);
        if (busy)
          above = middle;
        else
          below = middle;
      end
      busy_first = above;
      $display("interlock: the first read that finds the fit busy lands %0d cycles after the window's last slot",
               busy_first);
    endtask

    // Last landing slot that reads the fit busy. Reads polled through the
    // ring bound it, because each one lands between its call and its answer,
    // and placed reads then halve the interval. Both ends of the result are
    // read by placed reads.
    task automatic find_busy_last();
      longint    mark;
      int        edges;
      longint    landing;
      bit [31:0] value;
      longint    asked;
      int        low;
      int        high;
      int        middle;
      bit        busy;
      bit        low_read;
      bit        high_read;

      interlock_window(1'b0, -1, mark, edges, landing);
      wait_slot(60);
      interlock_clear();
      low  = -1;
      high = -1;
      for (int polls = 0; polls < 100; polls++) begin
        asked = slot_now();
        reg_read(REG_STATUS, value);
        if (value[1]) begin
          low = int'(asked);
        end else begin
          high = int'(slot_now());
          break;
        end
      end
      expect_true("interlock: polled reads did not bound the fit's end", low >= 0 && high > low);
      $display("interlock: polled reads put the fit's last busy read between slots %0d and %0d", low, high - 1);

      low_read  = 1'b0;
      high_read = 1'b0;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        busy_probe(middle, 1'b0, busy);
        if (busy) begin
          low      = middle;
          low_read = 1'b1;
        end else begin
          high      = middle;
          high_read = 1'b1;
        end
      end
      if (!low_read) begin
        busy_probe(low, 1'b0, busy);
        expect_true($sformatf("interlock: read at slot %0d after the window found the fit ended", low), busy);
      end
      if (!high_read) begin
        busy_probe(high, 1'b0, busy);
        expect_true($sformatf("interlock: read at slot %0d after the window found the fit busy", high), !busy);
      end
      busy_last = low;
      $display("interlock: the last read that finds the fit busy lands %0d cycles after the window's last slot",
               busy_last);
    endtask

    // At HIST_SHIFT = 7 the fit takes longest, and ends at the bound of
    // 3,568 cycles after its window's last slot. A read landing at slot
    // 3,568 must find it busy, and one landing at slot 3,569 ended.
    task automatic fit_bound();
      bit busy;
      interlock_shift = 7;
      busy_probe(3568, 1'b0, busy);
      expect_true("fit bound: a read at slot 3,568 after the window found the fit ended at HIST_SHIFT 7", busy);
      busy_probe(3569, 1'b0, busy);
      expect_true("fit bound: a read at slot 3,569 after the window found the fit busy at HIST_SHIFT 7", !busy);
      interlock_shift = 3;
    endtask

    // A write that keeps RUN set lands in the first cycle that reads the fit
    // busy and is taken, with PAM4 and LOOP_EN for the next run
    task automatic interlock_keep_first();
      string     where;
      longint    mark;
      int        edges;
      longint    landing;

      where = "interlock, RUN kept set in the first busy cycle of a fit";
      $display("%s", where);
      interlock_window(1'b0, busy_first, mark, edges, landing);
      cfg.pam4    = 1'b1;
      cfg.loop_en = 1'b1;
      frame_far(mark, edges, 1'b1, REG_CTRL, ctrl_word(1'b1), landing, where);
      interlock_slot0(landing - busy_first);
      interlock_traffic();
      model.set_config(cfg);
      expect_true({where, ": the model refused a write that keeps RUN set"}, model.set_run(1'b1));
      frame_collect(1'b1, REG_CTRL, ctrl_word(1'b1), where);
      status_check(where, 1'b1, 1'b1);
      reg_check(REG_CTRL, ctrl_word(1'b1), {where, " CTRL"});
      wait_slot(500);
      run_stop();
      check_counters(where);
      wait_result(1, 1'b1, where);
      interlock_banks({where, ", banks after the fit"});
      interlock_next_run(where, 1'b1, 2);
    endtask

    // RUN cleared at the window's last word and set back to back, the
    // earliest that a second write can land after a clearing one
    task automatic interlock_back_to_back();
      string  where;
      longint window_last;

      where = "interlock, RUN set back to back with the clearing write at a window's end";
      $display("%s", where);
      interlock_reset();
      nrz_setup(5.0, SOURCE_PRBS7);
      wave.start = 1.3;
      wave.rise  = 1.5;
      wave.rj    = 0.02;
      wave.noise = 2.0;
      cfg.thresh0      = -200;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.hist_shift   = 2;
      cfg.window_words = 300;
      cfg.tail_min     = 16;
      run_start(0.0);
      wait_slot(cfg.window_words - 100);
      clear_after_window(where, cfg.window_words, ctrl_word(1'b0), 0, REG_CTRL, {29'h0, 1'b1, 1'b1, 1'b1},
                         window_last);
      cfg.pam4    = 1'b1;
      cfg.loop_en = 1'b1;
      model.set_config(cfg);
      expect_true({where, ": the model took a start during the fit"}, !model.set_run(1'b1));
      interlock_traffic();
      stream_settle();
      expect_value({where, ": slot of the window's last word"}, model_tlast_slot, window_last);
      status_check(where, 1'b0, 1'b1);
      status_check({where, ", read again"}, 1'b0, 1'b1);
      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
      traffic_on = 1'b0;
      interlock_idle(where);
      check_counters(where);
      wait_result(1, 1'b1, where);
      pattern_check({where, " patterns"}, window_last - 14, window_last + 1);
      interlock_next_run(where, 1'b1, 2);
    endtask

    // A start refused in the middle of the fit of a one-word window, or in
    // its last busy cycle
    task automatic interlock_refused_at(bit last, bit pam4, int offset, bit busy_after, bit pam4_next);
      string     refused_where;
      longint    mark;
      int        edges;
      longint    landing;

      if (last)
        refused_where = "interlock, RUN set in the last busy cycle of a fit";
      else
        refused_where = "interlock, RUN set in the middle of a fit";
      $display("%s", refused_where);
      interlock_window(pam4, offset, mark, edges, landing);
      interlock_slot0(landing - offset);
      wait_slot(60);
      interlock_clear();
      cfg.pam4    = pam4_next;
      cfg.loop_en = !pam4_next;
      interlock_traffic();
      frame_far(mark, edges, 1'b1, REG_CTRL, ctrl_word(1'b1), landing, refused_where);
      model.set_config(cfg);
      expect_true({refused_where, ": the model took a start during the fit"}, !model.set_run(1'b1));
      frame_collect(1'b1, REG_CTRL, ctrl_word(1'b1), refused_where);
      status_check(refused_where, 1'b0, busy_after);
      status_check({refused_where, ", read again"}, 1'b0, busy_after);
      reg_check(REG_CTRL, ctrl_word(1'b0), {refused_where, " CTRL"});
      traffic_on = 1'b0;
      interlock_idle(refused_where);
      wait_result(1, 1'b1, refused_where);
      interlock_banks({refused_where, ", banks after the fit"});
      interlock_next_run(refused_where, pam4_next, 2);
    endtask

    // A start at the first cycle after the fit is taken, with slot 0 on the
    // edge after it and settings written during the fit
    task automatic interlock_first_after();
      string     where;
      longint    mark;
      int        edges;
      longint    landing;

      where = "interlock, RUN set in the first cycle after a fit";
      $display("%s", where);
      interlock_window(1'b0, busy_last + 1, mark, edges, landing);
      interlock_slot0(landing - busy_last - 1);
      wait_slot(60);
      interlock_clear();

      pam4_random(5.0);
      cfg.pam4         = 1'b1;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 3;
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.hist_shift   = 2;
      cfg.window_words = 160;
      cfg.tail_min     = 16;
      set_rate(5.0);
      wave.retime();
      cfg.phase_init = longint'(wave.phase_at_next(0.0, 5.0));
      write_config();
      model.set_config(cfg);
      expect_true({where, ": bench too late for the placed start"}, slot_now() < busy_last - 100);
      expect_true({where, ": the model refused a start after the fit"}, model.set_run(1'b0));
      model_armed    = 1'b1;
      start_at_cycle = landing + 1;
      frame_far(mark, edges, 1'b1, REG_CTRL, ctrl_word(1'b1), landing, where);
      frame_collect(1'b1, REG_CTRL, ctrl_word(1'b1), where);
      expect_value({where, ": slot 0 of the next run"}, slot0_cycle, landing + 1);
      status_check({where, ", next run"}, 1'b1, 1'b0);
      wait_result(1, 1'b1, where);
      wait_slot(cfg.window_words + 40);
      wait_result(2, 1'b1, {where, ", next run"});
      run_stop();
      check_counters({where, ", next run"});
    endtask

    // Set, cleared and set again while the fit is busy, with STATUS read
    // after each set
    task automatic interlock_set_clear_set();
      string  where;
      longint mark;
      int     edges;
      longint landing;

      where = "interlock, RUN set, cleared and set again during a fit";
      $display("%s", where);
      interlock_window(1'b0, -1, mark, edges, landing);
      wait_slot(60);
      interlock_clear();
      wait_slot(300);
      interlock_traffic();
      cfg.pam4 = 1'b1;
      config_write(REG_CTRL, 1'b1);
      expect_true({where, ": the model took the first start"}, !model.set_run(1'b1));
      status_check({where, ", first set"}, 1'b0, 1'b1);
      cfg.loop_en = 1'b1;
      config_write(REG_CTRL, 1'b0);
      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL after the clear"});
      status_check({where, ", clear"}, 1'b0, 1'b1);
      cfg.pam4 = 1'b0;
      config_write(REG_CTRL, 1'b1);
      expect_true({where, ": the model took the second start"}, !model.set_run(1'b1));
      status_check({where, ", second set"}, 1'b0, 1'b1);
      status_check({where, ", second set, read again"}, 1'b0, 1'b1);
      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
      expect_true({where, ": writes ran past the fit"}, slot_now() < busy_last - 100);
      traffic_on = 1'b0;
      interlock_idle(where);
      wait_result(1, 1'b1, where);
      interlock_banks({where, ", banks after the fit"});
      interlock_next_run(where, 1'b0, 2);
    endtask

    // clk_smp reset while STATUS[4] is set and unread
    task automatic interlock_smp_reset();
      string  where;
      longint mark;
      int     edges;
      longint landing;

      where = "interlock, clk_smp reset with a refused start unread";
      $display("%s", where);
      interlock_window(1'b1, -1, mark, edges, landing);
      wait_slot(60);
      interlock_clear();
      interlock_traffic();
      cfg.pam4 = 1'b0;
      config_write(REG_CTRL, 1'b1);
      expect_true({where, ": the model took a start during the fit"}, !model.set_run(1'b1));
      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
      expect_true({where, ": reset too late for the fit"}, slot_now() < busy_last - 100);
      traffic_on = 1'b0;
      smp_reset_pulse(4);
      expect_true({where, ": model keeps STATUS[4] through a clk_smp reset"}, !model.read_run_refused());
      check_reset_state(where);
      wait_cycles(3600);
      reg_check(REG_STATUS, 32'h0, {where, ", STATUS after the fit would have ended"});
      reg_check(REG_RES_SEQ, 32'h0, {where, ", RES_SEQ after the fit would have ended"});
      interlock_next_run(where, 1'b0, 1);
    endtask

    // clk_ring reset while STATUS[4] is set and unread
    task automatic interlock_ring_reset();
      string  where;
      longint mark;
      int     edges;
      longint landing;

      where = "interlock, clk_ring reset with a refused start unread";
      $display("%s", where);
      interlock_window(1'b0, -1, mark, edges, landing);
      wait_slot(60);
      interlock_clear();
      interlock_traffic();
      cfg.pam4    = 1'b1;
      cfg.loop_en = 1'b1;
      config_write(REG_CTRL, 1'b1);
      expect_true({where, ": the model took a start during the fit"}, !model.set_run(1'b1));
      @(negedge clk_ring);
      #(2.3);
      rst_ring_n = 1'b0;
      #(40.0);
      rst_ring_n = 1'b1;
      repeat (3)
        @(negedge clk_ring);
      status_check(where, 1'b0, 1'b1);
      status_check({where, ", read again"}, 1'b0, 1'b1);
      reg_check(REG_CTRL, ctrl_word(1'b0), {where, " CTRL"});
      expect_true({where, ": reset and reads ran past the fit"}, slot_now() < busy_last - 100);
      traffic_on = 1'b0;
      interlock_idle(where);
      wait_result(1, 1'b1, where);
      interlock_banks({where, ", banks after the fit"});
      interlock_next_run(where, 1'b1, 2);
    endtask

    task automatic interlock();
      find_busy_first();
      find_busy_last();
      expect_value("interlock: last read that finds the fit busy at HIST_SHIFT 3", busy_last, 3540 + 4 * 3);
      fit_bound();
      interlock_keep_first();
      interlock_back_to_back();
      interlock_refused_at(1'b0, 1'b1, 1800, 1'b1, 1'b0);
      interlock_refused_at(1'b1, 1'b0, busy_last, 1'b0, 1'b1);
      interlock_first_after();
      interlock_set_clear_set();
      interlock_smp_reset();
      interlock_ring_reset();
    endtask

    // ========================================================================
    // Test: stream
    // ========================================================================

    // Word from sixteen sample values, H and L standing for 200 and -200 and
    // T0 to T3 for the taps of the crafted edge
    function automatic bit [159:0] build_word(string layout, int taps [4]);
      bit [159:0] word;
      int         value;
      for (int i = 0; i < 16; i++) begin
        case (layout[i])
          "H":     value = 200;
          "L":     value = -200;
          default: value = taps[layout[i] - "0"];
        endcase
        word[10*i +: 10] = 10'(value);
      end
      return word;
    endfunction

    // Crafted rising edges at pair 7 with one set of taps, so that t * UPS
    // and the edge phase both leave a remainder of exactly half a rounding
    // step: every such record meets a tie in both rounding steps of the TIE.
    // The words around them move the crafted edge through every lane and
    // through a carried crossing. The phase drifts by 1/4096 UI a slot, so
    // the TIE sweeps through zero.
    string tie_layouts_3 [7] = '{"LLLLLL0123HHHHHH",    // lane 0
                                 "HHHLLL0123HHHHHH",    // lane 1
                                 "HHLLLHHHLLLHHHLL",    // five crossings, one carried, one dropped
                                 "LLHHHL0123HHHHHH",    // carried behind the carried one
                                 "HHHHHHHHLLLLLLLL",    // carried crossing in lane 0
                                 "LLHHHL0123HHHHHH",    // lane 2
                                 "HHHHHHHHLLLLLLLL"};
    int    tie_lanes_3 [7]   = '{0, 1, -1, -1, 0, 2, -1};

    // Four lanes need four crossings ahead of the crafted one to carry it,
    // which runs of two samples give under DIST = 1
    string tie_layouts_4 [8] = '{"LLLLLL0123HHHHHH",    // lane 0
                                 "HHHLLL0123HHHHHH",    // lane 1
                                 "HHLLHHLLHHLLHHLL",    // eight crossings, one carried, three dropped
                                 "HHLLHH0123HHHHHH",    // carried behind the carried one
                                 "HHHHHHHHLLLLLLLL",    // carried crossing in lane 0
                                 "LLHHLL0123HHHHHH",    // lane 2
                                 "HHLLHH0123HHHHHH",    // lane 3
                                 "HHHHHHHHLLLLLLLL"};
    int    tie_lanes_4 [8]   = '{0, 1, -1, -1, 0, 2, 3, -1};

    localparam int TIE_PLACES   = (LANES == 4) ? 8 : 7;
    localparam int TIE_DISTANCE = (LANES == 4) ? 1 : 2;

    function automatic string tie_layout(int place);
      return (LANES == 4) ? tie_layouts_4[place] : tie_layouts_3[place];
    endfunction

    function automatic int tie_lane(int place);
      return (LANES == 4) ? tie_lanes_4[place] : tie_lanes_3[place];
    endfunction

    // The crafted edge of the place before is carried into lane 0
    function automatic bit tie_carried(int place);
      return place == 4;
    endfunction

    task automatic test_rounding();
      int         taps [4];
      int         edge_time;
      longint     product;
      int         crafted_places [int];
      int         place;
      int         below_records;
      int         above_records;
      int         below_gaps;
      int         above_gaps;

      watchdog_us = 200.0;
      power_up(1'b0);

      do begin
        taps[0] = rng.between(-200, -120);
        taps[1] = rng.between(-110, -1);
        taps[2] = rng.between(0, 110);
        taps[3] = rng.between(120, 200);
        edge_time = crossing_time(7, taps[0], taps[1], taps[2], taps[3], 0, 1'b1);
      end while (edge_time % 16 != 8);

      crafted_words.push_back(build_word("LLLLLLLLLLLLLLLL", taps));
      crafted_valid.push_back(1'b1);
      for (int slot = 1; slot < 2000; slot++) begin
        crafted_words.push_back(build_word(tie_layout((slot - 1) % TIE_PLACES), taps));
        crafted_valid.push_back(1'b1);
      end

      cfg            = model.reset_config();
      cfg.thresh1    = 0;
      cfg.distance   = TIE_DISTANCE;
      cfg.ups        = (1 << 21) + 256;
      cfg.spu        = 16384;
      cfg.hist_shift = 3;
      product        = longint'(edge_time) * cfg.ups;
      cfg.phase_init = (64'h00C0_0800 - jde_model_pkg::rnd(product, 4096) - 16 * cfg.ups) & 64'hFFFF_FFFF;
      crafted_start();
      wait_slot(2000);
      run_stop();
      check_counters("rounding ties");

      // Records of the crafted edges, found by slot, lane and carry
      foreach (recent_records[i]) begin
        if (recent_records[i].slot <= 0)
          continue;
        place = (recent_records[i].slot - 1) % TIE_PLACES;
        if (recent_records[i].lane == tie_lane(place) && recent_records[i].prev == tie_carried(place))
          crafted_places[place] = 1;
      end
      $display("rounding: edge time %0d, crafted edges seen in %0d of %0d places", edge_time, crafted_places.size(),
               LANES + 1);
      expect_true("rounding: the crafted edge did not reach every lane and the carry",
                  crafted_places.size() == LANES + 1);
      expect_true("rounding: no crossing was dropped", model.cnt_drop > 0);
      crafted_words.delete();
      crafted_valid.delete();

      // Centres outside the history, where the index is clamped
      below_records = model.clamp_below_records;
      above_records = model.clamp_above_records;
      below_gaps    = model.clamp_below_gaps;
      above_gaps    = model.clamp_above_gaps;
      tie_window(0, 1000000);
      clamp_run("clamp, NRZ, PHASE_INIT 0", 1'b0, 32'd0, 200);
      clamp_run("clamp, NRZ, TIE -2048 at t = 63,490", 1'b0, CLAMP_EDGE, 200);
      clamp_run("clamp, NRZ, every TIE below -0.48 UI clamped", 1'b0, CLAMP_ALL, 200);
      clamp_run("clamp, PAM4, every TIE below -0.48 UI clamped", 1'b1, CLAMP_ALL, 200);
      bank_check_used("clamp patterns", 0);
      below_records = model.clamp_below_records - below_records;
      above_records = model.clamp_above_records - above_records;
      below_gaps    = model.clamp_below_gaps - below_gaps;
      above_gaps    = model.clamp_above_gaps - above_gaps;
      $display("clamp: index below 0 in %0d records and %0d crossings lost to it, above 159 in %0d records and %0d lost",
               below_records, below_gaps, above_records, above_gaps);
      $display("clamp: %0d records with TIE at or below -0.47 UI, %0d at or above +0.47 UI", tie_late_count,
               tie_early_count);
      expect_true("clamp: no record read an index clamped to 0", below_records > 0);
      expect_true("clamp: no record read an index clamped to 159", above_records > 0);
      expect_true("clamp: no crossing was lost to an invalid word read through an index clamped to 0",
                  below_gaps > 0);
      expect_true("clamp: no crossing was lost to an invalid word read through an index clamped to 159",
                  above_gaps > 0);
      expect_true("clamp: no record with TIE near -0.5 or +0.5 UI", tie_late_count > 0 && tie_early_count > 0);

      // Every pattern word of lanes 1 upward that the model holds as nonzero
      random_levels_run("random levels, NRZ", 1'b0, 400);
      random_levels_run("random levels, PAM4", 1'b1, 400);
      for (int lane = 1; lane < LANES; lane++)
        for (int word = 0; word < 128; word++)
          if (model.read_bank(lane, word) != 64'h0)
            bank_check(lane, word, "random levels");

      rounding_sweep(36);
    endtask

    // Taps of a rising crossing of T1 = 0 in pair 7 whose edge time leaves
    // one of the given remainders modulo 16
    function automatic int tie_taps(int remainder_a, int remainder_b, output int taps [4]);
      int edge_time;
      do begin
        taps[0] = rng.between(-200, -120);
        taps[1] = rng.between(-110, -1);
        taps[2] = rng.between(0, 110);
        taps[3] = rng.between(120, 200);
        edge_time = crossing_time(7, taps[0], taps[1], taps[2], taps[3], 0, 1'b1);
      end while (edge_time % 16 != remainder_a && edge_time % 16 != remainder_b);
      return edge_time;
    endfunction

    // Short runs of the crafted layouts at 16, 8, 16/3 or 4 samples per UI
    // (UPS j * 2^20, j = 1 to 4), in three kinds taken in turn.
    //   Ties: UPS + 4096 i + 256 with t at 8 modulo 16, so t * UPS leaves
    //   2048, and the edge phase leaves 2048, as in the run above.
    //   Below the tie: the same UPS with t at 6 or 7 modulo 16, so the
    //   rounding of t * UPS drops 1536 or 1792, and the edge phase leaves 2047.
    //   Spread: UPS j * 2^20 with j odd and new taps for every crafted edge,
    //   all with one edge time modulo 16, so every edge phase leaves 2049.
    // The first two kinds keep one set of taps for the run, and UPS is 256
    // above a multiple of 4096, so the edge phase keeps its remainder in every
    // slot while the TIE moves by 16 i + 1 a slot. In the third the phase
    // advances by whole UIs, and the TIE follows the edge time alone. The
    // product rows thus change from run to run, and in the third kind from
    // edge to edge. Each kind must time crafted edges with a positive TIE
    // in lanes 0 and 2.
    task automatic rounding_sweep(int runs);
      string  kinds [3] = '{"ties", "below the tie", "spread"};
      int     taps [4];
      int     edge_time;
      int     remainder;
      int     phase_low;
      int     kind;
      int     rate;
      longint product;
      int     place;
      int     positive [3][4];

      foreach (positive[k, lane])
        positive[k][lane] = 0;
      for (int run = 0; run < runs; run++) begin
        kind = run % 3;
        rate = (kind == 2) ? 1 + 2 * rng.below(2) : rng.between(1, 4);
        case (kind)
          0: edge_time = tie_taps(8, 8, taps);
          1: edge_time = tie_taps(6, 7, taps);
          default: edge_time = tie_taps(rng.below(16), -1, taps);
        endcase
        remainder = edge_time % 16;
        phase_low = (kind == 0) ? 2048 : (kind == 1) ? 2047 : 2049;

        crafted_words.push_back(build_word("LLLLLLLLLLLLLLLL", taps));
        crafted_valid.push_back(1'b1);
        for (int slot = 1; slot < 50; slot++) begin
          if (kind == 2 && slot > 1)
            void'(tie_taps(remainder, -1, taps));
          crafted_words.push_back(build_word(tie_layout((slot - 1) % TIE_PLACES), taps));
          crafted_valid.push_back(1'b1);
        end

        cfg            = model.reset_config();
        cfg.thresh1    = 0;
        cfg.distance   = TIE_DISTANCE;
        cfg.ups        = (rate << 20) + ((kind == 2) ? 0 : (rng.below(256) << 12) + 256);
        cfg.spu        = (32768 + rate / 2) / rate;
        cfg.hist_shift = 3;
        product        = longint'(edge_time) * cfg.ups;
        cfg.phase_init = (64'h0040_0000 + phase_low - jde_model_pkg::rnd(product, 4096) - 16 * cfg.ups) &
                         64'hFFFF_FFFF;
        crafted_start();
        wait_slot(50);
        run_stop();
        check_counters($sformatf("rounding sweep, run %0d", run));

        foreach (recent_records[i]) begin
          if (recent_records[i].slot <= 0 || recent_records[i].tie <= 0)
            continue;
          place = (recent_records[i].slot - 1) % TIE_PLACES;
          if (tie_lane(place) >= 0 && recent_records[i].lane == tie_lane(place) &&
              recent_records[i].prev == tie_carried(place))
            positive[kind][tie_lane(place)]++;
        end
        crafted_words.delete();
        crafted_valid.delete();
      end

      foreach (positive[k]) begin
        $display("rounding sweep, %s: crafted edges with positive TIE in lanes 0 to 3: %0d %0d %0d %0d", kinds[k],
                 positive[k][0], positive[k][1], positive[k][2], positive[k][3]);
        expect_true($sformatf("rounding sweep, %s: no crafted edge with positive TIE in lane 0 or %0d", kinds[k],
                              LANES - 1), positive[k][0] > 0 && positive[k][LANES - 1] > 0);
      end
    endtask

    // ========================================================================
    // Test: rounding, clamps of the history index
    // ========================================================================

    // With SPU 0xFFFF and UPS 0x080000 the reference edge after a crossing of
    // an even slot with TIE below 0 lies at (2^24 - PHASE_INIT) / 128, and
    // the centre after it reaches index 160 from 129,025 on. CLAMP_EDGE puts
    // a crossing at t = 63,490 on TIE -2048 with that edge on the limit, so
    // the rounding of the TIE decides between 159 and 160. CLAMP_ALL keeps
    // the edge 16 clear of it, so every crossing from t = 63,505 on (TIE
    // -2048 to -1985) reads index 160.
    localparam bit [31:0] CLAMP_EDGE = 32'd261888;
    localparam bit [31:0] CLAMP_ALL  = 32'd259968;

    task automatic crafted_start();
      write_config();
      model.set_config(cfg);
      reg_write(REG_CTRL, ctrl_word(1'b1));
      start_request = 1'b1;
      while (!model_active)
        @(negedge clk_smp);
    endtask

    function automatic void push_crafted(int samples [16], bit valid);
      bit [159:0] word;
      foreach (samples[i])
        word[10*i +: 10] = 10'(samples[i]);
      crafted_words.push_back(word);
      crafted_valid.push_back(valid);
    endfunction

    // Taps of a rising crossing of T1 = 0 in pair 15, timed at the end of the
    // pair (t = 65,536), from 63,505 on, or from 62,000 to 63,504
    function automatic void end_taps(output int taps [4]);
      int choice;
      int t;
      choice = rng.below(10);
      if (choice < 3) begin
        taps = '{-100, -40, 0, 40};
        return;
      end
      do begin
        taps[0] = rng.between(-200, -40);
        taps[1] = rng.between(-120, -1);
        taps[2] = rng.between(0, 120);
        taps[3] = rng.between(40, 200);
        t       = crossing_time(15, taps[0], taps[1], taps[2], taps[3], 0, 1'b1);
      end while ((choice < 9) ? (t < 63505) : (t < 62000 || t >= 63505));
    endfunction

    // A run at 32 samples per UI (SPU 0xFFFF, UPS 0x080000), outside the
    // supported range. Each block holds a word with a rising crossing in pair
    // 15, the word after it, a high word whose last sample is read through an
    // index clamped to 159, and a low word, with a second low word in half the
    // blocks. The first sample of a low word, which an index clamped to 0 may
    // read, takes a random level. The reference steps by half a UI a word, so
    // the TIE of the pair 15 crossings swings between about -0.5 or +0.5 UI
    // and 0 with the parity of the slot, and the centres 5.5 UI before the
    // edge fall below index 0. Some high words and some second low words are
    // invalid, so that a clamped index meets an invalid word.
    task automatic clamp_run(string name, bit pam4, bit [31:0] phase_init, int blocks);
      int levels [4];
      int taps [4];
      int samples [16];
      int words;

      levels  = pam4 ? '{-300, -100, 100, 300} : '{-200, -200, 200, 200};
      samples = '{default: levels[0]};
      words   = 0;
      repeat (8) begin
        push_crafted(samples, 1'b1);
        words++;
      end
      repeat (blocks) begin
        end_taps(taps);
        samples     = '{default: levels[0]};
        samples[14] = taps[0];
        samples[15] = taps[1];
        push_crafted(samples, 1'b1);
        samples     = '{default: levels[3]};
        samples[0]  = taps[2];
        samples[1]  = taps[3];
        push_crafted(samples, 1'b1);
        samples     = '{default: levels[3]};
        samples[15] = levels[rng.below(4)];
        push_crafted(samples, !rng.chance(10));
        samples     = '{default: levels[0]};
        samples[0]  = levels[rng.below(4)];
        push_crafted(samples, 1'b1);
        words += 4;
        if (rng.chance(50)) begin
          samples[0] = levels[rng.below(4)];
          push_crafted(samples, !rng.chance(30));
          words++;
        end
      end
      samples = '{default: levels[0]};
      repeat (4) begin
        push_crafted(samples, 1'b1);
        words++;
      end

      cfg              = model.reset_config();
      cfg.pam4         = pam4;
      cfg.thresh0      = -200;
      cfg.thresh1      = 0;
      cfg.thresh2      = 200;
      cfg.distance     = 8;
      cfg.ups          = 24'h08_0000;
      cfg.spu          = 16'hFFFF;
      cfg.hist_shift   = 4;
      cfg.window_words = 60000;
      cfg.phase_init   = phase_init;
      crafted_start();

      // The padding words at the end need not all be sent
      wait_slot(words - 3);
      run_stop();
      check_counters(name);
      crafted_words.delete();
      crafted_valid.delete();
    endtask

    // Words of random samples at 21.3 samples per UI (SPU 0xAAAA), so that
    // lanes 1 and 2 take a crossing in nearly every word and neighbouring
    // samples often differ under the centres. A centre moved by a small
    // fraction of a sample then reads another level. The centres follow the
    // reference, not the crossings, so UPS is 768 above the rate, which
    // moves them by 1/64 sample a word through every place between two
    // samples. The centres 5.5 UI before an early edge fall below index 0.
    // Independent samples give about two crossings of T1 a word, too few for
    // lane 3, so at four lanes the sign of the samples runs for two or three
    // samples at a time, which gives about six.
    task automatic random_levels_run(string name, bit pam4, int words);
      int samples [16];
      int lane_records [4] = '{0, 0, 0, 0};
      bit too_few;
      bit negative;
      int run_left;

      negative = 1'b0;
      run_left = 0;
      repeat (words) begin
        foreach (samples[i]) begin
          if (LANES == 4) begin
            if (run_left == 0) begin
              negative = !negative;
              run_left = rng.between(2, 3);
            end
            run_left--;
            samples[i] = negative ? -1 - rng.below(300) : rng.below(301);
          end else begin
            samples[i] = rng.between(-300, 300);
          end
        end
        push_crafted(samples, 1'b1);
      end

      cfg              = model.reset_config();
      cfg.pam4         = pam4;
      cfg.thresh0      = -150;
      cfg.thresh1      = 0;
      cfg.thresh2      = 150;
      cfg.distance     = 1;
      cfg.ups          = 24'h0C_0300;
      cfg.spu          = 16'hAAAA;
      cfg.hist_shift   = 4;
      cfg.window_words = 60000;
      cfg.phase_init   = rng.next32();
      crafted_start();
      wait_slot(words - 3);
      run_stop();
      check_counters(name);
      crafted_words.delete();
      crafted_valid.delete();

      too_few = 1'b0;
      foreach (recent_records[i])
        lane_records[recent_records[i].lane]++;
      for (int lane = 1; lane < LANES; lane++)
        too_few |= lane_records[lane] <= 50;
      $display("%s: of the last %0d records, %0d %0d %0d %0d in lanes 0 to 3", name, recent_records.size(),
               lane_records[0], lane_records[1], lane_records[2], lane_records[3]);
      expect_true($sformatf("%s: lanes 1 to %0d took too few records", name, LANES - 1), !too_few);
    endtask

    // The fit of a window that ended before the stop is still running when
    // the next run is set up, so RUN is set again only once STATUS[1] reads 0
    task automatic stream_fit_wait();
      bit [31:0] status;
      for (int polls = 0; polls < 100; polls++) begin
        reg_read(REG_STATUS, status);
        if (!status[1])
          return;
      end
      fail("stream: fit still busy after 100 reads of STATUS");
    endtask

    task automatic test_stream();
      longint end_slot;

      watchdog_us = 70.0;
      power_up(1'b0);

      // Edges closer than four samples (4.7 crossings a word) overrun the
      // lanes and the carry at either level, so every lane holds a record
      // in every slot and the crossings that find no lane are dropped
      nrz_setup(3.4, SOURCE_CLOCK);
      wave.start = 0.9;
      wave.rise  = 1.0;
      wave.rj    = 0.02;
      cfg.distance = 1;
      run_start(0.0);
      lane_window(50, 350);
      wait_slot(400);
      run_stop();
      check_counters("stream above the lane rate");
      $display("stream above the lane rate: %0d beats, records by lane %0d %0d %0d %0d, %0d dropped",
               lane_beats, lane_records[0], lane_records[1], lane_records[2], lane_records[3], model.cnt_drop);
      for (int k = 0; k < LANES; k++)
        expect_value($sformatf("stream above the lane rate: records in lane %0d", k), lane_records[k], lane_beats);
      expect_true($sformatf("stream: only %0d crossings dropped above the lane rate", model.cnt_drop),
                  real'(model.cnt_drop) > 0.9 * 400.0 * (16.0 / 3.4 - real'(LANES)));

      // At 4.5 GBd every word holds four crossings and late edges make five.
      // Three lanes time three edges a slot, and the rest are carried and
      // then dropped. Four lanes time every edge.
      nrz_setup(4.0, SOURCE_CLOCK);
      wave.start     = 3.9;
      wave.rise      = 1.6;
      wave.rj        = 0.02;
      wave.pj        = 0.03;
      wave.pj_period = 97.0;
      wave.noise     = 2.0;
      carry_runs     = 0;
      run_start(0.0);
      lane_window(100, 1400);
      wait_slot(1500);
      run_stop();
      check_counters("stream at 4.5 GBd");
      $display("stream at 4.5 GBd: %0d beats, records by lane %0d %0d %0d %0d, %0d carried in series, %0d dropped",
               lane_beats, lane_records[0], lane_records[1], lane_records[2], lane_records[3], carry_runs,
               model.cnt_drop);
      expect_value("stream at 4.5 GBd: beats", lane_beats, 1300);
      if (LANES == 4) begin
        longint first_word;
        longint end_word;
        expect_value("stream at 4.5 GBd: crossings dropped", model.cnt_drop, 0);
        expect_true($sformatf("stream at 4.5 GBd: lane 3 holds %0d records in %0d beats", lane_records[3], lane_beats),
                    lane_records[3] > lane_beats * 9 / 10);
        expect_true("stream at 4.5 GBd: too few carries in consecutive slots", carry_runs > 200);
        steady_span(100, last_valid_slot - 100, first_word, end_word);
        every_edge_timed("stream at 4.5 GBd", first_word, end_word, 1000);
      end else begin
        for (int k = 0; k < LANES; k++)
          expect_value($sformatf("stream at 4.5 GBd: records in lane %0d", k), lane_records[k], lane_beats);
        expect_true("stream at 4.5 GBd: too few crossings dropped", model.cnt_drop > 1000);
        expect_true("stream at 4.5 GBd: too few carries in consecutive slots", carry_runs > 1000);
      end

      // Random stalls at full load
      nrz_setup(4.0, SOURCE_CLOCK);
      wave.start = 1.7;
      wave.rise  = 1.2;
      wave.rj    = 0.01;
      cfg.hist_shift   = 3;
      cfg.window_words = 300;
      ready_mode        = READY_RANDOM;
      ready_low_percent = 12;
      run_start(0.0);
      wait_slot(2000);
      ready_mode = READY_HIGH;
      run_stop();
      check_counters("stream with stalls");
      expect_true("stream: stalls caused no overflow", beats_dropped > 0);

      // A window whose last slots have no edges
      nrz_setup(16.0, SOURCE_LIST);
      wave.pattern = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0};
      wave.start   = 7.5;
      wave.rise    = 3.0;
      cfg.distance         = 8;
      cfg.window_words = 300;
      model_empty_tlast = 0;
      stream_fit_wait();
      run_start(0.1);
      wait_slot(600);
      run_stop();
      check_counters("stream empty window end");
      expect_true("stream: no empty beat with tlast was made", model_empty_tlast > 0);

      // The window's tlast beat meets a full FIFO during a long stall
      nrz_setup(4.0, SOURCE_CLOCK);
      wave.start = 1.7;
      wave.rise  = 1.2;
      cfg.window_words = 400;
      tlast_resent = 0;
      stream_fit_wait();
      run_start(0.0);
      end_slot    = 399;
      if (latency_beat < 0)
        latency_beat = 17;
      stall_first = slot0_cycle + end_slot + latency_beat - 12;
      stall_last  = slot0_cycle + end_slot + latency_beat + 6;
      wait_slot(800);
      run_stop();
      stall_first = -1;
      check_counters("stream pending tlast");
      expect_true("stream: the window's tlast was not sent again after an overflow", tlast_resent > 0);

      // Again at a window end of stamp 624 (0x270), so that each of the low
      // ten stamp bits is sent as 0 and as 1 by the two markers
      nrz_setup(4.0, SOURCE_CLOCK);
      wave.start = 1.7;
      wave.rise  = 1.2;
      cfg.window_words = 625;
      tlast_resent = 0;
      stream_fit_wait();
      run_start(0.0);
      end_slot    = 624;
      stall_first = slot0_cycle + end_slot + latency_beat - 12;
      stall_last  = slot0_cycle + end_slot + latency_beat + 6;
      wait_slot(1025);
      run_stop();
      stall_first = -1;
      check_counters("stream pending tlast, second stamp");
      expect_true("stream: the tlast of stamp 624 was not sent again after an overflow", tlast_resent > 0);

      // Every record disagrees when SPU puts all centres on one sample, so
      // that CNT_DISAGREE saturates
      nrz_setup(4.0, SOURCE_CLOCK);
      wave.start = 1.7;
      wave.rise  = 1.2;
      cfg.spu    = 1;
      stream_fit_wait();
      run_start(0.0);
      wait_slot(22400);
      run_stop();
      check_counters("stream counter saturation");
      expect_true("stream: CNT_DISAGREE did not reach saturation", model.cnt_disagree > 65535);
    endtask

    // ========================================================================
    // Test: ring
    // ========================================================================

    task automatic test_ring();
      bit [11:0] rw_registers [7] = '{REG_CTRL, REG_THRESH_LOW, REG_THRESH_HIGH, REG_UPS, REG_SPU, REG_PHASE_INIT, REG_WINDOW};
      bit [11:0] ro_registers [6] = '{REG_ID, REG_STATUS, REG_CNT_GAP, REG_CNT_OVERFLOW, REG_RES_SEQ, REG_RES_DISAGREE};
      bit [11:0] unused [6] = '{12'h00D, 12'h00E, 12'h00F, 12'h021, 12'h3FF, 12'h7FF};
      bit [31:0] values [7];
      bit [31:0] value;
      bit [31:0] other;
      bit [63:0] word;
      int        bank;
      int        index;

      watchdog_us = 90.0;
      power_up(1'b0);
      ring_foreign = 1'b1;

      // Reset values
      for (int a = 0; a <= 12'h020; a++)
        reg_check(12'(a), reset_value(12'(a)), "reset value");

      // Writable registers, twice over
      repeat (2) begin
        foreach (rw_registers[i]) begin
          values[i] = rng.next32();
          if (rw_registers[i] == REG_CTRL)
            values[i][0] = 1'b0;
          reg_write(rw_registers[i], values[i]);
        end
        foreach (rw_registers[i])
          reg_check(rw_registers[i], values[i] & writable_mask(rw_registers[i]), "written register");
      end
      foreach (ro_registers[i]) begin
        reg_read(ro_registers[i], value);
        reg_write(ro_registers[i], ~value);
        reg_check(ro_registers[i], value, "read-only register after a write");
      end
      foreach (unused[i]) begin
        reg_write(unused[i], rng.next32());
        reg_check(unused[i], 32'h0, "unused address");
      end

      // Banks while stopped, a half at a time
      for (int n = 0; n < 12; n++) begin
        bank  = lane_bank(rng.below(LANES), rng.below(2));
        index = rng.below(128);
        word  = {rng.next32(), rng.next32()};
        bank_write(bank, index, word, 2'b11);
        bank_check(bank, index, "ring bank word");
        word = {rng.next32(), rng.next32()};
        bank_write(bank, index, word, n[0] ? 2'b10 : 2'b01);
        bank_check(bank, index, "ring bank half");
      end

      // Banks of the unused lanes read 0 and ignore writes. The interface
      // specification does not say whether such an access sets STATUS[3], so
      // STATUS is read to clear it and printed without a check.
      for (int lane = LANES; lane < 4; lane++) begin
        for (int kind = 0; kind < 2; kind++) begin
          index = rng.below(128);
          bank_write(lane_bank(lane, kind), index, {rng.next32(), rng.next32()}, 2'b11);
          reg_check(bank_address(lane_bank(lane, kind), index, 0), 32'h0, "unused bank, low half");
          reg_check(bank_address(lane_bank(lane, kind), index, 1), 32'h0, "unused bank, high half");
        end
      end
      reg_read(REG_STATUS, value);
      $display("ring: STATUS 0x%0h after accesses to the banks of unused lanes", value);

      // Mailbox: a write whose data changes after its first frame
      ring_single(1'b1, REG_THRESH_LOW, 32'h0111_0222);
      reg_write(REG_THRESH_LOW, 32'h0333_0044);
      reg_check(REG_THRESH_LOW, 32'h0333_0044, "write whose data changed");

      // Mailbox: abandoned read, then another address
      reg_write(REG_UPS, 32'h0012_3456);
      reg_write(REG_SPU, 32'h0305_4321);
      ring_single(1'b0, REG_UPS, 32'h0);
      reg_check(REG_SPU, 32'h0305_4321, "read after an abandoned read");

      // Mailbox: abandoned write, then another address
      ring_single(1'b1, REG_PHASE_INIT, 32'hCAFE_0123);
      reg_check(REG_WINDOW, values[6] & writable_mask(REG_WINDOW), "read after an abandoned write");
      reg_check(REG_PHASE_INIT, 32'hCAFE_0123, "abandoned write");

      // Mailbox: a write, then a read of the same address
      ring_single(1'b1, REG_THRESH_HIGH, 32'h0004_0155);
      reg_check(REG_THRESH_HIGH, 32'h0004_0155, "read after a write frame of the same address");

      // Mailbox: an access left in the done state is collected much later by
      // its first repeated frame
      ring_single(1'b0, REG_ID, 32'h0);
      wait_cycles(1500);
      reg_read(REG_ID, value);
      expect_value("ID collected late", value, ID_VALUE);
      expect_value("frames to collect a finished access", last_frames, 1);

      // Back-to-back frames for other nodes
      for (int n = 0; n < 200; n++) begin
        @(negedge clk_ring);
        ring_foreign_frame();
      end
      @(negedge clk_ring);
      ring_idle();

      // Bank access refused while running
      nrz_setup(5.0, SOURCE_PRBS7);
      wave.start = 1.1;
      wave.rise  = 1.5;
      wave.rj    = 0.02;
      cfg.hist_shift = 2;
      bank  = lane_bank(rng.below(LANES), rng.below(2));
      index = rng.below(64);
      word  = model.read_bank(bank, index);
      run_start(0.0);
      reg_check(REG_STATUS, 32'h1, "STATUS while running");
      reg_check(bank_address(bank, index, 0), 32'h0, "bank read while running");
      reg_check(REG_STATUS, 32'h9, "STATUS after a refused bank read");
      reg_check(REG_STATUS, 32'h1, "STATUS read again");
      reg_write(bank_address(bank, index, 1), ~word[63:32]);
      reg_check(REG_STATUS, 32'h9, "STATUS after a refused bank write");
      reg_check(REG_CTRL, ctrl_word(1'b1), "CTRL while running");
      reg_check(REG_UPS, 32'(cfg.ups), "UPS while running");
      wait_slot(1200);
      run_stop();
      check_counters("ring");
      reg_check(REG_STATUS, 32'h0, "STATUS when stopped");
      bank_check(bank, index, "bank word after a refused write");
      word = {rng.next32(), rng.next32()};
      bank_write(bank, index, word, 2'b11);
      bank_check(bank, index, "bank word written after the run");
      ring_foreign = 1'b0;

      // Settings held for the run
      ring_back_to_back();
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================

    task automatic check_reset_state(string where);
      reg_check(REG_ID,          ID_VALUE,          {where, " ID"});
      reg_check(REG_CTRL,        32'h0,             {where, " CTRL"});
      reg_check(REG_STATUS,      32'h0,             {where, " STATUS"});
      reg_check(REG_THRESH_LOW,  32'h0,             {where, " THRESH_LOW"});
      reg_check(REG_THRESH_HIGH, THRESH_HIGH_RESET, {where, " THRESH_HIGH"});
      reg_check(REG_UPS,         UPS_RESET,         {where, " UPS"});
      reg_check(REG_SPU,         SPU_RESET,         {where, " SPU"});
      reg_check(REG_WINDOW,      32'h0,             {where, " WINDOW"});
      reg_check(REG_CNT_GAP,     32'h0,             {where, " CNT_GAP"});
      reg_check(REG_RES_SEQ,     32'h0,             {where, " RES_SEQ"});
      for (int n = 0; n < 3; n++) begin
        bank_check(lane_bank(rng.below(LANES), 0), rng.below(128), {where, " pattern word"});
        bank_check(lane_bank(rng.below(LANES), 1), rng.below(64), {where, " histogram word"});
      end
    endtask

    task automatic short_run(string where, int slots);
      nrz_setup(4.7, SOURCE_PRBS7);
      wave.start = 1.9;
      wave.rise  = 1.8;
      wave.rj    = 0.03;
      wave.noise = 2.0;
      cfg.loop_en    = 1'b1;
      cfg.loop_gain  = 4;
      cfg.hist_shift = 3;
      run_start(0.05);
      wait_slot(slots);
      run_stop();
      check_counters(where);
    endtask

    // Call as soon as rst_ring_n has risen. The reset ends inside the block at
    // the second clk_ring edge after the pin rises, so the PHASE_INIT writes
    // taken at the first two edges must be dropped, and the read taken at
    // the third edge must start the access. The frame monitor checks that
    // only the third frame is forwarded. The read is collected later by the
    // first of its repeated frames.
    task automatic access_after_ring_reset(bit [11:0] address, bit [31:0] expected_value, bit [31:0] phase_init,
                                           string where);
      int next_edge;
      forever begin
        @(negedge clk_ring);
        next_edge = ring_high_edges + 1;
        if (next_edge > 3) begin
          fail($sformatf("%s: bench missed the third clk_ring edge after rst_ring_n rose", where));
          break;
        end
        if (next_edge < 3) begin
          ring_drive(1'b1, 1'b1, 1'b0, {NODE, REG_PHASE_INIT}, 32'hD0D0_0000 | 32'(next_edge));
        end else begin
          ring_drive(1'b1, 1'b0, 1'b0, {NODE, address}, junk.next32());
          @(negedge clk_ring);
          ring_idle();
          break;
        end
      end
      repeat (30)
        @(negedge clk_ring);
      reg_check(address, expected_value, {where, ", read taken at the third clk_ring edge"});
      expect_value({where, ": frames to collect the read taken at the third clk_ring edge"}, last_frames, 1);
      reg_check(REG_PHASE_INIT, phase_init, {where, ", writes at the first two clk_ring edges"});
    endtask

    // rst_smp_n in the histogram merge of a fit, which runs from about slot
    // 2,220 to 2,740 after a one-word window ends at slot 0. The merge takes
    // two cycles a bin, so the reset comes in two adjacent cycles, one in
    // each half of a bin. The engine must come out idle, with no fit and no
    // result.
    task automatic reset_in_histogram_merge();
      string where;
      for (int shift = 0; shift < 2; shift++) begin
        where = $sformatf("after a clk_smp reset at slot %0d, in the histogram merge", 2480 + shift);
        nrz_setup(8.0, SOURCE_LIST);
        wave.pattern = '{1};
        cfg.window_words = 1;
        run_start(0.0);
        wait_slot(2480 + shift);
        smp_reset_pulse(4);
        traffic_on = 1'b0;
        wait_cycles(600);
        check_reset_state(where);
        wait_cycles(1500);
        reg_check(REG_STATUS, 32'h0, {where, ", STATUS 1,500 cycles later"});
        reg_check(REG_RES_SEQ, 32'h0, {where, ", RES_SEQ 1,500 cycles later"});
      end
    endtask

    task automatic test_resets();
      bit [31:0]     value;
      bit [31:0]     span_start;
      longint        first_cycle;
      int            span;
      int            smp_cycles_per_ring;
      int            outcome_kept [2]  = '{0, 0};
      int            outcome_reset [2] = '{0, 0};
      int            ring_outcome_made = 0;
      int            ring_outcome_lost = 0;
      result_words_t words;

      watchdog_us = 400.0;

      // Both resets at their minimum length from the power-up state, with
      // frames at the first three clk_ring edges after the reset
      power_up(1'b1);
      access_after_ring_reset(REG_ID, ID_VALUE, 32'h0, "after minimum resets at power-up");
      check_reset_state("after minimum resets at power-up");

      // rst_smp_n alone in mid-traffic, with a frame in the first ring cycle
      // after it ends
      short_run("before clk_smp reset", 300);
      nrz_setup(4.7, SOURCE_PRBS7);
      cfg.window_words = 200;
      cfg.loop_en      = 1'b1;
      run_start(0.0);
      wait_slot(400);
      @(negedge clk_ring);
      #(1.7);
      smp_reset_pulse(4);
      reg_check(REG_THRESH_HIGH, THRESH_HIGH_RESET, "first frame after a clk_smp reset");
      traffic_on = 1'b0;
      check_reset_state("after clk_smp reset in traffic");
      short_run("after clk_smp reset", 400);

      // rst_ring_n alone in mid-traffic, with a read in flight, a result read
      // open, a write sent during the reset and frames at the first three
      // clk_ring edges after it
      nrz_setup(4.7, SOURCE_PRBS7);
      wave.rise        = 1.8;
      wave.rj          = 0.03;
      cfg.window_words = 200;
      cfg.tail_min     = 16;
      cfg.hist_shift   = 3;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 4;
      run_start(0.0);
      reg_read(REG_RES_SEQ, value);
      expect_value("RES_SEQ before the first window", value, 0);
      ring_single(1'b0, REG_UPS, 32'h0);
      #(2.3);
      rst_ring_n = 1'b0;
      repeat (2)
        @(negedge clk_ring);
      ring_drive(1'b1, 1'b1, 1'b0, {NODE, REG_THRESH_LOW}, 32'h0155_0155);
      @(negedge clk_ring);
      ring_idle();
      @(negedge clk_ring);
      @(posedge clk_ring);
      #(1.1);
      rst_ring_n = 1'b1;
      access_after_ring_reset(REG_SPU, {5'h0, 3'(cfg.hist_shift), 4'h0, 4'(cfg.loop_gain), 16'(cfg.spu)},
                              32'(cfg.phase_init), "after a clk_ring reset in traffic");
      reg_check(REG_THRESH_LOW, {6'h0, 10'(cfg.thresh1), 6'h0, 10'(cfg.thresh0)}, "write sent during a clk_ring reset");
      reg_check(REG_CTRL, ctrl_word(1'b1), "CTRL after a clk_ring reset");
      wait_slot(200 + 32);
      for (int polls = 0; polls < 300; polls++) begin
        reg_read(REG_STATUS, value);
        if (!value[1])
          break;
      end
      reg_read(REG_RES_EDGES, value);
      if (model.results.size() > 0)
        expect_value("RES_EDGES after a clk_ring reset closed the open read", value,
                     model.results[model.results.size() - 1].edges);
      else
        fail("resets: the model has no window for the open read check");
      wait_slot(4500);
      run_stop();
      check_counters("clk_ring reset in traffic");

      // rst_smp_n in each cycle of a mailbox read, then of a write
      reg_write(REG_THRESH_LOW, 32'h0123_0321);
      smp_cycles_per_ring = int'($ceil(10.0 / period_ns));
      @(negedge clk_ring);
      first_cycle = cycle;
      reg_read(REG_THRESH_LOW, value);
      span = int'(cycle - first_cycle) + 4 * smp_cycles_per_ring;
      $display("mailbox read takes %0d clk_smp cycles, sweep covers %0d", int'(cycle - first_cycle), span);
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < span; offset++) begin
          reg_write(REG_THRESH_LOW, 32'h0123_0321);
          fork
            begin
              if (write)
                reg_write(REG_THRESH_LOW, 32'h0246_0135);
              else
                reg_read(REG_THRESH_LOW, value);
            end
            begin
              @(negedge clk_ring);
              @(negedge clk_smp);
              wait_cycles(offset);
              smp_reset_pulse(4);
            end
          join
          if (write) begin
            reg_read(REG_THRESH_LOW, value);
            expect_true($sformatf("clk_smp reset %0d cycles into a write: THRESH_LOW 0x%0h", offset, value),
                        value == 32'h0246_0135 || value == 32'h0);
          end else begin
            expect_true($sformatf("clk_smp reset %0d cycles into a read: read 0x%0h", offset, value),
                        value == 32'h0123_0321 || value == 32'h0);
          end
          if (value == 32'h0)
            outcome_reset[write]++;
          else
            outcome_kept[write]++;
        end
      end
      $display("clk_smp reset in a read: %0d reads before it, %0d after; in a write: %0d cleared, %0d written after",
               outcome_kept[0], outcome_reset[0], outcome_reset[1], outcome_kept[1]);
      expect_true("resets: the clk_smp reset sweep did not reach both sides of the transfer",
                  outcome_kept[0] > 0 && outcome_reset[0] > 0 && outcome_kept[1] > 0 && outcome_reset[1] > 0);

      // rst_ring_n in each ring cycle of an abandoned write
      for (int offset = 0; offset < 12; offset++) begin
        reg_write(REG_THRESH_LOW, 32'h0123_0321);
        fork
          ring_single(1'b1, REG_THRESH_LOW, 32'h0246_0135);
          begin
            @(negedge clk_ring);
            repeat (offset)
              @(negedge clk_ring);
            #(0.7);
            rst_ring_n = 1'b0;
            #(40.0);
            rst_ring_n = 1'b1;
          end
        join
        repeat (3)
          @(negedge clk_ring);
        reg_read(REG_THRESH_LOW, value);
        expect_true($sformatf("clk_ring reset %0d cycles into a write: THRESH_LOW 0x%0h", offset, value),
                    value == 32'h0246_0135 || value == 32'h0123_0321);
        if (value == 32'h0246_0135)
          ring_outcome_made++;
        else
          ring_outcome_lost++;
      end
      $display("clk_ring reset in a write: %0d made, %0d not made", ring_outcome_made, ring_outcome_lost);

      // Both resets together at their minimum length from a busy state
      short_run("before both resets", 200);
      nrz_setup(4.0, SOURCE_RANDOM);
      wave.rise        = 1.0;
      cfg.window_words = 100;
      gap_spacing_min  = 2;
      gap_spacing_max  = 12;
      run_start(0.2);
      wait_slot(100 + 32 + rng.below(1000));
      ring_single(1'b0, REG_CNT_GAP, 32'h0);
      wait_cycles(rng.below(20));
      #(0.37);
      fork
        smp_reset_pulse(4);
        begin
          rst_ring_n = 1'b0;
          #(40.0);
          rst_ring_n = 1'b1;
        end
      join
      gap_spacing_max = 0;
      traffic_on      = 1'b0;
      check_reset_state("after both resets in traffic");
      short_run("after both resets", 300);
      reset_in_histogram_merge();
    endtask

    // ========================================================================
    // Test: power
    // ========================================================================

    // Phases for the power analysis, full load, a quarter of the full edge
    // rate and idle, each POWER_SLOTS cycles long, first on repeating patterns
    // and then on pseudo-random data. Frames for other nodes pass the ring
    // throughout, so that the ring's share is the same in every phase. In the
    // idle phases RUN stays set and smp_data holds its last word.
    task automatic test_power();
      longint full_first;
      longint full_end;
      longint quarter_first;
      longint quarter_end;
      longint idle_first;
      longint idle_end;
      longint first_word;
      longint end_word;
      int     full_lanes [4];
      int     full_beats;
      int     full_records;
      int     quarter_records;
      int     records;
      real    fraction;

      watchdog_us = 400.0;
      power_up(1'b0);

      nrz_full_rate();
      cfg.window_words = 65535;
      cfg.tail_min     = 24;
      run_start(0.0);
      ring_traffic = 1'b1;

      // Full load
      full_first = 400;
      full_end   = full_first + POWER_SLOTS;
      lane_window(full_first, full_end);
      wait_slot(full_end);

      // Quarter load, one transition every fourth UI
      quarter_pattern();
      quarter_first   = full_end + 300;
      quarter_end     = quarter_first + POWER_SLOTS;
      wait_slot(quarter_first);
      full_lanes = lane_records;
      full_beats = lane_beats;
      lane_window(quarter_first, quarter_end);
      wait_slot(quarter_end);

      // Idle
      hold_idle_word = 1'b1;
      traffic_on     = 1'b0;
      idle_first     = quarter_end + 100;
      idle_end       = idle_first + POWER_SLOTS;
      wait_slot(idle_first);
      full_records    = full_lanes[0] + full_lanes[1] + full_lanes[2] + full_lanes[3];
      quarter_records = lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3];
      fraction        = real'(quarter_records) / real'(full_records);
      $display("power: full load %0d beats, records by lane %0d %0d %0d %0d", full_beats, full_lanes[0],
               full_lanes[1], full_lanes[2], full_lanes[3]);
      $display("power: quarter load %0d beats, records by lane %0d %0d %0d %0d", lane_beats, lane_records[0],
               lane_records[1], lane_records[2], lane_records[3]);
      for (int k = 1; k < 4; k++)
        expect_value($sformatf("power: quarter load records in lane %0d", k), lane_records[k], 0);
      expect_true($sformatf("power: quarter load at %0.4f of the full edge rate", fraction),
                  fraction > 0.245 && fraction < 0.255);
      phase_rate("full", full_records, real'(LANES));
      phase_rate("quarter", quarter_records, real'(LANES) / 4.0);
      lane_window(idle_first, idle_end);
      wait_slot(idle_end);
      expect_value("power: beats in the idle phase", lane_beats, 0);
      phase_rate("idle", lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3], 0.0);

      ring_traffic = 1'b0;
      repeat (2)
        @(negedge clk_ring);
      run_stop();
      hold_idle_word = 1'b0;
      check_counters("power");
      expect_value("power: crossings dropped", model.cnt_drop, 0);

      // Every edge of the full phase timed
      steady_span(full_first, full_end, first_word, end_word);
      records = records_between(first_word, end_word);
      $display("power: full load words %0d to %0d, %0d generator edges, %0d records", first_word, end_word - 1,
               wave.edges_between(wave_word0 + first_word, wave_word0 + end_word), records);
      expect_true($sformatf("power: steady span of the full phase too short (%0d words)", end_word - first_word),
                  end_word - first_word > POWER_SLOTS / 2);
      expect_value("power: full load records against LANES a word", records, LANES * int'(end_word - first_word));

      $display("FIGURE quarter_load_fraction %0.4f", fraction);
      $display("FIGURE full_start_ns %0.1f", slot0_time + period_ns * real'(full_first));
      $display("FIGURE full_end_ns %0.1f", slot0_time + period_ns * real'(full_end));
      $display("FIGURE quarter_start_ns %0.1f", slot0_time + period_ns * real'(quarter_first));
      $display("FIGURE quarter_end_ns %0.1f", slot0_time + period_ns * real'(quarter_end));
      $display("FIGURE idle_start_ns %0.1f", slot0_time + period_ns * real'(idle_first));
      $display("FIGURE idle_end_ns %0.1f", slot0_time + period_ns * real'(idle_end));

      // Pseudo-random data, one run a phase. NRZ reaches 3.0 crossings a
      // word at most, at 4 samples per UI, where three lanes drop some of
      // them. PAM4 reaches one edge a lane a word at 16 / LANES samples per
      // UI. Each quarter load is a quarter of its full load.
      random_signal(1'b0, SOURCE_DENSE, 4.0);
      random_phase("random_full", 3.0, LANES == 4);
      power_stop("random_full");

      random_signal(1'b0, SOURCE_PRBS23, 32.0 / 3.0);
      random_phase("random_quarter", 0.75, 1'b1);
      power_stop("random_quarter");

      random_signal(1'b1, SOURCE_WALK, 16.0 / real'(LANES));
      random_phase("random_pam4_full", real'(LANES), 1'b1);
      power_stop("random_pam4_full");

      random_signal(1'b1, SOURCE_PRBS23, 32.0 / real'(LANES));
      random_phase("random_pam4_quarter", real'(LANES) / 4.0, 1'b0);

      // Idle after pseudo-random data
      hold_idle_word = 1'b1;
      traffic_on     = 1'b0;
      idle_first     = slot_now() + 100;
      idle_end       = idle_first + POWER_SLOTS;
      lane_window(idle_first, idle_end);
      wait_slot(idle_end);
      expect_value("power: beats in the idle phase after pseudo-random data", lane_beats, 0);
      phase_rate("random_idle", lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3], 0.0);
      $display("FIGURE random_idle_start_ns %0.1f", slot0_time + period_ns * real'(idle_first));
      $display("FIGURE random_idle_end_ns %0.1f", slot0_time + period_ns * real'(idle_end));

      power_stop("random_idle");
      hold_idle_word = 1'b0;
      bank_check_used("power", 0);
    endtask

    // Pseudo-random data with the rate, jitter and noise settings of the
    // full-load clock pattern. The loop runs and no window ends.
    task automatic random_signal(bit pam4, int source, real spu_value);
      nrz_setup(spu_value, source);
      if (pam4) begin
        wave.pam4   = 1'b1;
        wave.level  = '{-300.0, -100.0, 100.0, 300.0};
        cfg.pam4    = 1'b1;
        cfg.thresh0 = -200;
        cfg.thresh2 = 200;
      end
      wave.start       = 1.3;
      wave.rise        = 1.6;
      wave.rj          = 0.02;
      wave.pj          = 0.03;
      wave.pj_period   = 97.0;
      wave.noise       = 2.0;
      cfg.loop_en      = 1'b1;
      cfg.loop_gain    = 5;
      cfg.hist_shift   = 3;
      cfg.window_words = 65535;
      cfg.tail_min     = 24;
    endtask

    // Edge rate of a phase of POWER_SLOTS cycles from its timed crossings
    // (records and drops), a cycle and over LANES, within 2% of the edges a
    // cycle asked for, so none in an idle phase
    task automatic phase_rate(string name, int timed, real edges_per_cycle);
      real measured;
      measured = real'(timed) / real'(POWER_SLOTS);
      expect_true($sformatf("power: %s at %0.4f edges a cycle against %0.4f", name, measured, edges_per_cycle),
                  measured >= 0.98 * edges_per_cycle && measured <= 1.02 * edges_per_cycle);
      $display("FIGURE %s_edges_per_cycle %0.4f", name, measured);
      $display("FIGURE %s_edge_rate %0.4f", name, measured / real'(LANES));
    endtask

    // Quarter load of the clock pattern: one transition every fourth UI,
    // placed near the middle of a word. At four lanes the edges lie 16
    // samples apart, and on a word boundary jitter would put two into some
    // words and a record into lane 1.
    task automatic quarter_pattern();
      real place;
      real best;
      int  first;
      best  = 99.0;
      first = 0;
      for (int k = 0; k < 4; k++) begin
        place = wave.origin_time + real'(wave.symbol_count + k - wave.origin_index) * wave.spu;
        place = place - 16.0 * $floor(place / 16.0);
        if ((place - 8.0) * (place - 8.0) < best) begin
          best  = (place - 8.0) * (place - 8.0);
          first = k;
        end
      end
      wave.source     = SOURCE_LIST;
      wave.pattern    = '{1, 1, 1, 1, 0, 0, 0, 0};
      wave.list_index = (4 - first) % 4;
    endtask

    // One phase of POWER_SLOTS cycles in a run of its own. With all_timed,
    // no crossing may be dropped and every symbol change of the generator
    // must give a record.
    task automatic random_phase(string name, real edges_per_cycle, bit all_timed);
      longint first;
      longint last;
      longint drops;
      longint first_word;
      longint end_word;
      int     records;

      run_start(0.0);
      ring_traffic = 1'b1;
      first = 400;
      last  = first + POWER_SLOTS;
      lane_window(first, last);
      wait_slot(first);
      drops = model.cnt_drop;
      wait_slot(last);
      drops = model.cnt_drop - drops;
      wait_slot(last + 100);

      records = lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3];
      $display("power: %s %0d beats, records by lane %0d %0d %0d %0d, %0d dropped", name, lane_beats,
               lane_records[0], lane_records[1], lane_records[2], lane_records[3], drops);
      phase_rate(name, records + int'(drops), edges_per_cycle);
      if (all_timed) begin
        expect_value({"power: ", name, " crossings dropped"}, drops, 0);
        clear_span(first, last, 0.3, first_word, end_word);
        every_edge_timed({"power: ", name}, first_word, end_word, POWER_SLOTS / 2);
      end
      $display("FIGURE %s_start_ns %0.1f", name, slot0_time + period_ns * real'(first));
      $display("FIGURE %s_end_ns %0.1f", name, slot0_time + period_ns * real'(last));
    endtask

    task automatic power_stop(string where);
      ring_traffic = 1'b0;
      repeat (2)
        @(negedge clk_ring);
      run_stop();
      check_counters($sformatf("power: %s", where));
    endtask

  endclass

  jde_bench bench;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    rng   = new(longint'(seed) * 1000003 + 17);
    junk  = new(longint'(seed) * 7919 + 5);
    wave  = new(rng);
    model = new(LANES);
    cfg   = model.reset_config();
    ring_phase = 1.3 + 0.37 * real'(seed % 11);
    $display("test %s, seed %0d, clk_smp period %0.6f ns", test_name, seed, period_ns);
    run_clocks();

    bench = new;
    case (test_name)
      "workload": bench.test_workload();
      "nrz16":    bench.test_nrz16();
      "pam4":     bench.test_pam4();
      "gaps":     bench.test_gaps();
      "noise":    bench.test_noise();
      "banks":    bench.test_banks();
      "fit":      bench.test_fit();
      "stream":   bench.test_stream();
      "ring":     bench.test_ring();
      "rounding": bench.test_rounding();
      "resets":   bench.test_resets();
      "power":    bench.test_power();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

  // Watchdog, armed once the test has set its limit
  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    bench.finish_run();
  end

endmodule

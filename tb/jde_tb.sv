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

  jde dut (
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
  int checks_beats  = 0;
  int checks_values = 0;
  int checks_frames = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    else if (errors == 61)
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
  bit             start_request  = 1'b0;
  bit             stop_request   = 1'b0;
  bit             model_active   = 1'b0;
  longint         slot0_cycle    = 0;
  real            slot0_time     = 0.0;
  longint         slots_pushed   = 0;
  longint         wave_word0     = 0;
  bit             first_word     = 1'b0;
  longint         last_valid_slot = 0;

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
      if (last_carry_slot == slot - 1)
        carry_runs++;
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

    if (start_request) begin
      start_request    = 1'b0;
      model.start_run();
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

    // Full-rate NRZ clock pattern at 16/3 samples per UI, three edges a word,
    // as many as the lanes time. The edges sit 0.1 sample before the word
    // boundaries, so jitter moves them across and the carry runs in series.
    task automatic nrz_full_rate();
      nrz_setup(16.0 / 3.0, SOURCE_CLOCK);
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
      expect_value("workload: UPS for 16/3 samples per UI", cfg.ups, 24'h30_0000);
      expect_value("workload: SPU for 16/3 samples per UI", cfg.spu, 10923);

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
    endtask

    // ========================================================================
    // Test: pam4
    // ========================================================================

    task automatic test_pam4();
      int adjacent;
      int outer;
      int s_before;
      int s_after;

      watchdog_us = 320.0;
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
      settings_trial("settings 1, stop after the last record", 1'b0);
      settings_trial("settings 2, stop with words in flight", 1'b1);
    endtask

    // clk_smp edges from the clk_ring edge at which the node takes a frame to
    // the edge that writes the register: two synchronizer stages, the start
    // of the access and the write. The interface specification does not give
    // this latency. Stops 1 and 4, which change no setting, fail if it becomes
    // shorter.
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

    // PAM4 at 4 samples per UI with DIST 2 and T2 200, then 10 samples per UI
    // with DIST 5 and T2 150. Taken too early, DIST 5 holds off crossings of
    // one threshold one UI apart, and T2 150 moves every T2 crossing.
    task automatic settings_trial(string where, bit in_flight);
      int failures;
      int upper_records;

      failures = errors;
      smp_reset_pulse(4);
      wave.spu    = 4.0;
      wave.start  = 1.3;
      wave.rise   = 1.2;
      wave.rj     = 0.02;
      wave.noise  = 3.0;
      wave.source = SOURCE_RANDOM;
      cfg.pam4         = 1'b1;
      cfg.loop_en      = 1'b0;
      cfg.thresh2      = 200;
      cfg.distance     = 2;
      cfg.window_words = 60000;
      set_rate(4.0);
      run_start(0.05);
      wait_slot(300);

      cfg.thresh2  = 150;
      cfg.distance = 5;
      reg_write(REG_THRESH_HIGH, {12'h0, 4'(cfg.distance), 6'h0, 10'(cfg.thresh2)});
      model.set_config(cfg);
      reg_check(REG_THRESH_HIGH, {12'h0, 4'(cfg.distance), 6'h0, 10'(cfg.thresh2)}, {where, " THRESH_HIGH"});
      wait_slot(900);
      if (in_flight) begin
        stop_in_flight(where, cfg.pam4, cfg.loop_en, 0);
      end else begin
        run_stop();
        check_counters(where);
      end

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

      watchdog_us = 120.0;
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

    task automatic test_fit();
      result_words_t words;
      bit [31:0]     status;
      bit [63:0]     coefficients;
      bit            busy_seen;
      int            value;

      watchdog_us = 400.0;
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
    // The words around them move the crafted edge through lanes 0 to 2 and
    // through a carried crossing. The phase drifts by 1/4096 UI a slot, so
    // the TIE sweeps through zero.
    task automatic test_rounding();
      string      layouts [7] = '{"LLLLLL0123HHHHHH",    // lane 0
                                  "HHHLLL0123HHHHHH",    // lane 1
                                  "HHLLLHHHLLLHHHLL",    // five crossings, one carried, one dropped
                                  "LLHHHL0123HHHHHH",    // carried behind the carried one
                                  "HHHHHHHHLLLLLLLL",    // carried crossing in lane 0
                                  "LLHHHL0123HHHHHH",    // lane 2
                                  "HHHHHHHHLLLLLLLL"};
      int         lanes [7] = '{0, 1, -1, -1, 0, 2, -1};
      bit         carried [7] = '{0, 0, 0, 0, 1, 0, 0};
      int         taps [4];
      int         edge_time;
      longint     product;
      int         crafted_places [int];
      int         place;
      int         below_records;
      int         above_records;
      int         below_gaps;
      int         above_gaps;

      watchdog_us = 60.0;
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
        crafted_words.push_back(build_word(layouts[(slot - 1) % 7], taps));
        crafted_valid.push_back(1'b1);
      end

      cfg            = model.reset_config();
      cfg.thresh1    = 0;
      cfg.distance   = 2;
      cfg.ups        = (1 << 21) + 256;
      cfg.spu        = 16384;
      cfg.hist_shift = 3;
      product        = longint'(edge_time) * cfg.ups;
      cfg.phase_init = (64'h00C0_0800 - rnd(product, 4096) - 16 * cfg.ups) & 64'hFFFF_FFFF;
      crafted_start();
      wait_slot(2000);
      run_stop();
      check_counters("rounding ties");

      // Records of the crafted edges, found by slot, lane and carry
      foreach (recent_records[i]) begin
        if (recent_records[i].slot <= 0)
          continue;
        place = (recent_records[i].slot - 1) % 7;
        if (recent_records[i].lane == lanes[place] && recent_records[i].prev == carried[place])
          crafted_places[place] = 1;
      end
      $display("rounding: edge time %0d, crafted edges seen in %0d of 4 places", edge_time, crafted_places.size());
      expect_true("rounding: the crafted edge did not reach every lane and the carry", crafted_places.size() == 4);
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

    task automatic test_stream();
      longint end_slot;

      watchdog_us = 70.0;
      power_up(1'b0);

      // Edges closer than four samples overrun the lanes and the carry
      nrz_setup(3.4, SOURCE_CLOCK);
      wave.start = 0.9;
      wave.rise  = 1.0;
      wave.rj    = 0.02;
      cfg.distance = 1;
      run_start(0.0);
      wait_slot(400);
      run_stop();
      check_counters("stream above the lane rate");
      expect_true("stream: no crossing was dropped above the lane rate", model.cnt_drop > 0);

      // At 4.5 GBd every word holds four crossings and late edges make five.
      // Three lanes time three edges a slot, and the rest are carried and
      // then dropped.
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
      for (int k = 0; k < LANES; k++)
        expect_value($sformatf("stream at 4.5 GBd: records in lane %0d", k), lane_records[k], lane_beats);
      expect_value("stream at 4.5 GBd: beats", lane_beats, 1300);
      expect_true("stream at 4.5 GBd: too few crossings dropped", model.cnt_drop > 1000);
      expect_true("stream at 4.5 GBd: too few carries in consecutive slots", carry_runs > 1000);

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

      // Every record disagrees when SPU puts all centres on one sample, so
      // that CNT_DISAGREE saturates
      nrz_setup(4.0, SOURCE_CLOCK);
      wave.start = 1.7;
      wave.rise  = 1.2;
      cfg.spu    = 1;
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
    endtask

    // ========================================================================
    // Test: power
    // ========================================================================

    // Phases of one run for the power analysis, full load, a quarter of the
    // full edge rate and idle, each POWER_SLOTS cycles long. Frames for other
    // nodes pass the ring throughout, so that the ring's share is the same in
    // every phase. In the idle phase RUN stays set and smp_data holds its last
    // word.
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
      int     records;
      real    fraction;

      watchdog_us = 90.0;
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
      wave.source     = SOURCE_LIST;
      wave.pattern    = '{1, 1, 1, 1, 0, 0, 0, 0};
      wave.list_index = 0;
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
      fraction = real'(lane_records[0] + lane_records[1] + lane_records[2] + lane_records[3]) /
                 real'(full_lanes[0] + full_lanes[1] + full_lanes[2] + full_lanes[3]);
      $display("power: full load %0d beats, records by lane %0d %0d %0d %0d", full_beats, full_lanes[0],
               full_lanes[1], full_lanes[2], full_lanes[3]);
      $display("power: quarter load %0d beats, records by lane %0d %0d %0d %0d", lane_beats, lane_records[0],
               lane_records[1], lane_records[2], lane_records[3]);
      for (int k = 1; k < 4; k++)
        expect_value($sformatf("power: quarter load records in lane %0d", k), lane_records[k], 0);
      expect_true($sformatf("power: quarter load at %0.4f of the full edge rate", fraction),
                  fraction > 0.245 && fraction < 0.255);
      lane_window(idle_first, idle_end);
      wait_slot(idle_end);
      expect_value("power: beats in the idle phase", lane_beats, 0);

      ring_traffic = 1'b0;
      repeat (2)
        @(negedge clk_ring);
      run_stop();
      hold_idle_word = 1'b0;
      check_counters("power");
      expect_value("power: crossings dropped", model.cnt_drop, 0);
      bank_check_used("power", 0);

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

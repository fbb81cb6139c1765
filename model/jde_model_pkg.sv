// ============================================================================
// jde_model_pkg.sv : bit-exact transaction model of the engine
// ============================================================================

package jde_model_pkg;

  `include "jde_qscale_table.svh"

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    bit     pam4;
    bit     loop_en;
    int     thresh0;
    int     thresh1;
    int     thresh2;
    int     distance;
    longint ups;
    int     spu;
    int     loop_gain;
    int     hist_shift;
    longint phase_init;
    int     window_words;
    int     tail_min;
  } jde_config_t;

  typedef struct {
    bit [63:0] tdata;
    bit [7:0]  tkeep;
    bit        tlast;
    bit [16:0] tuser;
  } jde_beat_t;

  typedef struct {
    int slot;
    int lane;
    bit prev;
    int tie;
    int pattern;
    bit accum;
    bit disagree;
  } jde_record_t;

  typedef struct {
    int seq;
    bit left_valid;
    bit right_valid;
    int ddj [8];
    int mu_left;
    int sigma_left;
    int mu_right;
    int sigma_right;
    int dj;
    int rj;
    int edges;
    int disagree;
  } jde_result_t;

  // Timed crossing on its way to a lane
  typedef struct {
    int word;
    int t;
    bit prev;
    bit accum;
  } jde_crossing_t;

  typedef logic signed [127:0] jde_wide_t;

  localparam int     FRACTION_SHIFT = 12;
  localparam int     GAP_SLOTS      = 8192;
  localparam longint PHASE_MASK     = 64'hFFFF_FFFF;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint rnd(longint a, longint b);
    longint magnitude;
    longint quotient;
    magnitude = (a < 0) ? -a : a;
    quotient  = (2 * magnitude + b) / (2 * b);
    return (a < 0) ? -quotient : quotient;
  endfunction

  function automatic jde_wide_t rnd_wide(jde_wide_t a, jde_wide_t b);
    jde_wide_t magnitude;
    jde_wide_t quotient;
    magnitude = (a < 0) ? -a : a;
    quotient  = (2 * magnitude + b) / (2 * b);
    return (a < 0) ? -quotient : quotient;
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return v;
  endfunction

  function automatic longint sat16_wide(jde_wide_t v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return longint'(v);
  endfunction

  function automatic longint clamp(longint v, longint low, longint high);
    if (v < low)
      return low;
    if (v > high)
      return high;
    return v;
  endfunction

  // Values below 16 have fewer than four bits under the leading one, and
  // the missing bits are taken as zero.
  function automatic int lg(longint v);
    int e;
    int m;
    e = 0;
    while ((v >> (e + 1)) != 0)
      e++;
    if (e >= 4)
      m = int'((v >> (e - 4)) & 15);
    else
      m = int'((v << (4 - e)) & 15);
    return 16 * e + m;
  endfunction

  // Q of a negative index is 0
  function automatic int qscale(int d);
    if (d < 0)
      return 0;
    // The index is cast to int, not to 9 bits, because a sized cast keeps the
    // sign of its operand and would turn indices 256 to 511 negative.
    return int'(JDE_QSCALE_TABLE[int'(clamp(longint'(d), 0, 511))]);
  endfunction

  // ==========================================================================
  // Level codes and interpolation
  // ==========================================================================

  function automatic int level_code(int sample, jde_config_t cfg);
    if (!cfg.pam4)
      return (sample >= cfg.thresh1) ? 3 : 0;
    return int'(sample >= cfg.thresh0) + int'(sample >= cfg.thresh1) + int'(sample >= cfg.thresh2);
  endfunction

  function automatic int threshold(int j, jde_config_t cfg);
    case (j)
      0:       return cfg.thresh0;
      1:       return cfg.thresh1;
      default: return cfg.thresh2;
    endcase
  endfunction

  function automatic int qualify_distance(jde_config_t cfg);
    if (cfg.distance == 0)
      return 1;
    if (cfg.distance > 8)
      return 8;
    return cfg.distance;
  endfunction

  function automatic int coefficient(int tap, int p);
    case (tap)
      -1:      return -p * p * p + 16 * p * p - 64 * p;
      0:       return 3 * p * p * p - 40 * p * p + 1024;
      1:       return -3 * p * p * p + 32 * p * p + 64 * p;
      default: return p * p * p - 8 * p * p;
    endcase
  endfunction

  function automatic longint filter_output(int p, int s_m1, int s_0, int s_1, int s_2);
    return longint'(coefficient(-1, p)) * s_m1
         + longint'(coefficient(0, p)) * s_0
         + longint'(coefficient(1, p)) * s_1
         + longint'(coefficient(2, p)) * s_2;
  endfunction

  // Edge time in 1/4096 sample from sample 0 of the crossing's word
  function automatic int edge_time(int n, int s_m1, int s_0, int s_1, int s_2, int level);
    longint y [9];
    longint target;
    int     f;
    bit     rising;
    int     p;

    target = 1024 * longint'(level);
    rising = (s_1 >= level);
    for (int i = 0; i <= 8; i++)
      y[i] = filter_output(i, s_m1, s_0, s_1, s_2);

    // Phases 0 and 8 are the pair's own samples, so the first sub-interval
    // that brackets T runs in the crossing's direction and both divisors
    // below are positive.
    p = 7;
    for (int i = 7; i >= 0; i--)
      if ((y[i] >= target) != (y[i + 1] >= target))
        p = i;

    if (rising)
      f = int'(rnd(512 * (target - y[p]), y[p + 1] - y[p]));
    else
      f = int'(rnd(512 * (y[p] - target), y[p] - y[p + 1]));

    return 4096 * n + 512 * p + f;
  endfunction

  // ==========================================================================
  // Timing
  // ==========================================================================

  function automatic int tie_value(int t, longint phase, longint ups);
    longint e;
    longint phi;
    longint k;
    longint d;
    e   = longint'(t) * ups;
    phi = (phase + rnd(e, 4096)) & PHASE_MASK;
    k   = (phi + (longint'(1) << 23)) >>> 24;
    d   = phi - (k << 24);
    return int'(sat16(rnd(d, 4096)));
  endfunction

  function automatic longint phase_step(longint phase, longint ups, longint correction);
    return (phase + 16 * ups - correction) & PHASE_MASK;
  endfunction

  function automatic longint loop_correction(longint tie_sum, jde_config_t cfg);
    if (!cfg.loop_en)
      return 0;
    return rnd(tie_sum, longint'(1) << cfg.loop_gain) * 4096;
  endfunction

  // Symbol history index of centre m (m = -6 to 0), before the clamp
  function automatic int centre_position(int t, int tie, int spu, int m, bit prev);
    longint r;
    longint c;
    r = longint'(t) - rnd(longint'(tie) * spu, 2048);
    c = r + longint'(2 * m + 1) * spu;
    return int'(((c + 2048) >>> FRACTION_SHIFT) + (prev ? 96 : 112));
  endfunction

  function automatic bit disagreeing(bit [6:0] address, bit pam4);
    if (!pam4)
      return address[1] == address[0];
    return (address[3:2] == address[1:0]) || address[6];
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class jde_model;

    jde_beat_t   beats[$];
    jde_record_t records[$];
    jde_result_t results[$];
    int          cnt_gap;
    int          cnt_drop;
    int          cnt_disagree;

    // STATUS[4], a refused write that would have set RUN
    bit          run_refused;

    // Records that read a clamped history index, and crossings lost only
    // because a clamped index fell in an invalid word, since creation
    int          clamp_below_records;
    int          clamp_above_records;
    int          clamp_below_gaps;
    int          clamp_above_gaps;

    local int          lane_count;
    local jde_config_t written;
    local jde_config_t settings;
    local bit [63:0]   pattern_bank [4][128];
    local bit [63:0]   hist_bank    [4][128];
    local int          seq;

    // Run state
    local bit running;
    local bit started;
    local int pushed;
    local int next_slot;

    // Word ring, indexed by slot modulo 16
    local bit [159:0]   word_data   [16];
    local bit           word_valid  [16];
    local bit [31:0]    word_levels [16];

    // Loop history, indexed by slot modulo 8
    local longint phase   [8];
    local longint tie_sum [8];

    // Detection state
    local bit            carry_valid;
    local jde_crossing_t carry;
    local bit            candidate_seen [3];
    local int            candidate_pair [3];

    // Windows
    local bit          window_open;
    local int          window_count;
    local int          window_next;
    local int          fit_slot;
    local jde_config_t fit_config;

    function new(int lanes = 4);
      lane_count          = lanes;
      clamp_below_records = 0;
      clamp_above_records = 0;
      clamp_below_gaps    = 0;
      clamp_above_gaps    = 0;
      foreach (hist_bank[l, a])
        hist_bank[l][a] = '0;
      smp_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Configuration and control
    // ------------------------------------------------------------------------

    function jde_config_t reset_config();
      jde_config_t value;
      value.pam4         = 0;
      value.loop_en      = 0;
      value.thresh0      = 0;
      value.thresh1      = 0;
      value.thresh2      = 0;
      value.distance     = 2;
      value.ups          = 64'h40_0000;
      value.spu          = 'h2000;
      value.loop_gain    = 0;
      value.hist_shift   = 0;
      value.phase_init   = 0;
      value.window_words = 0;
      value.tail_min     = 0;
      return value;
    endfunction

    function void smp_reset();
      written  = reset_config();
      settings = written;
      foreach (pattern_bank[l, a])
        pattern_bank[l][a] = '0;
      foreach (hist_bank[l, a])
        if (a < 64)
          hist_bank[l][a] = '0;
      seq          = 0;
      cnt_gap      = 0;
      cnt_drop     = 0;
      cnt_disagree = 0;
      running      = 0;
      started      = 0;
      carry_valid  = 0;
      fit_slot     = -1;
      run_refused  = 0;
    endfunction

    // A write is held until the next run starts. Register fields keep only
    // their own widths.
    function void set_config(jde_config_t value);
      written              = value;
      written.thresh0      = int'($signed(10'(value.thresh0)));
      written.thresh1      = int'($signed(10'(value.thresh1)));
      written.thresh2      = int'($signed(10'(value.thresh2)));
      written.distance     = value.distance & 15;
      written.ups          = value.ups & 64'hFF_FFFF;
      written.spu          = value.spu & 'hFFFF;
      written.loop_gain    = value.loop_gain & 15;
      written.hist_shift   = value.hist_shift & 7;
      written.phase_init   = value.phase_init & PHASE_MASK;
      written.window_words = value.window_words & 'hFFFF;
      written.tail_min     = value.tail_min & 'h1FF;
    endfunction

    // Values that register reads return
    function jde_config_t written_config();
      return written;
    endfunction

    // Settings of the current run, or of the last one
    function jde_config_t run_config();
      return settings;
    endfunction

    function void start_run();
      if (running)
        stop_run();
      running  = 1;
      started  = 0;
      settings = written;
    endfunction

    // CTRL write with RUN set, given the fit's busy flag in the cycle before
    // the edge at which it lands. A write that would start a run while the
    // fit is busy is refused, and one that keeps RUN set changes nothing.
    // Returns whether RUN is set after the write.
    function bit set_run(bit fit_busy);
      if (running)
        return 1;
      if (fit_busy) begin
        run_refused = 1;
        return 0;
      end
      start_run();
      return 1;
    endfunction

    // STATUS read, which returns STATUS[4] and clears it
    function bit read_run_refused();
      bit value;
      value       = run_refused;
      run_refused = 0;
      return value;
    endfunction

    // Words after the stop count as invalid. A crossing carried out of the
    // last slot still completes in the slot after it.
    function void stop_run();
      if (running && started)
        while (next_slot <= pushed) begin
          process_slot(next_slot);
          next_slot++;
        end
      running = 0;
      started = 0;
    endfunction

    function void push_slot(bit valid, bit [159:0] data);
      bit [3:0] index;

      if (!running)
        return;
      if (!started) begin
        if (!valid)
          return;
        begin_run();
      end

      index              = 4'(pushed);
      word_data[index]   = data;
      word_valid[index]  = valid;
      word_levels[index] = '0;
      if (valid)
        for (int i = 0; i < 16; i++)
          word_levels[index][2 * i +: 2] = 2'(level_code(sample_of(data, i), settings));
      pushed++;

      while (next_slot + 2 < pushed) begin
        process_slot(next_slot);
        next_slot++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    function bit [63:0] read_bank(int bank, int word);
      if (bank < 0 || bank > 7 || (bank % 4) >= lane_count || word < 0 || word > 127)
        return '0;
      if (bank < 4)
        return pattern_bank[bank][word];
      return hist_bank[bank - 4][word];
    endfunction

    function void write_bank(int bank, int word, bit [63:0] data, bit [63:0] mask);
      if (bank < 0 || bank > 7 || (bank % 4) >= lane_count || word < 0 || word > 127)
        return;
      if (bank < 4)
        pattern_bank[bank][word] = (pattern_bank[bank][word] & ~mask) | (data & mask);
      else
        hist_bank[bank - 4][word] = (hist_bank[bank - 4][word] & ~mask) | (data & mask);
    endfunction

    // ------------------------------------------------------------------------
    // Word access
    // ------------------------------------------------------------------------

    local function int sample_of(bit [159:0] data, int i);
      return int'($signed(data[10 * i +: 10]));
    endfunction

    local function bit valid_word(int w);
      return (w >= 0) && (w < pushed) && word_valid[w & 15];
    endfunction

    // Sample i of word w, i from -16 to 31
    local function int sample_at(int w, int i);
      int word;
      word = w + ((i + 16) / 16) - 1;
      return sample_of(word_data[word & 15], (i + 16) % 16);
    endfunction

    local function bit valid_sample(int w, int i);
      return valid_word(w + ((i + 16) / 16) - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Slot processing
    // ------------------------------------------------------------------------

    local function void begin_run();
      started      = 1;
      pushed       = 0;
      next_slot    = 0;
      cnt_gap      = 0;
      cnt_drop     = 0;
      cnt_disagree = 0;
      carry_valid  = 0;
      foreach (candidate_seen[j])
        candidate_seen[j] = 0;
      foreach (tie_sum[i])
        tie_sum[i] = 0;
      phase[0]     = settings.phase_init;
      window_open  = 0;
      window_next  = 0;
      window_count = 0;
      fit_slot     = -1;
    endfunction

    local function void process_slot(int w);
      jde_config_t   slot_cfg;
      jde_crossing_t lane_crossing[$];
      jde_crossing_t timed[$];
      jde_beat_t     beat;
      bit            in_window;
      bit            window_last;
      bit            any_record;
      longint        sum;

      // Copied through run_config(), because Verilator 5.046 passed
      // in_window to detect_word as 0 after a direct copy of the member
      slot_cfg = run_config();

      // Window membership
      in_window   = 0;
      window_last = 0;
      if (!window_open && w == window_next) begin
        window_open  = 1;
        window_count = 0;
      end
      if (window_open && slot_cfg.window_words != 0) begin
        in_window = 1;
        if (valid_word(w)) begin
          window_count++;
          if (window_count >= slot_cfg.window_words) begin
            window_last = 1;
            window_open = 0;
            window_next = w + GAP_SLOTS + 1;
            fit_slot    = w + 1;
            fit_config  = slot_cfg;
          end
        end
      end

      // Crossings and compaction
      detect_word(w, slot_cfg, in_window, timed);
      if (carry_valid)
        lane_crossing.push_back(carry);
      carry_valid = 0;
      foreach (timed[i]) begin
        if (lane_crossing.size() < lane_count)
          lane_crossing.push_back(timed[i]);
        else if (!carry_valid) begin
          carry       = timed[i];
          carry.prev  = 1;
          carry_valid = 1;
        end
        else
          cnt_drop++;
      end

      // Records and beat
      beat       = '{default: '0};
      any_record = 0;
      sum        = 0;
      foreach (lane_crossing[lane]) begin
        jde_record_t record;
        if (make_record(w, lane, lane_crossing[lane], slot_cfg, record)) begin
          records.push_back(record);
          any_record = 1;
          sum += longint'(record.tie);
          if (record.disagree)
            cnt_disagree++;
          if (record.accum)
            accumulate(2'(lane), record.tie, 7'(record.pattern), slot_cfg);
          beat.tdata[16 * lane +: 16] = 16'(record.tie);
          beat.tkeep[2 * lane +: 2]   = 2'b11;
          if (lane == 0 && record.prev)
            beat.tuser[16] = 1;
        end
      end
      if (any_record || window_last) begin
        beat.tuser[15:0] = 16'(w);
        beat.tlast       = window_last;
        beats.push_back(beat);
      end

      // Reference phase
      tie_sum[w & 7]     = sum;
      phase[(w + 1) & 7] = phase_step(phase[w & 7], slot_cfg.ups,
                                      loop_correction((w >= 3) ? tie_sum[(w - 3) & 7] : 0, slot_cfg));

      // Fit once the carried record of the window's last slot is in
      if (w == fit_slot) begin
        fit_slot = -1;
        run_fit();
      end
    endfunction

    local function void detect_word(int w, jde_config_t slot_cfg, bit in_window,
                                    ref jde_crossing_t timed[$]);
      int d;
      d = qualify_distance(slot_cfg);
      if (!valid_word(w))
        return;

      for (int n = 0; n < 16; n++) begin
        int s0;
        int s1;
        bit crossed [3];
        bit any_crossed;
        int a;
        int b;
        int j;
        int step;
        bit held;

        if (!valid_sample(w, n + 1))
          continue;
        s0 = sample_at(w, n);
        s1 = sample_at(w, n + 1);
        any_crossed = 0;
        for (int k = 0; k < 3; k++) begin
          crossed[k] = (slot_cfg.pam4 || k == 1)
                     && ((s0 >= threshold(k, slot_cfg)) != (s1 >= threshold(k, slot_cfg)));
          any_crossed |= crossed[k];
        end
        if (!any_crossed)
          continue;

        if (!valid_sample(w, n - d) || !valid_sample(w, n + 1 + d)) begin
          cnt_gap++;
          continue;
        end

        // Qualification
        a    = level_code(sample_at(w, n - d), slot_cfg);
        b    = level_code(sample_at(w, n + 1 + d), slot_cfg);
        step = (b > a) ? b - a : a - b;
        if (step == 1)
          j = (a < b) ? a : b;
        else if (step == 3)
          j = 1;
        else
          continue;
        if (!crossed[j] || ((s1 >= threshold(j, slot_cfg)) != (b > a)))
          continue;

        // A candidate holds off its threshold in the next D pairs, held off
        // itself or not, so a run of noise crossings at most D pairs apart
        // gives one record.
        held = candidate_seen[j] && (16 * w + n) - candidate_pair[j] <= d;
        candidate_seen[j] = 1;
        candidate_pair[j] = 16 * w + n;
        if (held)
          continue;

        begin
          jde_crossing_t crossing;
          crossing.word  = w;
          crossing.prev  = 0;
          crossing.accum = in_window;
          crossing.t     = edge_time(n, sample_at(w, n - 1), s0, s1, sample_at(w, n + 2),
                                     threshold(j, slot_cfg));
          timed.push_back(crossing);
        end
      end
    endfunction

    local function bit make_record(int w, int lane, jde_crossing_t crossing, jde_config_t slot_cfg,
                                   output jde_record_t record);
      int symbol [7];
      int first;
      int address;
      bit below;
      bit above;
      bit lost;
      bit lost_below;
      bit lost_above;
      bit lost_plain;

      record.slot     = w;
      record.lane     = lane;
      record.prev     = crossing.prev;
      record.accum    = crossing.accum;
      record.tie      = tie_value(crossing.t, phase[crossing.word & 7], slot_cfg.ups);
      record.pattern  = 0;
      record.disagree = 0;

      // Symbols at the UI centres. A clamped index reads history index 0 or
      // 159, with the valid bit of that word.
      first      = slot_cfg.pam4 ? 4 : 0;
      below      = 0;
      above      = 0;
      lost       = 0;
      lost_below = 0;
      lost_above = 0;
      lost_plain = 0;
      for (int i = first; i < 7; i++) begin
        int position;
        int h;
        position = centre_position(crossing.t, record.tie, slot_cfg.spu, i - 6, crossing.prev);
        h        = int'(clamp(longint'(position), 0, 159));
        below   |= position < 0;
        above   |= position > 159;
        if (!valid_word(w - 7 + h / 16)) begin
          lost        = 1;
          lost_below |= position < 0;
          lost_above |= position > 159;
          lost_plain |= position == h;
        end else begin
          symbol[i] = int'(word_levels[(w - 7 + h / 16) & 15][2 * (h % 16) +: 2]);
        end
      end
      if (lost) begin
        cnt_gap++;
        if (!lost_plain) begin
          clamp_below_gaps += int'(lost_below);
          clamp_above_gaps += int'(lost_above);
        end
        return 0;
      end
      clamp_below_records += int'(below);
      clamp_above_records += int'(above);

      // Pattern address
      address = 0;
      if (slot_cfg.pam4)
        address = 16 * symbol[4] + 4 * symbol[5] + symbol[6];
      else
        for (int i = 0; i < 7; i++)
          address = 2 * address + (symbol[i] >> 1);
      record.pattern  = address;
      record.disagree = slot_cfg.pam4 ? (symbol[5] == symbol[6]) : ((symbol[5] >> 1) == (symbol[6] >> 1));
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------------

    local function void accumulate(bit [1:0] lane, int tie, bit [6:0] address, jde_config_t slot_cfg);
      bit [63:0] word;
      longint    sum;
      longint    count;
      longint    mean;
      longint    bin;
      int        field;

      word  = pattern_bank[lane][address];
      sum   = longint'($signed(word[63:32]));
      count = longint'(word[31:16]);
      mean  = longint'($signed(word[15:0]));
      if (count != 65535) begin
        word[63:32] = 32'(sum + tie);
        word[31:16] = 16'(count + 1);
      end
      pattern_bank[lane][address] = word;

      bin   = clamp(rnd(longint'(tie) - mean, longint'(1) << slot_cfg.hist_shift) + 128, 0, 255);
      field = int'(bin & 3);
      word  = hist_bank[lane][7'(bin >> 2)];
      if (word[16 * field +: 16] != 16'hFFFF)
        word[16 * field +: 16] = word[16 * field +: 16] + 16'd1;
      hist_bank[lane][7'(bin >> 2)] = word;
    endfunction

    // ------------------------------------------------------------------------
    // Fit
    // ------------------------------------------------------------------------

    local function void run_fit();
      jde_result_t result;
      longint      mean [128];
      longint      merged [256];
      longint      edges;
      longint      disagree;

      // Pattern merge
      edges    = 0;
      disagree = 0;
      for (int a = 0; a < 128; a++) begin
        longint sum;
        longint count;
        sum   = 0;
        count = 0;
        for (int l = 0; l < lane_count; l++) begin
          sum   += longint'($signed(pattern_bank[l][a][63:32]));
          count += longint'(pattern_bank[l][a][31:16]);
        end
        mean[a] = (count == 0) ? 0 : sat16(rnd(sum, count));
        for (int l = 0; l < lane_count; l++)
          pattern_bank[l][a] = {32'd0, 16'd0, 16'(mean[a])};
        edges += count;
        if (disagreeing(7'(a), fit_config.pam4))
          disagree += count;
      end

      // DDJ separation
      for (int b = 0; b < 8; b++) begin
        longint product_sum;
        product_sum = 0;
        for (int i = 0; i < 64; i++) begin
          bit [6:0] address;
          int       k;
          k       = 64 * b + i;
          address = 7'(fit_config.pam4 ? i : 4 * (i / 2) + ((i % 2 == 1) ? 2 : 1));
          product_sum += longint'($signed(hist_bank[k / 256][64 + (k % 256) / 4][16 * (k % 4) +: 16]))
                       * mean[address];
        end
        result.ddj[b] = int'(sat16(rnd(product_sum, 32768)));
      end

      // Histogram merge
      for (int k = 0; k < 256; k++) begin
        merged[k] = 0;
        for (int l = 0; l < lane_count; l++)
          merged[k] += longint'(hist_bank[l][k / 4][16 * (k % 4) +: 16]);
      end
      for (int l = 0; l < lane_count; l++)
        for (int a = 0; a < 64; a++)
          hist_bank[l][a] = '0;

      tail_fit(merged, edges, result);
      seq             = (seq + 1) & 'hFFFF;
      result.seq      = seq;
      result.edges    = int'(edges);
      result.disagree = int'(disagree);
      results.push_back(result);
    endfunction

    local function void tail_fit(longint merged [256], longint edges, inout jde_result_t result);
      longint    left_cumulative [256];
      longint    n      [2];
      longint    sum_q  [2];
      longint    sum_x  [2];
      longint    sum_qq [2];
      longint    sum_xq [2];
      bit        valid  [2];
      longint    mu     [2];
      longint    sigma  [2];
      int        shift;
      int        tail_min;

      shift    = fit_config.hist_shift;
      tail_min = fit_config.tail_min;

      left_cumulative[0] = merged[0];
      for (int k = 1; k < 256; k++)
        left_cumulative[k] = left_cumulative[k - 1] + merged[k];

      foreach (n[s]) begin
        n[s]      = 0;
        sum_q[s]  = 0;
        sum_x[s]  = 0;
        sum_qq[s] = 0;
        sum_xq[s] = 0;
      end

      // Tail points, 0 the left and 1 the right
      for (int k = 1; k <= 254; k++) begin
        longint cumulative [2];
        if (merged[k] <= 0)
          continue;
        cumulative[0] = left_cumulative[k];
        cumulative[1] = edges - left_cumulative[k - 1];
        for (int s = 0; s < 2; s++) begin
          int depth;
          longint x;
          longint q;
          if (cumulative[s] < 1 || edges < 1)
            continue;
          depth = lg(edges) - lg(cumulative[s]);
          if (depth < tail_min)
            continue;
          // Index is the depth less 16, body points have q = 0
          q = longint'(qscale(depth - 16));
          if (q <= 0)
            continue;
          x = (s == 0) ? 2 * k - 255 : 2 * k - 257;
          n[s]      += 1;
          sum_q[s]  += q;
          sum_x[s]  += x;
          sum_qq[s] += q * q;
          sum_xq[s] += x * q;
        end
      end

      // Line through each tail
      for (int s = 0; s < 2; s++) begin
        jde_wide_t den;
        jde_wide_t slope;
        jde_wide_t intercept;
        den = jde_wide_t'(n[s]) * sum_qq[s] - jde_wide_t'(sum_q[s]) * sum_q[s];
        valid[s] = (n[s] >= 2) && (den > 0);
        mu[s]    = 0;
        sigma[s] = 0;
        if (valid[s]) begin
          slope     = jde_wide_t'(n[s]) * sum_xq[s] - jde_wide_t'(sum_q[s]) * sum_x[s];
          intercept = jde_wide_t'(sum_x[s]) * sum_qq[s] - jde_wide_t'(sum_q[s]) * sum_xq[s];
          if (slope < 0)
            slope = -slope;
          sigma[s] = sat16_wide(rnd_wide(slope * (jde_wide_t'(1) <<< (shift + 7)), den));
          mu[s]    = sat16_wide(rnd_wide(intercept * (jde_wide_t'(1) <<< shift), 2 * den));
        end
      end

      result.left_valid  = valid[0];
      result.right_valid = valid[1];
      result.mu_left     = int'(mu[0]);
      result.sigma_left  = int'(sigma[0]);
      result.mu_right    = int'(mu[1]);
      result.sigma_right = int'(sigma[1]);
      result.dj          = (valid[0] && valid[1]) ? int'(sat16(mu[1] - mu[0])) : 0;
      result.rj          = (valid[0] && valid[1]) ? int'(rnd(sigma[0] + sigma[1], 2)) : 0;
    endfunction

  endclass

endpackage

// ============================================================================
// jde_tb_pkg.sv : testbench register map, random source and signal generator
// ============================================================================

package jde_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h001;
  localparam bit [11:0] REG_STATUS       = 12'h002;
  localparam bit [11:0] REG_THRESH_LOW   = 12'h003;
  localparam bit [11:0] REG_THRESH_HIGH  = 12'h004;
  localparam bit [11:0] REG_UPS          = 12'h005;
  localparam bit [11:0] REG_SPU          = 12'h006;
  localparam bit [11:0] REG_PHASE_INIT   = 12'h007;
  localparam bit [11:0] REG_WINDOW       = 12'h008;
  localparam bit [11:0] REG_CNT_GAP      = 12'h009;
  localparam bit [11:0] REG_CNT_DROP     = 12'h00A;
  localparam bit [11:0] REG_CNT_OVERFLOW = 12'h00B;
  localparam bit [11:0] REG_CNT_DISAGREE = 12'h00C;
  localparam bit [11:0] REG_RES_SEQ      = 12'h010;
  localparam bit [11:0] REG_RES_EDGES    = 12'h01F;
  localparam bit [11:0] REG_RES_DISAGREE = 12'h020;
  localparam bit [11:0] REG_BANK         = 12'h800;

  localparam int RESULT_WORDS = 17;

  // Lanes of the level under test
`ifdef JDE_FOUR_LANES
  localparam int LANES = 4;
`else
  localparam int LANES = 3;
`endif

  localparam bit [31:0] ID_VALUE          = {24'h4A_4445, 8'(LANES)};
  localparam bit [31:0] THRESH_HIGH_RESET = 32'h0002_0000;
  localparam bit [31:0] UPS_RESET         = 32'h0040_0000;
  localparam bit [31:0] SPU_RESET         = 32'h0000_2000;

  // Writable bits of each register, indexed by address
  function automatic bit [31:0] writable_mask(bit [11:0] address);
    case (address)
      REG_CTRL:        return 32'h0000_0007;
      REG_THRESH_LOW:  return 32'h03FF_03FF;
      REG_THRESH_HIGH: return 32'h000F_03FF;
      REG_UPS:         return 32'h00FF_FFFF;
      REG_SPU:         return 32'h070F_FFFF;
      REG_PHASE_INIT:  return 32'hFFFF_FFFF;
      REG_WINDOW:      return 32'h01FF_FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(bit [11:0] address);
    case (address)
      REG_ID:          return ID_VALUE;
      REG_THRESH_HIGH: return THRESH_HIGH_RESET;
      REG_UPS:         return UPS_RESET;
      REG_SPU:         return SPU_RESET;
      default:         return 32'h0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // Own generator, so that the stimulus depends on +seed alone and not on the
  // simulator's seeding of $urandom.
  class jde_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h6A09_E667_F3BC_C908;
    endfunction

    function longint unsigned next64();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function bit [31:0] next32();
      longint unsigned z;
      z = next64();
      return z[63:32];
    endfunction

    function int below(int limit);
      longint unsigned z;
      z = next64() >> 1;
      return int'(z % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      longint unsigned z;
      z = next64() >> 11;
      return (real'(z) + 0.5) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // NRZ and PAM4 signal generator
  // --------------------------------------------------------------------------

  localparam int SHAPE_TANH = 0;
  localparam int SHAPE_RC   = 1;
  localparam int SHAPE_RAMP = 2;

  localparam int SOURCE_CLOCK  = 0;
  localparam int SOURCE_PRBS7  = 1;
  localparam int SOURCE_LIST   = 2;
  localparam int SOURCE_RANDOM = 3;
  localparam int SOURCE_PRBS23 = 4;
  localparam int SOURCE_DENSE  = 5;
  localparam int SOURCE_WALK   = 6;

  function automatic int round_real(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  // --------------------------------------------------------------------------
  // Crossing arithmetic, for crafted edges
  // --------------------------------------------------------------------------

  // Round to nearest with ties away from zero, for a positive divisor
  function automatic longint rnd(longint a, longint b);
    longint magnitude;
    magnitude = (a < 0) ? -a : a;
    magnitude = (2 * magnitude + b) / (2 * b);
    return (a < 0) ? -magnitude : magnitude;
  endfunction

  // Edge time in 1/4096 sample of a crossing of level in pair n, from the
  // four taps s[n-1] to s[n+2]
  function automatic int crossing_time(int n, int s_m1, int s_0, int s_1, int s_2, int level, bit rising);
    longint y [9];
    longint target;
    longint f;
    int     p;
    for (int phase = 0; phase <= 8; phase++) begin
      longint c_m1;
      longint c_0;
      longint c_1;
      longint c_2;
      c_m1 = -phase * phase * phase + 16 * phase * phase - 64 * phase;
      c_0  = 3 * phase * phase * phase - 40 * phase * phase + 1024;
      c_1  = -3 * phase * phase * phase + 32 * phase * phase + 64 * phase;
      c_2  = phase * phase * phase - 8 * phase * phase;
      y[phase] = c_m1 * s_m1 + c_0 * s_0 + c_1 * s_1 + c_2 * s_2;
    end
    target = 1024 * level;
    p = 7;
    for (int phase = 0; phase < 8; phase++)
      if ((y[phase] >= target) != (y[phase + 1] >= target)) begin
        p = phase;
        break;
      end
    if (rising)
      f = rnd(512 * (target - y[p]), y[p + 1] - y[p]);
    else
      f = rnd(512 * (y[p] - target), y[p] - y[p + 1]);
    return 4096 * n + 512 * p + int'(f);
  endfunction

  // Symbols are 0 to 3. An NRZ signal uses symbols 0 and 3, so that the same
  // level table serves both modes.
  class jde_wave;
    jde_random rng;

    real spu        = 4.0;
    bit  pam4       = 0;
    real level [4]  = '{-300.0, -100.0, 100.0, 300.0};
    int  shape      = SHAPE_TANH;
    real rise       = 1.0;
    real rj         = 0.0;
    real pj         = 0.0;
    real pj_period  = 64.0;
    real dcd        = 0.0;

    // Advance of the edges against the grid, in UI, reached in a ramp over
    // advance_symbols symbols from advance_from symbols after the anchor
    real    advance_ui      = 0.0;
    longint advance_from    = 0;
    longint advance_symbols = 1;
    real noise      = 0.0;
    real noise_peak = 0.0;
    real start      = 0.5;
    int  source     = SOURCE_CLOCK;
    int  pattern [$];

    // Samples forced to a value, by absolute sample index
    int  forced [longint];

    // Samples within snap_width of a listed level are set to that level
    int  snap_levels [$];
    int  snap_width     = 0;
    int  snapped        = 0;

    // Rising edges that end within 0.8 sample of a word boundary are
    // reshaped so that the crossing is timed at the last point of pair 15
    bit  force_word_end = 0;
    int  force_level    = 0;
    int  forced_edges   = 0;

    // Generator state
    longint sample_next  = 0;
    longint symbol_count = 0;
    longint origin_index = 0;
    real    origin_time  = 0.0;
    real    boundary [$];
    int     symbol [$];
    int     settled      = 0;
    int     last_symbol  = 0;
    int     prbs_state   = 7'h5B;
    int     prbs23_state = 23'h7F_FFFF;
    int     prbs23_last  = 0;
    int     list_index   = 0;

    // Edges (symbol changes) by the word that holds their crossing
    int     edges_in_word [longint];
    real    edge_after_start [longint];
    real    edge_before_end [longint];
    longint edges_total  = 0;

    function new(jde_random source_rng);
      rng = source_rng;
    endfunction


    // PRBS23, x^23 + x^18 + 1
    function int prbs23_bit();
      int bit_value;
      bit_value    = ((prbs23_state >> 22) ^ (prbs23_state >> 17)) & 1;
      prbs23_state = ((prbs23_state << 1) | bit_value) & 23'h7F_FFFF;
      return bit_value;
    endfunction

    function int next_symbol();
      int value;
      int bit_value;
      case (source)
        SOURCE_CLOCK: begin
          value = ((symbol_count - origin_index) % 2 == 0) ? 3 : 0;
        end
        SOURCE_PRBS7: begin
          bit_value  = ((prbs_state >> 6) ^ (prbs_state >> 5)) & 1;
          prbs_state = ((prbs_state << 1) | bit_value) & 7'h7F;
          value      = bit_value ? 3 : 0;
          if (pam4) begin
            bit_value  = ((prbs_state >> 6) ^ (prbs_state >> 5)) & 1;
            prbs_state = ((prbs_state << 1) | bit_value) & 7'h7F;
            value      = (value & 2) | bit_value;
          end
        end
        SOURCE_PRBS23: begin
          value = prbs23_bit() ? 3 : 0;
          if (pam4)
            value = (value & 2) | prbs23_bit();
        end
        // NRZ that changes in three UI of four: the symbol changes unless
        // two successive PRBS23 bits are both zero
        SOURCE_DENSE: begin
          bit_value   = prbs23_bit();
          value       = (last_symbol >= 2) ? 3 : 0;
          if (bit_value | prbs23_last)
            value = 3 - value;
          prbs23_last = bit_value;
        end
        // PAM4 that takes one timed step in every UI: up or down one level,
        // modulo 4, so that 3 to 0 and 0 to 3 are outer transitions
        SOURCE_WALK: begin
          value = (last_symbol + (prbs23_bit() ? 1 : 3)) % 4;
        end
        SOURCE_LIST: begin
          value      = pattern[list_index];
          list_index = (list_index + 1) % pattern.size();
          if (!pam4)
            value = (value != 0) ? 3 : 0;
        end
        default: begin
          value = pam4 ? rng.below(4) : (rng.chance(50) ? 3 : 0);
        end
      endcase
      return value;
    endfunction

    function void add_symbol();
      int  value;
      real time_ns;
      real jitter;
      value  = next_symbol();
      jitter = rj * rng.gauss() + pj * $sin(6.283185307179586 * real'(symbol_count) / pj_period);
      if (advance_ui != 0.0) begin
        real ramp;
        ramp   = real'(symbol_count - origin_index - advance_from) / real'(advance_symbols);
        ramp   = (ramp < 0.0) ? 0.0 : (ramp > 1.0) ? 1.0 : ramp;
        jitter = jitter - advance_ui * ramp;
      end
      if (value > last_symbol)
        jitter = jitter + dcd / 2.0;
      else if (value < last_symbol)
        jitter = jitter - dcd / 2.0;
      time_ns = origin_time + real'(symbol_count - origin_index) * spu + jitter * spu;
      if (value != last_symbol) begin
        longint word;
        word = longint'($floor(time_ns / 16.0));
        if (edges_in_word.exists(word))
          edges_in_word[word] = edges_in_word[word] + 1;
        else
          edges_in_word[word] = 1;
        if (!edge_after_start.exists(word) || time_ns - 16.0 * real'(word) < edge_after_start[word])
          edge_after_start[word] = time_ns - 16.0 * real'(word);
        if (!edge_before_end.exists(word) || 16.0 * real'(word + 1) - time_ns < edge_before_end[word])
          edge_before_end[word] = 16.0 * real'(word + 1) - time_ns;
        edges_total++;
      end
      boundary.push_back(time_ns);
      symbol.push_back(value);
      last_symbol = value;
      symbol_count++;
    endfunction

    // Anchor new settings at the next sample: boundary 0 of the new symbol
    // train lies start samples after it. Boundaries made ahead under the old
    // settings are dropped.
    function void retime();
      int     count;
      int     previous;
      longint word;
      count = boundary.size();
      while (count > 0 && boundary[count - 1] >= real'(sample_next)) begin
        previous = (count > 1) ? symbol[count - 2] : settled;
        if (symbol[count - 1] != previous) begin
          word = longint'($floor(boundary[count - 1] / 16.0));
          edges_in_word[word] = edges_in_word[word] - 1;
          edges_total--;
        end
        void'(boundary.pop_back());
        void'(symbol.pop_back());
        count--;
      end
      last_symbol  = (symbol.size() > 0) ? symbol[symbol.size() - 1] : settled;
      origin_index = symbol_count;
      origin_time  = real'(sample_next) + start;
      list_index   = 0;
    endfunction

    function real span();
      if (shape == SHAPE_RC)
        return 6.0 * rise;
      if (shape == SHAPE_RAMP)
        return rise / 2.0 + 0.01;
      return 3.0 * rise + 0.01;
    endfunction

    function real step(real u);
      real tau;
      if (shape == SHAPE_RC) begin
        if (u <= 0.0)
          return 0.0;
        tau = rise / 2.1972;
        return 1.0 - $exp(-u / tau);
      end
      if (shape == SHAPE_RAMP) begin
        if (u <= -rise / 2.0)
          return 0.0;
        if (u >= rise / 2.0)
          return 1.0;
        return (u + rise / 2.0) / rise;
      end
      return 0.5 * (1.0 + $tanh(2.1972 * u / rise));
    endfunction

    function real value_at(real x);
      real v;
      real reach;
      int  previous;
      reach = span();
      while (boundary.size() > 0 && boundary[0] < x - reach) begin
        settled = symbol[0];
        void'(boundary.pop_front());
        void'(symbol.pop_front());
      end
      while (boundary.size() == 0 || boundary[boundary.size() - 1] < x + reach + spu)
        add_symbol();
      v        = level[settled];
      previous = settled;
      foreach (boundary[j]) begin
        if (boundary[j] > x + reach)
          break;
        v        = v + (level[symbol[j]] - level[previous]) * step(x - boundary[j]);
        previous = symbol[j];
      end
      return v;
    endfunction

    function int sample(longint index);
      real v;
      int  code;
      v = value_at(real'(index));
      if (noise_peak > 0.0)
        v = v + noise_peak * (2.0 * rng.uniform() - 1.0);
      else if (noise > 0.0)
        v = v + noise * rng.gauss();
      code = round_real(v);
      if (code > 511)
        code = 511;
      if (code < -512)
        code = -512;
      foreach (snap_levels[i])
        if (code != snap_levels[i] && code >= snap_levels[i] - snap_width && code <= snap_levels[i] + snap_width) begin
          code = snap_levels[i];
          snapped++;
        end
      if (forced.exists(index)) begin
        code = forced[index];
        forced.delete(index);
      end
      return code;
    endfunction

    function void force_end_of_word();
      real base;
      int  previous_symbol;
      base = real'(sample_next);
      void'(value_at(base));
      while (boundary[boundary.size() - 1] < base + 17.0)
        add_symbol();
      previous_symbol = settled;
      foreach (boundary[j]) begin
        if (symbol[j] > previous_symbol && boundary[j] >= base + 15.2 && boundary[j] < base + 16.0) begin
          forced[sample_next + 12] = force_level - 130;
          forced[sample_next + 13] = force_level - 115;
          forced[sample_next + 14] = force_level - 100;
          forced[sample_next + 15] = force_level - 40;
          forced[sample_next + 16] = force_level;
          forced[sample_next + 17] = force_level + 40;
          forced_edges++;
        end
        previous_symbol = symbol[j];
      end
    endfunction

    function bit [159:0] next_word();
      bit [159:0] word;
      int         code;
      if (force_word_end)
        force_end_of_word();
      for (int i = 0; i < 16; i++) begin
        code              = sample(sample_next + i);
        word[10*i +: 10]  = code[9:0];
      end
      sample_next += 16;
      return word;
    endfunction

    // Reference phase (Q8.24) at the next sample, for a reference that lags
    // the signal's own symbol boundaries by tie_ui
    function bit [31:0] phase_at_next(real tie_ui, real spu_reference);
      real phase;
      phase = (real'(sample_next) - origin_time) / spu_reference + tie_ui;
      phase = phase - 256.0 * $floor(phase / 256.0);
      return 32'(longint'($floor(phase * 16777216.0 + 0.5)));
    endfunction

    // Whether an edge lies within the distance of the start of the word
    function bit edge_near(longint word, real distance);
      if (edge_after_start.exists(word) && edge_after_start[word] < distance)
        return 1;
      if (edge_before_end.exists(word - 1) && edge_before_end[word - 1] < distance)
        return 1;
      return 0;
    endfunction

    function int edges_between(longint first_word, longint end_word);
      int total;
      total = 0;
      for (longint w = first_word; w < end_word; w++)
        if (edges_in_word.exists(w))
          total += edges_in_word[w];
      return total;
    endfunction
  endclass

endpackage

package acq_model_pkg;

  // FIELD AND DETECTOR SIZES
  localparam int BLOCKS = 33;
  localparam int CHIPS = 28;
  localparam int PILOTS = 17;
  localparam int CODEWORDS = 16;
  localparam int PILOT_SPACING = 112;
  localparam int HISTORY = 4096;
  localparam int ALARM_MIN_SAMPLES = 1850;
  localparam int QUEUE_DEPTH = 4;
  localparam int MARK_WINDOW = 8;
  localparam int SEARCH_START = 11;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ALARM_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_DFT_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_WHT_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_REFUSED_ARMS = 8'h09;
  localparam logic [7:0] REG_IGNORED_ALARMS = 8'h0A;
  localparam logic [7:0] REG_LOCKS = 8'h0B;
  localparam logic [7:0] REG_FAILS = 8'h0C;
  localparam logic [7:0] REG_SLOT_ERRORS = 8'h0D;
  localparam logic [7:0] REG_LAST_OUTCOME = 8'h0E;

  localparam logic [31:0] ID_VALUE = 32'h4143_5131;
  localparam logic [31:0] ALARM_THRESHOLD_RESET = 32'h0001_FFFF;
  localparam logic [31:0] ALARM_THRESHOLD_MASK = 32'h0001_FFFF;
  localparam logic [31:0] DFT_THRESHOLD_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] WHT_THRESHOLD_MASK = 32'h00FF_FFFF;

  // RECORD TYPES
  localparam logic [3:0] RECORD_ALARM = 4'd1;
  localparam logic [3:0] RECORD_LOCK = 4'd2;
  localparam logic [3:0] RECORD_FAIL = 4'd3;

  typedef struct {
    bit locked;
    int reason;
    int field;
    int bin;
    int hypothesis;                          // h*, -1 to +1
    int timing;                              // (M - 1 + h*) mod 4096
    int frequency;                           // floor(-k_s * 585 / 128)
    longint peak;                            // mag(X(k*))
    longint field_sum;                       // F(h*, f*)
    int energy_choice;                       // h_G
    longint energy [3];
  } search_result_t;

  // CODE AND TRIGONOMETRIC TABLES
  int chip_code [BLOCKS][CHIPS];             // v of j^v
  int cosine_table [256];
  int sine_table [256];
  bit tables_ready = 1'b0;

  function automatic int round_to_int(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic void init_tables();
    bit u_sequence [BLOCKS * CHIPS];
    bit w_sequence [BLOCKS * CHIPS];
    real pi = 3.14159265358979323846;
    if (tables_ready) return;
    for (int i = 0; i < 11; i++) begin
      u_sequence[i] = 1'b1;
      w_sequence[i] = 1'b1;
    end
    for (int i = 0; i + 11 < BLOCKS * CHIPS; i++) begin
      u_sequence[i + 11] = u_sequence[i + 2] ^ u_sequence[i];
      w_sequence[i + 11] = w_sequence[i + 8] ^ w_sequence[i + 5] ^ w_sequence[i + 2] ^ w_sequence[i];
    end
    for (int b = 0; b < BLOCKS; b++) begin
      for (int t = 0; t < CHIPS; t++) begin
        int position = CHIPS * b + t;
        chip_code[b][t] = 2 * int'(u_sequence[position]) + int'(w_sequence[position]);
      end
    end
    for (int i = 0; i < 256; i++) begin
      cosine_table[i] = round_to_int(511.0 * $cos(2.0 * pi * i / 256.0));
      sine_table[i] = round_to_int(511.0 * $sin(2.0 * pi * i / 256.0));
    end
    tables_ready = 1'b1;
  endfunction

  // ARITHMETIC
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int round8(longint value);
    return int'(clamp((value + 32) >>> 6, -127, 127));
  endfunction

  function automatic int round12(longint value);
    return int'(clamp((value + 4) >>> 3, -2047, 2047));
  endfunction

  function automatic longint magnitude(longint real_part, longint imag_part);
    longint a = (real_part < 0) ? -real_part : real_part;
    longint b = (imag_part < 0) ? -imag_part : imag_part;
    longint larger = (a > b) ? a : b;
    longint smaller = (a > b) ? b : a;
    return ((15 * larger) >>> 4) + ((15 * smaller) >>> 5);
  endfunction

  function automatic int popcount_parity(int value);
    return $countones(value) & 1;
  endfunction

  // (i + jq) x conj(e(angle))
  function automatic void derotate(longint i, longint q, int angle, output longint out_i, output longint out_q);
    out_i = i * cosine_table[angle] + q * sine_table[angle];
    out_q = q * cosine_table[angle] - i * sine_table[angle];
  endfunction

  // conj(j^v) x (i + jq)
  function automatic void despread(int v, longint i, longint q, output longint out_i, output longint out_q);
    case (v & 3)
      0: begin out_i = i; out_q = q; end
      1: begin out_i = q; out_q = -i; end
      2: begin out_i = -i; out_q = -q; end
      default: begin out_i = -q; out_q = i; end
    endcase
  endfunction

  function automatic logic [31:0] alarm_record(int index, longint score);
    return {RECORD_ALARM, 12'(index), 16'(score)};
  endfunction

  function automatic logic [31:0] outcome_record(search_result_t result);
    logic [3:0] kind = result.locked ? RECORD_LOCK : RECORD_FAIL;
    return {kind, 3'(result.field), 7'(result.bin), 2'(result.hypothesis + 1), 12'(result.timing),
            2'(result.reason), 2'b00};
  endfunction

  localparam logic [31:0] SUPERSEDED_RECORD = {RECORD_FAIL, 24'd0, 2'd3, 2'b00};

  function automatic int correction_frequency(int bin);
    int signed_bin = (bin >= 64) ? bin - 128 : bin;
    return int'($floor(-signed_bin * 585.0 / 128.0));
  endfunction

  // DETECTOR: correlations, differential products, score chain
  class acq_detector;
    int sample_i [HISTORY];
    int sample_q [HISTORY];
    int smooth_i [HISTORY];                  // z(n) = x(n - 2) + 2 x(n - 1) + x(n)
    int smooth_q [HISTORY];
    int pilot_i [PILOTS][HISTORY];           // r8 of c_k
    int pilot_q [PILOTS][HISTORY];
    int partial_i [PILOTS - 2][HISTORY];     // S_0 to S_14
    int partial_q [PILOTS - 2][HISTORY];
    longint score [HISTORY];
    longint count;                           // samples accepted since reset

    function new();
      init_tables();
      clear();
    endfunction

    function void clear();
      count = 0;
      foreach (sample_i[n]) begin
        sample_i[n] = 0;
        sample_q[n] = 0;
        smooth_i[n] = 0;
        smooth_q[n] = 0;
        score[n] = 0;
      end
      foreach (pilot_i[k, n]) begin
        pilot_i[k][n] = 0;
        pilot_q[k][n] = 0;
      end
      foreach (partial_i[k, n]) begin
        partial_i[k][n] = 0;
        partial_q[k][n] = 0;
      end
    endfunction

    function int slot(longint n);
      return int'(n & (HISTORY - 1));
    endfunction

    // Samples from before the reset read as zero; no record depends on them.
    function void sample_at(longint n, output longint i, output longint q, input bit smoothed = 1'b0);
      if (n < 0 || n >= count || n < count - HISTORY) begin
        i = 0;
        q = 0;
      end else if (smoothed) begin
        i = smooth_i[slot(n)];
        q = smooth_q[slot(n)];
      end else begin
        i = sample_i[slot(n)];
        q = sample_q[slot(n)];
      end
    endfunction

    // The detector correlates smoothed samples, the search raw ones.
    function void block_correlation(int block, longint last, output longint sum_i, output longint sum_q,
                                    input bit smoothed = 1'b0);
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < CHIPS; t++) begin
        longint i, q, di, dq;
        sample_at(last - 54 + 2 * t, i, q, smoothed);
        despread(chip_code[block][t], i, q, di, dq);
        sum_i += di;
        sum_q += dq;
      end
    endfunction

    function longint push(int i, int q);
      longint n = count;
      int here = slot(n);
      int back = slot(n - PILOT_SPACING);
      bit have_back = (n >= PILOT_SPACING);
      int chain_i, chain_q;
      longint older_i, older_q, old_i, old_q;
      sample_at(n - 2, older_i, older_q);
      sample_at(n - 1, old_i, old_q);
      sample_i[here] = i;
      sample_q[here] = q;
      smooth_i[here] = int'(older_i + 2 * old_i + i);
      smooth_q[here] = int'(older_q + 2 * old_q + q);
      count++;

      for (int k = 0; k < PILOTS; k++) begin
        longint ci, cq;
        block_correlation(2 * k, n, ci, cq, 1'b1);
        pilot_i[k][here] = round8(ci);
        pilot_q[k][here] = round8(cq);
      end

      for (int k = 0; k < PILOTS - 1; k++) begin
        int ai = have_back ? pilot_i[k][back] : 0;
        int aq = have_back ? pilot_q[k][back] : 0;
        int bi = pilot_i[k + 1][here];
        int bq = pilot_q[k + 1][here];
        int product_i = round12(longint'(ai) * bi + longint'(aq) * bq);
        int product_q = round12(longint'(aq) * bi - longint'(ai) * bq);
        int previous_i = (k > 0 && have_back) ? partial_i[k - 1][back] : 0;
        int previous_q = (k > 0 && have_back) ? partial_q[k - 1][back] : 0;
        if (k < PILOTS - 2) begin
          partial_i[k][here] = previous_i + product_i;
          partial_q[k][here] = previous_q + product_q;
        end else begin
          chain_i = previous_i + product_i;
          chain_q = previous_q + product_q;
        end
      end

      score[here] = magnitude(chain_i, chain_q);
      return score[here];
    endfunction

    function longint score_at(longint n);
      return score[slot(n)];
    endfunction
  endclass

  // SEARCH: hypotheses, transform, field sums
  function automatic search_result_t search(acq_detector detector, longint mark, longint dft_threshold,
                                            longint wht_threshold);
    search_result_t result;
    longint block_i [3][BLOCKS];
    longint block_q [3][BLOCKS];
    longint best_energy;
    int chosen;
    int signed_bin;
    longint pilot_i [PILOTS];
    longint pilot_q [PILOTS];

    // Hypotheses around M - 1, in the order of the choice rule
    for (int h = -1; h <= 1; h++) begin
      longint energy = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        detector.block_correlation(b, mark - 1 + h - 56 * (32 - b), block_i[h + 1][b], block_q[h + 1][b]);
      end
      for (int k = 0; k < PILOTS; k++) energy += magnitude(block_i[h + 1][2 * k], block_q[h + 1][2 * k]);
      result.energy[h + 1] = energy;
    end
    chosen = 0;
    best_energy = result.energy[1];
    if (result.energy[0] > best_energy) begin
      chosen = -1;
      best_energy = result.energy[0];
    end
    if (result.energy[2] > best_energy) chosen = 1;
    result.energy_choice = chosen;

    // Frequency transform
    for (int k = 0; k < PILOTS; k++) begin
      pilot_i[k] = block_i[chosen + 1][2 * k];
      pilot_q[k] = block_q[chosen + 1][2 * k];
    end
    result.peak = -1;
    for (int bin = 0; bin < 128; bin++) begin
      longint sum_i = 0;
      longint sum_q = 0;
      longint level;
      for (int k = 0; k < PILOTS; k++) begin
        longint term_i, term_q;
        derotate(pilot_i[k], pilot_q[k], (2 * bin * k) % 256, term_i, term_q);
        sum_i += term_i;
        sum_q += term_q;
      end
      level = magnitude(sum_i, sum_q);
      if (level > result.peak) begin
        result.peak = level;
        result.bin = bin;
      end
    end
    result.frequency = correction_frequency(result.bin);
    signed_bin = (result.bin >= 64) ? result.bin - 128 : result.bin;

    // Field sums, first largest in the order h = -1, 0, +1 and f = 0 to 7
    result.field_sum = -1;
    for (int h = -1; h <= 1; h++) begin
      longint pilot_sum_i = 0;
      longint pilot_sum_q = 0;
      longint word_i [CODEWORDS];
      longint word_q [CODEWORDS];
      for (int k = 0; k < PILOTS; k++) begin
        longint term_i, term_q;
        derotate(block_i[h + 1][2 * k], block_q[h + 1][2 * k], (2 * result.bin * k) % 256, term_i, term_q);
        pilot_sum_i += term_i;
        pilot_sum_q += term_q;
      end
      for (int i = 0; i < CODEWORDS; i++) begin
        int angle = ((signed_bin * (2 * i + 1)) % 256 + 256) % 256;
        derotate(block_i[h + 1][2 * i + 1], block_q[h + 1][2 * i + 1], angle, word_i[i], word_q[i]);
      end
      for (int f = 0; f < 8; f++) begin
        longint total_i = pilot_sum_i;
        longint total_q = pilot_sum_q;
        longint level;
        for (int i = 0; i < CODEWORDS; i++) begin
          if (popcount_parity(i & (2 * f + 1))) begin
            total_i -= word_i[i];
            total_q -= word_q[i];
          end else begin
            total_i += word_i[i];
            total_q += word_q[i];
          end
        end
        level = magnitude(total_i >>> 9, total_q >>> 9);
        if (level > result.field_sum) begin
          result.field_sum = level;
          result.hypothesis = h;
          result.field = f;
        end
      end
    end
    result.timing = int'((mark - 1 + result.hypothesis) & (HISTORY - 1));

    // Outcome
    if (result.peak <= dft_threshold) begin
      result.locked = 1'b0;
      result.reason = 1;
    end else if (result.field_sum <= wht_threshold) begin
      result.locked = 1'b0;
      result.reason = 2;
    end else begin
      result.locked = 1'b1;
      result.reason = 0;
    end
    return result;
  endfunction

  // RECORD PREDICTOR: arming, reservations, alarm, mark, supersede, queue
  typedef enum int {PHASE_IDLE, PHASE_WINDOW, PHASE_WAIT, PHASE_SEARCH} phase_t;

  typedef struct {
    logic [31:0] data;
    longint source_cycle;                    // valid cycle of the alarm sample
    bit after_supersede;
  } expected_record_t;

  class acq_predictor;
    acq_detector detector;
    longint alarm_threshold;
    longint dft_threshold;
    longint wht_threshold;

    bit armed;
    bit owned;                      // the arm of the current alarm is still in force
    bit pair_reserved;
    bit outcome_reserved;
    bit held;                       // a fail record waits in its own entry
    logic [31:0] held_record;
    int queued;
    phase_t phase;
    longint alarm_sample;
    longint mark;
    longint mark_score;
    search_result_t result;
    bit result_ready;

    int refused_arms;
    int ignored_alarms;
    int locks;
    int fails;
    int slot_errors;
    logic [31:0] last_outcome;

    expected_record_t records [$];

    function new();
      detector = new();
      reset_core();
    endfunction

    function void reset_core();
      detector.clear();
      alarm_threshold = ALARM_THRESHOLD_RESET;
      dft_threshold = 0;
      wht_threshold = 0;
      armed = 1'b0;
      owned = 1'b0;
      pair_reserved = 1'b0;
      outcome_reserved = 1'b0;
      held = 1'b0;
      held_record = '0;
      queued = 0;
      phase = PHASE_IDLE;
      result_ready = 1'b0;
      refused_arms = 0;
      ignored_alarms = 0;
      locks = 0;
      fails = 0;
      slot_errors = 0;
      last_outcome = '0;
      records.delete();
    endfunction

    function int room();
      return QUEUE_DEPTH - queued - 2 * int'(pair_reserved) - int'(outcome_reserved) - int'(held);
    endfunction

    function int saturate(int value);
      return (value > 16'hFFFF) ? 16'hFFFF : value;
    endfunction

    function void queue_record(logic [31:0] data, longint source_cycle, bit after_supersede);
      expected_record_t entry;
      entry.data = data;
      entry.source_cycle = source_cycle;
      entry.after_supersede = after_supersede;
      records.push_back(entry);
      queued++;
      if (queued > QUEUE_DEPTH) $error("MODEL queue overflow, reservation rules broken");
    endfunction

    function void queue_fail(logic [31:0] data, longint source_cycle = 0);
      queue_record(data, source_cycle, 1'b0);
      fails = saturate(fails + 1);
    endfunction

    function void release_held();
      if (!held) return;
      held = 1'b0;
      queue_fail(held_record);
    endfunction

    // The held record leaves its entry for the queue in the same step that
    // reserves the pair, so room is unchanged by the release.
    function void try_reserve();
      if (armed && !pair_reserved && (phase != PHASE_IDLE || held) && room() >= 2) begin
        pair_reserved = 1'b1;
        release_held();
      end
    endfunction

    function void end_arm();
      release_held();
      armed = 1'b0;
      pair_reserved = 1'b0;
      owned = 1'b0;
    endfunction

    function void arm();
      end_arm();
      if (room() >= 2) begin
        pair_reserved = 1'b1;
        armed = 1'b1;
      end else begin
        refused_arms = saturate(refused_arms + 1);
      end
    endfunction

    function void switch_window();
      end_arm();
    endfunction

    function void transfer();
      if (queued == 0) $error("MODEL transfer from an empty queue");
      else queued--;
      try_reserve();
    endfunction

    function void slot_error();
      slot_errors = saturate(slot_errors + 1);
    endfunction

    // Without a pair, the alarm takes the held entry or the entry of the
    // search it supersedes, and its record is never queued.
    function void raise_alarm(longint n, longint score, longint cycle, bit after_supersede);
      if (pair_reserved) queue_record(alarm_record(int'(n & (HISTORY - 1)), score), cycle, after_supersede);
      pair_reserved = 1'b0;
      held = 1'b0;
      outcome_reserved = 1'b1;
      phase = PHASE_WINDOW;
      owned = 1'b1;
      alarm_sample = n;
      mark = n;
      mark_score = score;
      result_ready = 1'b0;
      try_reserve();
    endfunction

    function longint sample(int i, int q, longint cycle);
      longint n = detector.count;
      longint score = detector.push(i, q);
      decide(n, score, cycle);
      return score;
    endfunction

    // Ignored scores count only while armed. The core gates the count with its
    // arm register, which a switch strobe clears two cycles later. The bench
    // sets count_held for a score compared after that, whose sample the model
    // sees before the strobe.
    function void decide(longint n, longint score, longint cycle, bit count_held = 1'b0);
      bit above = (score > alarm_threshold);
      bit counted = above && armed && !count_held;

      case (phase)
        PHASE_IDLE: begin
          if (above && armed && (pair_reserved || held) && n + 1 >= ALARM_MIN_SAMPLES)
            raise_alarm(n, score, cycle, 1'b0);
        end
        PHASE_WINDOW: begin
          if (score > mark_score) begin
            mark = n;
            mark_score = score;
          end
          if (counted) ignored_alarms = saturate(ignored_alarms + 1);
          if (n == alarm_sample + MARK_WINDOW) phase = PHASE_WAIT;
        end
        default: begin
          if (above && armed && score > mark_score) begin
            if (pair_reserved) begin
              queue_fail(SUPERSEDED_RECORD, cycle);
              outcome_reserved = 1'b0;
            end
            last_outcome = SUPERSEDED_RECORD;
            raise_alarm(n, score, cycle, 1'b1);
          end else if (counted) begin
            ignored_alarms = saturate(ignored_alarms + 1);
          end
        end
      endcase

      if (phase == PHASE_WAIT && n == alarm_sample + SEARCH_START) begin
        result = search(detector, mark, dft_threshold, wht_threshold);
        result_ready = 1'b1;
        phase = PHASE_SEARCH;
      end
      try_reserve();
    endfunction

    function void finish_search();
      logic [31:0] data = outcome_record(result);
      if (phase != PHASE_SEARCH) begin
        $error("MODEL search end outside a search");
        return;
      end
      outcome_reserved = 1'b0;
      last_outcome = data;
      phase = PHASE_IDLE;
      if (result.locked) begin
        queue_record(data, 0, 1'b0);
        locks = saturate(locks + 1);
        if (owned) end_arm();
      end else begin
        held = 1'b1;
        held_record = data;
        if (!armed || pair_reserved) release_held();
        else try_reserve();
      end
    endfunction

    function logic [31:0] status();
      return {25'd0, 3'(queued), 1'b0, 1'(detector.count >= ALARM_MIN_SAMPLES), 1'(phase != PHASE_IDLE), armed};
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_ALARM_THRESHOLD: return 32'(alarm_threshold);
        REG_DFT_THRESHOLD: return 32'(dft_threshold);
        REG_WHT_THRESHOLD: return 32'(wht_threshold);
        REG_STATUS: return status();
        REG_REFUSED_ARMS: return 32'(refused_arms);
        REG_IGNORED_ALARMS: return 32'(ignored_alarms);
        REG_LOCKS: return 32'(locks);
        REG_FAILS: return 32'(fails);
        REG_SLOT_ERRORS: return 32'(slot_errors);
        REG_LAST_OUTCOME: return last_outcome;
        default: return 32'd0;
      endcase
    endfunction
  endclass

endpackage

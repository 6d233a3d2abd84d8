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
    int hypothesis;                          // h, -1 to +1
    int timing;                              // (M + h) mod 4096
    int frequency;                           // floor(-k_s * 585 / 128)
    longint peak;                            // mag(X(k*))
    longint walsh;                           // H(2f* + 1)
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
    bit sequence_bits [2048];
    real pi = 3.14159265358979323846;
    if (tables_ready) return;
    for (int i = 0; i < 11; i++) sequence_bits[i] = 1'b1;
    for (int i = 0; i + 11 < 2048; i++) sequence_bits[i + 11] = sequence_bits[i + 2] ^ sequence_bits[i];
    for (int b = 0; b < BLOCKS; b++) begin
      for (int t = 0; t < CHIPS; t++) begin
        int position = 2 * (CHIPS * b + t);
        chip_code[b][t] = 2 * int'(sequence_bits[position]) + int'(sequence_bits[position + 1]);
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
    return int'(clamp((value + 8) >>> 4, -127, 127));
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
    function void sample_at(longint n, output longint i, output longint q);
      if (n < 0 || n >= count || n < count - HISTORY) begin
        i = 0;
        q = 0;
      end else begin
        i = sample_i[slot(n)];
        q = sample_q[slot(n)];
      end
    endfunction

    function void block_correlation(int block, longint last, output longint sum_i, output longint sum_q);
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < CHIPS; t++) begin
        longint i, q, di, dq;
        sample_at(last - 54 + 2 * t, i, q);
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
      sample_i[here] = i;
      sample_q[here] = q;
      count++;

      for (int k = 0; k < PILOTS; k++) begin
        longint ci, cq;
        block_correlation(2 * k, n, ci, cq);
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

  // SEARCH: hypotheses, transform, signalling decoder
  function automatic search_result_t search(acq_detector detector, longint mark, longint dft_threshold,
                                            longint wht_threshold);
    search_result_t result;
    longint block_i [3][BLOCKS];
    longint block_q [3][BLOCKS];
    longint best_energy;
    int chosen;
    longint pilot_i [PILOTS];
    longint pilot_q [PILOTS];
    longint peak_i, peak_q;
    longint top_i, top_q;
    longint walsh [16];
    longint remainder [CODEWORDS];

    // Hypotheses in the order of the choice rule
    for (int h = -1; h <= 1; h++) begin
      longint energy = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        detector.block_correlation(b, mark + h - 56 * (32 - b), block_i[h + 1][b], block_q[h + 1][b]);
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
    result.hypothesis = chosen;
    result.timing = int'((mark + chosen) & (HISTORY - 1));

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
        int angle = (2 * bin * k) % 256;
        sum_i += pilot_i[k] * cosine_table[angle] + pilot_q[k] * sine_table[angle];
        sum_q += pilot_q[k] * cosine_table[angle] - pilot_i[k] * sine_table[angle];
      end
      level = magnitude(sum_i, sum_q);
      if (level > result.peak) begin
        result.peak = level;
        result.bin = bin;
        peak_i = sum_i;
        peak_q = sum_q;
      end
    end
    result.frequency = correction_frequency(result.bin);

    // Signalling decoder
    top_i = peak_i >>> 15;
    top_q = peak_q >>> 15;
    for (int i = 0; i < CODEWORDS; i++) begin
      longint data_i = block_i[chosen + 1][2 * i + 1];
      longint data_q = block_q[chosen + 1][2 * i + 1];
      longint unrotated_i = (data_i * top_i + data_q * top_q) >>> 11;
      longint unrotated_q = (data_q * top_i - data_i * top_q) >>> 11;
      int signed_bin = (result.bin >= 64) ? result.bin - 128 : result.bin;
      int angle = ((signed_bin * (2 * i + 1)) % 256 + 256) % 256;
      remainder[i] = (unrotated_i * cosine_table[angle] + unrotated_q * sine_table[angle]) >>> 9;
    end
    for (int j = 0; j < 16; j++) begin
      walsh[j] = 0;
      for (int i = 0; i < CODEWORDS; i++) walsh[j] += popcount_parity(i & j) ? -remainder[i] : remainder[i];
    end
    result.field = 0;
    result.walsh = walsh[1];
    for (int f = 1; f < 8; f++) begin
      if (walsh[2 * f + 1] > result.walsh) begin
        result.field = f;
        result.walsh = walsh[2 * f + 1];
      end
    end

    // Outcome
    if (result.peak <= dft_threshold) begin
      result.locked = 1'b0;
      result.reason = 1;
    end else if (result.walsh <= wht_threshold) begin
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
      return QUEUE_DEPTH - queued - 2 * int'(pair_reserved) - int'(outcome_reserved);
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

    function void try_reserve();
      if (armed && !pair_reserved && phase != PHASE_IDLE && room() >= 2) pair_reserved = 1'b1;
    endfunction

    function void end_arm();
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

    function void raise_alarm(longint n, longint score, longint cycle, bit after_supersede);
      queue_record(alarm_record(int'(n & (HISTORY - 1)), score), cycle, after_supersede);
      pair_reserved = 1'b0;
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

    function void decide(longint n, longint score, longint cycle);
      bit above = (score > alarm_threshold);

      case (phase)
        PHASE_IDLE: begin
          if (above && armed && pair_reserved && n + 1 >= ALARM_MIN_SAMPLES) raise_alarm(n, score, cycle, 1'b0);
        end
        PHASE_WINDOW: begin
          if (score > mark_score) begin
            mark = n;
            mark_score = score;
          end
          if (above) ignored_alarms = saturate(ignored_alarms + 1);
          if (n == alarm_sample + MARK_WINDOW) phase = PHASE_WAIT;
        end
        default: begin
          if (above && pair_reserved && score > mark_score) begin
            queue_record(SUPERSEDED_RECORD, cycle, 1'b0);
            outcome_reserved = 1'b0;
            fails = saturate(fails + 1);
            last_outcome = SUPERSEDED_RECORD;
            raise_alarm(n, score, cycle, 1'b1);
          end else if (above) begin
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
      queue_record(data, 0, 1'b0);
      outcome_reserved = 1'b0;
      last_outcome = data;
      phase = PHASE_IDLE;
      if (result.locked) begin
        locks = saturate(locks + 1);
        if (owned) end_arm();
      end else begin
        fails = saturate(fails + 1);
        if (armed && !pair_reserved && room() >= 2) pair_reserved = 1'b1;
        if (armed && !pair_reserved) begin
          end_arm();
          refused_arms = saturate(refused_arms + 1);
        end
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

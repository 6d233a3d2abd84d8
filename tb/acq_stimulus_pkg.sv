package acq_stimulus_pkg;
  import acq_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // The $urandom stream follows the simulator seed, which the gate-level runs
  // change. A local generator keeps the samples of a run fixed by +seed.
  class acq_random;
    longint unsigned state;
    bit spare_ready;
    real spare;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      spare_ready = 1'b0;
    endfunction

    // splitmix64
    function longint unsigned next();
      longint unsigned z;
      state += 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real radius, angle;
      if (spare_ready) begin
        spare_ready = 1'b0;
        return spare;
      end
      radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
      angle = 2.0 * PI * uniform();
      spare = radius * $sin(angle);
      spare_ready = 1'b1;
      return radius * $cos(angle);
    endfunction
  endclass

  typedef struct {
    longint last;                            // stream position of the field's last sample
    int field;
    real frequency;                          // cycles per symbol
    real timing;                             // samples
    real snr_db;
    bit corrupt;
    bit recorded;                            // read from a file, frequency and timing offsets not known
  } frame_truth_t;

  // SIGNAL GENERATOR
  // Es/N0 is the symbol power at the sampling instant over the complex noise
  // variance of one sample, as seen after a matched filter.
  class acq_signal;
    acq_random random;
    int stream_i [$];
    int stream_q [$];
    frame_truth_t frames [$];
    real phase;

    function new(longint unsigned seed);
      init_tables();
      random = new(seed);
      phase = 0.0;
    endfunction

    function int size();
      return stream_i.size();
    endfunction

    function int quantize(real value);
      return int'(clamp(longint'($floor(value + 0.5)), -128, 127));
    endfunction

    function void push_sample(real i, real q, real variance);
      real deviation = $sqrt(variance / 2.0);
      stream_i.push_back(quantize(i + deviation * random.gaussian()));
      stream_q.push_back(quantize(q + deviation * random.gaussian()));
    endfunction

    function void noise(int count, real variance);
      for (int n = 0; n < count; n++) push_sample(0.0, 0.0, variance);
    endfunction

    // Symbols sit on every second sample, with linear interpolation between
    // them, so the field end has one nearest sample for |timing| < 0.5.
    function longint frame(real amplitude, real snr_db, real frequency, real timing, int field,
                           int preamble, int postamble, bit corrupt = 1'b0);
      real symbol_i [$];
      real symbol_q [$];
      real variance = (snr_db > 90.0) ? 0.0 : amplitude * amplitude / (10.0 ** (snr_db / 10.0));
      int start = size();
      int count;
      int last_symbol;
      frame_truth_t truth;

      for (int s = 0; s < preamble; s++) add_symbol(symbol_i, symbol_q, amplitude, 2 * random.below(4) + 1);
      for (int b = 0; b < BLOCKS; b++) begin
        for (int t = 0; t < CHIPS; t++) begin
          int eighths = 1 + 2 * chip_code[b][t];
          if (b % 2 == 1) begin
            int codeword = (b - 1) / 2;
            if ($countones(codeword & (2 * field + 1)) % 2 == 1) eighths += 4;
          end
          if (corrupt && b % 2 == 1) add_symbol(symbol_i, symbol_q, 0.0, 0);
          else add_symbol(symbol_i, symbol_q, amplitude, eighths);
        end
      end
      last_symbol = symbol_i.size() - 1;
      for (int s = 0; s < postamble; s++) add_symbol(symbol_i, symbol_q, amplitude, 2 * random.below(4) + 1);

      count = 2 * symbol_i.size() + 2;
      for (int n = 0; n < count; n++) begin
        real position = (n - 1.0 - timing) / 2.0;
        int low = int'($floor(position));
        real fraction = position - low;
        real value_i = 0.0;
        real value_q = 0.0;
        real rotated_i, rotated_q;
        if (low >= 0 && low < symbol_i.size()) begin
          value_i += (1.0 - fraction) * symbol_i[low];
          value_q += (1.0 - fraction) * symbol_q[low];
        end
        if (low + 1 >= 0 && low + 1 < symbol_i.size()) begin
          value_i += fraction * symbol_i[low + 1];
          value_q += fraction * symbol_q[low + 1];
        end
        rotated_i = value_i * $cos(phase) - value_q * $sin(phase);
        rotated_q = value_i * $sin(phase) + value_q * $cos(phase);
        phase += PI * frequency;
        if (phase > PI) phase -= 2.0 * PI;
        if (phase < -PI) phase += 2.0 * PI;
        push_sample(rotated_i, rotated_q, variance);
      end

      truth.last = start + 2 * last_symbol + 1 + round_to_int(timing);
      truth.field = field;
      truth.frequency = frequency;
      truth.timing = timing;
      truth.snr_db = snr_db;
      truth.corrupt = corrupt;
      truth.recorded = 1'b0;
      frames.push_back(truth);
      return truth.last;
    endfunction

    // Sends positions first to last - 1 again, with the frames that end in
    // them. Returns the shift of the copy.
    function int replay(int first, int last);
      int shift = size() - first;
      int known = frames.size();
      for (int n = first; n < last; n++) begin
        stream_i.push_back(stream_i[n]);
        stream_q.push_back(stream_q[n]);
      end
      for (int f = 0; f < known; f++) begin
        if (frames[f].last >= first && frames[f].last < last) begin
          frame_truth_t copy = frames[f];
          copy.last += shift;
          frames.push_back(copy);
        end
      end
      return shift;
    endfunction

    // amplitude x e^(j pi eighths / 4)
    function void add_symbol(ref real symbol_i [$], ref real symbol_q [$], input real amplitude, input int eighths);
      symbol_i.push_back(amplitude * $cos(PI * eighths / 4.0));
      symbol_q.push_back(amplitude * $sin(PI * eighths / 4.0));
    endfunction
  endclass

  // Bin of a frequency offset, 7,168 F mod 128
  function automatic real true_bin(real frequency);
    real bin = 7168.0 * frequency;
    while (bin < 0.0) bin += 128.0;
    while (bin >= 128.0) bin -= 128.0;
    return bin;
  endfunction

endpackage

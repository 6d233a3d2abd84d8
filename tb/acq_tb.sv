`timescale 1ns / 1ps

module acq_tb;
  import acq_model_pkg::*;
  import acq_stimulus_pkg::*;

  // THRESHOLDS
  // The documented thresholds hold for a total input level of 30 LSB rms, so
  // the noise of the bench has that level. Noise alone then scores at most
  // about 75, well below the alarm threshold.
  localparam longint ALARM_LEVEL = 70;
  localparam longint DFT_LEVEL = 600_000;
  localparam longint WHT_LEVEL = 5_000;
  localparam real NOISE_VARIANCE = 900.0;   // complex, 30 LSB rms

  // Fields armed ahead of their start are sent with signal and noise together
  // at 30 LSB rms.
  localparam real AHEAD_INPUT_POWER = 900.0; // complex, A^2 plus the noise variance
  localparam int AHEAD_ARM_SAMPLES = 2046;   // arm to the field end, 200 samples before its first sample

  // LIMITS
  localparam int ALARM_LATENCY_LIMIT = 20;
  localparam int REPORT_LATENCY_LIMIT = 3000;
  localparam int MODEL_DELAY = 80;           // cycles the model runs behind the ports
  localparam int DECISION_FIRST = 2;         // a score is compared 2 to 20 cycles after its valid
  localparam int DECISION_LAST = 20;
  localparam int ALARM_RULE_DELAY = 12;      // the core applies the alarm rule 12 cycles after a valid
  localparam int SWITCH_REACH = 10;          // a switch holds the count of samples valid up to 10 cycles before it
  localparam int RING_RELOAD_CYCLES = 16;
  localparam longint WATCHDOG_CYCLES = 400_000;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [7:0] fe_sample_i = 8'd0;
  logic [7:0] fe_sample_q = 8'd0;
  logic fe_sample_valid = 1'b0;
  logic [15:0] fe_corr_freq;
  logic [11:0] fe_corr_timing;
  logic fe_corr_valid;
  logic [31:0] ctl_report_data;
  logic ctl_report_valid;
  logic ctl_report_ready = 1'b1;
  logic ctl_arm = 1'b0;
  logic ctl_switch_window = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  acq dut (.*);

  // RUN STATE
  string test_name;
  longint unsigned seed;
  real period_ns;
  int errors = 0;
  bit verbose = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  acq_predictor model;
  acq_signal signal;
  acq_random random;

  task automatic fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
  endtask

  function automatic string describe(logic [31:0] record);
    case (record[31:28])
      RECORD_ALARM: return $sformatf("%08h (alarm m=%0d score=%0d)", record, record[27:16], record[15:0]);
      RECORD_LOCK, RECORD_FAIL:
        return $sformatf("%08h (%s f=%0d k=%0d h+1=%0d timing=%0d reason=%0d)", record,
                         (record[31:28] == RECORD_LOCK) ? "lock" : "fail", record[27:25], record[24:18],
                         record[17:16], record[15:4], record[3:2]);
      default: return $sformatf("%08h (unknown type)", record);
    endcase
  endfunction

  // CLOCKS
  initial begin : core_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.111;
    period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk_core = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #13.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // TIMELINE OF PORT EVENTS FOR THE MODEL
  typedef enum int {
    ITEM_SAMPLE, ITEM_DROP, ITEM_ARM, ITEM_SWITCH, ITEM_ARM_SWITCH, ITEM_TRANSFER, ITEM_APPEAR, ITEM_PULSE,
    ITEM_CORE_RESET, ITEM_CORE_RELEASE, ITEM_CONFIG
  } item_kind_t;

  typedef struct {
    item_kind_t kind;
    longint cycle;
    int position;
    int sample_i;
    int sample_q;
    logic [31:0] data;
    bit rise;
    longint alarm_threshold;
    longint dft_threshold;
    longint wht_threshold;
  } item_t;

  localparam int DOUBT_STROBE = 1;
  localparam int DOUBT_THRESHOLD = 2;
  localparam int DOUBT_SEARCH_END = 4;
  localparam int DOUBT_ARM = 8;              // set with DOUBT_STROBE for an arm strobe

  typedef struct {
    longint first;
    longint last;
    longint threshold;                       // -1 for the current alarm threshold
    int doubt;
  } window_t;

  typedef struct {
    logic [31:0] data;
    longint appear_cycle;
    bit rise;
  } got_record_t;

  typedef struct {
    longint cycle;
    bit rise;
  } appearance_t;

  item_t timeline [$];
  window_t windows [$];
  got_record_t got_records [$];
  appearance_t appearances [$];
  search_result_t pending_pulses [$];
  int count_of_position [int];
  int position_of_count [longint];
  bit core_ignoring = 1'b0;
  longint search_deadline = 0;
  int blind_scores = 0;                      // scores that meet a held search end of unknown cycle
  longint search_start = -1;                 // valid cycle of sample m + 11 of the current search
  longint shortest_search = -1;              // cycles from a search start to its outcome record, where shown
  longint longest_search = -1;
  int silent_supersedes = 0;                 // supersedes without a reserved pair
  int held_alarms = 0;                       // alarms that take the entry of a held fail record
  longint last_ready_low = -1;
  longint alarm_appear = -1;
  bit alarm_clean = 1'b0;
  int worst_alarm_latency = -1;
  int worst_report_latency = -1;
  longint last_hold_cycle = -1;
  int records_seen = 0;
  int ignored_doubtful = 0;                  // ignored scores that met an undetermined search end or threshold change
  int ignored_possible = 0;                  // scores left uncounted that met an arm strobe
  int unarmed_scores = 0;                    // scores above the threshold in a search without an arm, clear of doubt
  int switch_offsets [int];                  // cycles from the valid of a stream position to the switch after it
  longint sample_cycle = -1;                 // valid cycle and stream position of the model's last sample
  int sample_position = -1;
  int early_alarms = 0;                      // locks whose alarm came before the score peak at E + 1
  logic [11:0] alarm_index = '0;

  function automatic item_t new_item(item_kind_t kind, longint at);
    item_t item;
    item.kind = kind;
    item.cycle = at;
    item.position = -1;
    item.sample_i = 0;
    item.sample_q = 0;
    item.data = '0;
    item.rise = 1'b0;
    return item;
  endfunction

  function automatic void add_window(longint first, longint last, longint threshold, int doubt);
    window_t window;
    window.first = first;
    window.last = last;
    window.threshold = threshold;
    window.doubt = doubt;
    windows.push_back(window);
  endfunction

  // GROUND TRUTH OF THE FRAMES
  bit must_lock [$];
  bit frame_found [$];
  search_result_t finished_results [$];      // in the order of the outcome records
  longint finished_marks [$];

  function automatic int bin_tolerance(real snr_db);
    // At -10 dB the transform peak of the model strays by up to two bins
    // (42 of 200 frames beyond one bin), so one bin is required from 0 dB up.
    return (snr_db >= 0.0) ? 1 : 2;
  endfunction

  task automatic check_truth(search_result_t result, longint mark);
    int position = position_of_count.exists(mark) ? position_of_count[mark] : -100000;
    int frame = -1;
    foreach (signal.frames[f]) begin
      if (signal.frames[f].last >= position - 3 && signal.frames[f].last <= position + 3) frame = f;
    end
    if (frame < 0) begin
      fail($sformatf("lock at timing %0d lies on no frame (stream position %0d)", result.timing, position));
      return;
    end
    begin
      frame_truth_t truth = signal.frames[frame];
      int truth_count = count_of_position.exists(int'(truth.last)) ? count_of_position[int'(truth.last)] : -1;
      int nearest = int'($floor(true_bin(truth.frequency) + 0.5)) % 128;
      int distance = (result.bin - nearest + 128) % 128;
      if (distance > 64) distance = 128 - distance;
      frame_found[frame] = 1'b1;
      if (result.timing != (truth_count & (HISTORY - 1)))
        fail($sformatf("frame %0d locked at timing %0d, the field ends at sample %0d", frame, result.timing,
                       truth_count & (HISTORY - 1)));
      if (!truth.corrupt && result.field != truth.field)
        fail($sformatf("frame %0d locked with field %0d, sent %0d", frame, result.field, truth.field));
      if (!truth.recorded && distance > bin_tolerance(truth.snr_db))
        fail($sformatf("frame %0d locked at bin %0d, offset %.4f is bin %.2f", frame, result.bin, truth.frequency,
                       true_bin(truth.frequency)));
    end
  endtask

  // RECORD MATCHING
  task automatic match_records();
    while (got_records.size() > 0 && model.records.size() > 0) begin
      got_record_t got = got_records.pop_front();
      expected_record_t expected = model.records.pop_front();
      records_seen++;
      if (verbose) $display("record %0d offered in cycle %0d: %s", records_seen, got.appear_cycle, describe(got.data));
      if (got.data !== expected.data) begin
        fail($sformatf("record %0d: expected %s, got %s", records_seen, describe(expected.data), describe(got.data)));
        continue;
      end
      if (expected.data[31:28] == RECORD_ALARM) begin
        int latency = int'(got.appear_cycle - expected.source_cycle);
        alarm_appear = got.appear_cycle;
        alarm_index = got.data[27:16];
        alarm_clean = got.rise && !expected.after_supersede && last_ready_low < expected.source_cycle;
        if (alarm_clean) begin
          if (latency > ALARM_LATENCY_LIMIT)
            fail($sformatf("alarm record %0d offered %0d cycles after its sample", records_seen, latency));
          if (latency > worst_alarm_latency) worst_alarm_latency = latency;
        end
      end else if (expected.data[3:2] != 2'd3) begin
        int latency = int'(got.appear_cycle - alarm_appear);
        if (expected.data[31:28] == RECORD_LOCK && expected.data[15:4] + 12'd1 != alarm_index) early_alarms++;
        if (alarm_clean && last_ready_low < alarm_appear) begin
          if (latency > REPORT_LATENCY_LIMIT)
            fail($sformatf("outcome record %0d offered %0d cycles after its alarm", records_seen, latency));
          // A held stream delays the search start, so such a lock is left out of the figure.
          if (expected.data[31:28] == RECORD_LOCK && latency > worst_report_latency && last_hold_cycle < alarm_appear)
            worst_report_latency = latency;
        end
        alarm_clean = 1'b0;
      end
    end
  endtask

  // MODEL PROCESSING
  // A score is compared somewhere between 2 and 20 cycles after its valid.
  // Strobes, threshold changes and search ends inside that span leave the
  // outcome open, which the stimulus must avoid unless only the count of
  // ignored scores can differ.
  function automatic int doubts(longint valid_cycle, longint score);
    int found = 0;
    foreach (windows[w]) begin
      longint threshold = (windows[w].threshold >= 0) ? windows[w].threshold : model.alarm_threshold;
      if (windows[w].last >= valid_cycle + DECISION_FIRST - 1 && windows[w].first <= valid_cycle + DECISION_LAST &&
          score > threshold)
        found |= windows[w].doubt;
    end
    if (model.phase == PHASE_SEARCH && score > model.alarm_threshold) begin
      foreach (timeline[t]) begin
        if (timeline[t].cycle > valid_cycle + DECISION_LAST + 6) break;
        if (timeline[t].kind == ITEM_PULSE ||
            (timeline[t].kind == ITEM_APPEAR && timeline[t].data[31:28] != RECORD_ALARM && timeline[t].data[3:2] != 2'd3))
          found |= DOUBT_SEARCH_END;
      end
    end
    return found;
  endfunction

  // The core compares a score 12 cycles after its valid, inside the span
  // above, and counts it as ignored only if its arm register is set in that
  // cycle. A switch clears the register two cycles after the strobe, so its
  // effect on every count is known. An arm may be refused, which leaves the
  // count open near it.
  function automatic bit switch_reaches(longint valid_cycle);
    foreach (windows[w]) begin
      longint strobe = windows[w].first + 1;
      if (windows[w].doubt == DOUBT_STROBE && strobe > valid_cycle && strobe <= valid_cycle + SWITCH_REACH) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void weigh_count(int found, bit counted);
    if (counted && (found & (DOUBT_ARM | DOUBT_THRESHOLD | DOUBT_SEARCH_END)) != 0) ignored_doubtful++;
    else if (!counted && (found & DOUBT_ARM) != 0) ignored_possible++;
  endfunction

  task automatic weigh_doubts(longint valid_cycle, longint score, bit held);
    int found = doubts(valid_cycle, score);
    bit busy = (model.phase == PHASE_WAIT || model.phase == PHASE_SEARCH);
    bit counted = model.armed && !held;
    bit open_outcome;
    if (model.phase != PHASE_IDLE && !model.armed && found == 0 && score > model.alarm_threshold) unarmed_scores++;
    if (found == 0) return;

    // only the count is open in the mark window
    if (model.phase == PHASE_WINDOW) begin
      weigh_count(found & DOUBT_ARM, counted);
      return;
    end

    if (busy) begin
      open_outcome = (score > model.mark_score && (model.armed || (found & DOUBT_STROBE) != 0)) ||
                     ((found & DOUBT_SEARCH_END) != 0 && model.armed && !model.result.locked);
      if (!open_outcome) weigh_count(found, counted);
    end else begin
      open_outcome = model.armed || (found & DOUBT_STROBE) != 0;
    end
    if (open_outcome)
      fail($sformatf("stimulus is ambiguous: score %0d of the sample valid in cycle %0d meets a %s", score, valid_cycle,
                     (found & DOUBT_STROBE) ? "strobe" : (found & DOUBT_THRESHOLD) ? "threshold change" : "search end"));
  endtask

  // A search that fails with the engine armed and no pair reserved holds its
  // record, and the ports show neither the record nor the end. The model ends
  // such a search as long after its start as the longest search whose end
  // the ports have shown, and scores that meet the span of shown lengths
  // leave the outcome open.
  function automatic bit held_outcome();
    return model.phase == PHASE_SEARCH && !model.result.locked && model.armed && !model.pair_reserved;
  endfunction

  function automatic bit held_search_ended(longint at);
    return held_outcome() && longest_search >= 0 && at + ALARM_RULE_DELAY > search_start + longest_search - 2;
  endfunction

  task automatic finish_search(longint at, bit shown = 1'b0);
    search_result_t result = model.result;
    if (shown && search_start >= 0) begin
      longint length = at - search_start;
      if (shortest_search < 0 || length < shortest_search) shortest_search = length;
      if (length > longest_search) longest_search = length;
    end
    model.finish_search();
    finished_results.push_back(result);
    finished_marks.push_back(model.mark);
    if (result.locked) begin
      pending_pulses.push_back(result);
      check_truth(result, model.mark);
    end
  endtask

  task automatic handle_item(item_t item);
    case (item.kind)
      ITEM_SAMPLE: begin
        longint n;
        longint score;
        bit held;
        bit searching;
        if (core_ignoring) return;
        n = model.detector.count;
        score = model.detector.push(item.sample_i, item.sample_q);
        count_of_position[item.position] = int'(n);
        position_of_count[n] = item.position;
        held = model.armed && switch_reaches(item.cycle);
        weigh_doubts(item.cycle, score, held);
        if (held_outcome() && score > model.alarm_threshold && score <= model.mark_score) blind_scores++;
        searching = (model.phase == PHASE_SEARCH);
        begin
          bit busy = (model.phase == PHASE_WAIT || model.phase == PHASE_SEARCH);
          bit without_pair = !model.pair_reserved;
          bit holding_record = model.held;
          model.decide(n, score, item.cycle, held);
          if (model.phase == PHASE_WINDOW && model.alarm_sample == n) begin
            if (busy && without_pair) silent_supersedes++;
            else if (!busy && holding_record) held_alarms++;
          end
        end
        if (!searching && model.phase == PHASE_SEARCH) begin
          search_start = item.cycle;
          if (held_outcome() && longest_search >= 0)
            add_window(search_start + shortest_search - 2, search_start + longest_search, -1, DOUBT_SEARCH_END);
        end
        sample_cycle = item.cycle;
        sample_position = item.position;
        if (model.phase == PHASE_WINDOW && model.alarm_sample == n) begin
          search_deadline = item.cycle + REPORT_LATENCY_LIMIT + 60;
          blind_scores = 0;
        end
      end
      ITEM_DROP: if (!core_ignoring) model.slot_error();
      ITEM_ARM: model.arm();
      ITEM_SWITCH: begin
        if (switch_offsets.exists(sample_position)) begin
          if (item.cycle - sample_cycle != switch_offsets[sample_position])
            fail($sformatf("switch %0d cycles after the valid of stream position %0d, planned %0d",
                           item.cycle - sample_cycle, sample_position, switch_offsets[sample_position]));
          switch_offsets.delete(sample_position);
        end
        model.switch_window();
      end
      ITEM_ARM_SWITCH: begin
        model.switch_window();
        model.arm();
      end
      ITEM_TRANSFER: begin
        got_record_t got;
        appearance_t appearance;
        if (appearances.size() == 0) fail("record transferred without being offered");
        else appearance = appearances.pop_front();
        got.data = item.data;
        got.appear_cycle = appearance.cycle;
        got.rise = appearance.rise;
        got_records.push_back(got);
        if (model.queued == 0) fail($sformatf("record %s transferred while the model holds none", describe(item.data)));
        else model.transfer();
        match_records();
      end
      ITEM_APPEAR: begin
        appearance_t appearance;
        appearance.cycle = item.cycle;
        appearance.rise = item.rise;
        appearances.push_back(appearance);
        if (model.phase == PHASE_SEARCH && item.data[31:28] == RECORD_FAIL && item.data[3:2] != 2'd3 &&
            !model.result.locked) finish_search(item.cycle, item.rise);
        else if (model.phase == PHASE_SEARCH && item.data[31:28] == RECORD_LOCK && model.result.locked)
          finish_search(item.cycle);
      end
      ITEM_PULSE: begin
        if (pending_pulses.size() == 0 && model.phase == PHASE_SEARCH && model.result.locked)
          finish_search(item.cycle, 1'b1);
        if (pending_pulses.size() == 0) begin
          fail($sformatf("fe_corr_valid pulse (freq %0d, timing %0d) without a lock of the model (%s)",
                         $signed(item.data[27:12]), item.data[11:0],
                         (model.phase == PHASE_SEARCH) ? $sformatf("search predicts fail reason %0d", model.result.reason)
                                                       : "no search"));
        end else begin
          search_result_t result = pending_pulses.pop_front();
          if (item.data[27:12] !== 16'(result.frequency) || item.data[11:0] !== 12'(result.timing))
            fail($sformatf("fe_corr freq %0d timing %0d, expected %0d and %0d", $signed(item.data[27:12]),
                           item.data[11:0], result.frequency, result.timing));
        end
      end
      ITEM_CORE_RESET: begin
        match_records();
        foreach (got_records[r]) fail($sformatf("record %s has no counterpart in the model", describe(got_records[r].data)));
        got_records.delete();
        appearances.delete();
        if (pending_pulses.size() > 0) fail("lock without fe_corr_valid pulse before the core reset");
        pending_pulses.delete();
        model.reset_core();
        ignored_doubtful = 0;
        ignored_possible = 0;
        model.alarm_threshold = ring_alarm;
        model.dft_threshold = ring_dft;
        model.wht_threshold = ring_wht;
        core_ignoring = 1'b1;
        alarm_clean = 1'b0;
      end
      ITEM_CORE_RELEASE: core_ignoring = 1'b0;
      ITEM_CONFIG: begin
        model.alarm_threshold = item.alarm_threshold;
        model.dft_threshold = item.dft_threshold;
        model.wht_threshold = item.wht_threshold;
      end
      default: ;
    endcase
  endtask

  task automatic process_model(longint now);
    while (timeline.size() > 0 && timeline[0].cycle <= now) begin
      item_t item = timeline.pop_front();
      if (held_search_ended(item.cycle)) finish_search(item.cycle);
      handle_item(item);
    end
    if (model.phase == PHASE_SEARCH && now > search_deadline) begin
      if (model.result.locked)
        fail($sformatf("no lock within %0d cycles of the alarm, the model locks (%s)", REPORT_LATENCY_LIMIT,
                       describe(outcome_record(model.result))));
      finish_search(now);
      // Without a shown search length, every score that the model ignores in
      // a search into a held record may follow the end in the core.
      if (model.held && blind_scores > 0)
        fail($sformatf("stimulus is ambiguous: %0d scores above the threshold meet a held search end of unknown cycle",
                       blind_scores));
    end
    while (windows.size() > 0 && windows[0].last < now - 200) void'(windows.pop_front());
  endtask

  // CORE PORT MONITOR
  bit core_meta = 1'b0;
  bit core_sync = 1'b0;
  bit core_sync_previous = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  logic previous_pulse = 1'b0;
  logic [15:0] previous_freq = '0;
  logic [11:0] previous_timing = '0;
  longint core_release_cycle = -1;
  bit monitor_on = 1'b0;

  // CORRECTION PULSE AGAINST THE LOCK RECORD
  // The pulse comes in the cycle in which the lock record joins the report
  // queue. An empty queue offers the record in that same cycle, and a queue
  // that holds earlier records stays valid until the lock record follows them.
  localparam int CORRECTION_LEAD = 0;        // cycles from the pulse to the record offered by an empty queue

  typedef struct {
    longint cycle;
    logic [15:0] freq;
    logic [11:0] timing;
  } correction_t;

  correction_t corrections [$];

  // LOCKS AT THE PORTS
  typedef struct {
    logic [31:0] data;
    longint cycle;
    int streamed;                            // stream positions valid by then
  } port_lock_t;

  port_lock_t port_locks [$];
  correction_t port_pulses [$];

  task automatic check_correction(bit offered, bit rise);
    correction_t pulse;
    if (fe_corr_valid) begin
      pulse.cycle = cycle;
      pulse.freq = fe_corr_freq;
      pulse.timing = fe_corr_timing;
      corrections.push_back(pulse);
    end
    if (corrections.size() > 0 && !ctl_report_valid)
      fail($sformatf("report queue empty after the fe_corr_valid pulse of cycle %0d and before its lock record",
                     corrections[0].cycle));
    if (!offered || ctl_report_data[31:28] != RECORD_LOCK) return;
    if (corrections.size() == 0) begin
      fail($sformatf("lock record %s offered before its fe_corr_valid pulse", describe(ctl_report_data)));
      return;
    end
    pulse = corrections.pop_front();
    if (rise && cycle != pulse.cycle + CORRECTION_LEAD)
      fail($sformatf("lock record %s offered by an empty queue in cycle %0d, fe_corr_valid in cycle %0d (expected %0d)",
                     describe(ctl_report_data), cycle, pulse.cycle, cycle - CORRECTION_LEAD));
    if (pulse.timing !== ctl_report_data[15:4] || pulse.freq !== 16'(correction_frequency(int'(ctl_report_data[24:18]))))
      fail($sformatf("fe_corr freq %0d timing %0d in cycle %0d do not match lock record %s", $signed(pulse.freq),
                     pulse.timing, pulse.cycle, describe(ctl_report_data)));
  endtask

  always @(posedge clk_core) begin : core_monitor
    bit reset_before;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: run %s still busy after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

    reset_before = !core_sync;
    core_sync_previous = core_sync;
    core_sync = core_meta;
    core_meta = rst_core_n;

    if (monitor_on) begin
      if (scan_out !== 8'd0) fail($sformatf("scan_out is %h in functional mode", scan_out));
      if (reset_before) begin
        if (ctl_report_valid !== 1'b0 || fe_corr_valid !== 1'b0) fail("report or correction valid during core reset");
      end else if (core_release_cycle >= 0 && cycle > core_release_cycle + 1) begin
        if ($isunknown({ctl_report_valid, fe_corr_valid, fe_corr_freq, fe_corr_timing}) ||
            (ctl_report_valid && $isunknown(ctl_report_data)))
          fail("unknown value on a core output");
        if (previous_valid && !previous_ready && core_sync_previous &&
            (ctl_report_valid !== 1'b1 || ctl_report_data !== previous_data))
          fail($sformatf("record %08h withdrawn or changed while ready was low", previous_data));
        if (fe_corr_valid && previous_pulse) fail("fe_corr_valid high for more than one cycle");
        if (!fe_corr_valid && cycle > core_release_cycle + 2 &&
            (fe_corr_freq !== previous_freq || fe_corr_timing !== previous_timing))
          fail("fe_corr_freq or fe_corr_timing changed without fe_corr_valid");
        check_correction(ctl_report_valid && (!previous_valid || previous_ready), !previous_valid);
        if (fe_corr_valid) begin
          automatic item_t item = new_item(ITEM_PULSE, cycle);
          port_pulses.push_back('{cycle, fe_corr_freq, fe_corr_timing});
          item.data = {4'd0, fe_corr_freq, fe_corr_timing};
          timeline.push_back(item);
        end
        if (ctl_report_valid && (!previous_valid || previous_ready)) begin
          automatic item_t item = new_item(ITEM_APPEAR, cycle);
          item.data = ctl_report_data;
          item.rise = !previous_valid;
          timeline.push_back(item);
        end
        if (ctl_report_valid && ctl_report_ready) begin
          automatic item_t item = new_item(ITEM_TRANSFER, cycle);
          if (ctl_report_data[31:28] == RECORD_LOCK) port_locks.push_back('{ctl_report_data, cycle, streamed});
          item.data = ctl_report_data;
          timeline.push_back(item);
        end
      end
    end
    if (core_sync_previous && !core_sync) begin
      timeline.push_back(new_item(ITEM_CORE_RESET, cycle));
      corrections.delete();
    end
    if (!core_sync_previous && core_sync) begin
      timeline.push_back(new_item(ITEM_CORE_RELEASE, cycle));
      core_release_cycle = cycle;
    end
    if (!ctl_report_ready) last_ready_low = cycle;
    previous_valid = ctl_report_valid;
    previous_ready = ctl_report_ready;
    previous_data = ctl_report_data;
    previous_pulse = fe_corr_valid;
    previous_freq = fe_corr_freq;
    previous_timing = fe_corr_timing;

    if (model != null) process_model(cycle - MODEL_DELAY);
  end

  // SAMPLE AND STROBE STREAMER
  typedef enum int {
    COMMAND_SAMPLE, COMMAND_DROP, COMMAND_ARM, COMMAND_SWITCH, COMMAND_ARM_SWITCH, COMMAND_IDLE, COMMAND_HOLD,
    COMMAND_READY, COMMAND_ARM_SAMPLE
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int position;
    int gap;
  } command_t;

  command_t commands [$];
  int countdown = 0;
  bit holding = 1'b0;
  bit force_arm_sample = 1'b0;
  int streamed = 0;                          // next stream position to drive
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;
  int valids_driven = 0;
  longint ready_low_since = -1;
  longint sample_arm_cycles [$];             // arms driven with a sample

  task automatic drive_sample(int position, bit with_arm);
    item_t item = new_item(ITEM_SAMPLE, cycle + 1);
    fe_sample_valid = 1'b1;
    fe_sample_i = 8'(signal.stream_i[position]);
    fe_sample_q = 8'(signal.stream_q[position]);
    item.position = position;
    item.sample_i = signal.stream_i[position];
    item.sample_q = signal.stream_q[position];
    if (with_arm) begin
      ctl_arm = 1'b1;
      timeline.push_back(new_item(ITEM_ARM, cycle + 1));
      add_window(cycle, cycle + 3, -1, DOUBT_STROBE | DOUBT_ARM);
    end
    timeline.push_back(item);
    if (first_valid_cycle < 0) first_valid_cycle = cycle + 1;
    last_valid_cycle = cycle + 1;
    valids_driven++;
    streamed = position + 1;
  endtask

  task automatic drive_strobe(command_kind_t kind);
    item_kind_t item_kind = (kind == COMMAND_ARM) ? ITEM_ARM : (kind == COMMAND_SWITCH) ? ITEM_SWITCH : ITEM_ARM_SWITCH;
    ctl_arm = (kind != COMMAND_SWITCH);
    ctl_switch_window = (kind != COMMAND_ARM);
    timeline.push_back(new_item(item_kind, cycle + 1));
    add_window(cycle, cycle + 3, -1, (kind == COMMAND_SWITCH) ? DOUBT_STROBE : DOUBT_STROBE | DOUBT_ARM);
  endtask

  initial begin : streamer
    forever begin
      @(negedge clk_core);
      fe_sample_valid = 1'b0;
      ctl_arm = 1'b0;
      ctl_switch_window = 1'b0;
      if (holding) last_hold_cycle = cycle;
      if (force_arm_sample && commands.size() > 0 && commands[0].kind == COMMAND_SAMPLE) begin
        automatic command_t command = commands.pop_front();
        force_arm_sample = 1'b0;
        drive_sample(command.position, 1'b1);
        countdown = command.gap - 1;
      end else if (countdown > 0) begin
        countdown--;
      end else if (!holding && commands.size() > 0) begin
        automatic command_t command = commands.pop_front();
        // A ready change without a gap goes out with the next command, so
        // that it can meet an arm driven with a sample.
        if (command.kind == COMMAND_READY && command.gap == 0 && commands.size() > 0) begin
          ctl_report_ready = logic'(command.position);
          if (!ctl_report_ready) ready_low_since = cycle + 1;
          command = commands.pop_front();
        end
        countdown = command.gap - 1;
        case (command.kind)
          COMMAND_SAMPLE: drive_sample(command.position, 1'b0);
          COMMAND_ARM_SAMPLE: begin
            drive_sample(command.position, 1'b1);
            sample_arm_cycles.push_back(cycle + 1);
          end
          COMMAND_DROP: begin
            automatic item_t item = new_item(ITEM_DROP, cycle + 1);
            fe_sample_valid = 1'b1;
            fe_sample_i = 8'h7F;
            fe_sample_q = 8'h80;
            timeline.push_back(item);
          end
          COMMAND_ARM, COMMAND_SWITCH, COMMAND_ARM_SWITCH: drive_strobe(command.kind);
          COMMAND_HOLD: holding = 1'b1;
          COMMAND_READY: begin
            ctl_report_ready = logic'(command.position);
            if (!ctl_report_ready) ready_low_since = cycle + 1;
          end
          default: ;
        endcase
      end
    end
  end

  // STREAM PLANNING
  typedef struct {
    command_kind_t kind;
    bit paused;
    int value;
  } plan_t;

  plan_t plans [int][$];
  int spacing_low = 5;
  int spacing_high = 5;

  function automatic void plan(int position, command_kind_t kind, bit paused = 1'b0, int value = 0);
    plan_t entry;
    entry.kind = kind;
    entry.paused = paused;
    entry.value = value;
    plans[position].push_back(entry);
  endfunction

  function automatic void push_command(command_kind_t kind, int position, int gap);
    command_t command;
    command.kind = kind;
    command.position = position;
    command.gap = gap;
    commands.push_back(command);
  endfunction

  function automatic int next_spacing();
    return (spacing_low == spacing_high) ? spacing_low : random.between(spacing_low, spacing_high);
  endfunction

  // Strobes without a pause take two cycles out of the previous gap, so the
  // rate holds. A paused strobe lies 30 cycles after the last valid, where no
  // score is pending.
  function automatic void queue_stream(int first, int last);
    for (int position = first; position < last; position++) begin
      bit with_arm = 1'b0;
      if (plans.exists(position)) begin
        foreach (plans[position][p]) begin
          plan_t entry = plans[position][p];
          case (entry.kind)
            COMMAND_ARM, COMMAND_SWITCH, COMMAND_ARM_SWITCH: begin
              if (entry.paused) begin
                push_command(COMMAND_IDLE, 0, 30);
                push_command(entry.kind, 0, 8);
              end else if (commands.size() > 0 && commands[$].kind == COMMAND_SAMPLE && commands[$].gap >= 4) begin
                int gap = commands[$].gap;
                commands[$].gap = 2;
                push_command(entry.kind, 0, gap - 2);
              end else begin
                push_command(entry.kind, 0, 5);
              end
            end
            COMMAND_DROP: begin
              // valid 1 to 3 cycles after an accepted one, dropped for any slot length
              int gap = commands[$].gap;
              commands[$].gap = entry.value;
              push_command(COMMAND_DROP, 0, gap - entry.value);
            end
            COMMAND_IDLE: push_command(COMMAND_IDLE, 0, entry.value);
            COMMAND_HOLD: begin
              push_command(COMMAND_IDLE, 0, 30);
              push_command(COMMAND_HOLD, 0, 1);
            end
            // a paused ready change takes no cycle of its own
            COMMAND_READY: push_command(COMMAND_READY, entry.value, entry.paused ? 0 : 1);
            COMMAND_ARM_SAMPLE: with_arm = 1'b1;
            default: ;
          endcase
        end
      end
      push_command(with_arm ? COMMAND_ARM_SAMPLE : COMMAND_SAMPLE, position, next_spacing());
    end
  endfunction

  task automatic wait_streamed(int position);
    while (streamed < position) @(negedge clk_core);
  endtask

  task automatic wait_hold();
    while (!holding) @(negedge clk_core);
  endtask

  task automatic release_hold();
    holding = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_stream_done();
    while (commands.size() > 0 || countdown > 0) @(negedge clk_core);
  endtask

  // RING MASTER
  typedef struct {
    logic [7:0] bytes [7];
  } ring_frame_t;

  typedef struct {
    bit served;
    bit not_ready;
    logic [31:0] data;
    longint status_cycle;                    // ring cycle of the edge that took byte 6
  } ring_result_t;

  ring_frame_t ring_requests [$];
  ring_result_t ring_results [$];
  longint ring_alarm = ALARM_THRESHOLD_RESET;
  longint ring_dft = 0;
  longint ring_wht = 0;
  bit ring_meta = 1'b0;
  bit ring_sync = 1'b0;
  int ring_writes = 0;

  initial begin : ring_master
    logic [8:0] sampled;
    bit lost;
    int position = 7;
    logic [7:0] frame_in [7];
    logic [7:0] frame_out [7];
    ring_frame_t sending;
    int send_index = 7;
    int idle_left = 0;
    forever begin
      bit sync_before;
      @(posedge ring_clk);
      ring_cycle++;
      sync_before = ring_sync;
      ring_sync = ring_meta;
      ring_meta = rst_ring_n;
      sampled = {ring_in_frame, ring_in_data};
      lost = !sync_before || !ring_sync;

      @(negedge ring_clk);
      if (monitor_on) begin
        automatic logic [8:0] output_byte = {ring_out_frame, ring_out_data};
        if ($isunknown(output_byte)) fail("unknown value on the ring output");
        if (lost) begin
          if (output_byte !== 9'd0) fail($sformatf("ring output %h while the ring is in reset", output_byte));
          position = 7;
        end else begin
          if (sampled[8]) position = 0;
          else if (position < 7) position++;
          if (position < 7) begin
            frame_in[position] = sampled[7:0];
            frame_out[position] = output_byte[7:0];
          end
          if (output_byte[8] !== sampled[8]) fail("ring_out_frame is not ring_in_frame delayed one cycle");
          if (position >= 7 || position < 2 || frame_in[0][5:0] != 6'd1 || frame_in[0][7:6] == 2'd0 ||
              frame_in[0][7:6] == 2'd3) begin
            if (output_byte[7:0] !== sampled[7:0])
              fail($sformatf("ring byte %h passed as %h", sampled[7:0], output_byte[7:0]));
          end else if (position == 6) begin
            automatic logic [7:0] added = output_byte[7:0] & ~sampled[7:0];
            ring_result_t result;
            if ((output_byte[7:0] & sampled[7:0]) !== sampled[7:0] || added[7:2] != 6'd0 ||
                (added[1:0] != 2'b01 && added[1:0] != 2'b10))
              fail($sformatf("ring status byte %h returned as %h", sampled[7:0], output_byte[7:0]));
            result.served = added[0];
            result.not_ready = added[1];
            result.data = {frame_out[5], frame_out[4], frame_out[3], frame_out[2]};
            result.status_cycle = ring_cycle;
            if ((frame_in[0][7:6] == 2'd2 || result.not_ready) &&
                result.data !== {frame_in[5], frame_in[4], frame_in[3], frame_in[2]})
              fail($sformatf("ring frame data %h changed to %h by a %s", {frame_in[5], frame_in[4], frame_in[3],
                             frame_in[2]}, result.data, result.not_ready ? "not-ready answer" : "write"));
            ring_results.push_back(result);
          end
        end
      end

      ring_in_frame = 1'b0;
      ring_in_data = 8'(ring_cycle * 37);
      if (send_index < 7) begin
        ring_in_data = sending.bytes[send_index];
        ring_in_frame = (send_index == 0);
        send_index++;
        if (send_index == 7) idle_left = 1 + int'(ring_cycle % 3);
      end else if (idle_left > 0) begin
        idle_left--;
      end else if (ring_requests.size() > 0 && ring_sync && rst_ring_n) begin
        sending = ring_requests.pop_front();
        send_index = 1;
        ring_in_data = sending.bytes[0];
        ring_in_frame = 1'b1;
      end
    end
  end

  task automatic ring_frame(logic [1:0] operation, logic [5:0] node, logic [7:0] address, logic [31:0] data,
                            logic [7:0] status, output ring_result_t result);
    ring_frame_t frame;
    frame.bytes[0] = {operation, node};
    frame.bytes[1] = address;
    frame.bytes[2] = data[7:0];
    frame.bytes[3] = data[15:8];
    frame.bytes[4] = data[23:16];
    frame.bytes[5] = data[31:24];
    frame.bytes[6] = status;
    ring_results.delete();
    ring_requests.push_back(frame);
    if (node == 6'd1 && (operation == 2'd1 || operation == 2'd2)) begin
      while (ring_results.size() == 0) @(negedge ring_clk);
      result = ring_results.pop_front();
    end else begin
      repeat (12) @(negedge ring_clk);
      result.served = 1'b0;
      result.not_ready = 1'b0;
      result.data = '0;
      result.status_cycle = ring_cycle;
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_result_t result;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_frame(2'd1, 6'd1, address, 32'hA5C3_5A3C, 8'd0, result);
      if (result.served) begin
        value = result.data;
        return;
      end
      repeat (4) @(negedge ring_clk);
    end
    fail($sformatf("read of register %h never served", address));
    value = 'x;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    ring_result_t result;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_frame(2'd2, 6'd1, address, value, 8'd0, result);
      if (result.served) begin
        item_t item = new_item(ITEM_CONFIG, 0);
        longint old_alarm = ring_alarm;
        ring_writes++;
        case (address)
          REG_ALARM_THRESHOLD: ring_alarm = value & ALARM_THRESHOLD_MASK;
          REG_DFT_THRESHOLD: ring_dft = value & DFT_THRESHOLD_MASK;
          REG_WHT_THRESHOLD: ring_wht = value & WHT_THRESHOLD_MASK;
          default: ;
        endcase
        // The core takes the copy within 16 ring cycles of the frame.
        item.cycle = cycle + longint'($ceil((RING_RELOAD_CYCLES + 1) * 40.0 / period_ns)) + 2;
        item.alarm_threshold = ring_alarm;
        item.dft_threshold = ring_dft;
        item.wht_threshold = ring_wht;
        timeline.push_back(item);
        add_window(cycle - 20, item.cycle, (old_alarm < ring_alarm) ? old_alarm : ring_alarm, DOUBT_THRESHOLD);
        return;
      end
      repeat (4) @(negedge ring_clk);
    end
    fail($sformatf("write of register %h never served", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("register %h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic program_thresholds(longint alarm, longint dft, longint wht);
    ring_write(REG_ALARM_THRESHOLD, 32'(alarm));
    ring_write(REG_DFT_THRESHOLD, 32'(dft));
    ring_write(REG_WHT_THRESHOLD, 32'(wht));
  endtask

  // Waits until the model and the status snapshot have caught up.
  task automatic settle();
    int guard = 0;
    wait_cycles(MODEL_DELAY + 10);
    while (guard < REPORT_LATENCY_LIMIT + 400 &&
           (timeline.size() > 0 || model.phase != PHASE_IDLE || (ctl_report_ready && model.queued > 0))) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(MODEL_DELAY + 10);
    repeat (RING_RELOAD_CYCLES + 4) @(negedge ring_clk);
  endtask

  task automatic check_registers(string where);
    logic [31:0] status;
    settle();
    ring_read(REG_STATUS, status);
    if (status !== model.status())
      fail($sformatf("%s: STATUS reads %h, the model has %h", where, status, model.status()));
    expect_register(REG_REFUSED_ARMS, model.refused_arms, {where, " REFUSED_ARMS"});
    begin
      logic [31:0] ignored;
      ring_read(REG_IGNORED_ALARMS, ignored);
      if (ignored > model.ignored_alarms + ignored_possible || ignored + ignored_doubtful < model.ignored_alarms)
        fail($sformatf("%s: IGNORED_ALARMS reads %0d, the model has %0d (%0d of them undetermined, %0d more possible)",
                       where, ignored, model.ignored_alarms, ignored_doubtful, ignored_possible));
    end
    expect_register(REG_LOCKS, model.locks, {where, " LOCKS"});
    expect_register(REG_FAILS, model.fails, {where, " FAILS"});
    expect_register(REG_SLOT_ERRORS, model.slot_errors, {where, " SLOT_ERRORS"});
    expect_register(REG_LAST_OUTCOME, model.last_outcome, {where, " LAST_OUTCOME"});
    expect_register(REG_ALARM_THRESHOLD, 32'(model.alarm_threshold), {where, " ALARM_THRESHOLD"});
    expect_register(REG_DFT_THRESHOLD, 32'(model.dft_threshold), {where, " DFT_THRESHOLD"});
    expect_register(REG_WHT_THRESHOLD, 32'(model.wht_threshold), {where, " WHT_THRESHOLD"});
  endtask

  // EXACT COUNT OF IGNORED ALARMS
  typedef struct {
    logic [31:0] counted;                    // IGNORED_ALARMS as read
    int expected;
    int undetermined;
    int unarmed;
  } ignored_mark_t;

  task automatic mark_ignored(output ignored_mark_t mark);
    settle();
    ring_read(REG_IGNORED_ALARMS, mark.counted);
    mark.expected = model.ignored_alarms;
    mark.undetermined = ignored_doubtful + ignored_possible;
    mark.unarmed = unarmed_scores;
  endtask

  // Between two settled reads the counter must move exactly as the model's.
  // The span must hold no score whose count is open, at least one counted
  // score, and enough scores in a search without an arm to show the gate.
  task automatic check_ignored_step(string where, ignored_mark_t start, int least_unarmed);
    ignored_mark_t now;
    mark_ignored(now);
    if (now.undetermined != start.undetermined)
      fail($sformatf("%s: %0d ignored scores undetermined, so the count is not exact", where,
                     now.undetermined - start.undetermined));
    if (now.expected == start.expected) fail($sformatf("%s: the model counted no ignored score", where));
    if (now.unarmed - start.unarmed < least_unarmed)
      fail($sformatf("%s: %0d scores above the threshold in a search without an arm, %0d needed", where,
                     now.unarmed - start.unarmed, least_unarmed));
    if (longint'(now.counted) - longint'(start.counted) != now.expected - start.expected)
      fail($sformatf("%s: IGNORED_ALARMS went from %0d to %0d, the model from %0d to %0d", where, start.counted,
                     now.counted, start.expected, now.expected));
  endtask

  // RESETS
  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_alarm = ALARM_THRESHOLD_RESET;
    ring_dft = 0;
    ring_wht = 0;
    wait_cycles(4);
    monitor_on = 1'b1;
    repeat (RING_RELOAD_CYCLES + 4) @(negedge ring_clk);
  endtask

  // Holds the core pin low, checks that the ring refuses access meanwhile,
  // and arms with a sample in the first cycle after the internal release.
  task automatic core_reset_alone(bit attempt_write);
    ring_result_t result;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_frame(2'd1, 6'd1, REG_ALARM_THRESHOLD, 32'h0, 8'd0, result);
    if (!result.not_ready) fail("ring read served while the core is in reset");
    if (attempt_write) begin
      ring_frame(2'd2, 6'd1, REG_DFT_THRESHOLD, 32'h00FF_FFFF, 8'd0, result);
      if (!result.not_ready) fail("ring write served while the core is in reset");
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    force_arm_sample = 1'b1;
    @(negedge clk_core);
    if (force_arm_sample) fail("no sample was queued for the first cycle after the core reset");
  endtask

  task automatic ring_reset_alone(logic [7:0] first_address);
    ring_result_t result;
    while (ring_requests.size() > 0) @(negedge ring_clk);
    repeat (9) @(negedge ring_clk);
    rst_ring_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    // queued now, so it goes out in the first cycle after the release
    ring_frame(2'd1, 6'd1, first_address, 32'h1234_5678, 8'd0, result);
    if (result.served && result.data !== model_register(first_address))
      fail($sformatf("first read after the ring reset returned %h", result.data));
  endtask

  function automatic logic [31:0] model_register(logic [7:0] address);
    case (address)
      REG_ALARM_THRESHOLD: return 32'(ring_alarm);
      REG_DFT_THRESHOLD: return 32'(ring_dft);
      REG_WHT_THRESHOLD: return 32'(ring_wht);
      default: return model.register_value(address);
    endcase
  endfunction

  task automatic check_thresholds(string where);
    expect_register(REG_ALARM_THRESHOLD, 32'(ring_alarm), {where, " ALARM_THRESHOLD"});
    expect_register(REG_DFT_THRESHOLD, 32'(ring_dft), {where, " DFT_THRESHOLD"});
    expect_register(REG_WHT_THRESHOLD, 32'(ring_wht), {where, " WHT_THRESHOLD"});
  endtask

  // FRAME HELPERS
  function automatic real amplitude_at(real snr_db);
    return $sqrt(NOISE_VARIANCE * (10.0 ** (snr_db / 10.0)));
  endfunction

  function automatic longint add_frame(real amplitude, real snr_db, real frequency, real timing, int field,
                                       int preamble, int postamble, bit expect_lock = 1'b1, bit corrupt = 1'b0);
    longint last = signal.frame(amplitude, snr_db, frequency, timing, field, preamble, postamble, corrupt);
    must_lock.push_back(expect_lock);
    frame_found.push_back(1'b0);
    return last;
  endfunction

  function automatic int replay_frames(int first, int last, bit expect_lock);
    int known = signal.frames.size();
    int shift = signal.replay(first, last);
    for (int f = known; f < signal.frames.size(); f++) begin
      must_lock.push_back(expect_lock);
      frame_found.push_back(1'b0);
    end
    return shift;
  endfunction

  // SEARCHES AT THE CONFIRMATION EDGES
  // A look-ahead detector predicts the transform peak and the field sum of
  // each search, and the thresholds are set one LSB away from them.
  typedef enum int {EDGE_LOCK, EDGE_PEAK, EDGE_FIELD_SUM, EDGE_PROBE} edge_kind_t;

  typedef struct {
    edge_kind_t kind;
    bit forced;                              // alarm forced on the sample at start
    int start;                               // arm position, forced alarm, or first place for a probe
    int group;                               // copies of one field share a group, -1 for a probe
    int frame;
    int alarm;
    longint mark;
    search_result_t result;
    longint dft_threshold;
    longint wht_threshold;
    int reason;
  } edge_search_t;

  localparam int SWITCH_DELAY = 620;         // samples from the alarm to the switch strobe, after any outcome
  localparam int REPROGRAM_DELAY = 100;      // samples from that strobe to the next arm or probe

  edge_search_t edge_searches [$];

  function automatic void add_edge_search(edge_kind_t kind, bit forced, int start, int group, int frame);
    edge_search_t entry;
    entry.kind = kind;
    entry.forced = forced;
    entry.start = start;
    entry.group = group;
    entry.frame = frame;
    entry.alarm = -1;
    entry.mark = -1;
    edge_searches.push_back(entry);
  endfunction

  // The stream has no drops and no resets, so a stream position is also the
  // sample count of the model.
  task automatic look_ahead();
    acq_detector ahead = new();
    int current = 0;
    int alarm = -1;
    longint mark = 0;
    longint mark_score = 0;

    for (int position = 0; position < signal.size() && current < edge_searches.size(); position++) begin
      longint score = ahead.push(signal.stream_i[position], signal.stream_q[position]);
      edge_search_t entry = edge_searches[current];
      search_result_t result;
      bit found = 1'b0;

      if (entry.forced) begin
        // A probe takes the first place where G(-1) >= G(+1) > G(0), so that
        // h = +1 beats h = 0 and must still lose to h = -1.
        int candidate = position - SEARCH_START;
        if (candidate == entry.start || (entry.kind == EDGE_PROBE && candidate > entry.start)) begin
          alarm = candidate;
          mark = candidate;
          mark_score = ahead.score_at(candidate);
          for (int n = candidate + 1; n <= candidate + MARK_WINDOW; n++) begin
            if (ahead.score_at(n) > mark_score) begin
              mark = n;
              mark_score = ahead.score_at(n);
            end
          end
          result = search(ahead, mark, 0, 0);
          found = entry.kind != EDGE_PROBE ||
                  (result.energy[0] >= result.energy[2] && result.energy[2] > result.energy[1]);
        end
      end else begin
        if (alarm < 0 && position >= entry.start && position + 1 >= ALARM_MIN_SAMPLES && score > ALARM_LEVEL) begin
          alarm = position;
          mark = position;
          mark_score = score;
        end else if (alarm >= 0 && position <= alarm + MARK_WINDOW && score > mark_score) begin
          mark = position;
          mark_score = score;
        end
        if (alarm >= 0 && position == alarm + SEARCH_START) begin
          result = search(ahead, mark, 0, 0);
          found = 1'b1;
        end
      end

      if (found) begin
        int next_start = alarm + SWITCH_DELAY + REPROGRAM_DELAY;
        edge_searches[current].alarm = alarm;
        edge_searches[current].mark = mark;
        edge_searches[current].result = result;
        if (current + 1 < edge_searches.size() && edge_searches[current + 1].start < next_start)
          edge_searches[current + 1].start = next_start;
        current++;
        alarm = -1;
      end
    end
    if (current < edge_searches.size())
      fail($sformatf("look-ahead found %0d of %0d edge searches in the stream", current, edge_searches.size()));
  endtask

  task automatic plan_edge_searches();
    int first_copy [int];
    foreach (edge_searches[s]) begin
      edge_search_t entry = edge_searches[s];
      longint peak = entry.result.peak;
      longint field_sum = entry.result.field_sum;
      if (entry.alarm < 0) return;

      case (entry.kind)
        EDGE_LOCK: begin
          entry.dft_threshold = peak - 1;
          entry.wht_threshold = field_sum - 1;
          entry.reason = 0;
        end
        EDGE_PEAK: begin
          entry.dft_threshold = peak;
          entry.wht_threshold = field_sum - 1;
          entry.reason = 1;
        end
        EDGE_FIELD_SUM: begin
          entry.dft_threshold = peak - 1;
          entry.wht_threshold = field_sum;
          entry.reason = 2;
        end
        default: begin
          entry.dft_threshold = peak;
          entry.wht_threshold = WHT_LEVEL;
          entry.reason = 1;
        end
      endcase
      edge_searches[s] = entry;
      if (entry.dft_threshold < 0 || entry.wht_threshold < 0 || entry.wht_threshold > WHT_THRESHOLD_MASK)
        fail($sformatf("edge search %0d: thresholds %0d and %0d do not fit the registers", s, entry.dft_threshold,
                       entry.wht_threshold));
      if (entry.alarm + SWITCH_DELAY >= signal.size()) fail($sformatf("edge search %0d: stream too short", s));

      // copies of a field must give one search, at the end of the field
      if (entry.kind != EDGE_PROBE) begin
        longint offset = entry.mark - signal.frames[entry.frame].last;
        if (offset < -3 || offset > 3)
          fail($sformatf("edge search %0d: mark %0d is not at the field end %0d", s, entry.mark,
                         signal.frames[entry.frame].last));
        if (!first_copy.exists(entry.group)) begin
          first_copy[entry.group] = s;
        end else begin
          edge_search_t reference = edge_searches[first_copy[entry.group]];
          if (entry.result.peak != reference.result.peak || entry.result.field_sum != reference.result.field_sum ||
              entry.result.bin != reference.result.bin || entry.result.field != reference.result.field ||
              entry.result.hypothesis != reference.result.hypothesis ||
              offset != reference.mark - signal.frames[reference.frame].last)
            fail($sformatf("edge search %0d: the copy of field %0d gives another search", s, entry.group));
        end
      end

      if (verbose)
        $display("edge search %0d: kind %0d, alarm %0d, mark %0d, h %0d, bin %0d, peak %0d, F %0d, G %0d %0d %0d",
                 s, entry.kind, entry.alarm, entry.mark, entry.result.hypothesis, entry.result.bin, peak, field_sum,
                 entry.result.energy[0], entry.result.energy[1], entry.result.energy[2]);
      if (entry.forced) begin
        plan(entry.alarm, COMMAND_HOLD);
        plan(entry.alarm + MARK_WINDOW + 1, COMMAND_HOLD);
      end else begin
        plan(entry.start, COMMAND_ARM, 1'b1);
      end
      plan(entry.alarm + SWITCH_DELAY, COMMAND_SWITCH, 1'b1);
    end
  endtask

  task automatic check_edge_outcomes();
    int chosen [3] = '{0, 0, 0};
    if (finished_results.size() != edge_searches.size())
      fail($sformatf("%0d searches ended, %0d were planned", finished_results.size(), edge_searches.size()));
    foreach (finished_results[s]) begin
      search_result_t result = finished_results[s];
      int outcome = result.locked ? 0 : result.reason;
      if (s >= edge_searches.size()) break;
      if (finished_marks[s] != edge_searches[s].mark || result.peak != edge_searches[s].result.peak ||
          result.field_sum != edge_searches[s].result.field_sum || outcome != edge_searches[s].reason)
        fail($sformatf({"edge search %0d: planned mark %0d, peak %0d, F %0d and reason %0d, ",
                        "the model had %0d, %0d, %0d and %0d"}, s, edge_searches[s].mark,
                       edge_searches[s].result.peak, edge_searches[s].result.field_sum, edge_searches[s].reason,
                       finished_marks[s], result.peak, result.field_sum, outcome));
      if (edge_searches[s].kind == EDGE_PROBE) begin
        if (!(result.energy[0] >= result.energy[2] && result.energy[2] > result.energy[1]))
          fail($sformatf("probe %0d: energies %0d, %0d, %0d are not in the planned order", s, result.energy[0],
                         result.energy[1], result.energy[2]));
      end else begin
        chosen[result.hypothesis + 1]++;
      end
    end
    if (chosen[0] == 0 || chosen[2] == 0)
      fail($sformatf("the fields chose h = -1 in %0d and h = +1 in %0d searches, both are needed", chosen[0],
                     chosen[2]));
  endtask

  // TESTS
  task automatic test_workload();
    int arms [4];
    signal.noise(600, NOISE_VARIANCE);
    for (int f = 0; f < 4; f++) begin
      arms[f] = signal.size() + 50;
      signal.noise(200, NOISE_VARIANCE);
      void'(add_frame(amplitude_at(-10.0), -10.0, 0.0004 + 0.0006 * f, 0.1 * (f - 1.5), (3 * f + 2) % 8, 60, 20));
      signal.noise(700, NOISE_VARIANCE);
    end
    foreach (arms[f]) plan(arms[f], COMMAND_ARM);
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("workload");
    if (last_valid_cycle > first_valid_cycle)
      $display("FIGURE sample_rate_msps %.3f",
               1000.0 * (valids_driven - 1) / ((last_valid_cycle - first_valid_cycle) * period_ns));
  endtask

  task automatic test_rate14();
    int arm_one, arm_two;
    spacing_low = 5;
    spacing_high = 7;
    signal.noise(400, NOISE_VARIANCE);
    arm_one = signal.size() + 20;
    void'(add_frame(amplitude_at(-10.0), -10.0, 0.0012, 0.05, 6, 40, 20));
    signal.noise(600, NOISE_VARIANCE);
    arm_two = signal.size() + 20;
    void'(add_frame(amplitude_at(-5.0), -5.0, 0.0021, -0.1, 1, 10, 10));
    signal.noise(700, NOISE_VARIANCE);
    plan(arm_one, COMMAND_ARM);
    plan(arm_two + 1800, COMMAND_ARM);
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("rate14");
  endtask

  task automatic test_amplitude();
    real levels [3] = '{16.0, 51.0, 127.0};
    longint ends [3];
    signal.noise(1900, NOISE_VARIANCE);
    foreach (levels[a]) begin
      ends[a] = add_frame(levels[a] * $sqrt(2.0), 99.0, 0.0005 * (a + 1), 0.0, a + 3, 20, 10);
      signal.noise(600, 0.0);
    end
    foreach (ends[a]) plan(int'(ends[a]) - 8, COMMAND_ARM, 1'b1);
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("amplitude");
  endtask

  task automatic test_resets();
    longint ends [5];

    // ring reset alone after an odd count of writes
    signal.noise(300, NOISE_VARIANCE);
    ends[0] = add_frame(amplitude_at(-10.0), -10.0, 0.0010, 0.0, 5, 100, 10);
    signal.noise(600, NOISE_VARIANCE);
    plan(100, COMMAND_ARM);
    queue_stream(0, signal.size());
    wait_streamed(600);
    if (ring_writes % 2 != 1) fail("ring write count is not odd before the first ring reset");
    ring_reset_alone(REG_ALARM_THRESHOLD);
    check_thresholds("after a ring reset with an odd write count");
    wait_stream_done();
    check_registers("after the first ring reset");

    // ring reset alone after an even count
    begin
      int first = signal.size();
      signal.noise(200, NOISE_VARIANCE);
      ends[1] = add_frame(amplitude_at(-10.0), -10.0, 0.0016, 0.0, 2, 50, 10);
      signal.noise(600, NOISE_VARIANCE);
      plan(first + 100, COMMAND_ARM);
      ring_write(REG_WHT_THRESHOLD, 32'(WHT_LEVEL));
      if (ring_writes % 2 != 0) fail("ring write count is not even before the second ring reset");
      queue_stream(first, signal.size());
      wait_streamed(first + 500);
      ring_reset_alone(REG_WHT_THRESHOLD);
      check_thresholds("after a ring reset with an even write count");
      wait_stream_done();
      check_registers("after the second ring reset");
    end

    // core reset alone after an even count, in idle traffic
    begin
      int first = signal.size();
      signal.noise(2200, NOISE_VARIANCE);
      ends[2] = add_frame(amplitude_at(-10.0), -10.0, 0.0008, 0.0, 7, 50, 10);
      signal.noise(600, NOISE_VARIANCE);
      queue_stream(first, signal.size());
      wait_streamed(first + 300);
      core_reset_alone(1'b1);
      check_thresholds("after a core reset with an even write count");
      wait_stream_done();
      check_registers("after the first core reset");
    end

    // core reset alone after an odd count, during a search, with a write
    // during the reload that the core must end with
    begin
      int first = signal.size();
      signal.noise(100, NOISE_VARIANCE);
      ends[3] = add_frame(amplitude_at(10.0), 10.0, 0.0010, 0.0, 4, 20, 10, 1'b0);
      signal.noise(400, NOISE_VARIANCE);
      signal.noise(2000, NOISE_VARIANCE);
      ends[4] = add_frame(amplitude_at(-10.0), -10.0, 0.0014, 0.0, 3, 50, 10);
      signal.noise(600, NOISE_VARIANCE);
      plan(int'(ends[3]) - 3, COMMAND_ARM, 1'b1);
      queue_stream(first, signal.size());
      wait_streamed(int'(ends[3]) + 60);
      ring_write(REG_ALARM_THRESHOLD, 32'h0001_FFFF);
      if (ring_writes % 2 != 1) fail("ring write count is not odd before the second core reset");
      wait_streamed(int'(ends[3]) + 150);
      core_reset_alone(1'b0);
      ring_write(REG_ALARM_THRESHOLD, 32'(ALARM_LEVEL));
      check_thresholds("after a core reset with an odd write count");
      wait_stream_done();
      check_registers("after the second core reset");
    end

    test_cut_writes();
  endtask

  // WRITES CUT BY A RING RESET
  localparam real RING_PERIOD_NS = 40.0;
  localparam int CUT_WALK = 80;              // ring cycles over which the write's start steps

  typedef struct {
    logic [7:0] address;
    string name;
    logic [31:0] values [2];
  } cut_register_t;

  int cut_trials = 0;
  int cut_failures = 0;
  int worst_ready_cycles = -1;               // from the release to byte 1 of the first served frame

  // Called after the reset pin has risen. The ring must serve every access
  // whose byte 1 comes more than 16 ring cycles after its internal release.
  task automatic read_after_ring_reset(logic [7:0] address, string where, output logic [31:0] value);
    ring_result_t result;
    longint release_cycle;
    while (!ring_sync) @(negedge ring_clk);
    release_cycle = ring_cycle;
    forever begin
      longint late;
      ring_frame(2'd1, 6'd1, address, 32'hA5C3_5A3C, 8'd0, result);
      late = result.status_cycle - 5 - release_cycle;
      if (result.served) begin
        value = result.data;
        if (late > worst_ready_cycles) worst_ready_cycles = int'(late);
        return;
      end
      if (late > RING_RELOAD_CYCLES) begin
        fail($sformatf("%s: not ready for a frame whose byte 1 came %0d ring cycles after the release", where, late));
        value = 'x;
        return;
      end
    end
  endtask

  // The reset pin falls the given number of ring cycles after the edge that
  // takes byte 6 of the write (negative for a fall before that edge) and
  // stays low for the given cycles.
  task automatic cut_write(cut_register_t target, bit forward, real fall, real low);
    ring_result_t result;
    logic [31:0] earlier = target.values[forward ? 0 : 1];
    logic [31:0] written = target.values[forward ? 1 : 0];
    logic [31:0] first_read;
    logic [31:0] second_read;
    int errors_before = errors;
    string where;

    cut_trials++;
    where = $sformatf("resets, cut write %0d: %s %h to %h, rst_ring_n low %.3f ring cycles from byte 6 for %.3f",
                      cut_trials, target.name, earlier, written, fall, low);

    // both sides agree before the write
    ring_write(target.address, earlier);
    repeat (RING_RELOAD_CYCLES + 4) @(negedge ring_clk);

    // The write starts one ring cycle later in each trial, modulo CUT_WALK,
    // so that byte 6 meets the core clock and the core's snapshots (at most
    // 16 ring cycles apart) at a new phase in each trial.
    while (ring_cycle % CUT_WALK != cut_trials % CUT_WALK) @(negedge ring_clk);

    fork
      ring_frame(2'd2, 6'd1, target.address, written, 8'd0, result);
      begin
        do @(posedge ring_clk); while (ring_in_frame !== 1'b1);
        repeat (5) @(posedge ring_clk);
        #((1.0 + fall) * RING_PERIOD_NS) rst_ring_n = 1'b0;
        #(low * RING_PERIOD_NS) rst_ring_n = 1'b1;
      end
    join
    if (!result.served) fail($sformatf("%s: write not served", where));
    read_after_ring_reset(target.address, where, first_read);

    // later ring reset alone, clear of any write
    repeat (RING_RELOAD_CYCLES + 4) @(negedge ring_clk);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    read_after_ring_reset(target.address, where, second_read);

    if (first_read !== earlier && first_read !== written)
      fail($sformatf("%s: reads %h after the reset", where, first_read));
    if (second_read !== earlier && second_read !== written)
      fail($sformatf("%s: reads %h after a later ring reset", where, second_read));
    if (first_read !== second_read)
      fail($sformatf("%s: reads %h after the reset and %h after a later ring reset", where, first_read,
                     second_read));
    if (verbose) $display("%s: reads %h, then %h", where, first_read, second_read);
    if (errors > errors_before) cut_failures++;
  endtask

  // The pin falls from just after the edge that takes byte 5, the earliest
  // fall that still leaves the answer to byte 6, to three cycles after byte
  // 6. Steps are 0.04 cycles up to byte 6 and 0.2 cycles after it, and every
  // fall and rise lies at least 0.005 cycles from a ring edge.
  task automatic test_cut_writes();
    cut_register_t alarm = '{REG_ALARM_THRESHOLD, "ALARM_THRESHOLD", '{32'h0001_F401, 32'h0000_2121}};
    cut_register_t dft = '{REG_DFT_THRESHOLD, "DFT_THRESHOLD", '{32'h5A5A_0F0F, 32'h00C3_3CA5}};
    cut_register_t wht = '{REG_WHT_THRESHOLD, "WHT_THRESHOLD", '{32'h00F0_0F0F, 32'h000F_F0F0}};
    real lows [3] = '{2.12, 2.36, 2.60};
    real spot_falls [8] = '{-0.945, -0.865, -0.705, -0.585, -0.465, -0.345, -0.225, 0.135};

    foreach (lows[l])
      for (int step = 0; step < 25; step++) cut_write(alarm, cut_trials % 2 == 0, -0.985 + 0.04 * step, lows[l]);
    for (int step = 0; step < 15; step++) begin
      cut_write(alarm, cut_trials % 2 == 0, 0.015 + 0.2 * step, lows[0]);
      cut_write(alarm, cut_trials % 2 == 0, 0.115 + 0.2 * step, lows[2]);
    end
    foreach (spot_falls[f]) begin
      cut_write(dft, f % 2 == 0, spot_falls[f], 2.16);
      cut_write(wht, f % 2 == 0, spot_falls[f], 2.16);
    end
    $display("resets, cut writes: %0d trials, %0d failed, first served byte 1 at most %0d ring cycles after the release",
             cut_trials, cut_failures, worst_ready_cycles);

    program_thresholds(ALARM_LEVEL, DFT_LEVEL, WHT_LEVEL);
    check_registers("after the cut writes");
  endtask

  task automatic test_backpressure();
    longint ends [2];
    int quiet;
    signal.noise(1900, NOISE_VARIANCE);
    ends[0] = add_frame(amplitude_at(10.0), 10.0, 0.0011, 0.0, 1, 20, 5);
    signal.noise(700, NOISE_VARIANCE);
    ends[1] = add_frame(amplitude_at(10.0), 10.0, 0.0017, 0.0, 6, 20, 5);
    signal.noise(700, NOISE_VARIANCE);
    quiet = signal.size();
    signal.noise(100, NOISE_VARIANCE);
    plan(int'(ends[0]) - 12, COMMAND_READY, 1'b0, 0);
    plan(int'(ends[0]) - 3, COMMAND_ARM, 1'b1);
    plan(int'(ends[1]) - 3, COMMAND_ARM, 1'b1);
    plan(quiet - 10, COMMAND_ARM, 1'b1);
    plan(quiet, COMMAND_HOLD);
    queue_stream(0, signal.size());
    wait_hold();
    settle();
    expect_register(REG_STATUS, model.status(), "STATUS with a full queue");
    if (model.queued != 4) fail($sformatf("backpressure case holds %0d records in the model, not 4", model.queued));
    expect_register(REG_REFUSED_ARMS, 1, "REFUSED_ARMS after an arm with a full queue");
    if (ctl_report_ready || cycle - ready_low_since < 10_000)
      fail($sformatf("ready held low for %0d cycles only", cycle - ready_low_since));
    ctl_report_ready = 1'b1;
    release_hold();
    wait_stream_done();
    check_registers("backpressure");

    // An arm refused during a search, with the queue held full, ends the arm.
    // The tail of the +5 dB field keeps scoring above the threshold until the
    // search ends.
    begin
      ignored_mark_t start;
      int first = signal.size();
      int refused = model.refused_arms;
      mark_ignored(start);
      signal.noise(300, NOISE_VARIANCE);
      ends[0] = add_frame(amplitude_at(-5.0), -5.0, 0.0013, 0.0, 3, 20, 5);
      signal.noise(700, NOISE_VARIANCE);
      ends[1] = add_frame(amplitude_at(5.0), 5.0, 0.0008, 0.0, 4, 20, 5);
      signal.noise(700, NOISE_VARIANCE);
      plan(first, COMMAND_READY, 1'b0, 0);
      plan(int'(ends[0]) - 3, COMMAND_ARM, 1'b1);
      plan(int'(ends[1]) - 3, COMMAND_ARM, 1'b1);
      plan(int'(ends[1]) + 40, COMMAND_ARM, 1'b1);
      plan(int'(ends[1]) + 600, COMMAND_READY, 1'b0, 1);
      queue_stream(first, signal.size());
      wait_stream_done();
      check_registers("backpressure, arm refused in a search");
      if (model.refused_arms != refused + 1)
        fail($sformatf("the model refused %0d arms in a search, not one", model.refused_arms - refused));
      check_ignored_step("backpressure, arm refused in a search", start, 5);
    end
    test_ready_low_arms();
  endtask

  task automatic test_false_alarm();
    int spacings [4] = '{4, 100, 226, 1000};
    int holds [$];
    int starts [$];
    longint ends [$];
    signal.noise(300, NOISE_VARIANCE);
    foreach (spacings[s]) begin
      longint last;
      signal.noise(200, NOISE_VARIANCE);
      last = add_frame(amplitude_at(-5.0), -5.0, 0.0009 + 0.0003 * s, 0.0, (5 * s + 1) % 8, 20, 5);
      signal.noise(800, NOISE_VARIANCE);
      ends.push_back(last);
      starts.push_back(int'(last) - spacings[s]);
    end
    // Field confirmation fails on a frame without codewords. Its pilots alone
    // give F of about 4,100 at this amplitude, and a transform peak of 2.1e6.
    signal.noise(200, 0.0);
    ends.push_back(add_frame(8.0, 99.0, 0.0010, 0.0, 0, 20, 5, 1'b0, 1'b1));
    signal.noise(800, 0.0);

    foreach (starts[s]) begin
      plan(starts[s], COMMAND_HOLD);
      plan(starts[s] + 9, COMMAND_HOLD);
    end
    plan(int'(ends[4]) - 3, COMMAND_ARM, 1'b1);
    plan(int'(ends[4]) + 520, COMMAND_SWITCH, 1'b1);
    queue_stream(0, signal.size());

    // a zero threshold forces the alarm on the first sample after the arm
    foreach (starts[s]) begin
      wait_hold();
      ring_write(REG_ALARM_THRESHOLD, 0);
      repeat (RING_RELOAD_CYCLES + 8) @(negedge ring_clk);
      commands.push_front('{COMMAND_ARM, 0, 8});
      release_hold();
      wait_cycles(20);
      wait_hold();
      ring_write(REG_ALARM_THRESHOLD, 32'(ALARM_LEVEL));
      repeat (RING_RELOAD_CYCLES + 8) @(negedge ring_clk);
      release_hold();
    end
    wait_stream_done();
    check_registers("false_alarm");
  endtask

  task automatic test_high_snr();
    real snrs [4] = '{10.0, 10.0, 20.0, 20.0};
    real offsets [4] = '{0.4, -0.4, 0.4, -0.4};
    longint ends [4];
    signal.noise(1900, NOISE_VARIANCE);
    foreach (snrs[f]) begin
      real variance = (snrs[f] > 15.0) ? NOISE_VARIANCE / 10.0 : NOISE_VARIANCE;
      ends[f] = add_frame(amplitude_at(10.0), snrs[f], 0.0006 + 0.0005 * f, offsets[f], (2 * f + 3) % 8, 30, 5);
      signal.noise(700, variance);
    end
    foreach (ends[f]) plan(int'(ends[f]) - 3, COMMAND_ARM, 1'b1);
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("high_snr");
    if (early_alarms == 0) fail("no strong frame raised its alarm on a sidelobe before the peak");
    test_snr_arm();
  endtask

  // Every field is armed with the sample 200 samples before its first one,
  // after the previous lock. A code that matched the field away from its end
  // would lock there and end the arm before the field ends. The arm
  // comes more than 1,848 samples after the previous field, so that no tail
  // score of that field can raise an alarm.
  task automatic test_snr_arm();
    localparam int FRAMES = 10;
    real snrs [FRAMES] = '{-10.0, 20.0, 0.0, 10.0, 5.0, -10.0, 10.0, 5.0, 0.0, 20.0};
    real offsets [FRAMES] = '{0.0011, -0.00185, 0.0024, -0.0029, 0.0003, -0.0017, 0.0030, -0.0008, -0.00185, 0.0016};
    real timings [FRAMES] = '{0.1, 0.0, -0.1, 0.15, 0.0, -0.05, 0.1, 0.2, 0.0, -0.15};
    int fields [FRAMES] = '{3, 0, 5, 6, 1, 7, 2, 4, 0, 6};
    longint ends [FRAMES];
    string where = "high_snr, armed ahead";
    int first = signal.size();
    int first_lock = port_locks.size();
    int first_pulse = port_pulses.size();
    int first_arm = sample_arm_cycles.size();

    program_thresholds(ALARM_LEVEL, DFT_LEVEL, WHT_LEVEL);
    foreach (snrs[f]) begin
      real amplitude = $sqrt(AHEAD_INPUT_POWER / (1.0 + 10.0 ** (-snrs[f] / 10.0)));
      ends[f] = add_frame(amplitude, snrs[f], offsets[f], timings[f], fields[f], (f == 0) ? 700 : 150, 950);
      plan(int'(ends[f]) - AHEAD_ARM_SAMPLES, COMMAND_ARM_SAMPLE);
    end
    queue_stream(first, signal.size());
    wait_stream_done();
    check_registers(where);

    begin
      longint last_samples [$];
      int field_values [$];
      string names [$];
      foreach (ends[f]) begin
        last_samples.push_back(ends[f]);
        field_values.push_back(fields[f]);
        names.push_back($sformatf("field %0d at %.0f dB, offset %.5f", fields[f], snrs[f], offsets[f]));
      end
      check_armed_locks(where, last_samples, field_values, names, first_lock, first_pulse, first_arm);
    end
  endtask

  // One lock per field, at its end, between its arm and the next one
  task automatic check_armed_locks(string where, longint ends [$], int fields [$], string names [$], int first_lock,
                                   int first_pulse, int first_arm);
    int frames = ends.size();
    if (sample_arm_cycles.size() - first_arm != frames)
      fail($sformatf("%s: %0d arms driven with a sample, %0d planned", where, sample_arm_cycles.size() - first_arm,
                     frames));
    if (port_locks.size() - first_lock != frames)
      fail($sformatf("%s: %0d lock records for %0d fields", where, port_locks.size() - first_lock, frames));
    if (port_pulses.size() - first_pulse != frames)
      fail($sformatf("%s: %0d fe_corr_valid pulses for %0d fields", where, port_pulses.size() - first_pulse, frames));
    foreach (ends[f]) begin
      longint from = (first_arm + f < sample_arm_cycles.size()) ? sample_arm_cycles[first_arm + f] : cycle;
      longint to = (first_arm + f + 1 < sample_arm_cycles.size()) ? sample_arm_cycles[first_arm + f + 1] : cycle;
      int last = int'(ends[f]);
      int index = count_of_position.exists(last) ? count_of_position[last] & (HISTORY - 1) : -1;
      string frame = $sformatf("%s, ending at sample %0d (index %0d)", names[f], last, index);
      int locks = 0;
      int pulses = 0;
      for (int l = first_lock; l < port_locks.size(); l++) begin
        port_lock_t lock = port_locks[l];
        if (lock.cycle <= from || lock.cycle > to) continue;
        locks++;
        if (lock.streamed <= last)
          fail($sformatf("%s: lock record %s in cycle %0d, with %0d samples of the %s still to come", where,
                         describe(lock.data), lock.cycle, last + 1 - lock.streamed, frame));
        else if (lock.data[15:4] != 12'(index) || lock.data[27:25] != 3'(fields[f]))
          fail($sformatf("%s: lock record %s for the %s", where, describe(lock.data), frame));
      end
      for (int p = first_pulse; p < port_pulses.size(); p++) begin
        if (port_pulses[p].cycle <= from || port_pulses[p].cycle > to) continue;
        pulses++;
        if (port_pulses[p].timing !== 12'(index))
          fail($sformatf("%s: fe_corr_timing %0d for the %s", where, port_pulses[p].timing, frame));
      end
      if (locks != 1 || pulses != 1)
        fail($sformatf("%s: %0d lock records and %0d fe_corr_valid pulses between the arms of the %s", where, locks,
                       pulses, frame));
    end
  endtask

  task automatic test_freq_edges();
    real offsets [2] = '{0.003, -0.003};
    longint ends [2];
    signal.noise(300, NOISE_VARIANCE);
    foreach (offsets[f]) begin
      plan(signal.size() + 30, COMMAND_ARM);
      signal.noise(100, NOISE_VARIANCE);
      ends[f] = add_frame(amplitude_at(-10.0), -10.0, offsets[f], 0.0, 5 - 3 * f, 40, 10);
      signal.noise(700, NOISE_VARIANCE);
    end
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("freq_edges");
  endtask

  task automatic test_arm_edges();
    longint ends [4];
    int quiet;

    // arm exactly at the field start
    signal.noise(300, NOISE_VARIANCE);
    ends[0] = add_frame(amplitude_at(-10.0), -10.0, 0.0013, 0.0, 2, 20, 10);
    signal.noise(700, NOISE_VARIANCE);
    plan(int'(ends[0]) - 1847, COMMAND_ARM, 1'b1);

    // arm and switch in one cycle, with valids closer than a slot
    signal.noise(300, NOISE_VARIANCE);
    ends[1] = add_frame(amplitude_at(-5.0), -5.0, 0.0007, 0.0, 6, 20, 5);
    signal.noise(700, NOISE_VARIANCE);
    plan(int'(ends[1]) - 1000, COMMAND_DROP, 1'b0, 1);
    plan(int'(ends[1]) - 900, COMMAND_DROP, 1'b0, 2);
    plan(int'(ends[1]) - 800, COMMAND_DROP, 1'b0, 3);
    plan(int'(ends[1]) - 3, COMMAND_ARM_SWITCH, 1'b1);

    // arm during a search, then a switch ends that arm
    plan(int'(ends[1]) + 100, COMMAND_ARM, 1'b1);
    plan(int'(ends[1]) + 690, COMMAND_SWITCH, 1'b1);

    // a switch frees the room of an arm, with ready held low
    quiet = signal.size();
    signal.noise(200, NOISE_VARIANCE);
    signal.noise(1200, NOISE_VARIANCE);
    ends[2] = add_frame(amplitude_at(-5.0), -5.0, 0.0019, 0.0, 3, 20, 5);
    signal.noise(700, NOISE_VARIANCE);
    ends[3] = add_frame(amplitude_at(-5.0), -5.0, 0.0004, 0.0, 0, 20, 5);
    signal.noise(700, NOISE_VARIANCE);
    plan(quiet, COMMAND_READY, 1'b0, 0);
    plan(int'(ends[2]) - 3, COMMAND_ARM, 1'b1);
    plan(int'(ends[2]) + 650, COMMAND_ARM, 1'b1);
    plan(int'(ends[2]) + 660, COMMAND_SWITCH, 1'b1);
    plan(int'(ends[2]) + 670, COMMAND_ARM, 1'b1);
    plan(int'(ends[2]) + 675, COMMAND_ARM, 1'b1);
    plan(int'(ends[2]) + 680, COMMAND_SWITCH, 1'b1);
    plan(int'(ends[3]) - 3, COMMAND_ARM, 1'b1);
    plan(int'(ends[3]) + 650, COMMAND_READY, 1'b0, 1);
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("arm_edges");

    // A switch ends the arm during a search, and the tail of the +5 dB field
    // keeps scoring above the threshold until the search ends. Two earlier
    // switches sit 11 and 10 cycles after the valid of a tail score, the last
    // that still counts and the first that no longer does, with an arm
    // between them.
    begin
      ignored_mark_t start;
      int first = signal.size();
      longint last;
      acq_detector ahead = new();
      longint scores [$];
      int pins [2] = '{-1, -1};
      mark_ignored(start);
      signal.noise(300, NOISE_VARIANCE);
      last = add_frame(amplitude_at(5.0), 5.0, 0.0015, 0.0, 5, 20, 5);
      signal.noise(700, NOISE_VARIANCE);

      // tail scores for the two switches, from a copy of the detector
      for (int position = 0; position < signal.size(); position++)
        scores.push_back(ahead.push(signal.stream_i[position], signal.stream_q[position]));
      for (int position = int'(last) + 15; position < int'(last) + 150; position++) begin
        if (pins[0] < 0 && scores[position] > ALARM_LEVEL) pins[0] = position;
        else if (pins[0] >= 0 && position > pins[0] + 20 && scores[position] > ALARM_LEVEL) begin
          pins[1] = position;
          break;
        end
      end
      if (pins[1] < 0) begin
        fail("no tail scores for the switches in a search");
        return;
      end

      // the sample before each switch keeps its gap of 5 cycles
      plan(int'(last) - 3, COMMAND_ARM, 1'b1);
      foreach (pins[p]) begin
        switch_offsets[pins[p]] = SWITCH_REACH + 1 - p;
        plan(pins[p] + 1, COMMAND_IDLE, 1'b0, switch_offsets[pins[p]] - 5);
        plan(pins[p] + 1, COMMAND_SWITCH);
      end
      plan(pins[0] + 10, COMMAND_ARM, 1'b1);
      queue_stream(first, signal.size());
      wait_stream_done();
      check_registers("arm_edges, switch in a search");
      check_ignored_step("arm_edges, switch in a search", start, 5);
      if (switch_offsets.size() != 0) fail("a planned switch did not follow its tail score");
    end
    if (model.refused_arms != 0) fail("an arm was refused although a switch or an arm freed its room");
    if (model.slot_errors != 3) fail("the model did not count three dropped valids");
  endtask

  task automatic test_noise();
    signal.noise(6000, NOISE_VARIANCE);
    plan(20, COMMAND_ARM);
    queue_stream(0, signal.size());
    wait_stream_done();
    check_registers("noise");
    if (model.locks != 0) fail("noise alone locked");
    expect_register(REG_STATUS, 32'h5, "STATUS after noise alone (armed, 1,850 samples)");
    test_low_snr_frames();
  endtask

  // LOW-SNR FRAMES FROM FILE
  // Fields at -10 dB and a total level of 30 LSB rms that the detection and
  // search arithmetic must lock on. Each frame holds 2,801 samples with its
  // last field sample E at offset 2,100, and is armed with the sample at
  // offset 54, 200 samples before the field. The frames follow 2,000 zero
  // samples, so that no score of the preceding noise reaches them, and run
  // back to back with the documented thresholds.
  localparam int LOW_SNR_FRAMES = 8;
  localparam int LOW_SNR_LENGTH = 2801;
  localparam int LOW_SNR_END = 2100;
  localparam int LOW_SNR_LEAD = 2000;

  logic [16:0] low_snr_samples [LOW_SNR_FRAMES * LOW_SNR_LENGTH];
  logic [4:0] low_snr_fields [LOW_SNR_FRAMES];

  task automatic read_low_snr_files(string where, output bit complete);
    complete = 1'b0;

    // Words left at their marker show a short or missing file.
    foreach (low_snr_samples[n]) low_snr_samples[n] = 17'h1_0000;
    foreach (low_snr_fields[f]) low_snr_fields[f] = 5'h10;
    $readmemh("tests/cases/low_snr_frames.hex", low_snr_samples);
    $readmemh("tests/cases/low_snr_fields.hex", low_snr_fields);
    foreach (low_snr_samples[n]) begin
      if (low_snr_samples[n][16] !== 1'b0) begin
        fail($sformatf("%s: tests/cases/low_snr_frames.hex holds %0d samples, %0d needed", where, n,
                       $size(low_snr_samples)));
        return;
      end
    end
    foreach (low_snr_fields[f]) begin
      if (low_snr_fields[f][4:3] !== 2'b00) begin
        fail($sformatf("%s: tests/cases/low_snr_fields.hex holds no field value for frame %0d", where, f));
        return;
      end
    end
    complete = 1'b1;
  endtask

  function automatic void add_zero_lead();
    for (int n = 0; n < LOW_SNR_LEAD; n++) begin
      signal.stream_i.push_back(0);
      signal.stream_q.push_back(0);
    end
  endfunction

  // Appends frame f of the file and returns the stream position of its E.
  function automatic longint add_low_snr_frame(int f);
    frame_truth_t truth;
    int start = signal.size();
    for (int n = 0; n < LOW_SNR_LENGTH; n++) begin
      logic [15:0] word = low_snr_samples[f * LOW_SNR_LENGTH + n][15:0];
      signal.stream_i.push_back(int'($signed(word[15:8])));
      signal.stream_q.push_back(int'($signed(word[7:0])));
    end
    truth.last = start + LOW_SNR_END;
    truth.field = int'(low_snr_fields[f]);
    truth.frequency = 0.0;
    truth.timing = 0.0;
    truth.snr_db = -10.0;
    truth.corrupt = 1'b0;
    truth.recorded = 1'b1;
    signal.frames.push_back(truth);
    must_lock.push_back(1'b1);
    frame_found.push_back(1'b0);
    return truth.last;
  endfunction

  task automatic test_low_snr_frames();
    longint ends [$];
    int fields [$];
    string names [$];
    string where = "noise, low-SNR frames";
    int first;
    int first_lock = port_locks.size();
    int first_pulse = port_pulses.size();
    int first_arm = sample_arm_cycles.size();
    bit complete;

    read_low_snr_files(where, complete);
    if (!complete) return;

    first = signal.size();
    add_zero_lead();
    plan(first, COMMAND_SWITCH, 1'b1);
    for (int f = 0; f < LOW_SNR_FRAMES; f++) begin
      longint last = add_low_snr_frame(f);
      ends.push_back(last);
      fields.push_back(int'(low_snr_fields[f]));
      names.push_back($sformatf("frame %0d of the file, field %0d", f, low_snr_fields[f]));
      plan(int'(last) - AHEAD_ARM_SAMPLES, COMMAND_ARM_SAMPLE);
    end

    program_thresholds(ALARM_LEVEL, DFT_LEVEL, WHT_LEVEL);
    queue_stream(first, signal.size());
    wait_stream_done();
    check_registers(where);
    check_armed_locks(where, ends, fields, names, first_lock, first_pulse, first_arm);
  endtask

  // ARMED AHEAD WITH READY LOW
  // Every field is armed with the sample 200 samples before its first one,
  // after a switch strobe, and the controller takes no record from the arm
  // until E + 640, after the field's search. A strong field can raise its
  // alarm on a sidelobe and be superseded twice, and the second supersede
  // then finds no pair reserved. The field must still lock at its end.
  localparam int READY_LOW_AFTER_END = 640;  // samples from E to ready high

  task automatic test_ready_low_arms();
    localparam int SYNTHETIC = 5;
    real snrs [SYNTHETIC] = '{16.3, 0.0, 20.0, 5.0, 10.0};
    real offsets [SYNTHETIC] = '{0.0011, -0.0024, 0.0017, 0.0029, -0.0008};
    int synthetic_fields [SYNTHETIC] = '{1, 4, 6, 2, 7};
    int file_frames [2] = '{2, 5};
    longint ends [$];
    int fields [$];
    string names [$];
    string where = "backpressure, armed ahead with ready low";
    int first = signal.size();
    int first_lock = port_locks.size();
    int first_pulse = port_pulses.size();
    int first_arm = sample_arm_cycles.size();
    int refused = model.refused_arms;
    int first_silent = silent_supersedes;
    int first_held = held_alarms;
    bit complete;

    read_low_snr_files(where, complete);
    if (!complete) return;

    // file frames after a zero lead, as in the noise run
    add_zero_lead();
    foreach (file_frames[f]) begin
      ends.push_back(add_low_snr_frame(file_frames[f]));
      fields.push_back(int'(low_snr_fields[file_frames[f]]));
      names.push_back($sformatf("frame %0d of the file, field %0d", file_frames[f], low_snr_fields[file_frames[f]]));
    end

    foreach (snrs[f]) begin
      real amplitude = $sqrt(AHEAD_INPUT_POWER / (1.0 + 10.0 ** (-snrs[f] / 10.0)));
      ends.push_back(add_frame(amplitude, snrs[f], offsets[f], 0.0, synthetic_fields[f], 150, 950));
      fields.push_back(synthetic_fields[f]);
      names.push_back($sformatf("field %0d at %.1f dB, offset %.4f", synthetic_fields[f], snrs[f], offsets[f]));
    end

    foreach (ends[f]) begin
      int arm = int'(ends[f]) - AHEAD_ARM_SAMPLES;
      plan(arm, COMMAND_SWITCH, 1'b1);
      plan(arm, COMMAND_READY, 1'b1, 0);
      plan(arm, COMMAND_ARM_SAMPLE);
      plan(int'(ends[f]) + READY_LOW_AFTER_END + 1, COMMAND_READY, 1'b1, 1);
    end
    queue_stream(first, signal.size());
    wait_stream_done();
    check_registers(where);
    check_armed_locks(where, ends, fields, names, first_lock, first_pulse, first_arm);
    if (model.refused_arms != refused)
      fail($sformatf("%s: the model refused %0d arms", where, model.refused_arms - refused));
    $display("%s: %0d supersedes without a pair, %0d alarms on a held fail record", where,
             silent_supersedes - first_silent, held_alarms - first_held);
    if (silent_supersedes == first_silent || held_alarms == first_held)
      fail($sformatf("%s: both a supersede without a pair and an alarm on a held fail record are needed", where));
  endtask

  task automatic test_ring();
    logic [7:0] unmapped [6] = '{8'h04, 8'h07, 8'h0F, 8'h10, 8'h3F, 8'hFF};
    ring_result_t result;

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ALARM_THRESHOLD, ALARM_THRESHOLD_RESET, "ALARM_THRESHOLD reset");
    expect_register(REG_DFT_THRESHOLD, 0, "DFT_THRESHOLD reset");
    expect_register(REG_WHT_THRESHOLD, 0, "WHT_THRESHOLD reset");
    for (int address = REG_STATUS; address <= REG_LAST_OUTCOME; address++)
      expect_register(8'(address), 0, "reset value");

    // widths and read-back
    ring_write(REG_ALARM_THRESHOLD, 32'hFFFF_FFFF);
    ring_write(REG_DFT_THRESHOLD, 32'hDEAD_BEEF);
    ring_write(REG_WHT_THRESHOLD, 32'hFFFF_FFFF);
    check_thresholds("all ones");
    ring_write(REG_ALARM_THRESHOLD, 32'h0001_2345);
    ring_write(REG_DFT_THRESHOLD, 32'h0000_0001);
    ring_write(REG_WHT_THRESHOLD, 32'h00AB_CDEF);
    check_thresholds("pattern");

    // unmapped addresses
    foreach (unmapped[a]) begin
      ring_frame(2'd2, 6'd1, unmapped[a], 32'hFFFF_FFFF, 8'd0, result);
      if (!result.served) fail($sformatf("write to unmapped address %h not served", unmapped[a]));
      expect_register(unmapped[a], 0, "unmapped address");
    end
    check_thresholds("after unmapped writes");

    // frames that must pass unchanged
    ring_frame(2'd1, 6'd2, REG_ID, 32'h0102_0304, 8'h00, result);
    ring_frame(2'd2, 6'd0, REG_ALARM_THRESHOLD, 32'h0000_0005, 8'h00, result);
    ring_frame(2'd2, 6'd63, REG_DFT_THRESHOLD, 32'h0000_0005, 8'h01, result);
    ring_frame(2'd0, 6'd1, REG_ALARM_THRESHOLD, 32'h0000_0007, 8'h00, result);
    ring_frame(2'd3, 6'd1, REG_DFT_THRESHOLD, 32'h0000_0007, 8'h00, result);
    check_thresholds("after frames to other nodes");

    // the status byte is ORed
    ring_frame(2'd1, 6'd1, REG_ID, 32'h0, 8'hA4, result);
    if (!result.served || result.data !== ID_VALUE) fail("read with status bits preset not served");

    // thresholds in use: noise and one frame with the set thresholds
    program_thresholds(ALARM_LEVEL, DFT_LEVEL, WHT_LEVEL);
    signal.noise(1900, NOISE_VARIANCE);
    void'(add_frame(amplitude_at(-5.0), -5.0, 0.0015, 0.0, 7, 20, 5));
    signal.noise(600, NOISE_VARIANCE);
    plan(1890, COMMAND_ARM);
    queue_stream(0, signal.size());
    for (int read = 0; read < 20; read++) expect_register(REG_ID, ID_VALUE, "ID during traffic");
    wait_stream_done();
    check_registers("ring");
  endtask

  // Every field is sent three times with the same samples. Thresholds one
  // below both peaks lock, the transform peak itself fails with reason 1, and
  // the field sum itself fails with reason 2, so an error of either sign in
  // either peak changes one of the three records. The score peaks at E + 1.
  // A field whose alarm is forced eight samples before its end has its mark
  // on E, so the search centres on E - 1 and chooses h = +1, and one forced
  // two samples after the end centres on E + 1 and chooses h = -1.
  task automatic test_thresholds();
    real snrs [6] = '{0.0, 3.0, 5.0, 2.0, 4.0, 1.0};
    real offsets [6] = '{0.0011, -0.0013, 0.0024, -0.0021, 0.0006, -0.0007};
    real timings [6] = '{0.2, -0.3, 0.25, -0.2, 0.1, 0.0};
    int forced_alarms [6] = '{-8, 0, 0, 2, 0, 0};    // from the field end, 0 for an armed alarm
    edge_kind_t copies [3] = '{EDGE_LOCK, EDGE_PEAK, EDGE_FIELD_SUM};

    // two probes on noise, then every field three times
    signal.noise(ALARM_MIN_SAMPLES, NOISE_VARIANCE);
    add_edge_search(EDGE_PROBE, 1'b1, signal.size(), -1, -1);
    add_edge_search(EDGE_PROBE, 1'b1, 0, -1, -1);
    signal.noise(2000, NOISE_VARIANCE);
    foreach (snrs[f]) begin
      int first = signal.size();
      int last;
      int start;
      longint field_end;
      signal.noise(600, NOISE_VARIANCE);
      field_end = add_frame(amplitude_at(snrs[f]), snrs[f], offsets[f], timings[f], (3 * f + 5) % 8, 20, 10);
      last = signal.size();
      start = int'(field_end) + ((forced_alarms[f] != 0) ? forced_alarms[f] : -4);
      add_edge_search(copies[0], forced_alarms[f] != 0, start, f, signal.frames.size() - 1);
      for (int copy = 1; copy < 3; copy++) begin
        int shift = replay_frames(first, last, 1'b0);
        add_edge_search(copies[copy], forced_alarms[f] != 0, start + shift, f, signal.frames.size() - 1);
      end
    end
    signal.noise(SWITCH_DELAY + 20, NOISE_VARIANCE);

    look_ahead();
    plan_edge_searches();
    if (errors > 0) return;

    // Thresholds change only between searches. The tail of a field can raise
    // scores above the alarm level long after its end, so the alarm is shut
    // off during each search, and a fail record cannot lead to a second
    // alarm before the switch strobe ends the arm.
    queue_stream(0, signal.size());
    foreach (edge_searches[s]) begin
      if (s > 0) wait_streamed(edge_searches[s - 1].alarm + SWITCH_DELAY + 1);
      ring_write(REG_DFT_THRESHOLD, 32'(edge_searches[s].dft_threshold));
      ring_write(REG_WHT_THRESHOLD, 32'(edge_searches[s].wht_threshold));
      if (edge_searches[s].forced) begin
        // a zero threshold forces the alarm on the first sample after the arm
        wait_hold();
        ring_write(REG_ALARM_THRESHOLD, 0);
        repeat (RING_RELOAD_CYCLES + 8) @(negedge ring_clk);
        commands.push_front('{COMMAND_ARM, 0, 8});
        release_hold();
        wait_cycles(20);
        wait_hold();
        ring_write(REG_ALARM_THRESHOLD, ALARM_THRESHOLD_MASK);
        repeat (RING_RELOAD_CYCLES + 8) @(negedge ring_clk);
        release_hold();
      end else begin
        ring_write(REG_ALARM_THRESHOLD, 32'(ALARM_LEVEL));
        wait_streamed(edge_searches[s].alarm + SEARCH_START + 1);
        ring_write(REG_ALARM_THRESHOLD, ALARM_THRESHOLD_MASK);
      end
    end
    wait_stream_done();
    check_registers("thresholds");
    check_edge_outcomes();
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    model = new();
    signal = new(seed);
    random = new(seed + 1000);
    reset_both();
    if (test_name != "ring") program_thresholds(ALARM_LEVEL, DFT_LEVEL, WHT_LEVEL);

    case (test_name)
      "workload": test_workload();
      "rate14": test_rate14();
      "amplitude": test_amplitude();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "false_alarm": test_false_alarm();
      "high_snr": test_high_snr();
      "freq_edges": test_freq_edges();
      "arm_edges": test_arm_edges();
      "noise": test_noise();
      "ring": test_ring();
      "thresholds": test_thresholds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // CLOSING CHECKS
    settle();
    foreach (model.records[r]) fail($sformatf("expected record %s never offered", describe(model.records[r].data)));
    foreach (got_records[r]) fail($sformatf("record %s has no counterpart in the model", describe(got_records[r].data)));
    if (pending_pulses.size() > 0) fail($sformatf("%0d locks without an fe_corr_valid pulse", pending_pulses.size()));
    foreach (corrections[c])
      fail($sformatf("fe_corr_valid pulse of cycle %0d without a lock record offered", corrections[c].cycle));
    foreach (must_lock[f]) begin
      if (must_lock[f] && !frame_found[f])
        fail($sformatf("frame %0d (field end at stream position %0d, %.1f dB, offset %.4f) never locked", f,
                       signal.frames[f].last, signal.frames[f].snr_db, signal.frames[f].frequency));
      if (!must_lock[f] && frame_found[f]) fail($sformatf("frame %0d locked although it must not", f));
    end
    if (worst_alarm_latency >= 0) $display("FIGURE alarm_latency_cycles %0d", worst_alarm_latency);
    if (worst_report_latency >= 0) $display("FIGURE report_latency_cycles %0d", worst_report_latency);
    if (longest_search >= 0)
      $display("searches shown at the ports end %0d to %0d cycles after the valid of sample m + 11", shortest_search,
               longest_search);
    $display("run %s: %0d records checked, %0d ignored scores undetermined, %0d errors", test_name, records_seen,
             ignored_doubtful + ignored_possible, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

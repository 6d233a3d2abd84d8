// Controller for arming, alarms, the mark, search sequencing and the report queue.
module acq_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ctl_arm,
  input  logic        ctl_switch_window,
  input  logic        ctl_report_ready,
  output logic [31:0] ctl_report_data,
  output logic        ctl_report_valid,

  output logic [15:0] fe_corr_freq,
  output logic [11:0] fe_corr_timing,
  output logic        fe_corr_valid,

  input  logic        slot_error,
  input  logic        score_valid,
  input  logic [16:0] score,
  input  logic [11:0] score_index,

  input  logic [16:0] alarm_threshold,
  input  logic [31:0] config_dft_threshold,
  input  logic [23:0] config_wht_threshold,

  output logic        search_clock_enable,
  output logic        search_start,
  output logic [11:0] search_mark,
  output logic        search_abort,
  output logic [31:0] dft_threshold,
  output logic [23:0] wht_threshold,
  input  logic        search_done,
  input  logic        search_locked,
  input  logic [1:0]  search_reason,
  input  logic [2:0]  search_field,
  input  logic [6:0]  search_bin,
  input  logic [1:0]  search_hypothesis,
  input  logic [11:0] search_timing,
  input  logic [15:0] search_freq,

  output logic        status_armed,
  output logic        status_busy,
  output logic        status_primed,
  output logic [2:0]  status_queue_count,
  output logic [15:0] refused_arms,
  output logic [15:0] ignored_alarms,
  output logic [15:0] locks,
  output logic [15:0] fails,
  output logic [15:0] slot_errors,
  output logic [31:0] last_outcome
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [10:0] PRIMING_SAMPLES = 11'd1850;
  localparam logic [3:0] MARK_WINDOW = 4'd8;
  localparam logic [3:0] START_OFFSET = 4'd11;
  localparam logic [1:0] GATE_TAIL = 2'd3;

  localparam logic [3:0] TYPE_ALARM = 4'd1;
  localparam logic [3:0] TYPE_LOCK = 4'd2;
  localparam logic [3:0] TYPE_FAIL = 4'd3;
  localparam logic [31:0] SUPERSEDED_RECORD = {TYPE_FAIL, 24'd0, 2'd3, 2'd0};

  // PORT REGISTERS

  logic arm_q;
  logic switch_q;
  logic slot_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
      switch_q <= 1'b0;
      slot_error_q <= 1'b0;
    end else begin
      arm_q <= ctl_arm;
      switch_q <= ctl_switch_window;
      slot_error_q <= slot_error;
    end
  end

  // SCORE STAGE

  logic        score_valid_q;
  logic [16:0] score_q;
  logic [11:0] score_index_q;
  logic        above_threshold_q;
  logic        above_mark_q;
  logic        eligible_q;
  logic [10:0] scored_count_q;           // scores since the core reset, up to 1,850
  logic [16:0] mark_score_q;
  logic        score_stage_load;
  logic        score_stage_clock;

  // The gate also opens in reset, so that the asynchronous reset acts in a simulation that starts in reset.
  assign score_stage_load = score_valid || !rst_n;

  acq_clock_gate u_score_stage_gate (
    .clk         (clk),
    .enable      (score_stage_load),
    .test_enable (test_enable),
    .gated_clock (score_stage_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid_q <= 1'b0;
      scored_count_q <= '0;
    end else begin
      score_valid_q <= score_valid;
      if (score_valid) begin
        if (scored_count_q != PRIMING_SAMPLES) begin
          scored_count_q <= scored_count_q + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge score_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= '0;
      score_index_q <= '0;
      above_threshold_q <= 1'b0;
      above_mark_q <= 1'b0;
      eligible_q <= 1'b0;
    end else begin
      score_q <= score;
      score_index_q <= score_index;
      above_threshold_q <= score > alarm_threshold;
      above_mark_q <= score > mark_score_q;
      eligible_q <= scored_count_q >= PRIMING_SAMPLES - 11'd1;
    end
  end

  // DECISION

  logic        armed_q;
  logic        pair_q;                   // two entries held for the next alarm
  logic        held_q;                   // fail record held back in its entry, in last_outcome
  logic        busy_q;                   // from the alarm until its outcome is queued
  logic        owned_q;                  // the arm of the current alarm is still in force
  logic        running_q;                // search started and not yet done or aborted
  logic [3:0]  offset_q;                 // samples since the alarm, saturating
  logic [11:0] mark_index_q;
  logic [2:0]  filled_q;                 // queue count before the last transfer
  logic        taken_q;                  // a record was taken at the last edge
  logic [1:0]  push_count_q;             // records on their way into the queue

  logic        armed_d;
  logic        pair_d;
  logic        held_d;
  logic        busy_d;
  logic        owned_d;
  logic        running_d;
  logic [3:0]  offset_d;
  logic [11:0] mark_index_d;
  logic [16:0] mark_score_d;
  logic        start_d;
  logic        abort_d;
  logic        lock_d;

  logic [1:0]  push_count;
  logic [31:0] push_first;
  logic [31:0] push_second;
  logic        outcome_load;
  logic [31:0] outcome_record;
  logic [31:0] search_record;
  logic [31:0] alarm_record;

  logic [1:0]  refused_events;
  logic        ignored_event;
  logic        lock_event;
  logic        fail_event;

  logic [3:0]  sample_offset;
  logic        in_window;
  logic        superseded;
  logic [31:0] held_record;

  assign search_record = {search_locked ? TYPE_LOCK : TYPE_FAIL, search_field, search_bin, search_hypothesis,
                          search_timing, search_locked ? 2'd0 : search_reason, 2'd0};
  assign alarm_record = {TYPE_ALARM, score_index_q, score_q[15:0]};
  assign held_record = held_q ? last_outcome : search_record;
  assign sample_offset = (offset_q == 4'hF) ? offset_q : offset_q + 4'd1;
  assign in_window = sample_offset <= MARK_WINDOW;

  // A pair fits when the filled and reserved entries, with no pair held, leave two free. Pushes only turn
  // reserved entries into filled ones, so counting those in flight keeps the sum exact. The sum uses the
  // count before the last transfer and a taken record raises the bound, to keep a subtraction off the sum.
  function automatic logic pair_fits(input logic [2:0] filled, input logic taken, input logic [1:0] pending,
                                     input logic [1:0] pushes, input logic busy);
    logic [3:0] used;
    used = {1'b0, filled} + {2'b00, pending} + {2'b00, pushes} + {3'b000, busy};
    return used <= 4'(QUEUE_DEPTH - 2) + {3'b000, taken};
  endfunction

  always_comb begin
    armed_d = armed_q;
    pair_d = pair_q;
    held_d = held_q;
    busy_d = busy_q;
    owned_d = owned_q;
    running_d = running_q;
    offset_d = offset_q;
    mark_index_d = mark_index_q;
    mark_score_d = mark_score_q;
    start_d = 1'b0;
    abort_d = 1'b0;
    lock_d = 1'b0;
    push_count = 2'd0;
    push_first = '0;
    push_second = '0;
    outcome_load = 1'b0;
    outcome_record = search_record;
    refused_events = 2'd0;
    ignored_event = 1'b0;
    lock_event = 1'b0;
    fail_event = 1'b0;
    superseded = 1'b0;

    // search outcome
    if (search_done && running_q) begin
      running_d = 1'b0;
      busy_d = 1'b0;
      outcome_load = 1'b1;
      if (search_locked) begin
        push_count = 2'd1;
        push_first = search_record;
        lock_event = 1'b1;
        lock_d = 1'b1;
        // A lock ends only the arm that raised its alarm, not one given during the search.
        if (owned_q) begin
          armed_d = 1'b0;
          pair_d = 1'b0;
        end
      end else if (armed_d && !pair_d && !pair_fits(filled_q, taken_q, push_count_q, 2'd1, 1'b0)) begin
        // Keep the fail record back in its entry so that the next alarm of the arm can take it. Ending
        // the arm here would lose the frame whenever the controller leaves records in the queue.
        held_d = 1'b1;
      end else begin
        push_count = 2'd1;
        push_first = search_record;
        fail_event = 1'b1;
        if (armed_d && !pair_d) begin
          pair_d = 1'b1;
        end
      end
    end

    // switch strobe before arm
    if (switch_q) begin
      armed_d = 1'b0;
      pair_d = 1'b0;
      owned_d = 1'b0;
    end

    // held record leaves when the arm ends
    if ((switch_q || arm_q) && held_d) begin
      held_d = 1'b0;
      push_count = 2'd1;
      push_first = held_record;
      fail_event = 1'b1;
    end

    if (arm_q) begin
      pair_d = 1'b0;
      owned_d = 1'b0;
      if (pair_fits(filled_q, taken_q, push_count_q, push_count, busy_d)) begin
        armed_d = 1'b1;
        pair_d = 1'b1;
      end else begin
        armed_d = 1'b0;
        refused_events = refused_events + 2'd1;
      end
    end

    // held record leaves once a pair fits behind it
    if (held_d && armed_d && pair_fits(filled_q, taken_q, push_count_q, push_count, 1'b1)) begin
      held_d = 1'b0;
      pair_d = 1'b1;
      push_count = push_count + 2'd1;
      if (push_count == 2'd1) begin
        push_first = held_record;
      end else begin
        push_second = held_record;
      end
      fail_event = 1'b1;
    end

    // score of one sample
    if (score_valid_q) begin
      if (busy_d) begin
        // Scores above the threshold inside the mark window only move the mark and count as ignored alarms.
        if (in_window) begin
          if (above_mark_q) begin
            mark_index_d = score_index_q;
            mark_score_d = score_q;
          end
          ignored_event = above_threshold_q;
        end else if (above_threshold_q && above_mark_q && armed_d) begin
          superseded = 1'b1;
          abort_d = running_q;
          running_d = 1'b0;
          outcome_load = 1'b1;
          outcome_record = SUPERSEDED_RECORD;
          // Without a pair the new search takes the stopped search's entry, and no record is queued.
          if (pair_d) begin
            fail_event = 1'b1;
            push_count = 2'd2;
            push_first = SUPERSEDED_RECORD;
            push_second = alarm_record;
          end
          pair_d = 1'b0;
          owned_d = 1'b1;
          offset_d = 4'd0;
          mark_index_d = score_index_q;
          mark_score_d = score_q;
        end else begin
          ignored_event = above_threshold_q;
          if (sample_offset == START_OFFSET) begin
            start_d = 1'b1;
            running_d = 1'b1;
          end
        end
        if (!superseded) begin
          offset_d = sample_offset;
        end
      end else if (above_threshold_q && armed_d && (pair_d || held_d) && eligible_q) begin
        // A held fail record gives its entry to this alarm's outcome, and neither record is queued.
        if (pair_d) begin
          push_count = push_count + 2'd1;
          if (push_count == 2'd1) begin
            push_first = alarm_record;
          end else begin
            push_second = alarm_record;
          end
        end
        pair_d = 1'b0;
        held_d = 1'b0;
        busy_d = 1'b1;
        owned_d = 1'b1;
        offset_d = 4'd0;
        mark_index_d = score_index_q;
        mark_score_d = score_q;
      end
    end

    // next pair while busy
    if (armed_d && !pair_d && !held_d && pair_fits(filled_q, taken_q, push_count_q, push_count, busy_d)) begin
      pair_d = 1'b1;
    end
  end

  // SEARCH HANDSHAKE

  logic [1:0] gate_tail_q;
  logic [1:0] gate_tail_d;

  // The search clock runs a few cycles past done, so the search's own done pulse clears before its
  // clock stops. Otherwise done would still be high when the clock next starts.
  always_comb begin
    gate_tail_d = (gate_tail_q != 2'd0) ? gate_tail_q - 2'd1 : 2'd0;
    if (busy_q && !busy_d) begin
      gate_tail_d = GATE_TAIL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      pair_q <= 1'b0;
      held_q <= 1'b0;
      busy_q <= 1'b0;
      owned_q <= 1'b0;
      running_q <= 1'b0;
      gate_tail_q <= '0;
      search_clock_enable <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
    end else begin
      armed_q <= armed_d;
      pair_q <= pair_d;
      held_q <= held_d;
      busy_q <= busy_d;
      owned_q <= owned_d;
      running_q <= running_d;
      gate_tail_q <= gate_tail_d;
      search_clock_enable <= busy_d || (gate_tail_d != 2'd0);
      search_start <= start_d;
      search_abort <= abort_d;
    end
  end

  // DECISION GATE
  // The mark, the sample offset and the search's thresholds change only in a cycle with a score, and the
  // last outcome only in one with a score or a search's end. Both are registers, so the clock of those
  // registers runs only in such cycles. The gate also opens in reset, so that the asynchronous reset acts
  // in a simulation that starts in reset.
  logic decision_load;
  logic decision_clock;

  assign decision_load = score_valid_q || search_done || !rst_n;

  acq_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (test_enable),
    .gated_clock (decision_clock)
  );

  always_ff @(posedge decision_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
      mark_index_q <= '0;
      mark_score_q <= '0;
      dft_threshold <= '0;
      wht_threshold <= '0;
    end else begin
      offset_q <= offset_d;
      mark_index_q <= mark_index_d;
      mark_score_q <= mark_score_d;
      if (start_d) begin
        dft_threshold <= config_dft_threshold;
        wht_threshold <= config_wht_threshold;
      end
    end
  end

  // Every change that the gate carries comes in a cycle in which it is open.
  decision_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    (outcome_load || start_d || offset_d != offset_q || mark_index_d != mark_index_q ||
     mark_score_d != mark_score_q) |-> decision_load);

  assign search_mark = mark_index_q;

  // PUSH STAGE

  logic [31:0] push_first_q;
  logic [31:0] push_second_q;
  logic        lock_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count_q <= '0;
      push_first_q <= '0;
      push_second_q <= '0;
      lock_q <= 1'b0;
    end else begin
      push_count_q <= push_count;
      push_first_q <= push_first;
      push_second_q <= push_second;
      lock_q <= lock_d;
    end
  end

  // REPORT QUEUE

  // Ready loads only the port register, its valid and taken_q, to keep the late pin off the queue. The
  // entries behind the port register and their count are written as if nothing was taken and catch up
  // one cycle later from taken_q. The port register still takes ready itself, because a registered ready
  // would offer a taken record twice.
  logic [31:0] behind_q [QUEUE_DEPTH - 1];   // entries 1 to 3 before the last transfer
  logic [2:0]  queue_count;
  logic [31:0] entry [QUEUE_DEPTH];
  logic [31:0] entry_next [QUEUE_DEPTH];
  logic [2:0]  filled_next;
  logic        pop;

  // queue as it stands
  always_comb begin
    entry[0] = ctl_report_data;
    for (int index = 1; index < QUEUE_DEPTH; index++) begin
      entry[index] = behind_q[index - 1];
    end
    if (taken_q) begin
      for (int index = 1; index < QUEUE_DEPTH - 1; index++) begin
        entry[index] = behind_q[index];
      end
    end
  end

  assign queue_count = filled_q - {2'b00, taken_q};

  // pushes
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      entry_next[index] = entry[index];
      if (push_count_q != 2'd0 && index == int'(queue_count)) begin
        entry_next[index] = push_first_q;
      end
      if (push_count_q == 2'd2 && index == int'(queue_count) + 1) begin
        entry_next[index] = push_second_q;
      end
    end
    filled_next = queue_count + {1'b0, push_count_q};
  end

  assign pop = ctl_report_valid && ctl_report_ready;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_report_data <= '0;
      ctl_report_valid <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ctl_report_data <= pop ? entry_next[1] : entry_next[0];
      ctl_report_valid <= pop ? (filled_next > 3'd1) : (filled_next != 3'd0);
      taken_q <= pop;
    end
  end

  // entries behind the port register
  // With no push on its way and nothing taken at the last edge, every entry and the count hold, so their
  // clock runs only at the edges where one of the two registers is set. The gate also opens in reset, as
  // the counters' gate does.
  logic queue_load;
  logic queue_clock;

  assign queue_load = (push_count_q != 2'd0) || taken_q || !rst_n;

  acq_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (test_enable),
    .gated_clock (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        behind_q[index] <= '0;
      end
      filled_q <= '0;
    end else begin
      for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
        behind_q[index] <= entry_next[index + 1];
      end
      filled_q <= filled_next;
    end
  end

  // Reservations keep filled plus reserved entries within the depth, so a push always finds a free entry.
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, filled_q} + {2'b00, push_count_q} <= 4'(QUEUE_DEPTH) + {3'b000, taken_q});

  // A held fail record belongs to an arm in force and waits for no search.
  held_armed: assert property (@(posedge clk) disable iff (!rst_n) held_q |-> armed_q && !busy_q);

  // valid against the count
  report_valid_count: assert property (@(posedge clk) disable iff (!rst_n)
    ctl_report_valid == (queue_count != 3'd0));

  // CORRECTION OUTPUT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_corr_freq <= '0;
      fe_corr_timing <= '0;
      fe_corr_valid <= 1'b0;
    end else begin
      fe_corr_valid <= lock_q;
      if (lock_q) begin
        fe_corr_freq <= search_freq;
        fe_corr_timing <= search_timing;
      end
    end
  end

  // COUNTERS

  logic [1:0] refused_events_q;
  logic       ignored_event_q;
  logic       lock_event_q;
  logic       fail_event_q;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_events_q <= '0;
      ignored_event_q <= 1'b0;
      lock_event_q <= 1'b0;
      fail_event_q <= 1'b0;
    end else begin
      refused_events_q <= refused_events;
      // Gated by the armed register, not by armed_d, whose driver could not take the metal-only change's wire.
      ignored_event_q <= ignored_event & armed_q;
      lock_event_q <= lock_event;
      fail_event_q <= fail_event;
    end
  end

  always_ff @(posedge decision_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_outcome <= '0;
    end else if (outcome_load) begin
      last_outcome <= outcome_record;
    end
  end

  // A counter steps only on an event registered at the edge before, so the counters' clock runs only at
  // those edges. The gate also opens in reset, so that the asynchronous reset acts in a simulation that
  // starts in reset.
  logic counter_load;
  logic counter_clock;

  assign counter_load = (refused_events_q != 2'd0) || ignored_event_q || lock_event_q || fail_event_q ||
                        slot_error_q || !rst_n;

  acq_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_load),
    .test_enable (test_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      refused_arms <= '0;
      ignored_alarms <= '0;
      locks <= '0;
      fails <= '0;
      slot_errors <= '0;
    end else begin
      refused_arms <= saturating_add(refused_arms, refused_events_q);
      ignored_alarms <= saturating_add(ignored_alarms, {1'b0, ignored_event_q});
      locks <= saturating_add(locks, {1'b0, lock_event_q});
      fails <= saturating_add(fails, {1'b0, fail_event_q});
      slot_errors <= saturating_add(slot_errors, {1'b0, slot_error_q});
    end
  end

  // STATUS

  assign status_armed = armed_q;
  assign status_busy = busy_q;
  assign status_primed = scored_count_q == PRIMING_SAMPLES;
  assign status_queue_count = queue_count;

endmodule

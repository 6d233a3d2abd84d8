// Frequency search: block correlations at three timing hypotheses, energy choice, 128-bin transform and field sums.
module acq_freq_search (
  input  logic               clk,
  input  logic               core_clock,          // clk_core ahead of the search gate
  input  logic               search_clock_enable, // enable of the search gate
  input  logic               test_enable,
  input  logic               rst_n,
  input  logic               search_start,
  input  logic [11:0]        search_mark,
  input  logic               search_abort,
  input  logic [31:0]        dft_threshold,
  input  logic [23:0]        wht_threshold,
  output logic               search_done,
  output logic               search_locked,
  output logic [1:0]         search_reason,
  output logic [2:0]         search_field,
  output logic [6:0]         search_bin,
  output logic [1:0]         search_hypothesis,
  output logic [11:0]        search_timing,
  output logic [15:0]        search_freq,
  output logic               capture_read_request,
  output logic [9:0]         capture_read_word,
  input  logic               capture_read_grant,
  input  logic [31:0]        capture_read_data_0,
  input  logic [31:0]        capture_read_data_1,
  output logic               decode_clock_enable,
  output logic               decode_start,
  output logic               decode_abort,
  output logic               field_term_valid,
  output logic signed [23:0] field_term_i,
  output logic signed [23:0] field_term_q,
  output logic signed [27:0] field_pilot_sum_i,
  output logic signed [27:0] field_pilot_sum_q,
  input  logic               decode_done,
  input  logic [2:0]         decode_field,
  input  logic [1:0]         decode_hypothesis,
  input  logic [18:0]        decode_score
);

  localparam logic [10:0] FIELD_START_OFFSET = 11'd1848;  // M minus first sample of hypothesis -1
  localparam logic [9:0]  LAST_READ = 10'd924;            // 925 words cover 924 symbols

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CORRELATE,
    STATE_CHOOSE,
    STATE_TRANSFORM,
    STATE_PEAK,
    STATE_DECODE,
    STATE_FINISH
  } state_t;

  state_t state_q;
  logic   restart;

  // SEQUENCE
  assign restart = search_abort || search_start;
  assign decode_abort = restart;

  logic       choose_step_q;
  logic [1:0] peak_step_q;
  logic [4:0] energy_count_q;
  logic       energy_valid;
  logic       magnitude_valid;
  logic       magnitude_high_half;
  logic [5:0] result_pair_q;
  logic [6:0] peak_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      choose_step_q <= 1'b0;
      peak_step_q <= 2'd0;
    end else if (search_abort) begin
      state_q <= STATE_IDLE;
    end else if (search_start) begin
      state_q <= STATE_CORRELATE;
    end else begin
      case (state_q)
        STATE_CORRELATE: begin
          if (energy_valid && energy_count_q == 5'd16) begin
            state_q <= STATE_CHOOSE;
            choose_step_q <= 1'b0;
          end
        end
        STATE_CHOOSE: begin
          choose_step_q <= 1'b1;
          if (choose_step_q) begin
            state_q <= STATE_TRANSFORM;
          end
        end
        STATE_TRANSFORM: begin
          if (magnitude_valid && magnitude_high_half && result_pair_q == 6'd63) begin
            state_q <= STATE_PEAK;
            peak_step_q <= 2'd0;
          end
        end
        STATE_PEAK: begin
          peak_step_q <= peak_step_q + 2'd1;
          if (peak_step_q == 2'd2) begin
            state_q <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (decode_done) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          state_q <= STATE_IDLE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // MARK
  logic [10:0] first_sample;
  logic [11:0] mark_q;
  logic        odd_start_q;  // first sample of hypothesis -1 is odd

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_q <= 12'd0;
      odd_start_q <= 1'b0;
    end else if (search_start) begin
      mark_q <= search_mark;
      odd_start_q <= first_sample[0];
    end
  end

  // CAPTURE READS
  logic [9:0]  reads_left_q;
  logic        read_granted;
  logic [2:0]  granted_q;
  logic [2:0]  granted_macro_q;

  assign first_sample = search_mark[10:0] - FIELD_START_OFFSET;
  assign read_granted = capture_read_request && capture_read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_request <= 1'b0;
      capture_read_word <= 10'd0;
      reads_left_q <= 10'd0;
    end else if (search_abort) begin
      capture_read_request <= 1'b0;
    end else if (search_start) begin
      capture_read_request <= 1'b1;
      capture_read_word <= first_sample[10:1];
      reads_left_q <= LAST_READ;
    end else if (read_granted) begin
      capture_read_word <= capture_read_word + 10'd1;
      reads_left_q <= reads_left_q - 10'd1;
      if (reads_left_q == 10'd0) begin
        capture_read_request <= 1'b0;
      end
    end
  end

  // Read data reaches the capture pin registers three cycles after the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= 3'b000;
      granted_macro_q <= 3'b000;
    end else if (restart) begin
      granted_q <= 3'b000;
    end else begin
      granted_q <= {granted_q[1:0], read_granted};
      granted_macro_q <= {granted_macro_q[1:0], capture_read_word[0]};
    end
  end

  // WORD PAIR
  logic [31:0] older_word_q;
  logic [31:0] newer_word_q;
  logic        word_seen_q;
  logic        symbol_valid_q;

  always_ff @(posedge clk) begin
    if (granted_q[2]) begin
      newer_word_q <= granted_macro_q[2] ? capture_read_data_1 : capture_read_data_0;
      older_word_q <= newer_word_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_seen_q <= 1'b0;
      symbol_valid_q <= 1'b0;
    end else if (restart) begin
      word_seen_q <= 1'b0;
      symbol_valid_q <= 1'b0;
    end else begin
      word_seen_q <= word_seen_q || granted_q[2];
      symbol_valid_q <= granted_q[2] && word_seen_q;
    end
  end

  // CHIPS AND BLOCK POSITION
  logic [10:0] chip_high_q;  // u(j) to u(j + 10)
  logic [10:0] chip_low_q;   // w(j) to w(j + 10)
  logic [4:0]  chip_in_block_q;
  logic [5:0]  block_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_high_q <= 11'h7FF;
      chip_low_q <= 11'h7FF;
      chip_in_block_q <= 5'd0;
      block_q <= 6'd0;
    end else if (search_start) begin
      chip_high_q <= 11'h7FF;
      chip_low_q <= 11'h7FF;
      chip_in_block_q <= 5'd0;
      block_q <= 6'd0;
    end else if (symbol_valid_q) begin
      chip_high_q <= {chip_high_q[2] ^ chip_high_q[0], chip_high_q[10:1]};
      chip_low_q <= {chip_low_q[8] ^ chip_low_q[5] ^ chip_low_q[2] ^ chip_low_q[0], chip_low_q[10:1]};
      if (chip_in_block_q == 5'd27) begin
        chip_in_block_q <= 5'd0;
        block_q <= block_q + 6'd1;
      end else begin
        chip_in_block_q <= chip_in_block_q + 5'd1;
      end
    end
  end

  // DESPREAD
  function automatic logic [17:0] despread(input logic [15:0] sample, input logic [1:0] phase);
    logic signed [8:0] part_i;
    logic signed [8:0] part_q;
    part_i = {sample[15], sample[15:8]};
    part_q = {sample[7], sample[7:0]};
    case (phase)
      2'd0: despread = {part_i, part_q};
      2'd1: despread = {part_q, -part_i};
      2'd2: despread = {-part_i, -part_q};
      default: despread = {-part_q, part_i};
    endcase
  endfunction

  logic [15:0]       hypothesis_sample [3];
  logic [1:0]        chip_phase;
  logic signed [8:0] despread_i_q [3];
  logic signed [8:0] despread_q_q [3];
  logic              despread_valid_q;
  logic              despread_first_q;
  logic              despread_last_q;
  logic              despread_pilot_q;

  assign hypothesis_sample[0] = odd_start_q ? older_word_q[31:16] : older_word_q[15:0];
  assign hypothesis_sample[1] = odd_start_q ? newer_word_q[15:0] : older_word_q[31:16];
  assign hypothesis_sample[2] = odd_start_q ? newer_word_q[31:16] : newer_word_q[15:0];
  assign chip_phase = {chip_high_q[0], chip_low_q[0]};

  always_ff @(posedge clk) begin
    for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
      {despread_i_q[hypothesis], despread_q_q[hypothesis]} <= despread(hypothesis_sample[hypothesis], chip_phase);
    end
    despread_first_q <= chip_in_block_q == 5'd0;
    despread_last_q <= chip_in_block_q == 5'd27;
    despread_pilot_q <= !block_q[0];
  end

  // BLOCK CORRELATIONS
  logic signed [12:0] correlation_i_q [3];
  logic signed [12:0] correlation_q_q [3];
  logic               pilot_end;
  logic               codeword_end;

  assign pilot_end = despread_valid_q && despread_last_q && despread_pilot_q && !restart;
  assign codeword_end = despread_valid_q && despread_last_q && !despread_pilot_q && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_valid_q <= 1'b0;
    end else if (restart) begin
      despread_valid_q <= 1'b0;
    end else begin
      despread_valid_q <= symbol_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (despread_valid_q) begin
      for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
        if (despread_first_q) begin
          correlation_i_q[hypothesis] <= 13'(despread_i_q[hypothesis]);
          correlation_q_q[hypothesis] <= 13'(despread_q_q[hypothesis]);
        end else begin
          correlation_i_q[hypothesis] <= correlation_i_q[hypothesis] + 13'(despread_i_q[hypothesis]);
          correlation_q_q[hypothesis] <= correlation_q_q[hypothesis] + 13'(despread_q_q[hypothesis]);
        end
      end
    end
  end

  // BLOCK STORES
  // Stores shift in block order, so the oldest block sits at the far end and is read first.
  logic signed [12:0] pilot_i_q [3][17];
  logic signed [12:0] pilot_q_q [3][17];
  logic signed [12:0] codeword_i_q [3][16];
  logic signed [12:0] codeword_q_q [3][16];
  logic               store_pilot_q [3];        // one per hypothesis
  logic               store_codeword_q [3];
  logic               shift_pilot_q;
  logic               shift_codeword_q;
  logic               transform_issue_q;
  logic               transform_issue_next;
  logic               field_pilot_next;
  logic               field_codeword_next;
  logic [1:0]         choice_q;

  // The select of each hypothesis is registered in a copy of its own, and
  // synthesis must keep the copies apart, because a single select cannot
  // reach the whole store within a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
        store_pilot_q[hypothesis] <= 1'b0;
        store_codeword_q[hypothesis] <= 1'b0;
      end
      shift_pilot_q <= 1'b0;
      shift_codeword_q <= 1'b0;
    end else begin
      for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
        store_pilot_q[hypothesis] <= pilot_end;
        store_codeword_q[hypothesis] <= codeword_end;
      end
      shift_pilot_q <= pilot_end || transform_issue_next || field_pilot_next;
      shift_codeword_q <= codeword_end || field_codeword_next;
    end
  end

  // STORE CLOCK GATES
  // Each store shifts only in the search clock's cycles in which its shift
  // register is set, so its gate on clk_core takes both enables. The gates
  // stand beside the search gate, so the stores' flops are no deeper in the
  // tree than the other search flops.
  logic pilot_store_clock;
  logic codeword_store_clock;

  acq_clock_gate u_pilot_store_gate (
    .clk         (core_clock),
    .enable      (search_clock_enable && shift_pilot_q),
    .test_enable (test_enable),
    .gated_clock (pilot_store_clock)
  );

  acq_clock_gate u_codeword_store_gate (
    .clk         (core_clock),
    .enable      (search_clock_enable && shift_codeword_q),
    .test_enable (test_enable),
    .gated_clock (codeword_store_clock)
  );

  always_ff @(posedge pilot_store_clock) begin
    for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
      pilot_i_q[hypothesis][0] <= store_pilot_q[hypothesis] ? correlation_i_q[hypothesis] : pilot_i_q[hypothesis][16];
      pilot_q_q[hypothesis][0] <= store_pilot_q[hypothesis] ? correlation_q_q[hypothesis] : pilot_q_q[hypothesis][16];
      for (int position = 1; position < 17; position++) begin
        pilot_i_q[hypothesis][position] <= pilot_i_q[hypothesis][position-1];
        pilot_q_q[hypothesis][position] <= pilot_q_q[hypothesis][position-1];
      end
    end
  end

  always_ff @(posedge codeword_store_clock) begin
    for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
      codeword_i_q[hypothesis][0] <= store_codeword_q[hypothesis] ? correlation_i_q[hypothesis] : codeword_i_q[hypothesis][15];
      codeword_q_q[hypothesis][0] <= store_codeword_q[hypothesis] ? correlation_q_q[hypothesis] : codeword_q_q[hypothesis][15];
      for (int position = 1; position < 16; position++) begin
        codeword_i_q[hypothesis][position] <= codeword_i_q[hypothesis][position-1];
        codeword_q_q[hypothesis][position] <= codeword_q_q[hypothesis][position-1];
      end
    end
  end

  // PILOT ENERGIES
  logic [13:0] pilot_magnitude [3];
  logic [2:0]  pilot_magnitude_valid;
  logic [16:0] energy_q [3];
  logic [16:0] best_energy_q;

  for (genvar hypothesis = 0; hypothesis < 3; hypothesis++) begin : g_pilot_magnitude
    acq_magnitude #(.WIDTH(13)) u_magnitude (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (restart),
      .in_valid  (store_pilot_q[hypothesis]),
      .in_i      (correlation_i_q[hypothesis]),
      .in_q      (correlation_q_q[hypothesis]),
      .out_valid (pilot_magnitude_valid[hypothesis]),
      .magnitude (pilot_magnitude[hypothesis])
    );
  end

  assign energy_valid = pilot_magnitude_valid[0] && (state_q == STATE_CORRELATE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_count_q <= 5'd0;
    end else if (search_start) begin
      energy_count_q <= 5'd0;
    end else if (energy_valid) begin
      energy_count_q <= energy_count_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int hypothesis = 0; hypothesis < 3; hypothesis++) begin
      if (search_start) begin
        energy_q[hypothesis] <= 17'd0;
      end else if (energy_valid) begin
        energy_q[hypothesis] <= energy_q[hypothesis] + 17'(pilot_magnitude[hypothesis]);
      end
    end
  end

  // HYPOTHESIS CHOICE
  // Index 1 is h = 0, and a later hypothesis replaces it only when its energy is strictly larger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_q <= 2'd1;
    end else if (state_q == STATE_CHOOSE) begin
      if (!choose_step_q) begin
        choice_q <= (energy_q[0] > energy_q[1]) ? 2'd0 : 2'd1;
      end else if (energy_q[2] > best_energy_q) begin
        choice_q <= 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    best_energy_q <= (energy_q[0] > energy_q[1]) ? energy_q[0] : energy_q[1];
  end

  // TRANSFORM ISSUE
  logic [5:0] issue_pair_q;
  logic [4:0] issue_term_q;
  logic [7:0] twiddle_index_q;
  logic       transform_begin;
  logic       transform_last;

  assign transform_begin = (state_q == STATE_CHOOSE) && choose_step_q && !restart;
  assign transform_last = (issue_term_q == 5'd16) && (issue_pair_q == 6'd63);
  assign transform_issue_next = transform_begin || (transform_issue_q && !transform_last && !restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_issue_q <= 1'b0;
    end else begin
      transform_issue_q <= transform_issue_next;
    end
  end

  // FIELD PASS ISSUE
  // Each pass reads one hypothesis, 17 pilots at angle 2 k* k and then 16 codewords at angle k_s (2i + 1).
  logic       field_begin;
  logic       field_pilot_q;
  logic       field_codeword_q;
  logic       field_pilot_last;
  logic       field_codeword_last;
  logic [1:0] pass_hypothesis_q;
  logic [7:0] bin_step;

  assign field_begin = (state_q == STATE_PEAK) && (peak_step_q == 2'd2) && !restart;
  assign field_pilot_last = field_pilot_q && (issue_term_q == 5'd16);
  assign field_codeword_last = field_codeword_q && (issue_term_q == 5'd15);
  assign field_pilot_next = field_begin
                         || (!restart && ((field_pilot_q && !field_pilot_last)
                                          || (field_codeword_last && pass_hypothesis_q != 2'd2)));
  assign field_codeword_next = !restart && (field_pilot_last || (field_codeword_q && !field_codeword_last));
  assign bin_step = {peak_bin_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_pilot_q <= 1'b0;
      field_codeword_q <= 1'b0;
    end else begin
      field_pilot_q <= field_pilot_next;
      field_codeword_q <= field_codeword_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_hypothesis_q <= 2'd0;
    end else if (field_begin) begin
      pass_hypothesis_q <= 2'd0;
    end else if (field_codeword_last) begin
      pass_hypothesis_q <= pass_hypothesis_q + 2'd1;
    end
  end

  // TERM COUNT AND TWIDDLE INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pair_q <= 6'd0;
      issue_term_q <= 5'd0;
      twiddle_index_q <= 8'd0;
    end else if (transform_begin || field_begin) begin
      issue_pair_q <= 6'd0;
      issue_term_q <= 5'd0;
      twiddle_index_q <= 8'd0;
    end else if (!restart) begin
      if (transform_issue_q) begin
        if (issue_term_q == 5'd16) begin
          issue_term_q <= 5'd0;
          twiddle_index_q <= 8'd0;
          issue_pair_q <= issue_pair_q + 6'd1;
        end else begin
          issue_term_q <= issue_term_q + 5'd1;
          twiddle_index_q <= twiddle_index_q + {1'b0, issue_pair_q, 1'b0};
        end
      end else if (field_pilot_last) begin
        issue_term_q <= 5'd0;
        twiddle_index_q <= {peak_bin_q[6], peak_bin_q};
      end else if (field_codeword_last) begin
        issue_term_q <= 5'd0;
        twiddle_index_q <= 8'd0;
      end else if (field_pilot_q || field_codeword_q) begin
        issue_term_q <= issue_term_q + 5'd1;
        twiddle_index_q <= twiddle_index_q + bin_step;
      end
    end
  end

  // TRANSFORM DATAPATH
  // Bin a + 64 uses the twiddle of bin a negated at odd terms, so one product serves both bins.
  logic signed [12:0] term_i_q [2];
  logic signed [12:0] term_q_q [2];
  logic signed [9:0]  twiddle_cosine;
  logic signed [9:0]  twiddle_sine;
  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_qc;
  logic signed [22:0] product_is;
  logic signed [23:0] rotated_i_q;
  logic signed [23:0] rotated_q_q;
  logic [4:0]         term_valid_q;
  logic [4:0]         term_first_q;
  logic [4:0]         term_odd_q;
  logic [4:0]         term_last_q;
  logic [4:0]         term_codeword_q;
  logic [1:0]         read_hypothesis;

  assign read_hypothesis = (state_q == STATE_DECODE) ? pass_hypothesis_q : choice_q;

  always_ff @(posedge clk) begin
    if (field_codeword_q) begin
      term_i_q[0] <= codeword_i_q[pass_hypothesis_q][15];
      term_q_q[0] <= codeword_q_q[pass_hypothesis_q][15];
    end else begin
      term_i_q[0] <= pilot_i_q[read_hypothesis][16];
      term_q_q[0] <= pilot_q_q[read_hypothesis][16];
    end
    term_i_q[1] <= term_i_q[0];
    term_q_q[1] <= term_q_q[0];
  end

  acq_twiddle_rom u_twiddle (
    .clk    (clk),
    .index  (twiddle_index_q),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  acq_multiplier #(.A_WIDTH(13), .B_WIDTH(10)) u_multiplier_ic (
    .clk     (clk),
    .a       (term_i_q[1]),
    .b       (twiddle_cosine),
    .product (product_ic)
  );

  acq_multiplier #(.A_WIDTH(13), .B_WIDTH(10)) u_multiplier_qs (
    .clk     (clk),
    .a       (term_q_q[1]),
    .b       (twiddle_sine),
    .product (product_qs)
  );

  acq_multiplier #(.A_WIDTH(13), .B_WIDTH(10)) u_multiplier_qc (
    .clk     (clk),
    .a       (term_q_q[1]),
    .b       (twiddle_cosine),
    .product (product_qc)
  );

  acq_multiplier #(.A_WIDTH(13), .B_WIDTH(10)) u_multiplier_is (
    .clk     (clk),
    .a       (term_i_q[1]),
    .b       (twiddle_sine),
    .product (product_is)
  );

  always_ff @(posedge clk) begin
    rotated_i_q <= 24'(product_ic) + 24'(product_qs);
    rotated_q_q <= 24'(product_qc) - 24'(product_is);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 5'd0;
    end else if (restart) begin
      term_valid_q <= 5'd0;
    end else begin
      term_valid_q <= {term_valid_q[3:0], transform_issue_q || field_pilot_q || field_codeword_q};
    end
  end

  always_ff @(posedge clk) begin
    term_first_q <= {term_first_q[3:0], issue_term_q == 5'd0};
    term_odd_q <= {term_odd_q[3:0], issue_term_q[0]};
    term_last_q <= {term_last_q[3:0], issue_term_q == 5'd16};
    term_codeword_q <= {term_codeword_q[3:0], field_codeword_q};
  end

  // BIN ACCUMULATORS
  // A field pass sums its pilots in the low bin, and the sum stays there while the codeword terms go to the decoder.
  logic signed [27:0] low_bin_i_q;
  logic signed [27:0] low_bin_q_q;
  logic signed [27:0] high_bin_i_q;
  logic signed [27:0] high_bin_q_q;
  logic signed [27:0] held_high_i_q;
  logic signed [27:0] held_high_q_q;
  logic               pair_done_q;
  logic               select_low_q [2];  // one per part of the magnitude input
  logic               high_pending_q;
  logic               pair_end;

  assign pair_end = term_valid_q[4] && term_last_q[4] && (state_q == STATE_TRANSFORM);

  always_ff @(posedge clk) begin
    if (term_valid_q[4] && !term_codeword_q[4]) begin
      if (term_first_q[4]) begin
        low_bin_i_q <= 28'(rotated_i_q);
        low_bin_q_q <= 28'(rotated_q_q);
        high_bin_i_q <= 28'(rotated_i_q);
        high_bin_q_q <= 28'(rotated_q_q);
      end else begin
        low_bin_i_q <= low_bin_i_q + 28'(rotated_i_q);
        low_bin_q_q <= low_bin_q_q + 28'(rotated_q_q);
        high_bin_i_q <= term_odd_q[4] ? high_bin_i_q - 28'(rotated_i_q) : high_bin_i_q + 28'(rotated_i_q);
        high_bin_q_q <= term_odd_q[4] ? high_bin_q_q - 28'(rotated_q_q) : high_bin_q_q + 28'(rotated_q_q);
      end
    end
    if (pair_done_q) begin
      held_high_i_q <= high_bin_i_q;
      held_high_q_q <= high_bin_q_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_done_q <= 1'b0;
      select_low_q <= '{default: 1'b0};
      high_pending_q <= 1'b0;
    end else if (restart) begin
      pair_done_q <= 1'b0;
      select_low_q <= '{default: 1'b0};
      high_pending_q <= 1'b0;
    end else begin
      pair_done_q <= pair_end;
      select_low_q <= '{default: pair_end};
      high_pending_q <= pair_done_q;
    end
  end

  // BIN MAGNITUDES
  logic               bin_magnitude_in_valid;
  logic signed [27:0] bin_magnitude_in_i;
  logic signed [27:0] bin_magnitude_in_q;
  logic               bin_magnitude_valid;
  logic [28:0]        bin_magnitude;
  logic [3:0]         high_half_q;

  // The input select uses its own copies of pair_done_q, and synthesis must
  // keep them, because the bin register enables would otherwise load it.
  assign bin_magnitude_in_valid = pair_done_q || high_pending_q;
  assign bin_magnitude_in_i = select_low_q[0] ? low_bin_i_q : held_high_i_q;
  assign bin_magnitude_in_q = select_low_q[1] ? low_bin_q_q : held_high_q_q;

  acq_magnitude #(.WIDTH(28)) u_bin_magnitude (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (restart),
    .in_valid  (bin_magnitude_in_valid),
    .in_i      (bin_magnitude_in_i),
    .in_q      (bin_magnitude_in_q),
    .out_valid (bin_magnitude_valid),
    .magnitude (bin_magnitude)
  );

  always_ff @(posedge clk) begin
    high_half_q <= {high_half_q[2:0], high_pending_q};
  end

  assign magnitude_valid = bin_magnitude_valid && (state_q == STATE_TRANSFORM);
  assign magnitude_high_half = high_half_q[3];

  // PEAK PER HALF
  // Bins 0 to 63 and 64 to 127 each arrive in rising order, so a strict compare keeps the lowest bin.
  logic [28:0]        best_low_magnitude_q;
  logic [28:0]        best_high_magnitude_q;
  logic [5:0]         best_low_bin_q;
  logic [5:0]         best_high_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pair_q <= 6'd0;
    end else if (state_q == STATE_CHOOSE) begin
      result_pair_q <= 6'd0;
    end else if (magnitude_valid && magnitude_high_half) begin
      result_pair_q <= result_pair_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid && !magnitude_high_half) begin
      if (result_pair_q == 6'd0 || bin_magnitude > best_low_magnitude_q) begin
        best_low_magnitude_q <= bin_magnitude;
        best_low_bin_q <= result_pair_q;
      end
    end
    if (magnitude_valid && magnitude_high_half) begin
      if (result_pair_q == 6'd0 || bin_magnitude > best_high_magnitude_q) begin
        best_high_magnitude_q <= bin_magnitude;
        best_high_bin_q <= result_pair_q;
      end
    end
  end

  // PEAK AND CONFIRMATION
  logic [28:0]        peak_magnitude_q;
  logic               dft_confirmed_q;
  logic               wht_confirmed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude_q <= 29'd0;
      peak_bin_q <= 7'd0;
    end else if (state_q == STATE_PEAK && peak_step_q == 2'd0) begin
      if (best_high_magnitude_q > best_low_magnitude_q) begin
        peak_magnitude_q <= best_high_magnitude_q;
        peak_bin_q <= {1'b1, best_high_bin_q};
      end else begin
        peak_magnitude_q <= best_low_magnitude_q;
        peak_bin_q <= {1'b0, best_low_bin_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    dft_confirmed_q <= {3'b000, peak_magnitude_q} > dft_threshold;
    wht_confirmed_q <= {5'b00000, decode_score} > wht_threshold;
  end

  // FREQUENCY WORD
  // floor(-k_s x 585 / 128) with 585 = 512 + 64 + 8 + 1
  logic signed [7:0]  negated_bin_q;
  logic signed [17:0] frequency_upper_q;
  logic signed [17:0] frequency_lower_q;
  logic signed [17:0] frequency_product_q;

  always_ff @(posedge clk) begin
    negated_bin_q <= -$signed({peak_bin_q[6], peak_bin_q});
    frequency_upper_q <= (18'(negated_bin_q) <<< 9) + (18'(negated_bin_q) <<< 6);
    frequency_lower_q <= (18'(negated_bin_q) <<< 3) + 18'(negated_bin_q);
    frequency_product_q <= frequency_upper_q + frequency_lower_q;
  end

  // DECODER HANDSHAKE
  // The decoder clock is enabled two cycles ahead of the start and stays on through the cycle of its done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_clock_enable <= 1'b0;
      decode_start <= 1'b0;
    end else if (restart) begin
      decode_clock_enable <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      if (state_q == STATE_PEAK && peak_step_q == 2'd1) begin
        decode_clock_enable <= 1'b1;
      end else if (state_q == STATE_DECODE && decode_done) begin
        decode_clock_enable <= 1'b0;
      end
      decode_start <= state_q == STATE_PEAK && peak_step_q == 2'd2;
    end
  end

  // FIELD TERMS TO THE DECODER
  assign field_term_valid = term_valid_q[4] && term_codeword_q[4];
  assign field_term_i = rotated_i_q;
  assign field_term_q = rotated_q_q;
  assign field_pilot_sum_i = low_bin_i_q;
  assign field_pilot_sum_q = low_bin_q_q;

  // OUTCOME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      search_locked <= 1'b0;
      search_reason <= 2'd0;
      search_field <= 3'd0;
      search_bin <= 7'd0;
      search_hypothesis <= 2'd0;
      search_timing <= 12'd0;
      search_freq <= 16'd0;
    end else begin
      search_done <= (state_q == STATE_FINISH) && !restart;
      if (state_q == STATE_FINISH && !restart) begin
        search_field <= decode_field;
        search_locked <= dft_confirmed_q && wht_confirmed_q;
        search_reason <= !dft_confirmed_q ? 2'd1 : (!wht_confirmed_q ? 2'd2 : 2'd0);
        search_bin <= peak_bin_q;
        search_hypothesis <= decode_hypothesis;
        search_timing <= mark_q + {10'd0, decode_hypothesis} - 12'd2;
        search_freq <= 16'(frequency_product_q >>> 7);
      end
    end
  end

endmodule

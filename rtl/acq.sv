// Burst acquisition engine of the beam-hopping terminal demodulator.
module acq #(
  parameter int ENGINES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [7:0]  fe_sample_i,
  input  logic [7:0]  fe_sample_q,
  input  logic        fe_sample_valid,
  output logic [15:0] fe_corr_freq,
  output logic [11:0] fe_corr_timing,
  output logic        fe_corr_valid,

  output logic [31:0] ctl_report_data,
  output logic        ctl_report_valid,
  input  logic        ctl_report_ready,
  input  logic        ctl_arm,
  input  logic        ctl_switch_window,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // CLOCKS AND RESETS

  logic core_clock;
  logic ring_clock;
  logic search_clock;
  logic decode_clock;
  logic rst_core_sync_n;
  logic rst_ring_sync_n;
  logic search_clock_enable;
  logic decode_clock_enable;

  acq_clock_mux u_core_clock_mux (
    .functional_clock (clk_core),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_clock)
  );

  acq_clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (ring_clock)
  );

  acq_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  acq_reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .rst_pin_n  (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_sync_n)
  );

  acq_clock_gate u_search_gate (
    .clk         (core_clock),
    .enable      (search_clock_enable),
    .test_enable (scan_en),
    .gated_clock (search_clock)
  );

  acq_clock_gate u_decode_gate (
    .clk         (core_clock),
    .enable      (decode_clock_enable),
    .test_enable (scan_en),
    .gated_clock (decode_clock)
  );

  // Scan chains are stitched after synthesis, so the RTL holds the outputs low and leaves scan_in open.
  assign scan_out = '0;

  // DETECTION PATH

  logic                     sample_accept;
  logic [15:0]              sample_data;
  logic [11:0]              sample_index;
  logic [6:0]               sample_row;
  logic                     slot_error;
  logic [55:0][19:0]        window;
  logic [ENGINES-1:0][15:0] correlation;
  logic [3:0][15:0]         delayed_correlation;
  logic [3:0][23:0]         product;
  logic                     score_valid;
  logic [16:0]              score;
  logic [11:0]              score_index;

  acq_window #(
    .ENGINES (ENGINES)
  ) u_window (
    .clk             (core_clock),
    .rst_n           (rst_core_sync_n),
    .test_enable     (scan_en),
    .fe_sample_i     (fe_sample_i),
    .fe_sample_q     (fe_sample_q),
    .fe_sample_valid (fe_sample_valid),
    .sample_accept   (sample_accept),
    .sample_data     (sample_data),
    .sample_index    (sample_index),
    .sample_row      (sample_row),
    .slot_error      (slot_error),
    .window          (window)
  );

  acq_corr_bank #(
    .ENGINES (ENGINES)
  ) u_corr_bank (
    .clk           (core_clock),
    .rst_n         (rst_core_sync_n),
    .sample_accept (sample_accept),
    .window        (window),
    .correlation   (correlation)
  );

  acq_pilot_delay #(
    .ENGINES (ENGINES)
  ) u_pilot_delay (
    .clk                 (core_clock),
    .rst_n               (rst_core_sync_n),
    .test_enable         (scan_en),
    .sample_accept       (sample_accept),
    .sample_row          (sample_row),
    .correlation         (correlation),
    .delayed_correlation (delayed_correlation)
  );

  // Engines 0 to 3 give the later code of each lane's product. A fifth engine only feeds the delay line.
  acq_diff_detect u_diff_detect (
    .clk                 (core_clock),
    .delayed_correlation (delayed_correlation),
    .correlation         (correlation[3:0]),
    .product             (product)
  );

  acq_score_chain u_score_chain (
    .clk           (core_clock),
    .rst_n         (rst_core_sync_n),
    .test_enable   (scan_en),
    .sample_accept (sample_accept),
    .sample_row    (sample_row),
    .product       (product),
    .score_valid   (score_valid),
    .score         (score),
    .score_index   (score_index)
  );

  // CAPTURE, SEARCH AND DECODER

  logic               capture_read_request;
  logic [9:0]         capture_read_word;
  logic               capture_read_grant;
  logic [31:0]        capture_read_data_0;
  logic [31:0]        capture_read_data_1;

  logic               search_start;
  logic [11:0]        search_mark;
  logic               search_abort;
  logic [31:0]        dft_threshold;
  logic [23:0]        wht_threshold;
  logic               search_done;
  logic               search_locked;
  logic [1:0]         search_reason;
  logic [2:0]         search_field;
  logic [6:0]         search_bin;
  logic [1:0]         search_hypothesis;
  logic [11:0]        search_timing;
  logic [15:0]        search_freq;

  logic               decode_start;
  logic               decode_abort;
  logic               field_term_valid;
  logic signed [23:0] field_term_i;
  logic signed [23:0] field_term_q;
  logic signed [27:0] field_pilot_sum_i;
  logic signed [27:0] field_pilot_sum_q;
  logic               decode_done;
  logic [2:0]         decode_field;
  logic [1:0]         decode_hypothesis;
  logic [18:0]        decode_score;

  acq_capture u_capture (
    .clk                  (core_clock),
    .rst_n                (rst_core_sync_n),
    .test_enable          (scan_en),
    .sample_accept        (sample_accept),
    .sample_data          (sample_data),
    .sample_index         (sample_index),
    .capture_read_request (capture_read_request),
    .capture_read_word    (capture_read_word),
    .capture_read_grant   (capture_read_grant),
    .capture_read_data_0  (capture_read_data_0),
    .capture_read_data_1  (capture_read_data_1)
  );

  acq_freq_search u_freq_search (
    .clk                  (search_clock),
    .core_clock           (core_clock),
    .search_clock_enable  (search_clock_enable),
    .test_enable          (scan_en),
    .rst_n                (rst_core_sync_n),
    .search_start         (search_start),
    .search_mark          (search_mark),
    .search_abort         (search_abort),
    .dft_threshold        (dft_threshold),
    .wht_threshold        (wht_threshold),
    .search_done          (search_done),
    .search_locked        (search_locked),
    .search_reason        (search_reason),
    .search_field         (search_field),
    .search_bin           (search_bin),
    .search_hypothesis    (search_hypothesis),
    .search_timing        (search_timing),
    .search_freq          (search_freq),
    .capture_read_request (capture_read_request),
    .capture_read_word    (capture_read_word),
    .capture_read_grant   (capture_read_grant),
    .capture_read_data_0  (capture_read_data_0),
    .capture_read_data_1  (capture_read_data_1),
    .decode_clock_enable  (decode_clock_enable),
    .decode_start         (decode_start),
    .decode_abort         (decode_abort),
    .field_term_valid     (field_term_valid),
    .field_term_i         (field_term_i),
    .field_term_q         (field_term_q),
    .field_pilot_sum_i    (field_pilot_sum_i),
    .field_pilot_sum_q    (field_pilot_sum_q),
    .decode_done          (decode_done),
    .decode_field         (decode_field),
    .decode_hypothesis    (decode_hypothesis),
    .decode_score         (decode_score)
  );

  acq_sig_decode u_sig_decode (
    .clk               (decode_clock),
    .rst_n             (rst_core_sync_n),
    .decode_start      (decode_start),
    .decode_abort      (decode_abort),
    .field_term_valid  (field_term_valid),
    .field_term_i      (field_term_i),
    .field_term_q      (field_term_q),
    .field_pilot_sum_i (field_pilot_sum_i),
    .field_pilot_sum_q (field_pilot_sum_q),
    .decode_done       (decode_done),
    .decode_field      (decode_field),
    .decode_hypothesis (decode_hypothesis),
    .decode_score      (decode_score)
  );

  // CONTROL AND REGISTER RING

  logic [16:0] alarm_threshold;
  logic [31:0] config_dft_threshold;
  logic [23:0] config_wht_threshold;
  logic        status_armed;
  logic        status_busy;
  logic        status_primed;
  logic [2:0]  status_queue_count;
  logic [15:0] refused_arms;
  logic [15:0] ignored_alarms;
  logic [15:0] locks;
  logic [15:0] fails;
  logic [15:0] slot_errors;
  logic [31:0] last_outcome;

  acq_ctrl u_ctrl (
    .clk                  (core_clock),
    .rst_n                (rst_core_sync_n),
    .test_enable          (scan_en),
    .ctl_arm              (ctl_arm),
    .ctl_switch_window    (ctl_switch_window),
    .ctl_report_ready     (ctl_report_ready),
    .ctl_report_data      (ctl_report_data),
    .ctl_report_valid     (ctl_report_valid),
    .fe_corr_freq         (fe_corr_freq),
    .fe_corr_timing       (fe_corr_timing),
    .fe_corr_valid        (fe_corr_valid),
    .slot_error           (slot_error),
    .score_valid          (score_valid),
    .score                (score),
    .score_index          (score_index),
    .alarm_threshold      (alarm_threshold),
    .config_dft_threshold (config_dft_threshold),
    .config_wht_threshold (config_wht_threshold),
    .search_clock_enable  (search_clock_enable),
    .search_start         (search_start),
    .search_mark          (search_mark),
    .search_abort         (search_abort),
    .dft_threshold        (dft_threshold),
    .wht_threshold        (wht_threshold),
    .search_done          (search_done),
    .search_locked        (search_locked),
    .search_reason        (search_reason),
    .search_field         (search_field),
    .search_bin           (search_bin),
    .search_hypothesis    (search_hypothesis),
    .search_timing        (search_timing),
    .search_freq          (search_freq),
    .status_armed         (status_armed),
    .status_busy          (status_busy),
    .status_primed        (status_primed),
    .status_queue_count   (status_queue_count),
    .refused_arms         (refused_arms),
    .ignored_alarms       (ignored_alarms),
    .locks                (locks),
    .fails                (fails),
    .slot_errors          (slot_errors),
    .last_outcome         (last_outcome)
  );

  acq_ring_slave u_ring_slave (
    .clk_core           (core_clock),
    .rst_core_n         (rst_core_sync_n),
    .ring_clk           (ring_clock),
    .rst_ring_n         (rst_ring_sync_n),
    .test_enable        (scan_en),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .alarm_threshold    (alarm_threshold),
    .dft_threshold      (config_dft_threshold),
    .wht_threshold      (config_wht_threshold),
    .status_armed       (status_armed),
    .status_busy        (status_busy),
    .status_primed      (status_primed),
    .status_queue_count (status_queue_count),
    .refused_arms       (refused_arms),
    .ignored_alarms     (ignored_alarms),
    .locks              (locks),
    .fails              (fails),
    .slot_errors        (slot_errors),
    .last_outcome       (last_outcome)
  );

endmodule

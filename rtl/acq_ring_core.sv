// Core half of the ring slave, holding the configuration and sending status snapshots.
module acq_ring_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         ring_rst_n,         // ring domain's internal reset
  input  logic         config_toggle,
  input  logic [72:0]  config_held,
  output logic         status_toggle,
  output logic [191:0] status_held,

  output logic [16:0]  alarm_threshold,
  output logic [31:0]  dft_threshold,
  output logic [23:0]  wht_threshold,

  input  logic         status_armed,
  input  logic         status_busy,
  input  logic         status_primed,
  input  logic [2:0]   status_queue_count,
  input  logic [15:0]  refused_arms,
  input  logic [15:0]  ignored_alarms,
  input  logic [15:0]  locks,
  input  logic [15:0]  fails,
  input  logic [15:0]  slot_errors,
  input  logic [31:0]  last_outcome
);

  localparam logic [72:0] CONFIG_RESET = {17'h1FFFF, 32'd0, 24'd0};
  localparam logic [4:0] SNAPSHOT_PERIOD = 5'd26;

  // RING STATE AND TOGGLE

  logic ring_running;
  logic config_toggle_sync;
  logic [1:0] config_toggle_delay_q;
  logic config_toggle_seen;

  acq_sync u_ring_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_rst_n),
    .data_out (ring_running)
  );

  // The toggle chain has no reset, so after a core reset it still shows the ring's toggle, and the
  // last-seen flop is loaded from it before a request is taken.
  acq_sync u_config_toggle (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (config_toggle),
    .data_out (config_toggle_sync)
  );

  // Two cycles behind the ring's reset state, so a toggle cleared by a ring reset arrives while that reset is seen
  always_ff @(posedge clk) begin
    config_toggle_delay_q <= {config_toggle_delay_q[0], config_toggle_sync};
  end

  assign config_toggle_seen = config_toggle_delay_q[1];

  // CONFIGURATION CAPTURE

  logic        config_last_q;
  logic [72:0] config_cdc_q;
  logic        reload_pending_q;
  logic        config_load;
  logic        config_clock;

  // The gate also opens in reset, so that the asynchronous reset acts in a simulation that starts in reset.
  assign config_load = (ring_running && config_toggle_seen != config_last_q) || !rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_last_q <= 1'b0;
      reload_pending_q <= 1'b1;
    end else if (!ring_running) begin
      config_last_q <= config_toggle_seen;
    end else if (config_toggle_seen != config_last_q) begin
      config_last_q <= config_toggle_seen;
      reload_pending_q <= 1'b0;
    end
  end

  acq_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_cdc_q <= CONFIG_RESET;
    end else begin
      config_cdc_q <= config_held;
    end
  end

  assign {alarm_threshold, dft_threshold, wht_threshold} = config_cdc_q;

  // STATUS SNAPSHOT

  // The snapshot holds for 26 cycles (289 ns), longer than the ring's six ring_clk cycles from a
  // toggle to its capture.
  logic [4:0]   snapshot_timer_q;
  logic         status_toggle_q;
  logic [191:0] status_held_q;
  logic [6:0]   status_bits;
  logic         snapshot_capture;
  logic         snapshot_clock;

  assign status_bits = {status_queue_count, reload_pending_q, status_primed, status_busy, status_armed};

  // The timer waits at zero while the ring is seen in reset and fires in the first cycle with ring_running
  // high, by when every send from before the ring reset has been loaded or dropped. This cuts short the hold
  // of the previous snapshot, which is safe because the ring takes none before its third edge after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_timer_q <= 5'd0;
      status_toggle_q <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_timer_q <= SNAPSHOT_PERIOD - 5'd1;
      status_toggle_q <= !status_toggle_q;
    end else if (!ring_running) begin
      snapshot_timer_q <= 5'd0;
    end else begin
      snapshot_timer_q <= snapshot_timer_q - 5'd1;
    end
  end

  // The held bus has no reset and ring_running is low in reset, so a core reset leaves the bus as it is
  // under a capture in progress.
  assign snapshot_capture = ring_running && snapshot_timer_q == 5'd0;

  acq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_capture),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    status_held_q <= {refused_arms, ignored_alarms, locks, fails, slot_errors, status_bits, last_outcome,
                      config_cdc_q};
  end

  assign status_toggle = status_toggle_q;
  assign status_held = status_held_q;

endmodule

// Register ring slave of the acquisition engine, with one half in each clock domain.
module acq_ring_slave (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        test_enable,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [16:0] alarm_threshold,
  output logic [31:0] dft_threshold,
  output logic [23:0] wht_threshold,

  input  logic        status_armed,
  input  logic        status_busy,
  input  logic        status_primed,
  input  logic [2:0]  status_queue_count,
  input  logic [15:0] refused_arms,
  input  logic [15:0] ignored_alarms,
  input  logic [15:0] locks,
  input  logic [15:0] fails,
  input  logic [15:0] slot_errors,
  input  logic [31:0] last_outcome
);

  logic         config_toggle;
  logic [72:0]  config_held;
  logic         status_toggle;
  logic [191:0] status_held;

  acq_ring_core u_core (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .test_enable        (test_enable),
    .ring_rst_n         (rst_ring_n),
    .config_toggle      (config_toggle),
    .config_held        (config_held),
    .status_toggle      (status_toggle),
    .status_held        (status_held),
    .alarm_threshold    (alarm_threshold),
    .dft_threshold      (dft_threshold),
    .wht_threshold      (wht_threshold),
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

  acq_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_rst_n     (rst_core_n),
    .config_toggle  (config_toggle),
    .config_held    (config_held),
    .status_toggle  (status_toggle),
    .status_held    (status_held)
  );

endmodule

// Ring half of the ring slave, serving frames from its copy of the configuration and the status snapshot.
module acq_ring_node (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         core_rst_n,         // core domain's internal reset
  output logic         config_toggle,
  output logic [72:0]  config_held,
  input  logic         status_toggle,
  input  logic [191:0] status_held
);

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [1:0] OPERATION_READ = 2'd1;
  localparam logic [1:0] OPERATION_WRITE = 2'd2;
  localparam logic [2:0] POSITION_IDLE = 3'd7;
  localparam logic [31:0] BLOCK_ID = 32'h4143_5131;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ALARM_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_DFT_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_WHT_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_REFUSED_ARMS = 8'h09;
  localparam logic [7:0] ADDRESS_IGNORED_ALARMS = 8'h0A;
  localparam logic [7:0] ADDRESS_LOCKS = 8'h0B;
  localparam logic [7:0] ADDRESS_FAILS = 8'h0C;
  localparam logic [7:0] ADDRESS_SLOT_ERRORS = 8'h0D;
  localparam logic [7:0] ADDRESS_LAST_OUTCOME = 8'h0E;

  localparam logic [16:0] ALARM_THRESHOLD_RESET = 17'h1FFFF;
  localparam logic [72:0] CONFIG_RESET = {ALARM_THRESHOLD_RESET, 32'd0, 24'd0};
  localparam logic [191:0] STATUS_RESET = {80'd0, 7'b000_1000, 32'd0, CONFIG_RESET};
  localparam logic [1:0] SEND_SPACING = 2'd3;

  // CORE STATE AND TOGGLE

  logic core_running;
  logic status_toggle_sync;
  logic [1:0] status_toggle_delay_q;
  logic status_toggle_seen;

  acq_sync u_core_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // The toggle chain has no reset, so after a ring reset it still shows the core's toggle, and the
  // last-seen flop is loaded from it before a snapshot is taken.
  acq_sync u_status_toggle (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_toggle),
    .data_out (status_toggle_sync)
  );

  // Two cycles behind the core's reset state, so a toggle cleared by a core reset arrives while that reset is seen
  always_ff @(posedge clk) begin
    status_toggle_delay_q <= {status_toggle_delay_q[0], status_toggle_sync};
  end

  assign status_toggle_seen = status_toggle_delay_q[1];

  // STATUS CAPTURE

  // While the core is seen in reset the snapshot shows the core's reset state, so a read served just
  // after the core's release returns cleared counts.
  logic         status_last_q;
  logic [191:0] status_cdc_q;
  logic         snapshot_fresh_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_last_q <= 1'b0;
      status_cdc_q <= STATUS_RESET;
      snapshot_fresh_q <= 1'b0;
    end else begin
      snapshot_fresh_q <= 1'b0;
      if (!core_running) begin
        status_last_q <= status_toggle_seen;
        status_cdc_q <= STATUS_RESET;
      end else if (status_toggle_seen != status_last_q) begin
        status_last_q <= status_toggle_seen;
        status_cdc_q <= status_held;
        snapshot_fresh_q <= 1'b1;
      end
    end
  end

  logic [15:0] snapshot_refused_arms;
  logic [15:0] snapshot_ignored_alarms;
  logic [15:0] snapshot_locks;
  logic [15:0] snapshot_fails;
  logic [15:0] snapshot_slot_errors;
  logic [6:0]  snapshot_status;
  logic [31:0] snapshot_last_outcome;
  logic [72:0] snapshot_config;
  logic        snapshot_reload;

  assign {snapshot_refused_arms, snapshot_ignored_alarms, snapshot_locks, snapshot_fails, snapshot_slot_errors,
          snapshot_status, snapshot_last_outcome, snapshot_config} = status_cdc_q;
  assign snapshot_reload = snapshot_status[3];

  // FRAME POSITION

  logic [2:0]  position_q;
  logic [2:0]  position;
  logic [1:0]  operation_q;
  logic        addressed_q;
  logic [7:0]  address_q;
  logic        serve_q;
  logic [31:0] read_word_q;
  logic [23:0] write_word_q;
  logic        access;
  logic        ready;

  assign position = ring_in_frame ? 3'd0 : (position_q == POSITION_IDLE) ? POSITION_IDLE : position_q + 3'd1;
  assign access = addressed_q && (operation_q == OPERATION_READ || operation_q == OPERATION_WRITE);

  // RING COPY

  logic [16:0] alarm_copy_q;
  logic [31:0] dft_copy_q;
  logic [23:0] wht_copy_q;
  logic        copy_valid_q;
  logic        config_write;

  assign ready = core_running && copy_valid_q;
  assign config_write = position == 3'd5 && access && serve_q && operation_q == OPERATION_WRITE
                        && (address_q == ADDRESS_ALARM_THRESHOLD || address_q == ADDRESS_DFT_THRESHOLD
                            || address_q == ADDRESS_WHT_THRESHOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_copy_q <= ALARM_THRESHOLD_RESET;
      dft_copy_q <= '0;
      wht_copy_q <= '0;
      copy_valid_q <= 1'b0;
    end else if (snapshot_fresh_q && !copy_valid_q) begin
      {alarm_copy_q, dft_copy_q, wht_copy_q} <= snapshot_config;
      copy_valid_q <= 1'b1;
    end else if (config_write) begin
      case (address_q)
        ADDRESS_ALARM_THRESHOLD: alarm_copy_q <= write_word_q[16:0];
        ADDRESS_DFT_THRESHOLD: dft_copy_q <= {ring_in_data, write_word_q};
        default: wht_copy_q <= write_word_q;
      endcase
    end
  end

  // CONFIGURATION SEND

  // After a toggle the held bus stays put for four ring_clk cycles (160 ns), well past the core's capture
  // six clk_core cycles after the toggle. Sends asked for meanwhile merge, since each carries the whole copy.
  logic        send_pending_q;
  logic [1:0]  send_spacing_q;
  logic        config_toggle_q;
  logic [72:0] config_held_q;
  logic        send;

  assign send = send_pending_q && send_spacing_q == 2'd0 && copy_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pending_q <= 1'b0;
      send_spacing_q <= '0;
      config_toggle_q <= 1'b0;
    end else begin
      send_pending_q <= (send_pending_q && !send) || config_write || (snapshot_fresh_q && snapshot_reload);
      if (send) begin
        send_spacing_q <= SEND_SPACING;
        config_toggle_q <= !config_toggle_q;
      end else if (send_spacing_q != 2'd0) begin
        send_spacing_q <= send_spacing_q - 2'd1;
      end
    end
  end

  // The held bus has no reset, because a ring reset must not change it under a capture in progress.
  always_ff @(posedge clk) begin
    if (send) begin
      config_held_q <= {alarm_copy_q, dft_copy_q, wht_copy_q};
    end
  end

  assign config_toggle = config_toggle_q;
  assign config_held = config_held_q;

  // REGISTER READ

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address)
      ADDRESS_ID: return BLOCK_ID;
      ADDRESS_ALARM_THRESHOLD: return {15'd0, alarm_copy_q};
      ADDRESS_DFT_THRESHOLD: return dft_copy_q;
      ADDRESS_WHT_THRESHOLD: return {8'd0, wht_copy_q};
      ADDRESS_STATUS: return {25'd0, snapshot_status};
      ADDRESS_REFUSED_ARMS: return {16'd0, snapshot_refused_arms};
      ADDRESS_IGNORED_ALARMS: return {16'd0, snapshot_ignored_alarms};
      ADDRESS_LOCKS: return {16'd0, snapshot_locks};
      ADDRESS_FAILS: return {16'd0, snapshot_fails};
      ADDRESS_SLOT_ERRORS: return {16'd0, snapshot_slot_errors};
      ADDRESS_LAST_OUTCOME: return snapshot_last_outcome;
      default: return 32'd0;
    endcase
  endfunction

  // FRAME HANDLING

  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (access && serve_q && operation_q == OPERATION_READ && position >= 3'd2 && position <= 3'd5) begin
      out_byte = read_word_q[8 * (position - 3'd2) +: 8];
    end
    if (access && position == 3'd6) begin
      out_byte = ring_in_data | {6'd0, !serve_q, serve_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= POSITION_IDLE;
      operation_q <= '0;
      addressed_q <= 1'b0;
      address_q <= '0;
      serve_q <= 1'b0;
      read_word_q <= '0;
      write_word_q <= '0;
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      position_q <= position;
      ring_out_data <= out_byte;
      ring_out_frame <= ring_in_frame;
      case (position)
        3'd0: begin
          operation_q <= ring_in_data[7:6];
          addressed_q <= ring_in_data[5:0] == NODE;
        end
        // readiness, once per frame
        3'd1: begin
          address_q <= ring_in_data;
          serve_q <= ready;
          read_word_q <= register_value(ring_in_data);
        end
        3'd2: write_word_q[7:0] <= ring_in_data;
        3'd3: write_word_q[15:8] <= ring_in_data;
        3'd4: write_word_q[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

endmodule

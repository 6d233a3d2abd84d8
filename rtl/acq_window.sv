// Front-end port register, slot rule and the 56-sample window of smoothed samples.
module acq_window #(
  parameter int ENGINES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [7:0]        fe_sample_i,
  input  logic [7:0]        fe_sample_q,
  input  logic              fe_sample_valid,
  output logic              sample_accept,
  output logic [15:0]       sample_data,     // x(n) as {I, Q}
  output logic [11:0]       sample_index,
  output logic [6:0]        sample_row,      // n mod 112
  output logic              slot_error,
  output logic [55:0][19:0] window          // position p holds z(n - p) as {I, Q}
);

  localparam int SLOT_LENGTH = (17 + ENGINES - 1) / ENGINES;

  // PORT REGISTER
  logic        port_valid_q;
  logic [15:0] port_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= fe_sample_valid;

  always_ff @(posedge clk)
    port_data_q <= {fe_sample_i, fe_sample_q};

  // SLOT RULE
  // A dropped valid does not restart the guard, because only accepted
  // samples open a slot.
  logic [2:0] guard_q;
  logic       accept;

  assign accept = port_valid_q && guard_q == 3'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      guard_q <= 3'd0;
    else if (accept)
      guard_q <= 3'(SLOT_LENGTH - 1);
    else if (guard_q != 3'd0)
      guard_q <= guard_q - 3'd1;

  // WINDOW CLOCK GATE
  // The gate also opens in reset. A reset that is low from the start has no
  // falling edge, so in simulation the counters would clear only on a clock edge.
  // The window and the two raw samples have no reset and shift port data while
  // the core is in reset, so z of the first two samples after a reset takes in
  // whatever the port held then.
  logic window_load;
  logic window_clock;

  assign window_load = accept || !rst_n;

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (test_enable),
    .gated_clock (window_clock)
  );

  // SLOT OUTPUTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_accept <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      sample_accept <= accept;
      slot_error <= port_valid_q && !accept;
    end

  // SAMPLE COUNTERS
  // The row counts modulo 112 on its own, since 4096 is not a multiple of 112
  // and the wrapped index would break the delay lines.
  always_ff @(posedge window_clock or negedge rst_n)
    if (!rst_n) begin
      sample_index <= 12'hfff;
      sample_row <= 7'd111;
    end else begin
      sample_index <= sample_index + 12'd1;
      sample_row <= (sample_row == 7'd111) ? 7'd0 : sample_row + 7'd1;
    end

  // SMOOTHING
  logic [15:0] sample_q;           // x(n)
  logic [15:0] previous_sample_q;  // x(n - 1)
  logic [19:0] smoothed;

  function automatic logic [9:0] smooth(input logic signed [7:0] oldest,
                                        input logic signed [7:0] middle,
                                        input logic signed [7:0] newest);
    return 10'(oldest) + (10'(middle) <<< 1) + 10'(newest);
  endfunction

  assign smoothed = {smooth(previous_sample_q[15:8], sample_q[15:8], port_data_q[15:8]),
                     smooth(previous_sample_q[7:0], sample_q[7:0], port_data_q[7:0])};

  always_ff @(posedge window_clock) begin
    sample_q <= port_data_q;
    previous_sample_q <= sample_q;
  end

  assign sample_data = sample_q;

  // WINDOW
  always_ff @(posedge window_clock)
    window <= {window[54:0], smoothed};

endmodule

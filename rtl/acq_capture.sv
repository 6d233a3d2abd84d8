// Capture buffer of the last 2,048 accepted samples, two samples per word.
module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sample_accept,
  input  logic [15:0] sample_data,
  input  logic [11:0] sample_index,
  input  logic        capture_read_request,
  input  logic [9:0]  capture_read_word,
  output logic        capture_read_grant,
  output logic [31:0] capture_read_data_0,
  output logic [31:0] capture_read_data_1
);

  logic [15:0] even_sample_q;
  logic [1:0]  write_request;
  logic [1:0]  read_grant;
  logic [1:0]  port_enable_q;
  logic [1:0]  port_write_q;
  logic [8:0]  port_address_q [2];
  logic [31:0] port_write_data_q;
  logic [31:0] port_read_data [2];
  logic [31:0] read_data_q [2];
  logic        even_accept;
  logic        odd_accept;
  logic        pair_clock;
  logic        write_data_clock;
  logic        read_pending_q;
  logic        read_data_clock;

  assign even_accept = sample_accept && !sample_index[0];
  assign odd_accept = sample_accept && sample_index[0];

  // SAMPLE PAIRING
  acq_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (even_accept),
    .test_enable (test_enable),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    even_sample_q <= sample_data;
  end

  // PORT 0 ARBITRATION
  // A write takes the port, and the search holds its request until the next cycle.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write_request[macro] = sample_accept && sample_index[0] && (sample_index[1] == macro[0]);
      read_grant[macro] = capture_read_request && (capture_read_word[0] == macro[0]) && !write_request[macro];
    end
  end

  assign capture_read_grant = |read_grant;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_q <= 2'b00;
      port_write_q <= 2'b00;
      read_pending_q <= 1'b0;
    end else begin
      port_enable_q <= write_request | read_grant;
      port_write_q <= write_request;
      read_pending_q <= |(port_enable_q & ~port_write_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      port_address_q[macro] <= write_request[macro] ? sample_index[10:2] : capture_read_word[9:1];
    end
  end

  acq_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (odd_accept),
    .test_enable (test_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    port_write_data_q <= {sample_data, even_sample_q};
  end

  // MACROS
  acq_sram #(.PORT1_USED(1'b0)) u_ram_0 (
    .clk              (clk),
    .test_enable      (test_enable),
    .port0_enable     (port_enable_q[0]),
    .port0_write      (port_write_q[0]),
    .port0_address    (port_address_q[0]),
    .port0_write_data (port_write_data_q),
    .port0_read_data  (port_read_data[0]),
    .port1_enable     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  ()
  );

  acq_sram #(.PORT1_USED(1'b0)) u_ram_1 (
    .clk              (clk),
    .test_enable      (test_enable),
    .port0_enable     (port_enable_q[1]),
    .port0_write      (port_write_q[1]),
    .port0_address    (port_address_q[1]),
    .port0_write_data (port_write_data_q),
    .port0_read_data  (port_read_data[1]),
    .port1_enable     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  ()
  );

  // READ DATA AT THE PINS
  // The search takes a read word at the edge after it is registered and at no other, so the registers load
  // only at the edge after a read.
  acq_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (test_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data_q[0] <= port_read_data[0];
    read_data_q[1] <= port_read_data[1];
  end

  assign capture_read_data_0 = read_data_q[0];
  assign capture_read_data_1 = read_data_q[1];

endmodule

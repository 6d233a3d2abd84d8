// Delay line that returns the rounded pilot correlations 112 samples later.
module acq_pilot_delay #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     sample_accept,
  input  logic [6:0]               sample_row,
  input  logic [ENGINES-1:0][15:0] correlation,          // engine outputs, cycle 6 + phase
  output logic [3:0][15:0]         delayed_correlation   // operand a of each multiplier
);

  // Word w of a row holds c_w and c_(4+w) in PDL0, and c_(8+w) and the
  // code of multiplier 3 (15, 12, 13, 14) in PDL1, low half first. One read
  // per macro then serves all four multipliers in a cycle.

  // SLOT TIMING
  // stage_q[j] is high in cycle j of a sample, counted from the cycle in
  // which its valid was at the port.
  logic [10:3] stage_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_q <= '0;
    else
      stage_q <= {stage_q[9:3], sample_accept};

  // READ SEQUENCE
  // Words 0 to 3 are read in cycles 4 to 7, so that word w reaches the
  // multipliers in cycle 6 + w. Every word is read before it is rewritten.
  logic       read_enable_q;
  logic [8:0] read_address_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_enable_q <= 1'b0;
    else
      read_enable_q <= |stage_q[6:3];

  always_ff @(posedge clk)
    if (stage_q[3])
      read_address_q <= {sample_row, 2'd0};
    else if (read_enable_q)
      read_address_q[1:0] <= read_address_q[1:0] + 2'd1;

  // WRITE SEQUENCES
  // The row comes from the read address, which holds it until the next
  // sample's reads begin.
  logic        write_low_enable_q;
  logic [8:0]  write_low_address_q;
  logic [31:0] write_low_data_q;
  logic        write_high_enable_q;
  logic [8:0]  write_high_address_q;
  logic [31:0] write_high_data_q;
  logic [15:0] code_9_q;
  logic [15:0] code_12_q;
  logic        last_low_write;
  logic [31:0] code_0_and_4;

  // CODE HOLD CLOCK GATES
  // Code 4 shares the gate of code 12, since both are held from cycle 9.
  logic code_9_clock;
  logic code_12_clock;

  acq_clock_gate u_code_9_gate (
    .clk         (clk),
    .enable      (stage_q[6]),
    .test_enable (test_enable),
    .gated_clock (code_9_clock)
  );

  acq_clock_gate u_code_12_gate (
    .clk         (clk),
    .enable      (stage_q[9]),
    .test_enable (test_enable),
    .gated_clock (code_12_clock)
  );

  always_ff @(posedge code_9_clock)
    code_9_q <= correlation[2];

  always_ff @(posedge code_12_clock)
    code_12_q <= correlation[2];

  // Code 0 comes from engine 4 together with code 4, or from engine 0 in the
  // phase after code 4.
  if (ENGINES == 5) begin : g_code_0_engine_4
    assign last_low_write = stage_q[9];
    assign code_0_and_4 = {correlation[0], correlation[ENGINES - 1]};
  end else begin : g_code_0_engine_0
    logic [15:0] code_4_q;

    always_ff @(posedge code_12_clock)
      code_4_q <= correlation[0];

    assign last_low_write = stage_q[10];
    assign code_0_and_4 = {code_4_q, correlation[0]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_low_enable_q <= 1'b0;
      write_high_enable_q <= 1'b0;
    end else begin
      write_low_enable_q <= |stage_q[8:6] || last_low_write;
      write_high_enable_q <= |stage_q[10:7];
    end

  always_ff @(posedge clk) begin
    if (stage_q[6])
      write_low_address_q <= {read_address_q[8:2], 2'd1};
    else if (write_low_enable_q)
      write_low_address_q[1:0] <= write_low_address_q[1:0] + 2'd1;
    if (|stage_q[8:6])
      write_low_data_q <= {correlation[1], correlation[0]};
    else if (last_low_write)
      write_low_data_q <= code_0_and_4;

    if (stage_q[7])
      write_high_address_q <= {read_address_q[8:2], 2'd2};
    else if (write_high_enable_q)
      write_high_address_q[1:0] <= write_high_address_q[1:0] + 2'd1;
    if (stage_q[7] || stage_q[8])
      write_high_data_q <= {correlation[3], correlation[2]};
    else if (stage_q[9])
      write_high_data_q <= {correlation[3], correlation[1]};
    else if (stage_q[10])
      write_high_data_q <= {code_12_q, code_9_q};
  end

  // MACROS
  logic [31:0] low_read_data;
  logic [31:0] high_read_data;
  logic [31:0] low_read_q;
  logic [31:0] high_read_q;

  acq_sram u_ram_0 (
    .clk              (clk),
    .test_enable      (test_enable),
    .port0_enable     (write_low_enable_q),
    .port0_write      (1'b1),
    .port0_address    (write_low_address_q),
    .port0_write_data (write_low_data_q),
    .port0_read_data  (),
    .port1_enable     (read_enable_q),
    .port1_address    (read_address_q),
    .port1_read_data  (low_read_data)
  );

  acq_sram u_ram_1 (
    .clk              (clk),
    .test_enable      (test_enable),
    .port0_enable     (write_high_enable_q),
    .port0_write      (1'b1),
    .port0_address    (write_high_address_q),
    .port0_write_data (write_high_data_q),
    .port0_read_data  (),
    .port1_enable     (read_enable_q),
    .port1_address    (read_address_q),
    .port1_read_data  (high_read_data)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    low_read_q <= low_read_data;
    high_read_q <= high_read_data;
  end

  assign delayed_correlation = {high_read_q, low_read_q};

endmodule

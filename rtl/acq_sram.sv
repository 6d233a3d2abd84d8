// Wrapper of one 512 x 32 dual-port SRAM macro, port 0 read-write and port 1 read.
module acq_sram #(
  parameter bit PORT1_USED = 1'b1
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,     // after the falling edge
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data      // after the falling edge
);

  // PORT CLOCK GATES
  // The macro draws its clock energy whether selected or not, so each port's clock
  // runs only at the edges where its select is low.
  logic port0_clock;

  acq_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (test_enable),
    .gated_clock (port0_clock)
  );

  // PORT 1 TIES
  // An unused port 1 gets no clock and stays deselected.
  logic       port1_clock;
  logic       port1_select_n;
  logic [8:0] port1_pin_address;

  if (PORT1_USED) begin : g_port1
    acq_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (port1_enable),
      .test_enable (test_enable),
      .gated_clock (port1_clock)
    );

    assign port1_select_n = !port1_enable;
    assign port1_pin_address = port1_address;
  end else begin : g_port1_tied
    assign port1_clock = 1'b0;
    assign port1_select_n = 1'b1;
    assign port1_pin_address = 9'd0;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (!port0_enable),
    .web0   (!port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clock),
    .csb1   (port1_select_n),
    .addr1  (port1_pin_address),
    .dout1  (port1_read_data)
  );

  // PORT COLLISION
  assert property (@(posedge clk)
    !(PORT1_USED && port0_enable && port0_write && port1_enable && port0_address == port1_address));

endmodule

// Signed multiplier in two register stages, split on the second operand.
module acq_multiplier #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 10
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_partial_q;
  logic signed [A_WIDTH+LOW_WIDTH:0]    low_partial_q;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    high_partial_q <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    low_partial_q <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= ((A_WIDTH+B_WIDTH)'(high_partial_q) <<< LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(low_partial_q);
  end

endmodule

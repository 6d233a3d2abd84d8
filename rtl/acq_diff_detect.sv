// Four differential products a x conj(b) with 12-bit rounding, one per lane and cycle.
module acq_diff_detect (
  input  logic             clk,
  input  logic [3:0][15:0] delayed_correlation,   // a = r8(c_k(n - 112)) as {I, Q}
  input  logic [3:0][15:0] correlation,           // b = r8(c_(k+1)(n)) as {I, Q}
  output logic [3:0][23:0] product                // p_k(n) as {I, Q}
);

  // ROUNDING TO 12 BITS
  function automatic logic [11:0] round12(input logic signed [16:0] value);
    logic signed [16:0] biased;
    logic signed [13:0] shifted;
    biased = value + 17'sd4;
    shifted = 14'(biased >>> 3);
    if (shifted > 14'sd2047)
      return 12'sd2047;
    if (shifted < -14'sd2047)
      return -12'sd2047;
    return shifted[11:0];
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // NIBBLE PRODUCTS
    // Each 8 x 8 product is split at the low nibble of b, so that a cycle
    // holds only 8 x 4 products and their sum. a x conj(b) has the real part
    // a_I b_I + a_Q b_Q and the imaginary part a_Q b_I - a_I b_Q. Operands are
    // widened to the 13-bit result so that no product is cut short.
    logic signed [12:0] a_i;
    logic signed [12:0] a_q;
    logic signed [12:0] b_i_low;
    logic signed [12:0] b_q_low;
    logic signed [12:0] b_i_high;
    logic signed [12:0] b_q_high;
    logic signed [12:0] real_low_q;
    logic signed [12:0] real_high_q;
    logic signed [12:0] imag_low_q;
    logic signed [12:0] imag_high_q;

    assign a_i = 13'(signed'(delayed_correlation[lane][15:8]));
    assign a_q = 13'(signed'(delayed_correlation[lane][7:0]));
    assign b_i_low = 13'(correlation[lane][11:8]);
    assign b_q_low = 13'(correlation[lane][3:0]);
    assign b_i_high = 13'(signed'(correlation[lane][15:12]));
    assign b_q_high = 13'(signed'(correlation[lane][7:4]));

    always_ff @(posedge clk) begin
      real_low_q <= a_i * b_i_low + a_q * b_q_low;
      real_high_q <= a_i * b_i_high + a_q * b_q_high;
      imag_low_q <= a_q * b_i_low - a_i * b_q_low;
      imag_high_q <= a_q * b_i_high - a_i * b_q_high;
    end

    // SUM AND ROUNDING
    logic signed [16:0] real_sum;
    logic signed [16:0] imag_sum;

    assign real_sum = (17'(real_high_q) <<< 4) + 17'(real_low_q);
    assign imag_sum = (17'(imag_high_q) <<< 4) + 17'(imag_low_q);

    always_ff @(posedge clk)
      product[lane] <= {round12(real_sum), round12(imag_sum)};
  end

endmodule

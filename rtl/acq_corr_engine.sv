// Despreader of 28 taps with one pilot code per cycle and 8-bit rounding.
module acq_corr_engine (
  input  logic              clk,
  input  logic [27:0][19:0] taps,             // tap t holds z(n - 54 + 2t) as {I, Q}
  input  logic [27:0]       tap_swap,
  input  logic [27:0]       tap_negate_i,
  input  logic [27:0]       tap_negate_q,
  input  logic [4:0]        negate_count_i,
  input  logic [4:0]        negate_count_q,
  output logic [15:0]       correlation       // r8 of c(n) as {I, Q}
);

  // TAP SELECT AND PAIRS
  // A negated tap is only inverted here. The missing +1 of every inverted tap
  // is added once, as the negation count, in the next stage. Each pair and
  // octet register stands in a generate block of its own, so that synthesis
  // keeps every register under its own name (an unpacked array of registers
  // came out of synthesis as two wide registers under shifted names).
  logic signed [10:0] pair_i [14];
  logic signed [10:0] pair_q [14];
  logic [4:0] count_i_q;
  logic [4:0] count_q_q;

  for (genvar j = 0; j < 14; j++) begin : g_pair
    logic signed [10:0] pair_i_q;
    logic signed [10:0] pair_q_q;

    always_ff @(posedge clk) begin
      logic signed [9:0] term_i [2];
      logic signed [9:0] term_q [2];
      for (int half = 0; half < 2; half++) begin
        logic [9:0] sample_i;
        logic [9:0] sample_q;
        sample_i = taps[2 * j + half][19:10];
        sample_q = taps[2 * j + half][9:0];
        term_i[half] = tap_swap[2 * j + half] ? sample_q : sample_i;
        term_q[half] = tap_swap[2 * j + half] ? sample_i : sample_q;
        if (tap_negate_i[2 * j + half])
          term_i[half] = ~term_i[half];
        if (tap_negate_q[2 * j + half])
          term_q[half] = ~term_q[half];
      end
      pair_i_q <= 11'(term_i[0]) + 11'(term_i[1]);
      pair_q_q <= 11'(term_q[0]) + 11'(term_q[1]);
    end

    assign pair_i[j] = pair_i_q;
    assign pair_q[j] = pair_q_q;
  end

  always_ff @(posedge clk) begin
    count_i_q <= negate_count_i;
    count_q_q <= negate_count_q;
  end

  // QUADS AND OCTETS
  logic signed [11:0] quad_i [8];
  logic signed [11:0] quad_q [8];
  logic signed [12:0] octet_i [4];
  logic signed [12:0] octet_q [4];

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      quad_i[j] = 12'(pair_i[2 * j]) + 12'(pair_i[2 * j + 1]);
      quad_q[j] = 12'(pair_q[2 * j]) + 12'(pair_q[2 * j + 1]);
    end
    quad_i[7] = 12'(signed'({1'b0, count_i_q}));
    quad_q[7] = 12'(signed'({1'b0, count_q_q}));
  end

  for (genvar j = 0; j < 4; j++) begin : g_octet
    logic signed [12:0] octet_i_q;
    logic signed [12:0] octet_q_q;

    always_ff @(posedge clk) begin
      octet_i_q <= 13'(quad_i[2 * j]) + 13'(quad_i[2 * j + 1]);
      octet_q_q <= 13'(quad_q[2 * j]) + 13'(quad_q[2 * j + 1]);
    end

    assign octet_i[j] = octet_i_q;
    assign octet_q[j] = octet_q_q;
  end

  // FULL SUM
  logic signed [15:0] sum_i_q;
  logic signed [15:0] sum_q_q;

  always_ff @(posedge clk) begin
    sum_i_q <= (16'(octet_i[0]) + 16'(octet_i[1])) + (16'(octet_i[2]) + 16'(octet_i[3]));
    sum_q_q <= (16'(octet_q[0]) + 16'(octet_q[1])) + (16'(octet_q[2]) + 16'(octet_q[3]));
  end

  // ROUNDING TO 8 BITS
  function automatic logic [7:0] round8(input logic signed [15:0] value);
    logic signed [15:0] biased;
    logic signed [8:0] shifted;
    biased = value + 16'sd32;
    shifted = 9'(biased >>> 6);
    if (shifted > 9'sd127)
      return 8'sd127;
    if (shifted < -9'sd127)
      return -8'sd127;
    return shifted[7:0];
  endfunction

  always_ff @(posedge clk)
    correlation <= {round8(sum_i_q), round8(sum_q_q)};

endmodule

// Correlator engines that share one slot to form the 17 pilot correlations.
module acq_corr_bank #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sample_accept,   // first cycle of a slot
  input  logic [55:0][19:0]         window,          // position p holds z(n - p)
  output logic [ENGINES-1:0][15:0]  correlation      // r8 of c_k(n) as {I, Q}
);

  localparam int SLOT_LENGTH = (17 + ENGINES - 1) / ENGINES;

  // SLOT PHASE
  // The phase rests at 0 between slots, so the controls of phase 0 are in
  // place when the next window arrives.
  logic [2:0] phase_q;
  logic [2:0] phase_next;

  always_comb begin
    phase_next = 3'd0;
    if ((sample_accept || phase_q != 3'd0) && phase_q != 3'(SLOT_LENGTH - 1))
      phase_next = phase_q + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase_q <= 3'd0;
    else
      phase_q <= phase_next;

  // TAPS
  logic [27:0][19:0] taps;

  always_comb
    for (int t = 0; t < 28; t++)
      taps[t] = window[54 - 2 * t];

  // ENGINES
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [27:0] tap_swap;
    logic [27:0] tap_negate_i;
    logic [27:0] tap_negate_q;
    logic [4:0]  negate_count_i;
    logic [4:0]  negate_count_q;
    logic [27:0] tap_swap_q;
    logic [27:0] tap_negate_i_q;
    logic [27:0] tap_negate_q_q;
    logic [4:0]  negate_count_i_q;
    logic [4:0]  negate_count_q_q;

    acq_code_rom #(
      .ENGINES (ENGINES),
      .ENGINE  (engine)
    ) u_code_rom (
      .phase          (phase_next),
      .tap_swap       (tap_swap),
      .tap_negate_i   (tap_negate_i),
      .tap_negate_q   (tap_negate_q),
      .negate_count_i (negate_count_i),
      .negate_count_q (negate_count_q)
    );

    always_ff @(posedge clk) begin
      tap_swap_q <= tap_swap;
      tap_negate_i_q <= tap_negate_i;
      tap_negate_q_q <= tap_negate_q;
      negate_count_i_q <= negate_count_i;
      negate_count_q_q <= negate_count_q;
    end

    acq_corr_engine u_engine (
      .clk            (clk),
      .taps           (taps),
      .tap_swap       (tap_swap_q),
      .tap_negate_i   (tap_negate_i_q),
      .tap_negate_q   (tap_negate_q_q),
      .negate_count_i (negate_count_i_q),
      .negate_count_q (negate_count_q_q),
      .correlation    (correlation[engine])
    );
  end

endmodule

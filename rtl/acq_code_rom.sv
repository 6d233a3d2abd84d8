// Tap controls of one correlator engine for each phase of the sample slot.
module acq_code_rom #(
  parameter int ENGINES = 4,
  parameter int ENGINE  = 0
) (
  input  logic [2:0]  phase,
  output logic [27:0] tap_swap,           // take Q as the real part
  output logic [27:0] tap_negate_i,
  output logic [27:0] tap_negate_q,
  output logic [4:0]  negate_count_i,
  output logic [4:0]  negate_count_q
);

  localparam int SLOT_LENGTH = (17 + ENGINES - 1) / ENGINES;

  // SLOT SCHEDULE
  // Engine m feeds multiplier m, so it makes c_(k+1)(n) in the phase in which
  // that multiplier forms p_k. Engine 3 starts with code 16 because p_15 is on
  // the alarm path. Code 0 is only stored, so it takes the spare slot.
  function automatic int pilot_of(input int phase_index);
    int last_phase;
    last_phase = (phase_index > 3) ? 3 : phase_index;
    if (ENGINE == 4)
      return 0;
    if (ENGINE == 0 && phase_index == 4)
      return 0;
    if (ENGINE == 3)
      return (last_phase == 0) ? 16 : 12 + last_phase;
    return 4 * ENGINE + last_phase + 1;
  endfunction

  // PILOT CODES
  // Chip t of block b is j^v with v = 2 u(2 (28 b + t)) + u(2 (28 b + t) + 1),
  // u from x^11 + x^2 + 1 with all ones in u(0) to u(10). Multiplying by
  // conj(j^v) gives (I, Q), (Q, -I), (-I, -Q) or (-Q, I) for v = 0 to 3.
  function automatic logic [SLOT_LENGTH-1:0][93:0] phase_controls();
    logic [1847:0] sequence_bits;
    logic [SLOT_LENGTH-1:0][93:0] controls;
    logic [27:0] swap;
    logic [27:0] negate_i;
    logic [27:0] negate_q;
    logic [4:0] count_i;
    logic [4:0] count_q;
    int position;
    for (int i = 0; i < 11; i++)
      sequence_bits[i] = 1'b1;
    for (int i = 11; i < 1848; i++)
      sequence_bits[i] = sequence_bits[i - 9] ^ sequence_bits[i - 11];
    for (int phase_index = 0; phase_index < SLOT_LENGTH; phase_index++) begin
      count_i = '0;
      count_q = '0;
      for (int t = 0; t < 28; t++) begin
        position = 2 * (28 * (2 * pilot_of(phase_index)) + t);
        swap[t] = sequence_bits[position + 1];
        negate_i[t] = sequence_bits[position];
        negate_q[t] = sequence_bits[position] ^ sequence_bits[position + 1];
        count_i = count_i + 5'(negate_i[t]);
        count_q = count_q + 5'(negate_q[t]);
      end
      controls[phase_index] = {swap, negate_i, negate_q, count_i, count_q};
    end
    return controls;
  endfunction

  localparam logic [SLOT_LENGTH-1:0][93:0] PHASE_CONTROLS = phase_controls();

  // PHASE LOOKUP
  always_comb begin
    {tap_swap, tap_negate_i, tap_negate_q, negate_count_i, negate_count_q} = PHASE_CONTROLS[0];
    for (int phase_index = 1; phase_index < SLOT_LENGTH; phase_index++)
      if (phase == 3'(phase_index))
        {tap_swap, tap_negate_i, tap_negate_q, negate_count_i, negate_count_q} = PHASE_CONTROLS[phase_index];
  end

endmodule

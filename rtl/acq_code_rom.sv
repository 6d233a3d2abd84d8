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
  // Chip t of block b is j^v with v = 2 u(28 b + t) + w(28 b + t), u from
  // x^11 + x^2 + 1 and w from x^11 + x^8 + x^5 + x^2 + 1, both with all ones
  // in their first 11 bits. Multiplying by conj(j^v) gives (I, Q), (Q, -I),
  // (-I, -Q) or (-Q, I) for v = 0 to 3.
  function automatic logic [SLOT_LENGTH-1:0][93:0] phase_controls();
    logic [923:0] high_bits;
    logic [923:0] low_bits;
    logic [SLOT_LENGTH-1:0][93:0] controls;
    logic [27:0] swap;
    logic [27:0] negate_i;
    logic [27:0] negate_q;
    logic [4:0] count_i;
    logic [4:0] count_q;
    int position;
    for (int i = 0; i < 11; i++) begin
      high_bits[i] = 1'b1;
      low_bits[i] = 1'b1;
    end
    for (int i = 11; i < 924; i++) begin
      high_bits[i] = high_bits[i - 9] ^ high_bits[i - 11];
      low_bits[i] = low_bits[i - 3] ^ low_bits[i - 6] ^ low_bits[i - 9] ^ low_bits[i - 11];
    end
    for (int phase_index = 0; phase_index < SLOT_LENGTH; phase_index++) begin
      count_i = '0;
      count_q = '0;
      for (int t = 0; t < 28; t++) begin
        position = 28 * (2 * pilot_of(phase_index)) + t;
        swap[t] = low_bits[position];
        negate_i[t] = high_bits[position];
        negate_q[t] = high_bits[position] ^ low_bits[position];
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

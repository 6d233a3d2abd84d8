// Score chain over the 16 pilot products, its partial sums in SRAM, and the score.
module acq_score_chain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             sample_accept,
  input  logic [6:0]       sample_row,
  input  logic [3:0][23:0] product,        // lane outputs, cycle 8 + step
  output logic             score_valid,
  output logic [16:0]      score,
  output logic [11:0]      score_index
);

  // Lane m adds p_(4m + step) in cycle 8 + step and writes the partial to
  // word step of SCm. Lane 3 adds p_15, p_12, p_13 and p_14, and its first
  // sum is S_15, which is not stored. Word s of SCm holds S_(4m + s).

  // SLOT TIMING
  // stage_q[m][j] is high in cycle j of a sample, counted from the cycle in
  // which its valid was at the port. Each macro and its lane have their own
  // copy, which synthesis keeps, because one shared register drove the lane
  // sums of all four macros along the east column through a chain of buffers.
  logic [3:0][11:3] stage_q;

  // MACROS
  // Reads in cycles 6 to 9 return S_(k-1)(n - 112) in cycle 8 + step of the
  // lane that needs it. SC2 is busy in the step in which lane 3 needs S_11,
  // so S_11 is read in cycle 6 and held one cycle. Every word is read before
  // its write in cycles 9 to 12.
  localparam logic [3:0][3:0][1:0] READ_WORD = '{
    '{2'd1, 2'd0, 2'd0, 2'd2},            // SC3: idle in cycle 7
    '{2'd2, 2'd1, 2'd0, 2'd3},
    '{2'd2, 2'd1, 2'd0, 2'd3},
    '{2'd2, 2'd1, 2'd0, 2'd3}
  };
  localparam logic [3:0][3:0] READ_USED = '{4'b1101, 4'b1111, 4'b1111, 4'b1111};

  logic [3:0][31:0] read_q;
  logic [3:0][16:0] lane_sum_i_q;
  logic [3:0][16:0] lane_sum_q_q;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic        read_enable_q;
    logic [8:0]  read_address_q;
    logic        write_enable_q;
    logic [8:0]  write_address_q;
    logic [31:0] read_data;
    logic        write_start;
    logic        write_next;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        stage_q[macro] <= '0;
      else
        stage_q[macro] <= {stage_q[macro][10:3], sample_accept};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        read_enable_q <= 1'b0;
      else
        read_enable_q <= |(stage_q[macro][8:5] & READ_USED[macro]);

    always_ff @(posedge clk)
      for (int step = 0; step < 4; step++)
        if (stage_q[macro][5 + step]) begin
          read_address_q[1:0] <= READ_WORD[macro][step];
          if (step == 0)
            read_address_q[8:2] <= sample_row;
        end

    // SC3 has no word for S_15, so its writes start one cycle later.
    if (macro == 3) begin : g_short
      assign write_start = stage_q[macro][9];
      assign write_next = |stage_q[macro][11:10];
    end else begin : g_full
      assign write_start = stage_q[macro][8];
      assign write_next = |stage_q[macro][11:9];
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        write_enable_q <= 1'b0;
      else
        write_enable_q <= write_start || write_next;

    always_ff @(posedge clk)
      if (write_start)
        write_address_q <= {read_address_q[8:2], 2'd0};
      else if (write_next)
        write_address_q[1:0] <= write_address_q[1:0] + 2'd1;

    acq_sram u_ram (
      .clk              (clk),
      .test_enable      (test_enable),
      .port0_enable     (write_enable_q),
      .port0_write      (1'b1),
      .port0_address    (write_address_q),
      .port0_write_data ({lane_sum_i_q[macro][15:0], lane_sum_q_q[macro][15:0]}),
      .port0_read_data  (),
      .port1_enable     (read_enable_q),
      .port1_address    (read_address_q),
      .port1_read_data  (read_data)
    );

    always_ff @(posedge clk)
      read_q[macro] <= read_data;
  end

  // S_11 HOLD
  logic        stage_11_clock;
  logic [31:0] stage_11_q;

  acq_clock_gate u_stage_11_gate (
    .clk         (clk),
    .enable      (stage_q[3][8]),
    .test_enable (test_enable),
    .gated_clock (stage_11_clock)
  );

  always_ff @(posedge stage_11_clock)
    stage_11_q <= read_q[2];

  // LANE SUMS
  // S_0 is p_0 alone. The sums are the write data of the macros, and lane 3
  // keeps the 17-bit S_15 for the magnitude. A lane adds its own macro's
  // read, except for zero (lane 0) or the lower macro's read (lanes 1 and 2)
  // in the first step and S_11 in the second step of lane 3.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        other_next;
    logic [31:0] previous;

    if (lane == 3) begin : g_hold
      assign other_next = stage_q[lane][8] && !stage_q[lane][7];
    end else begin : g_start
      assign other_next = stage_q[lane][7];
    end

    // SOURCE SELECT
    // The choice is decoded a cycle ahead into one-hot registers, one copy
    // for each byte of the source, which synthesis keeps. They have no reset,
    // because they load the idle choice at the first edge in reset and no
    // lane sum is used before a sample has passed.
    for (genvar part = 0; part < 4; part++) begin : g_byte
      logic [7:0] own;
      logic       own_select_q;

      assign own = read_q[lane][8 * part +: 8];

      always_ff @(posedge clk)
        own_select_q <= !other_next;

      if (lane == 0) begin : g_zero
        assign previous[8 * part +: 8] = own & {8{own_select_q}};
      end else begin : g_other
        logic [7:0] other;
        logic       other_select_q;

        assign other = lane == 3 ? stage_11_q[8 * part +: 8] : read_q[lane - 1][8 * part +: 8];

        always_ff @(posedge clk)
          other_select_q <= other_next;

        assign previous[8 * part +: 8] = own & {8{own_select_q}} | other & {8{other_select_q}};
      end
    end

    always_ff @(posedge clk) begin
      lane_sum_i_q[lane] <= 17'(signed'(previous[31:16])) + 17'(signed'(product[lane][23:12]));
      lane_sum_q_q[lane] <= 17'(signed'(previous[15:0])) + 17'(signed'(product[lane][11:0]));
    end
  end

  // MAGNITUDE
  // mag = ((15 A) >> 4) + ((15 B) >> 5) with A and B the larger and smaller
  // of |I| and |Q| of S_15.
  logic [15:0] larger_q;
  logic [15:0] smaller_q;
  logic [16:0] magnitude;

  always_ff @(posedge clk) begin
    logic [16:0] absolute_i;
    logic [16:0] absolute_q;
    absolute_i = lane_sum_i_q[3][16] ? 17'(-lane_sum_i_q[3][16:0]) : lane_sum_i_q[3][16:0];
    absolute_q = lane_sum_q_q[3][16] ? 17'(-lane_sum_q_q[3][16:0]) : lane_sum_q_q[3][16:0];
    if (absolute_i >= absolute_q) begin
      larger_q <= absolute_i[15:0];
      smaller_q <= absolute_q[15:0];
    end else begin
      larger_q <= absolute_q[15:0];
      smaller_q <= absolute_i[15:0];
    end
  end

  assign magnitude = 17'((20'(larger_q) * 20'd15) >> 4) + 17'((20'(smaller_q) * 20'd15) >> 5);

  // SCORE OUTPUT
  // The gate also opens in reset, so that the asynchronous reset acts in a
  // simulation that starts in reset.
  logic score_load;
  logic score_clock;

  assign score_load = stage_q[3][10] || !rst_n;

  acq_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_load),
    .test_enable (test_enable),
    .gated_clock (score_clock)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      score_valid <= 1'b0;
    else
      score_valid <= stage_q[3][10];

  // The index counts scores, which come one per accepted sample and in order.
  always_ff @(posedge score_clock or negedge rst_n)
    if (!rst_n) begin
      score <= '0;
      score_index <= 12'hfff;
    end else begin
      score <= magnitude;
      score_index <= score_index + 12'd1;
    end

endmodule

// Signalling decoder: Walsh rows of the field sums at three hypotheses, magnitudes and field choice.
module acq_sig_decode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               decode_start,
  input  logic               decode_abort,
  input  logic               field_term_valid,
  input  logic signed [23:0] field_term_i,
  input  logic signed [23:0] field_term_q,
  input  logic signed [27:0] field_pilot_sum_i,
  input  logic signed [27:0] field_pilot_sum_q,
  output logic               decode_done,
  output logic [2:0]         decode_field,
  output logic [1:0]         decode_hypothesis,
  output logic [18:0]        decode_score
);

  // CODEWORD COUNT
  logic [3:0] item_q;
  logic       last_item;

  assign last_item = field_term_valid && (item_q == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_q <= 4'd0;
    end else if (decode_abort || decode_start) begin
      item_q <= 4'd0;
    end else if (field_term_valid) begin
      item_q <= item_q + 4'd1;
    end
  end

  // WALSH ROWS 2f + 1
  // The first codeword of a pass adds to the pilot sum in place of the row, which starts the row at A(h).
  logic signed [27:0] row_i_q [8];
  logic signed [27:0] row_q_q [8];
  logic signed [27:0] base_i [8];
  logic signed [27:0] base_q [8];

  always_comb begin
    for (int field = 0; field < 8; field++) begin
      base_i[field] = (item_q == 4'd0) ? field_pilot_sum_i : row_i_q[field];
      base_q[field] = (item_q == 4'd0) ? field_pilot_sum_q : row_q_q[field];
    end
  end

  always_ff @(posedge clk) begin
    for (int field = 0; field < 8; field++) begin
      if (field_term_valid) begin
        if (^(item_q & 4'((2 * field) + 1))) begin
          row_i_q[field] <= base_i[field] - 28'(field_term_i);
          row_q_q[field] <= base_q[field] - 28'(field_term_q);
        end else begin
          row_i_q[field] <= base_i[field] + 28'(field_term_i);
          row_q_q[field] <= base_q[field] + 28'(field_term_q);
        end
      end
    end
  end

  // ROW READOUT
  // The rows are read in the 17 cycles of the next pass's pilots, before its first codeword lands.
  logic       reading_q;
  logic [2:0] read_field_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_field_q <= 3'd0;
    end else if (decode_abort || decode_start) begin
      reading_q <= 1'b0;
      read_field_q <= 3'd0;
    end else if (last_item) begin
      reading_q <= 1'b1;
      read_field_q <= 3'd0;
    end else if (reading_q) begin
      read_field_q <= read_field_q + 3'd1;
      if (read_field_q == 3'd7) begin
        reading_q <= 1'b0;
      end
    end
  end

  // FIELD MAGNITUDE
  logic        magnitude_valid;
  logic [19:0] magnitude;

  acq_magnitude #(.WIDTH(19)) u_magnitude (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (decode_abort),
    .in_valid  (reading_q),
    .in_i      (row_i_q[read_field_q][27:9]),
    .in_q      (row_q_q[read_field_q][27:9]),
    .out_valid (magnitude_valid),
    .magnitude (magnitude)
  );

  // FIELD CHOICE
  // Candidates arrive in the order h = -1, 0, +1 and f = 0 to 7, and a strict compare keeps the first largest.
  logic [2:0] candidate_field_q;
  logic [1:0] candidate_hypothesis_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_field_q <= 3'd0;
      candidate_hypothesis_q <= 2'd0;
      decode_done <= 1'b0;
      decode_field <= 3'd0;
      decode_hypothesis <= 2'd0;
      decode_score <= 19'd0;
    end else if (decode_abort || decode_start) begin
      candidate_field_q <= 3'd0;
      candidate_hypothesis_q <= 2'd0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= 1'b0;
      if (magnitude_valid) begin
        if ((candidate_hypothesis_q == 2'd0 && candidate_field_q == 3'd0) || magnitude > {1'b0, decode_score}) begin
          decode_score <= magnitude[18:0];
          decode_field <= candidate_field_q;
          decode_hypothesis <= candidate_hypothesis_q;
        end
        candidate_field_q <= candidate_field_q + 3'd1;
        if (candidate_field_q == 3'd7) begin
          candidate_hypothesis_q <= candidate_hypothesis_q + 2'd1;
          decode_done <= candidate_hypothesis_q == 2'd2;
        end
      end
    end
  end

endmodule

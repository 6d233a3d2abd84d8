// Signalling decoder: derotation of the codeword blocks, Walsh transform and field choice.
module acq_sig_decode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               decode_start,
  input  logic               decode_abort,
  input  logic [6:0]         decode_bin,
  input  logic signed [11:0] decode_peak_i,
  input  logic signed [11:0] decode_peak_q,
  input  logic signed [12:0] codeword_i,
  input  logic signed [12:0] codeword_q,
  output logic               codeword_next,
  output logic               decode_done,
  output logic [2:0]         decode_field,
  output logic signed [18:0] decode_score
);

  // ISSUE OF CODEWORDS
  // Codewords go in on every second cycle, and each result comes back five cycles later
  // for its frequency step, so the two uses of the multiplier never meet.
  logic       running_q;
  logic       issue_slot_q;
  logic [4:0] issued_count_q;
  logic       issue_derotate;

  assign issue_derotate = running_q && !issue_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      issue_slot_q <= 1'b0;
      issued_count_q <= 5'd0;
      codeword_next <= 1'b0;
    end else if (decode_abort) begin
      running_q <= 1'b0;
      codeword_next <= 1'b0;
    end else if (decode_start) begin
      running_q <= 1'b1;
      issue_slot_q <= 1'b0;
      issued_count_q <= 5'd0;
      codeword_next <= 1'b0;
    end else begin
      issue_slot_q <= !issue_slot_q;
      codeword_next <= issue_derotate;
      if (issue_derotate) begin
        issued_count_q <= issued_count_q + 5'd1;
        if (issued_count_q == 5'd15) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // CENTRE PHASE OF EACH CODEWORD
  logic [7:0]        phase_q;
  logic [7:0]        twiddle_index_q;
  logic signed [9:0] twiddle_cosine;
  logic signed [9:0] twiddle_sine;

  always_ff @(posedge clk) begin
    if (decode_start) begin
      phase_q <= 8'd0 - {decode_bin[6], decode_bin};
    end else if (issue_derotate) begin
      phase_q <= phase_q + {decode_bin, 1'b0};
    end
    twiddle_index_q <= phase_q;
  end

  acq_twiddle_rom u_twiddle (
    .clk    (clk),
    .index  (twiddle_index_q),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  // MULTIPLIER OPERANDS
  logic signed [13:0] operand_a_i_q;
  logic signed [13:0] operand_a_q_q;
  logic signed [11:0] operand_b_i_q;
  logic signed [11:0] operand_b_q_q;
  logic [2:0]         stage_valid_q;
  logic [2:0]         stage_frequency_q;
  logic [3:0]         stage_item_q [3];
  logic signed [13:0] held_i_q;
  logic signed [13:0] held_q_q;
  logic [3:0]         held_item_q;
  logic               held_valid_q;

  always_ff @(posedge clk) begin
    if (issue_derotate) begin
      operand_a_i_q <= 14'(codeword_i);
      operand_a_q_q <= 14'(codeword_q);
      operand_b_i_q <= decode_peak_i;
      operand_b_q_q <= decode_peak_q;
      stage_item_q[0] <= issued_count_q[3:0];
    end else begin
      operand_a_i_q <= held_i_q;
      operand_a_q_q <= held_q_q;
      operand_b_i_q <= 12'(twiddle_cosine);
      operand_b_q_q <= 12'(twiddle_sine);
      stage_item_q[0] <= held_item_q;
    end
    stage_item_q[1] <= stage_item_q[0];
    stage_item_q[2] <= stage_item_q[1];
    stage_frequency_q <= {stage_frequency_q[1:0], !issue_derotate};
  end

  // COMPLEX PRODUCT A x CONJ(B)
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_qi;
  logic signed [25:0] product_iq;
  logic signed [26:0] product_real;
  logic signed [26:0] product_imag;

  acq_multiplier #(.A_WIDTH(14), .B_WIDTH(12)) u_multiplier_ii (
    .clk     (clk),
    .a       (operand_a_i_q),
    .b       (operand_b_i_q),
    .product (product_ii)
  );

  acq_multiplier #(.A_WIDTH(14), .B_WIDTH(12)) u_multiplier_qq (
    .clk     (clk),
    .a       (operand_a_q_q),
    .b       (operand_b_q_q),
    .product (product_qq)
  );

  acq_multiplier #(.A_WIDTH(14), .B_WIDTH(12)) u_multiplier_qi (
    .clk     (clk),
    .a       (operand_a_q_q),
    .b       (operand_b_i_q),
    .product (product_qi)
  );

  acq_multiplier #(.A_WIDTH(14), .B_WIDTH(12)) u_multiplier_iq (
    .clk     (clk),
    .a       (operand_a_i_q),
    .b       (operand_b_q_q),
    .product (product_iq)
  );

  assign product_real = 27'(product_ii) + 27'(product_qq);
  assign product_imag = 27'(product_qi) - 27'(product_iq);

  // RESULT SCALING
  logic signed [15:0] result_real_q;
  logic signed [13:0] result_imag_q;
  logic               result_valid_q;
  logic               result_frequency_q;
  logic [3:0]         result_item_q;

  always_ff @(posedge clk) begin
    result_real_q <= stage_frequency_q[2] ? 16'(product_real >>> 9) : 16'(product_real >>> 11);
    result_imag_q <= 14'(product_imag >>> 11);
    result_frequency_q <= stage_frequency_q[2];
    result_item_q <= stage_item_q[2];
    held_i_q <= result_real_q[13:0];
    held_q_q <= result_imag_q;
    held_item_q <= result_item_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 3'b000;
      result_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else if (decode_abort) begin
      stage_valid_q <= 3'b000;
      result_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], issue_derotate || held_valid_q};
      result_valid_q <= stage_valid_q[2];
      held_valid_q <= result_valid_q && !result_frequency_q;
    end
  end

  // WALSH TRANSFORM ON THE ODD ROWS
  logic signed [18:0] row_score_q [8];
  logic               row_update;
  logic               last_row_update;

  assign row_update = result_valid_q && result_frequency_q;
  assign last_row_update = row_update && result_item_q == 4'd15;

  always_ff @(posedge clk) begin
    for (int field = 0; field < 8; field++) begin
      if (decode_start) begin
        row_score_q[field] <= 19'sd0;
      end else if (row_update) begin
        if (^(result_item_q & 4'((2 * field) + 1))) begin
          row_score_q[field] <= row_score_q[field] - 19'(result_real_q);
        end else begin
          row_score_q[field] <= row_score_q[field] + 19'(result_real_q);
        end
      end
    end
  end

  // FIELD CHOICE
  logic       selecting_q;
  logic [2:0] select_field_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting_q <= 1'b0;
      select_field_q <= 3'd0;
      decode_done <= 1'b0;
      decode_field <= 3'd0;
      decode_score <= 19'sd0;
    end else if (decode_abort) begin
      selecting_q <= 1'b0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= 1'b0;
      if (last_row_update) begin
        selecting_q <= 1'b1;
        select_field_q <= 3'd0;
      end else if (selecting_q) begin
        if (select_field_q == 3'd0 || row_score_q[select_field_q] > decode_score) begin
          decode_score <= row_score_q[select_field_q];
          decode_field <= select_field_q;
        end
        select_field_q <= select_field_q + 3'd1;
        if (select_field_q == 3'd7) begin
          selecting_q <= 1'b0;
          decode_done <= 1'b1;
        end
      end
    end
  end

endmodule

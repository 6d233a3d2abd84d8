// Pipelined magnitude estimate (15/16 of the larger part plus 15/32 of the smaller).
module acq_magnitude #(
  parameter int WIDTH = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_valid,
  output logic        [WIDTH:0]   magnitude
);

  logic [3:0]       valid_q;
  logic [WIDTH-1:0] absolute_i_q;
  logic [WIDTH-1:0] absolute_q_q;
  logic [WIDTH-1:0] larger_q;
  logic [WIDTH-1:0] smaller_q;
  logic [WIDTH-1:0] larger_scaled_q;
  logic [WIDTH-1:0] smaller_scaled_q;
  logic [WIDTH+3:0] larger_times_15;
  logic [WIDTH+3:0] smaller_times_15;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 4'b0000;
    end else if (flush) begin
      valid_q <= 4'b0000;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  assign out_valid = valid_q[3];

  // ABSOLUTE VALUES
  always_ff @(posedge clk) begin
    absolute_i_q <= in_i[WIDTH-1] ? WIDTH'(-in_i) : WIDTH'(in_i);
    absolute_q_q <= in_q[WIDTH-1] ? WIDTH'(-in_q) : WIDTH'(in_q);
  end

  // ORDER
  always_ff @(posedge clk) begin
    if (absolute_i_q >= absolute_q_q) begin
      larger_q <= absolute_i_q;
      smaller_q <= absolute_q_q;
    end else begin
      larger_q <= absolute_q_q;
      smaller_q <= absolute_i_q;
    end
  end

  // SCALE BY 15/16 AND 15/32
  assign larger_times_15 = {larger_q, 4'b0000} - {4'b0000, larger_q};
  assign smaller_times_15 = {smaller_q, 4'b0000} - {4'b0000, smaller_q};

  always_ff @(posedge clk) begin
    larger_scaled_q <= larger_times_15[WIDTH+3:4];
    smaller_scaled_q <= WIDTH'(smaller_times_15[WIDTH+3:5]);
  end

  // SUM
  always_ff @(posedge clk) begin
    magnitude <= {1'b0, larger_scaled_q} + {1'b0, smaller_scaled_q};
  end

endmodule

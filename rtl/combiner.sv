module combiner #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [29:0] lane_sum_i [LANES],
  input  logic signed [29:0] lane_sum_q [LANES],
  input  logic               sum_valid,
  input  logic               sum_parity,
  input  logic [3:0]         sum_symbol,
  input  logic               sum_suppressed,
  output logic               y_valid,
  output logic               y_parity,
  output logic [3:0]         y_symbol,
  output logic               y_suppressed,
  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q,
  output logic               full_scale_flag
);

  logic signed [29:0] total_i;
  logic signed [29:0] total_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  function automatic logic signed [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end else if (value < -16'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // lane sums, exact in 30 bits
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i = total_i + lane_sum_i[lane];
      total_q = total_q + lane_sum_q[lane];
    end
  end

  // symmetric rounding by 14 bits: add 2^13 - 1, plus one when not negative
  assign rounded_i = 16'((total_i + 30'sd8191 + 30'(!total_i[29])) >>> 14);
  assign rounded_q = 16'((total_q + 30'sd8191 + 30'(!total_q[29])) >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_parity <= 1'b0;
      y_symbol <= '0;
      y_suppressed <= 1'b0;
    end else begin
      y_valid <= sum_valid;
      y_parity <= sum_parity;
      y_symbol <= sum_symbol;
      y_suppressed <= sum_suppressed;
    end
  end

  always_ff @(posedge clk) begin
    y_i <= saturate(rounded_i);
    y_q <= saturate(rounded_q);
  end

  // full-scale symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_scale_flag <= 1'b0;
    end else begin
      full_scale_flag <= y_valid && !y_suppressed
                      && ((y_i == 12'h7FF) || (y_i == 12'h800) || (y_q == 12'h7FF) || (y_q == 12'h800));
    end
  end

endmodule

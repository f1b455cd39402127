module lane_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fire,
  input  logic               fire_first,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  output logic signed [29:0] sum_i,
  output logic signed [29:0] sum_q
);

  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_iq;
  logic signed [25:0] product_qi;
  logic signed [26:0] complex_i;
  logic signed [26:0] complex_q;
  logic               valid_1;
  logic               first_1;
  logic               valid_2;
  logic               first_2;

  // partial products
  always_ff @(posedge clk) begin
    product_ii <= 26'(tap_i) * 26'(sample_i);
    product_qq <= 26'(tap_q) * 26'(sample_q);
    product_iq <= 26'(tap_i) * 26'(sample_q);
    product_qi <= 26'(tap_q) * 26'(sample_i);
  end

  // complex product
  always_ff @(posedge clk) begin
    complex_i <= 27'(product_ii) - 27'(product_qq);
    complex_q <= 27'(product_iq) + 27'(product_qi);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
    end else begin
      valid_1 <= fire;
      first_1 <= fire_first;
      valid_2 <= valid_1;
      first_2 <= first_1;
    end
  end

  // lane accumulate, restarted by group 0
  always_ff @(posedge clk) begin
    if (valid_2) begin
      sum_i <= (first_2 ? 30'sd0 : sum_i) + 30'(complex_i);
      sum_q <= (first_2 ? 30'sd0 : sum_q) + 30'(complex_q);
    end
  end

endmodule

module lane_update (
  input  logic               clk,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic [31:0]        tap_word,
  input  logic [15:0]        dither_i,
  input  logic [15:0]        dither_q,
  output logic [31:0]        new_word
);

  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_qi;
  logic signed [25:0] product_iq;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic signed [16:0] stepped_i;
  logic signed [16:0] stepped_q;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;

  // e times conj(x)
  always_ff @(posedge clk) begin
    product_ii <= 26'(error_i) * 26'(sample_i);
    product_qq <= 26'(error_q) * 26'(sample_q);
    product_qi <= 26'(error_q) * 26'(sample_i);
    product_iq <= 26'(error_i) * 26'(sample_q);
  end

  // the tap and its dither share one operand: w * 2^16 + r
  assign tap_i = tap_word[31:16];
  assign tap_q = tap_word[15:0];
  assign total_i = 33'(signed'({tap_i, dither_i})) + 33'(product_ii) + 33'(product_qq);
  assign total_q = 33'(signed'({tap_q, dither_q})) + 33'(product_qi) - 33'(product_iq);
  assign stepped_i = total_i[32:16];
  assign stepped_q = total_q[32:16];

  // tap saturation
  always_comb begin
    if (stepped_i > 17'sd32767) begin
      new_word[31:16] = 16'h7FFF;
    end else if (stepped_i < -17'sd32768) begin
      new_word[31:16] = 16'h8000;
    end else begin
      new_word[31:16] = stepped_i[15:0];
    end
    if (stepped_q > 17'sd32767) begin
      new_word[15:0] = 16'h7FFF;
    end else if (stepped_q < -17'sd32768) begin
      new_word[15:0] = 16'h8000;
    end else begin
      new_word[15:0] = stepped_q[15:0];
    end
  end

endmodule

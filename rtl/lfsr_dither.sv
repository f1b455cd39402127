module lfsr_dither #(
  parameter logic [15:0] SEED = 16'hACE1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  output logic [15:0] dither_i,
  output logic [15:0] dither_q
);

  logic [15:0] state;

  function automatic logic [15:0] advance(input logic [15:0] value);
    return (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
  endfunction

  // the I term takes the state, the Q term the state after one step
  assign dither_i = state;
  assign dither_q = advance(state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (step) begin
      state <= advance(dither_q);
    end
  end

endmodule

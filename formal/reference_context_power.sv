module reference_context_power (
  input  logic [1:0][15:0] power,
  input  logic             parity,
  input  logic [19:0]      end_sum,
  output logic [15:0]      end_power
);

  logic [16:0] power_sum;

  assign power_sum = 17'(power[parity]) - 17'(power[parity] >> 2) + 17'(end_sum >> 6);
  assign end_power = power_sum[16] ? 16'hFFFF : power_sum[15:0];

endmodule

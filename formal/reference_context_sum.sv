module reference_context_sum (
  input  logic [19:0] error_sum,
  input  logic [15:0] magnitude,
  output logic [19:0] sum
);

  assign sum = error_sum + 20'(magnitude);

endmodule

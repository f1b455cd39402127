module context_sum (
  input  logic [19:0] error_sum,
  input  logic [15:0] magnitude,
  output logic [19:0] sum
);

  prefix_adder #(
    .WIDTH (20)
  ) u_adder (
    .a        (error_sum),
    .b        (20'(magnitude)),
    .carry_in (1'b0),
    .sum      (sum)
  );

endmodule

module error_magnitude (
  input  logic signed [24:0] dispersion,
  input  logic               low_zero,
  output logic [15:0]        magnitude
);

  logic [15:0] inverted;
  logic        increment;

  // |dispersion| / 256: a negative value is complemented, and the one that completes its negation
  // reaches bit 8 only when the bits below are all zero (low_zero, registered with the dispersion)
  assign inverted = dispersion[23:8] ^ {16{dispersion[24]}};
  assign increment = dispersion[24] && low_zero;

  prefix_adder #(
    .WIDTH (16)
  ) u_increment (
    .a        (inverted),
    .b        (16'd0),
    .carry_in (increment),
    .sum      (magnitude)
  );

endmodule

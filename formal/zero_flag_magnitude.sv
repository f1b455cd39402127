module zero_flag_magnitude (
  input  logic signed [24:0] dispersion,
  output logic [15:0]        magnitude
);

  // the error unit registers this flag beside the dispersion
  error_magnitude u_magnitude (
    .dispersion (dispersion),
    .low_zero   (dispersion[7:0] == 8'd0),
    .magnitude  (magnitude)
  );

endmodule

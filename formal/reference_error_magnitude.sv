module reference_error_magnitude (
  input  logic signed [24:0] dispersion,
  output logic [15:0]        magnitude
);

  assign magnitude = 16'((dispersion[24] ? -dispersion : dispersion) >>> 8);

endmodule

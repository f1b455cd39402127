module init_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       busy,
  output logic [7:0] address
);

  logic address_clk;

  // one pass over every bank word after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else if (busy && (address == 8'hFF)) begin
      busy <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= address + 8'd1;
    end
  end

endmodule

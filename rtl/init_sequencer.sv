module init_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  output logic       busy,
  output logic [7:0] address
);

  // one pass over every bank word after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      address <= '0;
    end else if (busy) begin
      address <= address + 8'd1;
      if (address == 8'hFF) begin
        busy <= 1'b0;
      end
    end
  end

endmodule

module clock_toggle (
  input clk
);

  reg started = 1'b0;
  reg clk_before;

  // one clock edge every solver step
  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    if (started) begin
      assume (clk != clk_before);
    end
  end

endmodule

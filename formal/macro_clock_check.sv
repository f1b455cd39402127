module macro_clock_check (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        request,
  input logic        macro_clk,
  input logic [31:0] dout,
  input logic [31:0] read_data
);

  logic [1:0]  rising_edges = 2'd0;
  logic        requested;
  logic        held;
  logic        selected;
  logic        capture_held;
  logic        captured;
  logic        scan_before;
  logic        pulse_before;
  logic [31:0] dout_before;
  logic [31:0] read_before;

  clock_toggle u_clock (
    .clk (clk)
  );

  // each stage also needs rst_n high in the phase it samples, because a select or capture
  // flop that saw reset in the step before an edge keeps its reset value at that edge
  // low phase, sampled at the rising edge
  always_ff @(posedge clk) begin
    if (rising_edges != 2'd3) begin
      rising_edges <= rising_edges + 2'd1;
    end
    requested <= request && rst_n;
    selected <= held && rst_n;
    captured <= capture_held && rst_n;
    scan_before <= scan_en;
    dout_before <= dout;
    read_before <= read_data;
  end

  // high phase, sampled at the falling edge
  always_ff @(negedge clk) begin
    held <= requested && rst_n;
    capture_held <= selected && rst_n;
    pulse_before <= rising_edges >= 2'd2 && !scan_before && selected && macro_clk;
  end

  // macro clock in both phases
  always_ff @(posedge clk) begin
    macro_low: assert (!macro_clk);
  end

  always_ff @(negedge clk) begin
    if (rising_edges >= 2'd2) begin
      if (scan_before) begin
        macro_scan: assert (macro_clk);
      end else begin
        macro_pulse: assert (macro_clk == selected);
      end
    end
  end

  // read data capture
  always_ff @(negedge clk) begin
    if (rising_edges == 2'd3) begin
      read_capture: assert (read_data == ((captured || scan_before) ? dout_before : read_before));
    end
  end

  // accesses
  always_ff @(negedge clk) begin
    if (rising_edges >= 2'd2 && !scan_before) begin
      pulse_after_request: cover (selected && macro_clk);
      no_pulse_without_request: cover (pulse_before && !selected && !macro_clk);
      back_to_back_requests: cover (pulse_before && selected && macro_clk);
    end
    if (rising_edges >= 2'd2 && scan_before) begin
      scan_pulse: cover (!selected && macro_clk);
    end
    if (rising_edges == 2'd3 && !scan_before) begin
      read_after_access: cover (captured && read_data != read_before);
    end
  end

endmodule

bind sram_bank macro_clock_check u_macro_clock_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .request   (request),
  .macro_clk (macro_clk),
  .dout      (dout),
  .read_data (read_data)
);

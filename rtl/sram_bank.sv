module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        select_n;
  logic        capture;
  logic        request_clk;
  logic        capture_clk;
  logic        macro_clk;
  logic        write_n;
  logic [3:0]  mask_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] dout;
  logic [31:0] dout_unused;

  // select and capture enable load in every cycle, so that both return to idle after an access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 1'b1;
      capture <= 1'b0;
    end else begin
      select_n <= !request;
      capture <= !select_n;
    end
  end

  // launch flops beside the macro
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_n <= !write;
    mask_q <= mask;
    address_q <= address;
    data_q <= write_data;
  end

  // the macro is clocked only at the edge that samples an access
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (!select_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // read data arrives after the falling edge, so it is captured at the next rising edge
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= dout;
  end

  // port 1 is unused: deselected with its clock held low
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (macro_clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (mask_q),
    .addr0  (address_q),
    .din0   (data_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (dout_unused)
  );

endmodule

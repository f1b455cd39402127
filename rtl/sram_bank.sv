module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        select_n;
  logic        write_n;
  logic [3:0]  mask_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] dout;
  logic [31:0] dout_unused;

  // launch flops beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 1'b1;
    end else begin
      select_n <= !request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      write_n <= !write;
      mask_q <= mask;
      address_q <= address;
      data_q <= write_data;
    end
  end

  // read data arrives after the falling edge, so it is captured at the next rising edge
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

  // port 1 is unused: deselected with its clock held low
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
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

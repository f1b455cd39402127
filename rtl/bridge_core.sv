module bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bridge_request,
  input  logic [11:0] bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,

  output logic        access_valid,
  output logic [11:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  enum logic [1:0] {
    IDLE,
    ACCESS,
    ABANDON,
    RELEASE
  } state;

  logic request_sync;
  logic start;
  logic answer;
  logic access_clk;
  logic read_clk;

  // request from hclk
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_request),
    .q     (request_sync)
  );

  assign start = (state == IDLE) & request_sync;
  assign answer = (state == ACCESS) & access_done & request_sync;

  // reset leaves the request busy, so a request raised before the reset is never served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      access_valid <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      access_valid <= start;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (answer) begin
            state <= RELEASE;
            bridge_acknowledge <= 1'b1;
          end else if (access_done) begin
            state <= IDLE;
          end else if (!request_sync) begin
            state <= ABANDON;
          end
        end

        // a request that fell before its acknowledge finishes its access unanswered
        ABANDON: begin
          if (access_done) begin
            state <= IDLE;
          end
        end

        RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // held hclk registers taken on the synchronized request, so a later load cannot reach a running access
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= bridge_address;
    access_write <= bridge_write;
    access_write_data <= bridge_write_data;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer & !access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bridge_read_data <= access_read_data;
  end

endmodule

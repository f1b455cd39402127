module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  // nonseq and seq are taken alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  output logic        bridge_request,
  output logic [11:0] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data
);

  enum logic [2:0] {
    READY,
    DATA,
    PENDING,
    REQUEST,
    ERROR
  } state;

  logic        bridge_clk;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        take;
  logic        early_first;
  logic        early_second;
  logic        early;
  logic        accept;
  logic        readyout;
  logic        transfer_malformed;
  logic        unnamed;
  logic        malformed;
  logic        accept_malformed;
  logic        waiting;
  logic        start;
  logic        complete;
  logic [2:0]  settle;
  logic        settled;
  logic [11:0] transfer_address;
  logic        transfer_write;
  logic [31:0] write_data;

  // handshake and core reset state from clk_core
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (bridge_acknowledge),
    .q     (acknowledge_sync)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  // address phase
  assign take = ahb_sel & ahb_ready & ahb_trans[1];

  // addresses outside the register map: 16'h2400 to 16'h2FFF and 16'h3010 to 16'h3FFF
  assign unnamed = ahb_addr[13] & (ahb_addr[12] ? (ahb_addr[11:4] != 8'h00) : (ahb_addr[11:10] != 2'b00));
  assign malformed = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00) | unnamed;

  // transfers addressed while the reset synchronizer releases
  // These flops take an address phase in the two cycles after the hresetn pin rises, before rst_n rises; the
  // slave holds such a transfer with wait states and starts it from READY. The pin clears them, so
  // ahb_readyout is high throughout the reset, from power-up on. Their inputs are low at the pin's release,
  // because AHB-Lite keeps HTRANS IDLE while hresetn is low.
  always_ff @(posedge hclk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      early_first <= 1'b0;
      early_second <= 1'b0;
    end else begin
      early_first <= !rst_n & take;
      early_second <= !rst_n & early_first;
    end
  end

  assign early = early_first | early_second;
  assign accept = take | early;
  assign accept_malformed = early ? transfer_malformed : malformed;
  assign ahb_readyout = readyout & !early;

  // bridge handshake
  assign waiting = (state == DATA) | (state == PENDING);
  assign start = waiting & !acknowledge_sync & core_ready;
  assign complete = (state == REQUEST) & core_ready & acknowledge_sync;

  // a transfer that finds the core in reset gets its ERROR only after five idle cycles, which cover the core's reset synchronizer and core_ready's synchronizer, so a transfer taken just after core_rst_n rises is served
  assign settled = (settle == 3'd5);

  // transfer and responses
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      readyout <= 1'b1;
      ahb_resp <= 1'b0;
      bridge_request <= 1'b0;
      settle <= '0;
    end else begin
      case (state)
        READY: begin
          readyout <= !accept;
          ahb_resp <= accept & accept_malformed;
          if (accept & accept_malformed) begin
            state <= ERROR;
          end else if (accept) begin
            state <= DATA;
          end
          settle <= '0;
        end

        DATA, PENDING: begin
          state <= PENDING;
          if (start) begin
            state <= REQUEST;
            bridge_request <= 1'b1;
          end else if (!acknowledge_sync & settled) begin
            state <= ERROR;
            ahb_resp <= 1'b1;
          end else if (!acknowledge_sync) begin
            settle <= settle + 3'd1;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_resp <= 1'b1;
            bridge_request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= READY;
            readyout <= 1'b1;
            bridge_request <= 1'b0;
          end
        end

        ERROR: begin
          state <= READY;
          readyout <= 1'b1;
        end

        default: begin
          state <= READY;
          readyout <= 1'b1;
          ahb_resp <= 1'b0;
          bridge_request <= 1'b0;
        end
      endcase
    end
  end

  // read data, taken on the synchronized acknowledge
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_rdata <= '0;
    end else if (complete & !bridge_write) begin
      ahb_rdata <= bridge_read_data;
    end
  end

  // loaded only while the handshake is idle, and stable until it is idle again
  clock_gate u_bridge_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    bridge_address <= transfer_address;
    bridge_write <= transfer_write;
  end

  // address and write data held for the bridge
  always_ff @(posedge hclk) begin
    if ((state == READY) & take) begin
      transfer_address <= ahb_addr[13:2];
      transfer_write <= ahb_write;
      transfer_malformed <= malformed;
    end

    if ((state == DATA) & transfer_write) begin
      write_data <= ahb_wdata;
    end

    if (start & transfer_write) begin
      bridge_write_data <= (state == DATA) ? ahb_wdata : write_data;
    end
  end

endmodule

module cma_eq #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ch_valid,
  output logic        ch_ready,
  input  logic [9:0]  ch_i,
  input  logic [9:0]  ch_q,
  input  logic [6:0]  ch_tag,
  input  logic        ch_sob,
  input  logic        ch_eob,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [6:0]  sym_tag,

  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int BANKS = 9;

  logic core_reset_n;
  logic ahb_reset_n;

  logic        bridge_request;
  logic [11:0] bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;

  logic        access_valid;
  logic [11:0] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  logic [BANKS-1:0]       bank_request;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][3:0]  bank_mask;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0][31:0] bank_write_data;
  logic [BANKS-1:0][31:0] bank_read_data;

  // reset synchronizers
  reset_synchronizer u_core_reset (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_synchronizer u_ahb_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (ahb_reset_n)
  );

  // fabric side
  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .rst_n              (ahb_reset_n),
    .pin_rst_n          (hresetn),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_rdata          (ahb_rdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

  bridge_core u_bridge_core (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .access_valid       (access_valid),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data)
  );

  // equalizer
  cma_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .ch_valid          (ch_valid),
    .ch_ready          (ch_ready),
    .ch_i              (ch_i),
    .ch_q              (ch_q),
    .ch_tag            (ch_tag),
    .ch_sob            (ch_sob),
    .ch_eob            (ch_eob),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_tag           (sym_tag),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_mask         (bank_mask),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data)
  );

  // tap banks 0 to 7
  for (genvar bank = 0; bank < 8; bank++) begin : g_tap_bank
    sram_bank u_bank (
      .clk        (clk_core),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .request    (bank_request[bank]),
      .write      (bank_write[bank]),
      .mask       (bank_mask[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // context bank
  sram_bank u_context_bank (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .request    (bank_request[8]),
    .write      (bank_write[8]),
    .mask       (bank_mask[8]),
    .address    (bank_address[8]),
    .write_data (bank_write_data[8]),
    .read_data  (bank_read_data[8])
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

`timescale 1ns/1ps

// cma_eq_bench comes from the main testbench
module cma_eq_lanes2_tb;

  logic        clk_core;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        ch_valid;
  logic        ch_ready;
  logic [9:0]  ch_i;
  logic [9:0]  ch_q;
  logic [6:0]  ch_tag;
  logic        ch_sob;
  logic        ch_eob;
  logic        sym_valid;
  logic        sym_ready;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [6:0]  sym_tag;
  logic        ahb_sel;
  logic [13:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  cma_eq #(.LANES(2)) dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ch_valid     (ch_valid),
    .ch_ready     (ch_ready),
    .ch_i         (ch_i),
    .ch_q         (ch_q),
    .ch_tag       (ch_tag),
    .ch_sob       (ch_sob),
    .ch_eob       (ch_eob),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_tag      (sym_tag),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  cma_eq_bench #(.LANES(2)) bench (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ch_valid     (ch_valid),
    .ch_ready     (ch_ready),
    .ch_i         (ch_i),
    .ch_q         (ch_q),
    .ch_tag       (ch_tag),
    .ch_sob       (ch_sob),
    .ch_eob       (ch_eob),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_tag      (sym_tag),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule

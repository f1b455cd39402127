`timescale 1ns/1ps

module cma_eq_xprop_tb;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ch_ready;
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [6:0]  sym_tag;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [8:0]  scan_out;
  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  int          checked = 0;
  int          unknown = 0;
  int          wrong = 0;

  always #6.6665 clk_core = !clk_core;
  always #10 hclk = !hclk;

  cma_eq dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ch_valid     (1'b0),
    .ch_ready     (ch_ready),
    .ch_i         (10'd0),
    .ch_q         (10'd0),
    .ch_tag       (7'd0),
    .ch_sob       (1'b0),
    .ch_eob       (1'b0),
    .sym_valid    (sym_valid),
    .sym_ready    (1'b1),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_tag      (sym_tag),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_wdata    (32'd0),
    .ahb_ready    (ahb_readyout === 1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // control outputs from the first edge of their clock after power-up, and their values while the reset is low
  task automatic judge(string domain, logic [1:0] outputs, logic [1:0] in_reset, logic [1:0] mask, bit reset);
    checked++;
    if ($isunknown(outputs)) begin
      unknown++;
      $display("unknown %s control output at %0.1f ns: %b", domain, $realtime, outputs);
    end else if (reset && (outputs & mask) !== (in_reset & mask)) begin
      wrong++;
      $display("%s control outputs %b in reset at %0.1f ns", domain, outputs, $realtime);
    end
  endtask

  initial begin
    @(posedge clk_core);
    forever begin
      #0.5;
      judge("core (ch_ready, sym_valid)", {ch_ready, sym_valid}, 2'b00, 2'b11, core_rst_n !== 1'b1);
      @(clk_core);
    end
  end

  initial begin
    @(posedge hclk);
    forever begin
      #0.5;
      judge("AHB (ahb_readyout, ahb_resp)", {ahb_readyout, ahb_resp}, 2'b10, 2'b10, hresetn !== 1'b1);
      @(hclk);
    end
  end

  initial begin
    #200;
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // one read once the initialization is over
    repeat (300) @(posedge clk_core);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = 14'h001c;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    repeat (40) @(posedge hclk);

    if (ahb_rdata !== 32'h4000_0000) begin
      unknown++;
      $display("tap 7 of carrier 0 reads %h after the initialization", ahb_rdata);
    end
    if (unknown != 0 || wrong != 0 || checked == 0) begin
      $display("XPROP FAIL: %0d unknown and %0d wrong in reset of %0d samples", unknown, wrong, checked);
      $fatal(1);
    end
    $display("XPROP PASS: %0d samples from the first edge after reset, every control output known", checked);
    $finish;
  end

endmodule

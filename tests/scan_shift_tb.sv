`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 50.0;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 128;
  localparam int MATCH_BITS = 32;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        ch_ready;
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [6:0]  sym_tag;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  int   length [CHAINS];
  bit   on_hclk [CHAINS];
  bit   inverted [CHAINS];
  int   flops = 0;
  int   pattern_bits = 0;
  int   cycles = 0;
  bit   pattern [CHAINS][2 * MAX_LENGTH];
  logic observed [CHAINS][3 * MAX_LENGTH];

  // shift mode: resets held off, scan enabled, functional inputs quiet
  cma_eq dut (
    .clk_core     (clk_core),
    .core_rst_n   (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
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
    .ahb_sel      (1'b0),
    .ahb_addr     (14'd0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  task automatic finish_fail(string message);
    $display("SCAN FAIL: %s", message);
    $fatal(1, "scan shift failed");
  endtask

  // chain table: number, clock port, flop count, inversion
  task automatic read_chains();
    string path;
    string clock;
    int    channel;
    int    number;
    int    count;
    int    invert;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      finish_fail("no +chains=FILE given");
    end
    channel = $fopen(path, "r");
    if (channel == 0) begin
      finish_fail($sformatf("cannot open %s", path));
    end
    foreach (seen[chain]) begin
      seen[chain] = 1'b0;
    end
    while ($fscanf(channel, "%d %s %d %d", number, clock, count, invert) == 4) begin
      if (number < 0 || number >= CHAINS || count < 1 || count > MAX_LENGTH || (clock != "clk_core" && clock != "hclk")) begin
        finish_fail($sformatf("bad line in %s: chain %0d on %s, %0d flops", path, number, clock, count));
      end
      if (seen[number]) begin
        finish_fail($sformatf("%s names chain %0d twice", path, number));
      end
      seen[number] = 1'b1;
      length[number] = count;
      on_hclk[number] = clock == "hclk";
      inverted[number] = invert != 0;
      flops += count;
    end
    $fclose(channel);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        finish_fail($sformatf("%s has no line for chain %0d", path, chain));
      end
    end
  endtask

  // marker 0011, then a 16-bit LFSR seeded for each chain, so that swapped chains differ
  task automatic make_patterns();
    int          longest;
    logic [15:0] state;

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles = longest + pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ 16'(chain * 16'h1f35);
      for (int index = 0; index < pattern_bits; index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][index] = index < 4 ? index >= 2 : state[0];
      end
    end
  endtask

  // sample the output settled after the last rising edge, then present the next bit
  task automatic shift(bit hclk_domain, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] == hclk_domain) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
    end
  endtask

  // first delay at which the output carries the head of the pattern, or -1
  function automatic int delay_seen(int chain);
    bit match;

    for (int delay = 0; delay + MATCH_BITS <= cycles; delay++) begin
      match = 1'b1;
      for (int index = 0; index < MATCH_BITS && match; index++) begin
        match = observed[chain][delay + index] === (pattern[chain][index] ^ inverted[chain]);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // the hclk edges are offset from clk_core's, as the clocks are asynchronous
  always #(PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(PERIOD / 5);
    forever #(PERIOD / 2) hclk = !hclk;
  end

  initial begin
    string clock;
    string seen;
    int    failed;
    int    wrong;
    int    delay;

    read_chains();
    make_patterns();

    fork
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        shift(1'b0, cycle);
        @(negedge clk_core);
      end
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        shift(1'b1, cycle);
        @(negedge hclk);
      end
    join

    // output bit L + k must be input bit k
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock = on_hclk[chain] ? "hclk" : "clk_core";
      wrong = 0;
      for (int index = 0; index < pattern_bits; index++) begin
        if (observed[chain][length[chain] + index] !== (pattern[chain][index] ^ inverted[chain])) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d on %s: %0d flops, %0d bits shifted through", chain, clock, length[chain], pattern_bits);
      end else begin
        failed++;
        delay = delay_seen(chain);
        if (delay < 0) begin
          seen = "pattern never seen";
        end else begin
          seen = $sformatf("pattern seen after %0d cycles", delay);
        end
        $display("chain %0d on %s: %0d of %0d bits wrong, %s, expected after %0d", chain, clock, wrong, pattern_bits,
                 seen, length[chain]);
      end
    end

    if (failed != 0) begin
      finish_fail($sformatf("%0d of %0d chains wrong", failed, CHAINS));
    end
    $display("SCAN PASS: %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule

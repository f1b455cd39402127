`timescale 1ns/1ps

module cma_eq_tb;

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

  cma_eq dut (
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

  cma_eq_bench #(.LANES(4)) bench (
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

// driver and checker of every port, shared with the two-lane test
module cma_eq_bench #(
  parameter int LANES = 4
) (
  output logic        clk_core,
  output logic        core_rst_n,
  output logic        hclk,
  output logic        hresetn,
  output logic        ch_valid,
  input  logic        ch_ready,
  output logic [9:0]  ch_i,
  output logic [9:0]  ch_q,
  output logic [6:0]  ch_tag,
  output logic        ch_sob,
  output logic        ch_eob,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  input  logic [6:0]  sym_tag,
  output logic        ahb_sel,
  output logic [13:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  output logic        ahb_ready,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_readyout,
  input  logic        ahb_resp,
  output logic        scan_en,
  output logic        test_mode,
  output logic [8:0]  scan_in,
  input  logic [8:0]  scan_out
);

  import cma_model_pkg::*;

  localparam int GROUPS = TAPS / LANES;
  localparam int LATENCY_LIMIT = 3 * GROUPS;
  localparam int BLOCK_PERIOD = (LANES == 4) ? 72 : 16 * GROUPS;

  // at two lanes a block that follows its own carrier starts 2G cycles late
  localparam int FOLLOW_DELAY = (LANES == 4) ? 0 : 2 * GROUPS;
  localparam int SUSTAINED_CARRIERS = 32 * LANES;
  localparam real REQUIRED_KSPS = 128.0;
  localparam real RESET_NS = 200.0;
  localparam real HCLK_NS = 20.0;

  localparam int INIT_CYCLES = 256;

  // the ends of the register map's ranges, and in the unnamed ranges a word for each bit of their decode
  localparam int EDGE_WORDS [26] = '{'h0000, 'h1FFC, 'h2000, 'h2004, 'h23F8, 'h23FC, 'h2400, 'h2800, 'h2A48, 'h2C00,
                                     'h2FFC, 'h3000, 'h3004, 'h3008, 'h300C, 'h3010, 'h3014, 'h3020, 'h3040, 'h3080,
                                     'h3100, 'h3200, 'h3400, 'h3800, 'h3A5C, 'h3FFC};

  // a transfer taken in the first hclk cycle after hresetn rises is held until the slave has left reset on the
  // second edge, so its ERROR may start two cycles late
  localparam int RELEASE_HOLD = 2;

  // wait states allowed for an access after a reset: twice the 12 of a bridge round trip with the core running,
  // and after a core reset also the core's reset synchronizer and its initialization
  localparam int RUNNING_WAITS = 24;

  // an event reaches TELEMETRY at most four cycles after it leaves its source, and a read samples the count at the
  // earliest two cycles after it starts; eight cycles cover both with a margin for the stager's own register
  localparam int EVENT_MARGIN = 8;
  localparam longint LATE_CLOSE = 64'h7FFF_FFFF_FFFF_FFFF;

  // a block stores its end state a few cycles after it first shows its symbol 15, well within 3G + 8 cycles
  localparam int END_MARGIN = 3 * GROUPS + 8;

  typedef struct {
    int gap;
    int gate;
    bit sob;
    bit eob;
    int tag;
    int value_i;
    int value_q;
    int block;
    int position;
    int closes;
  } item_t;

  typedef struct {
    bit write;
    int address;
    bit [31:0] data;
    int size;
    int trans;
    bit select;
    bit pipelined;
    bit apply;
    int epoch;
    bit started;
    bit done;
    bit error;
    bit abandoned;
    bit [31:0] rdata;
    real start_ns;
    real taken_ns;
    real end_ns;
    longint start_cycle;
    longint taken_cycle;
    int waits;
    bit core_running;
  } transfer_t;

  string test_name;
  real period_ns;
  int errors = 0;
  int error_limit = 20;

  longint core_cycle = 0;
  longint ahb_cycle = 0;
  int core_reset_edges = 0;
  int ahb_reset_edges = 0;
  int core_epoch = 0;
  real core_reset_ns = -1.0;
  real ahb_reset_ns = -1.0;
  int core_release_edges = 0;
  real core_exit_ns = -1.0;
  real core_rise_ns = -1.0;
  real hclk_rise_ns = -1.0;
  bit core_running_at_rise = 0;

  cma_model model;
  cma_stager stager;
  cma_source sources [CARRIERS];
  int next_number [CARRIERS];

  item_t stream [$];
  int stream_head = 0;
  int gap_left = -1;
  bit gate_open [$];

  longint accept_cycle [$];
  int block_ordinal [$];
  longint block_dispersion [$];
  bit block_follows [$];
  longint last_shown [$];
  int carrier_blocks [CARRIERS];
  int carrier_last [CARRIERS];
  int carrier_adapting [CARRIERS];
  int offered_item = -1;
  int blocks_accepted = 0;
  int blocks_total = 0;
  longint core_release_cycle = -1;
  longint last_sob_cycle = -1;
  int last_sob_block = -1;
  int periods_seen = 0;
  bit period_check = 0;
  bit latency_check = 0;

  symbol_t expected [$];
  int symbols_seen = 0;
  int latency_worst = 0;
  bit presenting = 0;
  longint first_valid_cycle = 0;
  logic [30:0] held_symbol;

  longint full_scale_cycles [$];
  longint short_cycles [$];
  int full_scale_base = 0;
  int short_base = 0;

  int stall_mode = 0;
  bit output_held = 0;
  int held_block = -1;
  int held_after = -1;
  bit spell_high = 1;
  int spell_left = 0;

  real first_rate_ns [CARRIERS];
  real last_rate_ns [CARRIERS];
  int rate_blocks [CARRIERS];

  transfer_t transfers [$];
  int next_transfer = 0;
  int transfers_started = 0;
  int transfers_completed = 0;
  int address_id = -1;
  int data_id = -1;
  bit previous_ready = 1;
  bit error_first = 0;
  int data_cycles = 0;
  event transfer_done;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL %s (%0.1f ns, core cycle %0d)", message, $realtime, core_cycle);
    if (errors == error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit core_judged();
    return core_reset_edges >= 2;
  endfunction

  function automatic bit ahb_judged();
    return ahb_reset_edges >= 2;
  endfunction

  // clocks and static inputs

  initial begin
    real edge_ns;
    clk_core = 0;
    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 0;
    #3.7;
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 9'd0;
  assign ahb_ready = (ahb_readyout !== 1'b0);

  initial begin
    core_rst_n = 0;
    hresetn = 0;
    ch_valid = 0;
    ch_i = 0;
    ch_q = 0;
    ch_tag = 0;
    ch_sob = 0;
    ch_eob = 0;
    sym_ready = 1;
    ahb_sel = 0;
    ahb_addr = 0;
    ahb_trans = 0;
    ahb_write = 0;
    ahb_size = 0;
    ahb_wdata = 0;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n && core_reset_edges < 2)
      core_reset_edges <= core_reset_edges + 1;
  end

  // the core leaves reset on the second clk_core edge after core_rst_n rises
  always @(posedge clk_core) begin
    core_rise_ns = $realtime;
    if (core_rst_n !== 1'b1) begin
      core_release_edges = 0;
    end else if (core_release_edges < 2) begin
      core_release_edges++;
      if (core_release_edges == 2)
        core_exit_ns = $realtime;
    end
  end

  always @(posedge hclk) begin
    ahb_cycle <= ahb_cycle + 1;
    hclk_rise_ns = $realtime;
    core_running_at_rise = (core_release_edges == 2);
    if (!hresetn && ahb_reset_edges < 2)
      ahb_reset_edges <= ahb_reset_edges + 1;
  end

  // sample stream

  function automatic cma_source source_of(int carrier);
    if (sources[carrier] == null)
      sources[carrier] = new(carrier, carrier % SUI_PROFILES, 181.0, 0.7 * carrier, 1);
    return sources[carrier];
  endfunction

  function automatic int new_gate();
    gate_open.push_back(0);
    return gate_open.size() - 1;
  endfunction

  function automatic void append_item(item_t item);
    int count;
    count = stager.blocks.size();
    stager.push(item.sob, item.eob, item.tag, item.value_i, item.value_q, item.block, item.position);
    item.closes = stager.early_closes;
    if (stager.blocks.size() > count) begin
      for (int p = 0; p < POSITIONS; p++)
        accept_cycle.push_back(-1);
      block_ordinal.push_back(-1);
      block_dispersion.push_back(0);
      block_follows.push_back(0);
      last_shown.push_back(-1);
    end
    stream.push_back(item);
  endfunction

  function automatic int gap_before(int mode, int position);
    if (mode == 0)
      return 0;
    if (mode == 2)
      return ($urandom_range(99) < 5) ? $urandom_range(4, 1) : 0;
    if (position == 0)
      return ($urandom_range(99) < 30) ? $urandom_range(20, 1) : 0;
    if (position < 16)
      return ($urandom_range(99) < 30) ? $urandom_range(6, 1) : 0;
    if (position == LAST_POSITION)
      return ($urandom_range(99) < 40) ? $urandom_range(6, 1) : 0;
    if (position % 2 == 1)
      return ($urandom_range(99) < 40) ? $urandom_range(10, 1) : 0;
    return ($urandom_range(99) < 15) ? $urandom_range(3, 1) : 0;
  endfunction

  // a cut block sends its first samples only and is ended by the next ch_sob
  function automatic int append_samples(cma_block block, int gap_mode = 0, int gate = -1, int cut = POSITIONS,
                                        int eob_at = -1, bit eob_last = 1);
    item_t item;
    int index;
    index = stager.blocks.size();
    for (int p = 0; p < cut; p++) begin
      item.gap = gap_before(gap_mode, p);
      item.gate = (p == 0) ? gate : -1;
      item.sob = (p == 0);
      item.eob = (p == eob_at) || (eob_last && p == LAST_POSITION);
      item.tag = (p == 0) ? block.tag : $urandom_range(127);
      item.value_i = block.sample_i[p];
      item.value_q = block.sample_q[p];
      append_item(item);
    end
    return index;
  endfunction

  function automatic int append_block(int carrier, int gap_mode = 0, int gate = -1, int cut = POSITIONS,
                                      int eob_at = -1, bit eob_last = 1);
    cma_block block;
    block = source_of(carrier).block(next_number[carrier]);
    next_number[carrier]++;
    return append_samples(block, gap_mode, gate, cut, eob_at, eob_last);
  endfunction

  function automatic void append_outside(int count);
    item_t item;
    for (int n = 0; n < count; n++) begin
      item.gap = $urandom_range(2);
      item.gate = -1;
      item.sob = 0;
      item.eob = $urandom_range(1);
      item.tag = $urandom_range(127);
      item.value_i = $urandom_range(1023) - 512;
      item.value_q = $urandom_range(1023) - 512;
      append_item(item);
    end
  endfunction

  function automatic void restart_stream();
    stream.delete();
    stream_head = 0;
    gap_left = -1;
    stager = new();
    accept_cycle.delete();
    block_ordinal.delete();
    block_dispersion.delete();
    block_follows.delete();
    last_shown.delete();
    offered_item = -1;
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_blocks[c] = 0;
      carrier_last[c] = -1;
      carrier_adapting[c] = -1;
    end
    blocks_accepted = 0;
    last_sob_cycle = -1;
    last_sob_block = -1;
    periods_seen = 0;
    expected.delete();
    presenting = 0;
  endfunction

  function automatic void accept(int index);
    item_t item;
    cma_block block;
    int period;
    int expected_period;
    item = stream[index];
    if (item.block >= 0)
      accept_cycle[item.block * POSITIONS + item.position] = core_cycle;
    // a ch_sob that meets an open block starts its own block only after the padding, which the ports do not show,
    // so that block's early end is kept out of the lower bound of a read in traffic
    if (item.closes > 0) begin
      model.count_short_blocks(item.closes);
      for (int n = 0; n < item.closes; n++)
        short_cycles.push_back((n == 0) ? core_cycle : LATE_CLOSE);
    end
    if (!item.sob)
      return;

    block = stager.blocks[item.block];
    if (stager.open && item.block == stager.blocks.size() - 1)
      fail("bench: block accepted before its samples were planned");
    block_ordinal[item.block] = carrier_blocks[block.tag];
    block_follows[item.block] = (item.block > 0) && (stager.blocks[item.block - 1].tag == block.tag);
    carrier_last[block.tag] = item.block;
    if (block.last == LAST_POSITION && !model.freeze[block.tag])
      carrier_adapting[block.tag] = item.block;
    carrier_blocks[block.tag]++;
    blocks_accepted++;
    blocks_total++;
    model.run_block(block, item.block, expected);

    // a block that follows its own carrier delays the next ch_sob. At two lanes the first block of a
    // stream from idle also fills the issue, and no period is stated for it.
    if (period_check && last_sob_cycle >= 0) begin
      period = int'(core_cycle - last_sob_cycle);
      expected_period = BLOCK_PERIOD + (block_follows[last_sob_block] ? FOLLOW_DELAY : 0);
      if (period != expected_period && (LANES == 4 || periods_seen > 0))
        fail($sformatf("ch_sob acceptances %0d cycles apart, expected %0d", period, expected_period));
      periods_seen++;
    end
    last_sob_cycle = core_cycle;
    last_sob_block = item.block;
  endfunction

  // position 15 of a block that follows its own carrier may be held until the fourth drain step after the last issue
  // of the block before, so it is judged only from the cycle in which that block first shows its symbol 15, five
  // cycles after that issue.
  function automatic void judge_lead_in(int index);
    item_t item;
    int previous;
    item = stream[index];
    if (item.block < 0 || item.position > 15 || core_rst_n !== 1'b1 ||
        core_cycle - core_release_cycle < INIT_CYCLES + 8)
      return;
    previous = item.block - 1;
    if (previous >= 0) begin
      if (accept_cycle[previous * POSITIONS + LAST_POSITION] < 0)
        return;
      if (item.position == 15 && stager.blocks[previous].tag == stager.blocks[item.block].tag &&
          (last_shown[previous] < 0 || core_cycle < last_shown[previous]))
        return;
    end
    if (ch_ready !== 1'b1)
      fail($sformatf("carrier %0d block %0d position %0d refused in the first cycle it was offered",
                     stager.blocks[item.block].tag, item.block, item.position));
  endfunction

  always @(negedge clk_core) begin
    bit offer;
    offer = 0;
    if (stream_head < stream.size()) begin
      if (gap_left < 0)
        gap_left = stream[stream_head].gap;
      if (gap_left > 0)
        gap_left--;
      else if (stream[stream_head].gate < 0 || gate_open[stream[stream_head].gate])
        offer = 1;
    end

    if (offer) begin
      ch_valid <= 1'b1;
      ch_i <= 10'(stream[stream_head].value_i);
      ch_q <= 10'(stream[stream_head].value_q);
      ch_tag <= 7'(stream[stream_head].tag);
      ch_sob <= stream[stream_head].sob;
      ch_eob <= stream[stream_head].eob;
    end else begin
      ch_valid <= 1'b0;
      ch_i <= 10'($urandom);
      ch_q <= 10'($urandom);
      ch_tag <= 7'($urandom);
      ch_sob <= 1'($urandom);
      ch_eob <= 1'($urandom);
    end

    if (core_release_cycle >= 0 && core_cycle - core_release_cycle < INIT_CYCLES && ch_ready === 1'b1)
      fail($sformatf("ch_ready high %0d cycles after core_rst_n rose, before the initialization", core_cycle - core_release_cycle));

    if (offer && stream_head != offered_item) begin
      offered_item = stream_head;
      judge_lead_in(stream_head);
    end

    if (offer && ch_ready === 1'b1 && core_rst_n === 1'b1) begin
      accept(stream_head);
      stream_head++;
      gap_left = -1;
    end
  end

  // symbol stream

  function automatic bit next_ready();
    if (stall_mode == 0)
      return 1;
    if (spell_left <= 0) begin
      spell_high = !spell_high;
      spell_left = spell_high ? $urandom_range(120, 5) : $urandom_range(400, 20);
    end
    spell_left--;
    return spell_high;
  endfunction

  function automatic void consume();
    symbol_t want;
    int got_i;
    int got_q;
    longint accepted;
    int latency;
    longint modulus;
    got_i = int'($signed(sym_i));
    got_q = int'($signed(sym_q));
    symbols_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected symbol tag %0d (%0d, %0d)", sym_tag, got_i, got_q));
      return;
    end
    want = expected.pop_front();
    if (2 * want.k + 17 > stager.blocks[want.block].last)
      last_shown[want.block] = first_valid_cycle;
    if (int'(sym_tag) != want.tag || got_i != want.value_i || got_q != want.value_q) begin
      fail($sformatf("symbol mismatch carrier %0d block %0d (carrier's block %0d) k %0d: expected tag %0d (%0d, %0d), got tag %0d (%0d, %0d)",
                     want.tag, want.block, block_ordinal[want.block], want.k, want.tag, want.value_i, want.value_q,
                     sym_tag, got_i, got_q));
      return;
    end

    accepted = accept_cycle[want.block * POSITIONS + 2 * want.k + 15];
    if (accepted < 0) begin
      fail($sformatf("carrier %0d block %0d k %0d output before its newest sample", want.tag, want.block, want.k));
      return;
    end
    latency = int'(first_valid_cycle - accepted);
    if (want.block == held_block && want.k == held_after)
      output_held = 1;
    if (want.block != held_block) begin
      if (latency > latency_worst && latency_check)
        latency_worst = latency;
      if (latency_check && latency > LATENCY_LIMIT)
        fail($sformatf("carrier %0d block %0d k %0d latency %0d cycles, limit %0d", want.tag, want.block, want.k,
                       latency, LATENCY_LIMIT));
    end

    modulus = longint'(got_i) * got_i + longint'(got_q) * got_q;
    block_dispersion[want.block] += (longint'(model.radius[want.tag]) * 64 - modulus) < 0 ?
                                    modulus - longint'(model.radius[want.tag]) * 64 :
                                    longint'(model.radius[want.tag]) * 64 - modulus;
    if (want.k == 0) begin
      if (rate_blocks[want.tag] == 0)
        first_rate_ns[want.tag] = $realtime;
      last_rate_ns[want.tag] = $realtime;
      rate_blocks[want.tag]++;
    end
  endfunction

  always @(negedge clk_core) begin
    bit ready;
    ready = next_ready() && !output_held;
    sym_ready <= ready;
    if (core_judged()) begin
      if (core_rst_n !== 1'b1 && $realtime > core_reset_ns) begin
        if (ch_ready !== 1'b0)
          fail("ch_ready not low during core reset");
        if (sym_valid !== 1'b0)
          fail("sym_valid not low during core reset");
        presenting = 0;
      end else if (core_rst_n !== 1'b1) begin
        presenting = 0;
      end else if ($isunknown(ch_ready) || $isunknown(sym_valid)) begin
        fail("ch_ready or sym_valid unknown");
      end else if (sym_valid) begin
        if ($isunknown({sym_tag, sym_i, sym_q}))
          fail("symbol unknown while sym_valid");
        if (!presenting) begin
          presenting = 1;
          first_valid_cycle = core_cycle;
          held_symbol = {sym_tag, sym_i, sym_q};
          if (sym_i == 12'h7FF || sym_i == 12'h800 || sym_q == 12'h7FF || sym_q == 12'h800)
            full_scale_cycles.push_back(core_cycle);
        end else if ({sym_tag, sym_i, sym_q} != held_symbol) begin
          fail("symbol changed before it was taken");
        end
        if (ready) begin
          consume();
          presenting = 0;
        end
      end else if (presenting) begin
        fail("sym_valid fell before the symbol was taken");
        presenting = 0;
      end
    end
  end

  // AHB-Lite master

  function automatic int ahb_enqueue(bit write, int address, bit [31:0] data, int size = 2, bit pipelined = 0,
                                     bit apply = 1, int trans = 2, bit select = 1);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = trans;
    transfer.select = select;
    transfer.pipelined = pipelined;
    transfer.apply = apply;
    transfer.epoch = core_epoch;
    transfer.started = 0;
    transfer.done = 0;
    transfer.error = 0;
    transfer.abandoned = 0;
    transfer.rdata = 0;
    transfer.start_ns = 0.0;
    transfer.taken_ns = 0.0;
    transfer.end_ns = 0.0;
    transfer.start_cycle = 0;
    transfer.taken_cycle = 0;
    transfer.waits = 0;
    transfer.core_running = 0;
    transfers.push_back(transfer);
    return transfers.size() - 1;
  endfunction

  // a full, adapting block runs at least until its position 46 is accepted and has ended END_MARGIN cycles after it
  // first shows its symbol 15. A STATE write taken between the two cannot be judged, nor one in flight at a ch_sob.
  function automatic bit state_overwritten(int id);
    int carrier;
    int block;
    longint last_sample;
    carrier = (transfers[id].address >> 3) & 127;
    block = carrier_last[carrier];
    if (block >= 0 && accept_cycle[block * POSITIONS] >= transfers[id].start_cycle) begin
      fail($sformatf("bench: STATE write of carrier %0d in flight at the ch_sob of block %0d", carrier, block));
      return 0;
    end
    block = carrier_adapting[carrier];
    if (block < 0)
      return 0;
    last_sample = accept_cycle[block * POSITIONS + LAST_POSITION];
    if (last_sample < 0)
      return 1;
    if (last_shown[block] < 0 || transfers[id].taken_cycle <= last_shown[block] + END_MARGIN ||
        transfers[id].taken_cycle <= last_sample + END_MARGIN)
      fail($sformatf("bench: STATE write of carrier %0d lands near the end of block %0d", carrier, block));
    return 0;
  endfunction

  function automatic void ahb_complete(int id, bit error, bit [31:0] rdata, bit abandoned);
    transfers[id].done = 1;
    transfers[id].error = error;
    transfers[id].rdata = rdata;
    transfers[id].abandoned = abandoned;
    transfers[id].end_ns = $realtime;
    transfers[id].waits = data_cycles;
    transfers_completed++;
    -> transfer_done;
    if (!abandoned && !error && transfers[id].write && transfers[id].apply && transfers[id].trans[1] &&
        transfers[id].select && transfers[id].epoch == core_epoch)
      model.write(transfers[id].address, transfers[id].data,
                  transfers[id].address >= CONTEXT_BASE && transfers[id].address < CONTEXT_END &&
                  transfers[id].address % 8 == 4 && state_overwritten(id));
  endfunction

  function automatic void drive_idle();
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_addr <= 14'($urandom);
    ahb_write <= 1'($urandom);
    ahb_size <= 3'($urandom);
  endfunction

  always @(negedge hclk) begin
    bit busy;
    if (hresetn !== 1'b1) begin
      if (data_id >= 0)
        ahb_complete(data_id, 0, 0, 1);
      if (address_id >= 0)
        ahb_complete(address_id, 0, 0, 1);
      address_id = -1;
      data_id = -1;
      previous_ready = 1;
      error_first = 0;
      drive_idle();
      ahb_wdata <= $urandom;
      if (ahb_judged() && $realtime > ahb_reset_ns && ahb_readyout !== 1'b1)
        fail("ahb_readyout not high during hresetn");
    end else begin
      if (ahb_judged() && ($isunknown(ahb_readyout) || $isunknown(ahb_resp)))
        fail("ahb_readyout or ahb_resp unknown");
      if (address_id >= 0 && previous_ready) begin
        data_id = address_id;
        address_id = -1;
        transfers[data_id].taken_ns = hclk_rise_ns;
        transfers[data_id].taken_cycle = core_cycle;
        transfers[data_id].core_running = core_running_at_rise;
        data_cycles = 0;
        error_first = 0;
        ahb_wdata <= transfers[data_id].write ? transfers[data_id].data : $urandom;
      end

      busy = (data_id >= 0);
      if (data_id >= 0) begin
        if ($isunknown(ahb_readyout) || $isunknown(ahb_resp)) begin
          fail("ahb_readyout or ahb_resp unknown in a data phase");
        end else if (!transfers[data_id].trans[1] || !transfers[data_id].select) begin
          if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
            fail($sformatf("IDLE or BUSY at %h not a zero-wait OKAY", transfers[data_id].address));
          ahb_complete(data_id, 0, 0, 0);
          data_id = -1;
        end else if (ahb_readyout) begin
          if (ahb_resp && !error_first)
            fail($sformatf("ERROR at %h without its first cycle", transfers[data_id].address));
          if (!ahb_resp && error_first)
            fail($sformatf("ERROR at %h not held for its second cycle", transfers[data_id].address));
          if (!ahb_resp && !transfers[data_id].write && $isunknown(ahb_rdata))
            fail($sformatf("read data of %h unknown", transfers[data_id].address));
          ahb_complete(data_id, ahb_resp, ahb_rdata, 0);
          data_id = -1;
        end else begin
          if (ahb_resp)
            error_first = 1;
          else if (error_first)
            fail($sformatf("ERROR at %h dropped in its wait state", transfers[data_id].address));
          data_cycles++;
          if (data_cycles > 4000) begin
            fail($sformatf("transfer at %h not answered", transfers[data_id].address));
            ahb_complete(data_id, 1, 0, 1);
            data_id = -1;
          end
        end
      end

      if (address_id < 0) begin
        if (next_transfer < transfers.size() && (!busy || transfers[next_transfer].pipelined)) begin
          address_id = next_transfer;
          next_transfer++;
          transfers[address_id].started = 1;
          transfers[address_id].start_ns = $realtime;
          transfers[address_id].start_cycle = core_cycle;
          transfers_started++;
          ahb_sel <= transfers[address_id].select;
          ahb_trans <= 2'(transfers[address_id].trans);
          ahb_addr <= 14'(transfers[address_id].address);
          ahb_write <= transfers[address_id].write;
          ahb_size <= 3'(transfers[address_id].size);
        end else begin
          drive_idle();
        end
      end
      previous_ready = (ahb_readyout !== 1'b0);
    end
  end

  // the master leaves reset on a clock edge: an address phase sampled at an edge was driven with hresetn high, so
  // the slave's early address-phase flops, which the pin clears, never see a transfer at the edge the pin releases
  bit master_in_reset;

  always @(negedge hclk)
    master_in_reset <= (hresetn !== 1'b1);

  always @(posedge hclk)
    if (master_in_reset && ahb_sel === 1'b1 && ahb_trans[1] === 1'b1)
      fail("bench: address phase driven while hresetn was low");

  // ahb_readyout high throughout hresetn
  always @(negedge hresetn or posedge hclk) begin
    #0.1;
    if (ahb_judged() && hresetn === 1'b0 && ahb_readyout !== 1'b1)
      fail("ahb_readyout low while hresetn is low");
  end

  // a wait on the count itself costs every call site a trigger of its own in Verilator, so the completions are
  // signalled by one event
  task automatic ahb_wait(int id);
    while (transfers_completed <= id)
      @(transfer_done);
  endtask

  task automatic ahb_write_word(int address, bit [31:0] data);
    int id;
    id = ahb_enqueue(1, address, data);
    ahb_wait(id);
    if (transfers[id].error || transfers[id].abandoned)
      fail($sformatf("write %h to %h not OKAY", data, address));
  endtask

  task automatic ahb_read_word(int address, output bit [31:0] data);
    int id;
    id = ahb_enqueue(0, address, 0);
    ahb_wait(id);
    if (transfers[id].error || transfers[id].abandoned)
      fail($sformatf("read of %h not OKAY", address));
    data = transfers[id].rdata;
  endtask

  task automatic ahb_check(int address, bit [31:0] want, string what);
    bit [31:0] data;
    ahb_read_word(address, data);
    if (data !== want)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, want));
  endtask

  task automatic check_model_word(int address, string what);
    ahb_check(address, model.read(address), what);
  endtask

  task automatic check_carrier(int carrier, string what);
    for (int t = 0; t < TAPS; t++)
      check_model_word(tap_address(carrier, t), $sformatf("%s tap %0d of carrier %0d", what, t, carrier));
    check_model_word(config_address(carrier), $sformatf("%s CONFIG of carrier %0d", what, carrier));
    check_model_word(state_address(carrier), $sformatf("%s STATE of carrier %0d", what, carrier));
  endtask

  // the two-cycle ERROR, after at most hold cycles of a release hold. The master fails a response of any other
  // shape, so an ERROR with one wait cycle can only be ahb_readyout low with ahb_resp high, then both high.
  function automatic void judge_unnamed(int id, string what, int hold = 0);
    if (!model.answers_error(transfers[id].address, transfers[id].size))
      fail($sformatf("bench: %s, %h is not an unnamed word", what, transfers[id].address));
    if (transfers[id].abandoned || !transfers[id].error)
      fail($sformatf("%s: %s of unnamed word %h not ERROR", what, transfers[id].write ? "write" : "read",
                     transfers[id].address));
    else if (transfers[id].waits < 1 || transfers[id].waits > 1 + hold)
      fail($sformatf("%s: ERROR at unnamed word %h after %0d wait cycles, expected %0d", what, transfers[id].address,
                     transfers[id].waits, 1 + hold));
  endfunction

  // a write and a read of one word, answered as the register map gives
  task automatic access_word(int address, bit [31:0] data, string what);
    int write_id;
    int read_id;
    write_id = ahb_enqueue(1, address, data);
    read_id = ahb_enqueue(0, address, 0, 2, 1);
    ahb_wait(read_id);
    if (model.answers_error(address, 2)) begin
      judge_unnamed(write_id, what);
      judge_unnamed(read_id, what);
    end else if (transfers[write_id].error || transfers[read_id].error) begin
      fail($sformatf("%s: write or read of %h not OKAY", what, address));
    end else if (transfers[read_id].rdata !== model.read(address)) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, transfers[read_id].rdata, address,
                     model.read(address)));
    end
  endtask

  // the unnamed words of EDGE_WORDS back to back, writes and reads in turn. The first in_reset of them must be
  // taken while the core is in reset, and every one before the initialization has ended.
  task automatic unnamed_burst(int in_reset, int hold, string what);
    int first;
    int last;
    int taken_in_reset;
    bit delayed;
    first = transfers.size();
    foreach (EDGE_WORDS[n])
      if (!model.named(EDGE_WORDS[n]))
        last = ahb_enqueue((transfers.size() - first) % 2 == 0, EDGE_WORDS[n], 'hFFFF_FFFF, 2, 1);
    ahb_wait(last);
    taken_in_reset = 0;
    delayed = 0;
    for (int id = first; id <= last; id++) begin
      if (id - first < in_reset && transfers[id].core_running)
        fail($sformatf("bench: %s, %h taken after the core left reset", what, transfers[id].address));
      if (!delayed && transfers[id].core_running && transfers[id].taken_ns > core_exit_ns + INIT_CYCLES * period_ns)
        fail($sformatf("bench: %s, %h taken after the initialization", what, transfers[id].address));
      judge_unnamed(id, what, (id == first) ? hold : 0);
      taken_in_reset += !transfers[id].core_running;
      delayed |= transfers[id].waits > ((id == first) ? 1 + hold : 1);
    end
    $display("%s: %0d transfers, %0d taken with the core in reset, the first answered after %0d wait cycles", what,
             last - first + 1, taken_in_reset, transfers[first].waits);
  endtask

  task automatic configure(int carrier, int radius, int acquire, int track, bit freeze);
    ahb_write_word(config_address(carrier), config_word(radius, acquire, track, model.bin[carrier], freeze));
  endtask

  // waits

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_accepted(int block, int position);
    int limit;
    limit = 20000;
    while (accept_cycle[block * POSITIONS + position] < 0) begin
      @(negedge clk_core);
      limit--;
      if (limit == 0) begin
        fail($sformatf("block %0d position %0d never accepted", block, position));
        return;
      end
    end
  endtask

  task automatic wait_block_end(int block);
    int limit;
    limit = 20000;
    while (last_shown[block] < 0 || core_cycle <= last_shown[block] + END_MARGIN) begin
      @(negedge clk_core);
      limit--;
      if (limit == 0) begin
        fail($sformatf("block %0d never ended", block));
        return;
      end
    end
  endtask

  task automatic wait_stream_done();
    int quiet;
    int limit;
    limit = 200000;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk_core);
      if (stream_head == stream.size() && expected.size() == 0 && !presenting)
        quiet++;
      else
        quiet = 0;
      limit--;
      if (limit == 0) begin
        fail($sformatf("stream not done: %0d of %0d samples accepted, %0d symbols outstanding", stream_head,
                       stream.size(), expected.size()));
        return;
      end
    end
  endtask

  // resets

  function automatic void core_reset_begin();
    core_epoch++;
    model.reset();
    restart_stream();
    full_scale_cycles.delete();
    short_cycles.delete();
    full_scale_base = 0;
    short_base = 0;
  endfunction

  task automatic check_reset_outputs();
    #0.5;
    if (ch_ready !== 1'b0 || sym_valid !== 1'b0)
      fail("ch_ready or sym_valid not low from the asserting edge of core_rst_n");
  endtask

  function automatic void core_reset_end();
    core_rst_n = 1;
    core_release_cycle = core_cycle;
  endfunction

  task automatic pulse_core_reset();
    core_rst_n = 0;
    core_reset_ns = $realtime;
    core_reset_begin();
    check_reset_outputs();
    #(RESET_NS - 0.5);
    core_reset_end();
  endtask

  // a transfer taken while the core is in reset must get ERROR. The unnamed words queued behind it must get theirs
  // at once. The reset is held until they are answered, and they are sent again while the core initializes.
  task automatic pulse_core_reset_probed(int address);
    int id;
    core_rst_n = 0;
    core_reset_ns = $realtime;
    core_reset_begin();
    check_reset_outputs();
    #19.5;
    id = ahb_enqueue(0, address, 0, 2, 1);
    unnamed_burst($size(EDGE_WORDS), 0, "unnamed words during core reset");
    wait_until(core_reset_ns + RESET_NS);
    core_reset_end();
    ahb_wait(id);
    if (!transfers[id].error)
      fail($sformatf("read of %h during core reset answered OKAY", address));
    unnamed_burst(0, 0, "unnamed words during the initialization");
  endtask

  task automatic pulse_ahb_reset();
    hresetn = 0;
    ahb_reset_ns = $realtime;
    #(RESET_NS);
    hresetn = 1;
  endtask

  task automatic pulse_both_resets();
    core_rst_n = 0;
    hresetn = 0;
    core_reset_ns = $realtime;
    ahb_reset_ns = $realtime;
    core_reset_begin();
    check_reset_outputs();
    #(RESET_NS - 0.5);
    core_reset_end();
    hresetn = 1;
  endtask

  // the pins rise 1 ns after a rising hclk edge, so that a transfer queued at once is taken on the next edge. With
  // late set, that edge is chosen so that the core leaves reset only after the next one.
  task automatic pulse_released_on_hclk(bit core, bit ahb, bit late, output real release_ns);
    real next_rise;
    if (core) begin
      core_rst_n = 0;
      core_reset_ns = $realtime;
      core_reset_begin();
    end
    if (ahb) begin
      hresetn = 0;
      ahb_reset_ns = $realtime;
    end
    if (core)
      check_reset_outputs();
    #(RESET_NS);
    forever begin
      @(posedge hclk);
      #1.0;
      next_rise = core_rise_ns + period_ns;
      while (next_rise <= $realtime)
        next_rise += period_ns;
      if ((next_rise + period_ns > hclk_rise_ns + HCLK_NS) == late)
        break;
    end
    if (core)
      core_reset_end();
    if (ahb)
      hresetn = 1;
    release_ns = $realtime;
  endtask

  task automatic start_up();
    model = new(LANES);
    restart_stream();
    #400;
    core_reset_end();
    #37;
    hresetn = 1;
    repeat (8) @(negedge hclk);
  endtask

  // tests

  task automatic test_workload();
    real slowest;
    real rate;
    bit [31:0] data;
    for (int c = 0; c < SUSTAINED_CARRIERS; c++)
      configure(c, 'h400, 3, 7, 0);
    period_check = 1;
    latency_check = 1;
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < SUSTAINED_CARRIERS; c++)
        void'(append_block(c));
    wait_stream_done();

    slowest = 1.0e9;
    for (int c = 0; c < SUSTAINED_CARRIERS; c++) begin
      if (rate_blocks[c] < 3) begin
        fail($sformatf("carrier %0d output %0d blocks", c, rate_blocks[c]));
        continue;
      end
      rate = 16.0 * (rate_blocks[c] - 1) * 1.0e6 / (last_rate_ns[c] - first_rate_ns[c]);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE carrier_ksps %0.1f", slowest);
    $display("FIGURE latency_symbols %0.3f", real'(latency_worst) / GROUPS);
    if (slowest < REQUIRED_KSPS)
      fail($sformatf("slowest carrier %0.1f ksym/s, required %0.1f", slowest, REQUIRED_KSPS));
    check_telemetry("after the sustained run", data);
    $display("workload: TELEMETRY %s", telemetry_text(data));
  endtask

  task automatic test_sui();
    int first [SUI_PROFILES];
    int last [SUI_PROFILES][3];
    longint settled;
    int carrier;
    int block;
    bit [31:0] state;
    for (int p = 0; p < SUI_PROFILES; p++) begin
      carrier = 20 + p;
      sources[carrier] = new(carrier, p, 128.0, 0.4 * p, 7);
      configure(carrier, 512, 1, 4, 0);
    end
    ahb_write_word(ENTER_ADDRESS, 256);
    ahb_write_word(EXIT_ADDRESS, 512);
    ahb_write_word(BLOCKS_ADDRESS, 2);

    period_check = 1;
    latency_check = 1;
    for (int round = 0; round < 28; round++)
      for (int p = 0; p < SUI_PROFILES; p++) begin
        if (round == 0)
          first[p] = stager.blocks.size();
        block = append_block(20 + p);
        if (round >= 25)
          last[p][round - 25] = block;
      end
    wait_stream_done();

    for (int p = 0; p < SUI_PROFILES; p++) begin
      carrier = 20 + p;
      ahb_read_word(state_address(carrier), state);
      if (state !== model.read(state_address(carrier)))
        fail($sformatf("SUI-%0d STATE %h, model %h", p + 1, state, model.read(state_address(carrier))));
      if (!state[20])
        fail($sformatf("SUI-%0d not tracking after %0d blocks (STATE %h)", p + 1, 28, state));
      settled = (block_dispersion[last[p][0]] + block_dispersion[last[p][1]] + block_dispersion[last[p][2]]) / 3;
      if (settled * 2 > block_dispersion[first[p]])
        fail($sformatf("SUI-%0d dispersion %0d in the first block, %0d in the last three", p + 1,
                       block_dispersion[first[p]], settled));
      $display("SUI-%0d mean dispersion %0d in the first block, %0d in the last three, STATE %h", p + 1,
               block_dispersion[first[p]] / 16, settled / 16, state);
      check_carrier(carrier, "after convergence");
    end
  endtask

  task automatic test_gaps();
    latency_check = 1;
    for (int c = 0; c < 10; c++)
      configure(c, 'h400, 3, 6, 0);
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < 10; c++)
        void'(append_block(c, 1));
    wait_stream_done();
  endtask

  task automatic test_stall();
    stall_mode = 1;
    for (int c = 0; c < 8; c++)
      configure(c, 'h400, 3, 6, 0);
    for (int round = 0; round < 5; round++)
      for (int c = 0; c < 8; c++)
        void'(append_block(c, (round % 2) * 2));
    wait_stream_done();
  endtask

  // with the output stopped from symbol 12 of the block before, its last symbols hold every output credit while the
  // lead-in arrives.
  task automatic test_lead_in();
    int pauses [5] = '{1, 2, 3, 5, 8};
    int first;
    int start;
    int limit;
    stall_mode = 0;
    for (int c = 46; c < 48; c++)
      configure(c, 'h400, 3, 6, 0);
    for (int stalled = 0; stalled < 2; stalled++)
      for (int late = 0; late < 2; late++)
        for (int same = 0; same < 2; same++)
          for (int position = 14; position < 16; position++)
            foreach (pauses[n]) begin
              latency_check = !stalled;
              if (late)
                void'(append_block(46));
              first = append_block(46);
              start = stream.size();
              void'(append_block(same ? 46 : 47));
              stream[start + position].gap = pauses[n];
              if (stalled) begin
                held_block = first;
                held_after = 11;
                limit = 20000;
                while (!output_held && limit > 0) begin
                  @(negedge clk_core);
                  limit--;
                end
                wait_cycles(40 + 10 * n);
                output_held = 0;
              end
              wait_stream_done();
              held_block = -1;
            end
    latency_check = 1;
  endtask

  task automatic test_back_to_back();
    int order [16] = '{3, 3, 3, 3, 4, 3, 4, 3, 5, 5, 6, 6, 5, 5, 3, 3};
    int first;
    int second;
    configure(3, 'h400, 1, 6, 0);
    for (int c = 4; c < 7; c++)
      configure(c, 'h400, 2, 6, 0);
    ahb_write_word(ENTER_ADDRESS, 'hFFFF);
    ahb_write_word(EXIT_ADDRESS, 'hFFFF);
    ahb_write_word(BLOCKS_ADDRESS, 1);

    period_check = 1;
    latency_check = 1;
    foreach (order[n])
      void'(append_block(order[n]));
    wait_stream_done();

    period_check = 0;
    for (int n = 0; n < 3; n++)
      void'(append_block(6, 1));
    void'(append_block(5, 1));
    void'(append_block(5, 1));
    wait_stream_done();
    for (int c = 3; c < 7; c++)
      check_carrier(c, "after back-to-back blocks");

    // one carrier's block end against its next ch_sob, in every relative cycle
    configure(7, 'h400, 2, 6, 0);
    ahb_write_word(ENTER_ADDRESS, 'h0100);
    ahb_write_word(EXIT_ADDRESS, 'h0200);
    for (int gap = 0; gap < 24; gap++) begin
      void'(append_block(7));
      void'(append_block(7));
      stream[stream.size() - POSITIONS].gap = gap;
      void'(append_block(8));
    end
    wait_stream_done();
    check_carrier(7, "after the block-end sweep");

    // the output holds the last symbols of a block until the next block of its carrier has offered position 15,
    // which must then wait for four drain steps
    first = append_block(9);
    second = append_block(9);
    void'(append_block(10));
    held_block = first;
    held_after = 10;
    wait_accepted(second, 14);
    wait_cycles(6);
    output_held = 0;
    wait_stream_done();
    held_block = -1;
    check_carrier(9, "after a held block end");
  endtask

  task automatic test_malformed();
    latency_check = 1;
    for (int c = 30; c < 36; c++)
      configure(c, 'h400, 2, 6, 0);

    void'(append_block(30));
    void'(append_block(31, 0, -1, 31, 30));
    void'(append_block(32, 0, -1, 20));
    void'(append_block(33));
    append_outside(5);
    void'(append_block(34, 0, -1, 1, 0));
    void'(append_block(30));
    void'(append_block(35, 0, -1, POSITIONS, -1, 0));
    void'(append_block(35, 0, -1, 10));
    void'(append_block(31, 0, -1, 1, 0));
    void'(append_block(32, 0, -1, 16, 15));
    void'(append_block(32));
    void'(append_block(33, 0, -1, 46, 45));
    void'(append_block(33));
    append_outside(3);
    void'(append_block(34, 1, -1, 40));
    void'(append_block(30, 1, -1, 1, 0));
    void'(append_block(31, 1));
    for (int c = 30; c < 36; c++)
      void'(append_block(c));
    wait_stream_done();
    for (int c = 30; c < 36; c++)
      check_carrier(c, "after malformed blocks");
  endtask

  task automatic live_reads(int carrier);
    int id [TAPS];
    for (int t = 0; t < TAPS; t++)
      id[t] = ahb_enqueue(0, tap_address(carrier, t), 0);
    for (int t = 0; t < TAPS; t++) begin
      ahb_wait(id[t]);
      if (transfers[id[t]].error)
        fail($sformatf("live read of carrier %0d tap %0d not OKAY", carrier, t));
      else if (!model.tap_read_allowed(tap_address(carrier, t), transfers[id[t]].rdata))
        fail($sformatf("live read of carrier %0d tap %0d gave %h, model %h", carrier, t, transfers[id[t]].rdata,
                       model.read(tap_address(carrier, t))));
    end
  endtask

  task automatic test_ahb_live();
    int block;
    int gate;
    latency_check = 1;
    for (int c = 40; c < 43; c++)
      configure(c, 'h400, 2, 5, 0);

    // between blocks: tap and CONFIG writes while the stream is held
    void'(append_block(40));
    void'(append_block(41));
    void'(append_block(42));
    block = append_block(42);
    gate = new_gate();
    void'(append_block(40, 0, gate));
    void'(append_block(41));
    wait_accepted(block, LAST_POSITION);
    ahb_write_word(tap_address(40, 3), tap_word(1200, -2100));
    ahb_write_word(config_address(40), config_word('h0300, 3, 5, 40, 0));
    gate_open[gate] = 1;

    // a tap write while the set of 42 retires
    block = append_block(42);
    gate = new_gate();
    void'(append_block(42, 0, gate));
    void'(append_block(40));
    wait_accepted(block, LAST_POSITION);
    ahb_write_word(tap_address(42, 8), tap_word(-700, 900));
    gate_open[gate] = 1;

    // a live carrier and a kept set: writes after ch_sob, the next block held for the response
    block = append_block(40);
    void'(append_block(41));
    gate = new_gate();
    void'(append_block(40, 0, gate));
    wait_accepted(block, 1);
    ahb_write_word(tap_address(40, 5), tap_word(300, 400));
    ahb_write_word(config_address(40), config_word('h0380, 2, 5, 40, 0));
    gate_open[gate] = 1;

    block = append_block(42);
    gate = new_gate();
    void'(append_block(42, 0, gate));
    void'(append_block(42));
    wait_accepted(block, 1);
    ahb_write_word(tap_address(42, 9), tap_word(2000, -50));
    gate_open[gate] = 1;
    live_reads(42);

    // freeze set while a block runs, cleared between blocks
    block = append_block(41);
    gate = new_gate();
    void'(append_block(41, 0, gate));
    void'(append_block(40));
    void'(append_block(41));
    wait_accepted(block, 1);
    ahb_write_word(config_address(41), config_word('h0400, 2, 5, 41, 1));
    gate_open[gate] = 1;
    live_reads(40);
    block = append_block(41);
    gate = new_gate();
    void'(append_block(41, 0, gate));
    void'(append_block(42));
    wait_accepted(block, LAST_POSITION);
    wait_cycles(30);
    check_model_word(state_address(41), "STATE of a frozen carrier");
    for (int t = 0; t < TAPS; t++)
      check_model_word(tap_address(41, t), $sformatf("tap %0d of a frozen carrier", t));
    ahb_write_word(config_address(41), config_word('h0400, 2, 5, 41, 0));
    gate_open[gate] = 1;

    // re-tune to a neighbouring bin between blocks
    block = append_block(40);
    gate = new_gate();
    void'(append_block(40, 0, gate));
    void'(append_block(41));
    void'(append_block(40));
    wait_accepted(block, LAST_POSITION);
    ahb_write_word(config_address(40), config_word('h0380, 2, 5, 41, 0));
    gate_open[gate] = 1;
    live_reads(41);
    wait_stream_done();

    for (int c = 40; c < 43; c++)
      check_carrier(c, "after live accesses");
    state_writes();
  endtask

  // shifts of 2 and 14 make a block started from the wrong tracking flag differ within a few symbols.
  task automatic state_writes();
    int first;
    int second;
    int gate;
    int id;
    bit [31:0] enter;
    bit [31:0] blocks;
    for (int c = 110; c < 115; c++)
      ahb_write_word(config_address(c), config_word('h400, 2, 14, c, c == 114));

    // write after a drained block
    void'(append_block(110));
    wait_stream_done();
    wait_cycles(100);
    check_model_word(state_address(110), "STATE after one block");
    ahb_write_word(state_address(110), 32'h0017_A96C);
    wait_cycles(50);
    void'(append_block(110));
    void'(append_block(110));
    wait_stream_done();
    check_carrier(110, "after a STATE write between blocks");

    // write just after a block end, next block released at its response
    for (int round = 0; round < 8; round++) begin
      first = append_block(111);
      gate = new_gate();
      second = append_block(111, 0, gate);
      void'(append_block(111));
      wait_block_end(first);
      id = ahb_enqueue(1, state_address(111), {11'd0, 1'(round % 2 == 0), 4'(round), 16'('h0100 + 'h0E25 * round)});
      ahb_wait(id);
      wait_cycles(round % 4);
      gate_open[gate] = 1;
      wait_accepted(second, 0);
    end
    wait_stream_done();
    check_carrier(111, "after STATE writes before a following block");

    // write during a full block, whose end state replaces it, and during a short one
    second = -1;
    for (int round = 0; round < 4; round++) begin
      first = append_block(112, 0, -1, (round % 2 == 1) ? 41 : POSITIONS, (round % 2 == 1) ? 40 : -1);
      stream[stream.size() - ((round % 2 == 1) ? 41 : POSITIONS) + 30].gap = 150;
      if (second >= 0)
        wait_block_end(second);
      gate = new_gate();
      second = append_block(112, 0, gate);
      wait_accepted(first, 29);
      ahb_write_word(state_address(112), {11'd0, 1'(round < 2), 4'(round + 3), 16'('h0040 + 'h2222 * round)});
      if (accept_cycle[first * POSITIONS + 30] >= 0)
        fail("bench: STATE write completed after its block went on");
      wait_block_end(first);
      gate_open[gate] = 1;
      wait_accepted(second, 0);
    end
    wait_stream_done();
    check_carrier(112, "after STATE writes during blocks");

    // another carrier's block between, and a frozen carrier
    first = append_block(113);
    void'(append_block(110));
    gate = new_gate();
    void'(append_block(113, 0, gate));
    wait_block_end(first);
    ahb_write_word(state_address(113), 32'h0010_0123);
    gate_open[gate] = 1;
    first = append_block(114);
    gate = new_gate();
    void'(append_block(114, 0, gate));
    wait_block_end(first);
    ahb_write_word(state_address(114), 32'h0013_0077);
    gate_open[gate] = 1;
    wait_stream_done();
    for (int c = 113; c < 115; c++)
      check_carrier(c, "after a STATE write past another carrier or on a frozen one");

    // a written count of 15 while not tracking, with BLOCKS at 15 and every power below ENTER: the block's end holds
    // the count at 15, which reaches BLOCKS, so the carrier starts tracking with a count of 0 (specification, Step
    // control); the datapath itself never stores a count of 15 while not tracking, so only a STATE write reaches it
    enter = model.read(ENTER_ADDRESS);
    blocks = model.read(BLOCKS_ADDRESS);
    ahb_write_word(config_address(115), config_word('h400, 2, 14, 115, 0));
    ahb_write_word(ENTER_ADDRESS, 'hFFFF);
    ahb_write_word(BLOCKS_ADDRESS, 15);
    ahb_write_word(state_address(115), {11'd0, 1'b0, 4'd15, 16'h0100});
    void'(append_block(115));
    wait_stream_done();
    wait_cycles(100);
    check_model_word(state_address(115), "STATE after a block from a written count of 15 at BLOCKS 15");
    if (model.read(state_address(115)) >> 16 != 32'h10)
      fail($sformatf("bench: the model's STATE %h after a count of 15 at BLOCKS 15 is not tracking with count 0",
                     model.read(state_address(115))));
    // the next block runs with the tracking shift
    void'(append_block(115));
    wait_stream_done();
    check_carrier(115, "after a block from a written count of 15 at BLOCKS 15");
    ahb_write_word(ENTER_ADDRESS, enter);
    ahb_write_word(BLOCKS_ADDRESS, blocks);
  endtask

  // every tap of the carrier rewritten while its block runs, then a block of it on the kept set
  task automatic kept_round(int carrier, int delay, bit during);
    int first;
    int second;
    int gate;
    int id [TAPS];
    first = append_block(carrier);
    gate = new_gate();
    second = append_block(carrier, 0, gate);

    // the held output stops the block short of position 46, so the writes land inside it
    if (during) begin
      wait_accepted(first, 20);
      output_held = 1;
    end else begin
      wait_accepted(first, LAST_POSITION);
      wait_cycles(40);
    end
    for (int t = 0; t < TAPS; t++)
      id[t] = ahb_enqueue(1, tap_address(carrier, t),
                          tap_word($urandom_range(8191) - 4096, $urandom_range(8191) - 4096), 2, 1);
    for (int t = 0; t < TAPS; t++) begin
      ahb_wait(id[t]);
      if (transfers[id[t]].error || transfers[id[t]].abandoned)
        fail($sformatf("write of carrier %0d tap %0d not OKAY", carrier, t));
    end
    output_held = 0;

    // the next block's load meets the last updates of this one at every offset
    wait_accepted(first, LAST_POSITION);
    wait_cycles(delay);
    gate_open[gate] = 1;
    wait_accepted(second, 0);
  endtask

  task automatic test_kept_writes();
    for (int c = 50; c < 56; c++)
      configure(c, 'h400, 3, 6, c < 53);

    // frozen carriers end their blocks without a STATE write, and this sweep times the tap
    // replacement alone. Each round rotates the sets once, so offsets 0 to 19 meet every set.
    for (int round = 0; round < 60; round++) begin
      if (round % 7 == 6)
        void'(append_block(50 + round % 3));
      kept_round(50 + round % 3, round % 20, 1);
    end

    // adapting carriers, the next block at once or after the drain
    for (int round = 0; round < 12; round++)
      kept_round(53 + round % 3, (round % 4 == 3) ? 30 : round % 4, 1);
    for (int c = 53; c < 56; c++)
      kept_round(c, 0, 0);
    wait_stream_done();
    for (int c = 50; c < 56; c++)
      check_carrier(c, "after writes on kept sets");
  endtask

  task automatic test_registers();
    int id;
    int first;
    int ids [16];
    int sizes [4] = '{0, 1, 3, 4};
    int named_reads [4] = '{'h23FC, 'h300C, 'h3000, 'h2000};
    int unnamed [4] = '{'h2400, 'h2FFC, 'h3010, 'h3FFC};
    bit [31:0] old_value;

    // every word after initialization, pipelined reads
    for (int c = 0; c < CARRIERS; c++) begin
      int ids [TAPS + 2];
      for (int t = 0; t < TAPS; t++)
        ids[t] = ahb_enqueue(0, tap_address(c, t), 0, 2, 1);
      ids[TAPS] = ahb_enqueue(0, config_address(c), 0, 2, 1);
      ids[TAPS + 1] = ahb_enqueue(0, state_address(c), 0, 2, 1);
      for (int n = 0; n < TAPS + 2; n++) begin
        ahb_wait(ids[n]);
        if (transfers[ids[n]].error || transfers[ids[n]].rdata !== model.read(transfers[ids[n]].address))
          fail($sformatf("after initialization %h reads %h (error %0d), expected %h", transfers[ids[n]].address,
                         transfers[ids[n]].rdata, transfers[ids[n]].error, model.read(transfers[ids[n]].address)));
      end
    end
    ahb_check(ENTER_ADDRESS, 'h0040, "ENTER reset value");
    ahb_check(EXIT_ADDRESS, 'h0080, "EXIT reset value");
    ahb_check(BLOCKS_ADDRESS, 'h0004, "BLOCKS reset value");

    // global registers keep only their bits
    ahb_write_word(ENTER_ADDRESS, 'hFFFF_1234);
    ahb_write_word(EXIT_ADDRESS, 'hA5A5_8765);
    ahb_write_word(BLOCKS_ADDRESS, 'hFFFF_FFF9);
    check_model_word(ENTER_ADDRESS, "ENTER written");
    check_model_word(EXIT_ADDRESS, "EXIT written");
    check_model_word(BLOCKS_ADDRESS, "BLOCKS written");
    ahb_write_word(state_address(77), 'hFFFF_FFFF);
    check_model_word(state_address(77), "STATE unused bits");
    ahb_write_word(config_address(77), 'hDEAD_BEEF);
    check_model_word(config_address(77), "CONFIG every bit");
    ahb_write_word(tap_address(77, 15), 'h8001_7FFF);
    check_model_word(tap_address(77, 15), "tap word");
    ahb_write_word(tap_address(127, 0), 'h1234_5678);
    check_model_word(tap_address(127, 0), "last carrier tap");
    check_model_word(tap_address(126, 15), "neighbour of the last carrier tap");
    ahb_write_word(state_address(127), 'h0013_0042);
    check_model_word(state_address(127), "last STATE");

    // size and alignment errors leave the target as it was
    foreach (sizes[n]) begin
      id = ahb_enqueue(1, tap_address(77, 15), 'h0BAD_0BAD, sizes[n]);
      ahb_wait(id);
      if (!transfers[id].error)
        fail($sformatf("write of size %0d not ERROR", sizes[n]));
      id = ahb_enqueue(0, tap_address(77, 15), 0, sizes[n]);
      ahb_wait(id);
      if (!transfers[id].error)
        fail($sformatf("read of size %0d not ERROR", sizes[n]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = ahb_enqueue(1, config_address(77) + offset, 'h0BAD_0BAD);
      ahb_wait(id);
      if (!transfers[id].error)
        fail($sformatf("write at offset %0d not ERROR", offset));
      id = ahb_enqueue(0, ENTER_ADDRESS + offset, 0, 2, 1);
      ahb_wait(id);
      if (!transfers[id].error)
        fail($sformatf("read at offset %0d not ERROR", offset));
    end
    check_model_word(tap_address(77, 15), "tap after ERROR writes");
    check_model_word(config_address(77), "CONFIG after ERROR writes");

    // IDLE and BUSY, and a transfer that does not select the slave
    id = ahb_enqueue(1, tap_address(5, 5), 'h0BAD_0BAD, 2, 0, 1, 0, 1);
    id = ahb_enqueue(1, tap_address(5, 5), 'h0BAD_0BAD, 2, 1, 1, 1, 1);
    id = ahb_enqueue(1, tap_address(5, 5), 'h0BAD_0BAD, 2, 1, 1, 2, 0);
    id = ahb_enqueue(0, tap_address(5, 5), 0, 2, 1);
    ahb_wait(id);
    if (transfers[id].rdata !== model.read(tap_address(5, 5)))
      fail($sformatf("IDLE, BUSY or an unselected transfer wrote tap 5 of carrier 5: %h", transfers[id].rdata));

    // named words at the edges answer OKAY and are restored, unnamed words answer ERROR and take no write
    foreach (EDGE_WORDS[n]) begin
      old_value = model.read(EDGE_WORDS[n]);
      access_word(EDGE_WORDS[n], ~old_value, "edge of the register map");
      if (model.named(EDGE_WORDS[n]))
        ahb_write_word(EDGE_WORDS[n], old_value);
    end
    check_model_word(config_address(0), "CONFIG of carrier 0 after unnamed writes");
    check_model_word(state_address(0), "STATE of carrier 0 after unnamed writes");
    check_model_word(config_address(127), "CONFIG of carrier 127 after unnamed writes");
    check_model_word(ENTER_ADDRESS, "ENTER after unnamed writes");
    check_model_word(tap_address(0, 0), "tap 0 after unnamed writes");

    // every unnamed word, reads back to back
    first = transfers.size();
    for (int address = CONTEXT_END; address < 'h4000; address += 4)
      if (!model.named(address))
        id = ahb_enqueue(0, address, 0, 2, 1);
    ahb_wait(id);
    for (int n = first; n <= id; n++)
      judge_unnamed(n, "unnamed word");
    $display("registers: %0d unnamed words read", id - first + 1);

    // named and unnamed transfers back to back, each addressed in the data phase of the one before
    for (int n = 0; n < 8; n++) begin
      ids[2 * n] = (n % 2 == 0) ? ahb_enqueue(1, tap_address(89, n), tap_word(300 + n, -300 - n), 2, 1) :
                                  ahb_enqueue(0, named_reads[n / 2], 0, 2, 1);
      ids[2 * n + 1] = ahb_enqueue((n / 2) % 2 == 0, unnamed[n % 4], 'hFFFF_FFFF, 2, 1);
    end
    id = ahb_enqueue(0, ENTER_ADDRESS, 0, 2, 1);
    ahb_wait(id);
    for (int n = 0; n < 8; n++) begin
      if (transfers[ids[2 * n]].error)
        fail($sformatf("%h between unnamed words not OKAY", transfers[ids[2 * n]].address));
      else if (n % 2 == 1 && transfers[ids[2 * n]].rdata !== model.read(named_reads[n / 2]))
        fail($sformatf("%h between unnamed words reads %h, expected %h", named_reads[n / 2],
                       transfers[ids[2 * n]].rdata, model.read(named_reads[n / 2])));
      judge_unnamed(ids[2 * n + 1], "between named words");
    end
    if (transfers[id].error || transfers[id].rdata !== model.read(ENTER_ADDRESS))
      fail($sformatf("ENTER after an unnamed word reads %h (error %0d)", transfers[id].rdata, transfers[id].error));
    check_carrier(89, "written between unnamed words");

    // pipelined writes and reads back to back
    for (int t = 0; t < TAPS; t++)
      id = ahb_enqueue(1, tap_address(90, t), tap_word(t * 111 - 800, 900 - t * 37), 2, 1);
    for (int t = 0; t < TAPS; t++)
      id = ahb_enqueue(0, tap_address(90, t), 0, 2, 1);
    ahb_wait(id);
    for (int t = 0; t < TAPS; t++)
      if (transfers[id - TAPS + 1 + t].rdata !== tap_word(t * 111 - 800, 900 - t * 37))
        fail($sformatf("pipelined tap %0d reads %h", t, transfers[id - TAPS + 1 + t].rdata));

    // the written words are used by traffic
    latency_check = 1;
    void'(append_block(90));
    void'(append_block(77));
    void'(append_block(127));
    wait_stream_done();
    check_carrier(90, "after traffic");

    // full-scale taps saturate y, e and the taps both ways; the large radius drives the taps outward
    configure(91, 'hFFFF, 2, 6, 0);
    configure(92, 'h0400, 2, 6, 0);
    for (int c = 91; c < 93; c++)
      for (int t = 0; t < TAPS; t++)
        ahb_write_word(tap_address(c, t),
                       tap_word($urandom_range(1) ? 32767 : -32768, $urandom_range(1) ? 32767 : -32768));
    for (int round = 0; round < 2; round++) begin
      void'(append_block(91));
      void'(append_block(92));
    end
    wait_stream_done();
    check_carrier(91, "after saturation");
    check_carrier(92, "after saturation");

    // unnamed writes leave the named words beside them as they were, the counts of TELEMETRY included
    if (model.read(TELEMETRY_ADDRESS) == 0)
      fail("bench: TELEMETRY counts nothing before the unnamed writes");
    foreach (EDGE_WORDS[n])
      if (!model.named(EDGE_WORDS[n])) begin
        id = ahb_enqueue(1, EDGE_WORDS[n], 'hFFFF_FFFF);
        ahb_wait(id);
        judge_unnamed(id, "unnamed write beside named words");
      end
    foreach (EDGE_WORDS[n])
      if (model.named(EDGE_WORDS[n]))
        check_model_word(EDGE_WORDS[n], "named word after unnamed writes");
  endtask

  // a read taken before the core left reset may end in ERROR, and is then repeated
  task automatic read_after_reset(int address, bit [31:0] want, string what);
    int id;
    id = ahb_enqueue(0, address, 0, 2, 1);
    ahb_wait(id);
    if (transfers[id].error && !transfers[id].abandoned && !transfers[id].core_running) begin
      id = ahb_enqueue(0, address, 0, 2, 1);
      ahb_wait(id);
    end
    if (transfers[id].error || transfers[id].abandoned)
      fail($sformatf("%s: read of %h not OKAY", what, address));
    else if (transfers[id].rdata !== want)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, transfers[id].rdata, want));
  endtask

  function automatic void judge_after_release(int id, int limit, string what);
    if (transfers[id].abandoned)
      fail($sformatf("%s at %h abandoned", what, transfers[id].address));
    else if (transfers[id].error && transfers[id].core_running)
      fail($sformatf("%s at %h ended in ERROR although the core had left reset", what, transfers[id].address));
    if (transfers[id].waits > limit)
      fail($sformatf("%s at %h held %0d wait cycles, bound %0d", what, transfers[id].address, transfers[id].waits,
                     limit));
  endfunction

  // a write and a read of one word, the write taken in the given hclk cycle after the release
  task automatic access_after_release(int cycle, real release_ns, int address, bit [31:0] data, string what,
                                     output bit core_in_reset);
    int write_id;
    int read_id;
    int limit;
    bit [31:0] want;
    string write_response;
    string read_response;
    string taken;
    if (cycle == 2) begin
      @(posedge hclk);
      #1.0;
    end
    write_id = ahb_enqueue(1, address, data);
    read_id = ahb_enqueue(0, address, 0, 2, 1);
    ahb_wait(read_id);
    if (transfers[write_id].taken_ns <= release_ns + (cycle - 1) * HCLK_NS ||
        transfers[write_id].taken_ns > release_ns + cycle * HCLK_NS)
      fail($sformatf("bench: %s write taken %0.1f ns after the release, not in hclk cycle %0d", what,
                     transfers[write_id].taken_ns - release_ns, cycle));

    limit = RUNNING_WAITS;
    if (core_exit_ns > release_ns)
      limit += int'($ceil((2 + INIT_CYCLES) * period_ns / HCLK_NS));
    judge_after_release(write_id, limit, $sformatf("%s write", what));
    judge_after_release(read_id, limit, $sformatf("%s read", what));
    write_response = transfers[write_id].error ? "ERROR" : "OKAY";
    read_response = transfers[read_id].error ? "ERROR" : "OKAY";
    taken = transfers[write_id].core_running ? "" : " with the core in reset";
    want = model.read(address);
    if (!transfers[read_id].error && !transfers[read_id].abandoned && transfers[read_id].rdata !== want)
      fail($sformatf("%s read of %h gave %h, expected %h (write %s)", what, address, transfers[read_id].rdata, want,
                     write_response));
    $display("%s: write taken in hclk cycle %0d%s, %s after %0d wait cycles, read %s after %0d", what, cycle, taken,
             write_response, transfers[write_id].waits, read_response, transfers[read_id].waits);
    check_model_word(address, $sformatf("%s, later read", what));
    core_in_reset = !transfers[write_id].core_running;
  endtask

  function automatic real transfer_time();
    return transfers[transfers.size() - 1].end_ns - transfers[transfers.size() - 1].start_ns;
  endfunction

  task automatic restart_carrier_zero();
    latency_check = 1;
    void'(append_block(0));
    void'(append_block(1));
    wait_stream_done();
  endtask

  // a write and its read-back in the first or second hclk cycle after a reset in mid-block, to a CONFIG or a tap
  // word of the carrier, whose next block uses them
  task automatic accesses_after_release(bit core, bit ahb, int carrier, string what);
    int block;
    int cycle;
    real release_ns;
    bit core_in_reset;
    int in_reset;
    period_check = 0;
    in_reset = 0;
    for (int n = 0; n < 8; n++) begin
      for (int c = 0; c < 4; c++)
        block = append_block(c);
      wait_accepted(block, 20);
      pulse_released_on_hclk(core, ahb, n / 4, release_ns);
      cycle = 1 + (n / 2) % 2;
      if (n % 2 == 0)
        access_after_release(cycle, release_ns, config_address(carrier),
                             config_word('h0300 + 64 * n, 3 + n, 7, carrier + n, 0), $sformatf("%s, CONFIG", what),
                             core_in_reset);
      else
        access_after_release(cycle, release_ns, tap_address(carrier, 4 + n), tap_word(900 - 100 * n, 50 * n - 400),
                             $sformatf("%s, tap", what), core_in_reset);
      in_reset += core_in_reset;
      void'(append_block(carrier));
      void'(append_block(1));
      wait_stream_done();
    end
    if (core && in_reset == 0)
      fail($sformatf("bench: %s, no access taken while the core was in reset", what));
  endtask

  task automatic test_reset_core();
    int block;
    int id;
    real span;
    bit [31:0] held;
    int read_okay;
    int read_error;
    latency_check = 1;
    configure(0, 'h400, 2, 6, 0);
    ahb_write_word(ENTER_ADDRESS, 'h0100);

    // mid-traffic, during a block of carrier 0
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++)
        void'(append_block(c));
    block = append_block(0);
    void'(append_block(1));
    wait_accepted(block, 25);
    pulse_core_reset_probed(tap_address(0, 7));
    read_after_reset(tap_address(0, 7), 32'h4000_0000, "after core reset");
    check_model_word(config_address(0), "CONFIG after core reset");
    check_model_word(ENTER_ADDRESS, "ENTER after core reset");
    restart_carrier_zero();

    // during the lead-in and between blocks
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++)
        block = append_block(c);
    wait_accepted(block, 5);
    pulse_core_reset();
    read_after_reset(tap_address(3, 7), 32'h4000_0000, "after core reset in the lead-in");
    restart_carrier_zero();

    // swept over one bridge transfer. Before each swept read the word is written with a value that the last read
    // on the bus did not return, so a read that ends OKAY without being served shows at ahb_rdata: an OKAY read
    // returns the value written before the reset, and one that the reset cut gets ERROR (interface specification,
    // Resets).
    ahb_write_word(tap_address(100, 7), tap_word(5, 6));
    span = transfer_time() + 40.0;
    $display("core reset swept over %0.1f ns of a transfer", span);
    read_okay = 0;
    read_error = 0;
    for (real offset = 0.0; offset < span; offset += 6.1)
      for (int write = 0; write < 2; write++) begin
        void'(append_block(0));
        void'(append_block(2));
        if (write) begin
          id = ahb_enqueue(1, tap_address(100, 7), tap_word(-3, int'(offset)));
        end else begin
          held = tap_word(5, 7 + int'(offset));
          ahb_write_word(tap_address(100, 7), held);
          id = ahb_enqueue(0, tap_address(100, 7), 0);
        end
        wait (transfers_started > id);
        wait_until(transfers[id].start_ns + offset);
        pulse_core_reset();
        read_after_reset(tap_address(100, 7), 32'h4000_0000, $sformatf("core reset %0.1f ns into a transfer", offset));
        if (!transfers[id].done)
          fail($sformatf("transfer cut by core reset at %0.1f ns not answered", offset));
        else if (!write && !transfers[id].abandoned) begin
          if (transfers[id].error)
            read_error++;
          else if (transfers[id].rdata !== held)
            fail($sformatf("read with core reset %0.1f ns into it ended OKAY with %h, the word held %h", offset,
                           transfers[id].rdata, held));
          else
            read_okay++;
        end
        restart_carrier_zero();
      end
    $display("core reset sweep: %0d reads served, %0d ended in ERROR", read_okay, read_error);
    if (read_okay == 0 || read_error == 0)
      fail("bench: the core reset sweep did not both serve and cut a read");

    accesses_after_release(1, 0, 0, "core_rst_n released");
  endtask

  task automatic test_reset_ahb();
    int id;
    real span;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    int tap;
    int points;
    latency_check = 1;
    period_check = 1;
    for (int t = 0; t < TAPS; t++) begin
      ahb_write_word(tap_address(121, t), tap_word(t * 100 + 7, -t * 50 - 3));
      ahb_write_word(tap_address(120, t), tap_word(t, t));
    end
    span = transfer_time() + 40.0;

    for (int n = 0; n < 3; n++)
      for (int c = 0; c < 16; c++)
        void'(append_block(c));

    $display("hresetn swept over %0.1f ns of a transfer", span);
    points = 0;
    for (real offset = 0.0; offset < span; offset += 6.1)
      for (int write = 0; write < 2; write++) begin
        tap = points % TAPS;
        while (stream.size() - stream_head < 3 * POSITIONS)
          for (int c = 0; c < 16; c++)
            void'(append_block(c));
        old_value = model.read(tap_address(120, tap));
        new_value = tap_word(-1000 - points, 1000 + points);
        if (write)
          id = ahb_enqueue(1, tap_address(120, tap), new_value, 2, 0, 0);
        else
          id = ahb_enqueue(0, tap_address(120, tap), 0, 2, 0, 0);
        wait (transfers_started > id);
        wait_until(transfers[id].start_ns + offset);
        pulse_ahb_reset();
        read_after_reset(tap_address(121, tap), model.read(tap_address(121, tap)),
                         $sformatf("hresetn %0.1f ns into a transfer", offset));
        ahb_read_word(tap_address(120, tap), value);
        if (write) begin
          if (value === new_value)
            model.write(tap_address(120, tap), new_value);
          else if (value !== old_value)
            fail($sformatf("write cut by hresetn at %0.1f ns left %h (old %h, new %h)", offset, value, old_value,
                           new_value));
          if (transfers[id].done && !transfers[id].abandoned && value !== new_value)
            fail($sformatf("write answered before hresetn at %0.1f ns was lost", offset));
        end else if (value !== old_value) begin
          fail($sformatf("tap read after hresetn at %0.1f ns gave %h, expected %h", offset, value, old_value));
        end
        points++;
      end

    accesses_after_release(0, 1, 110, "hresetn released");
    reset_over_held_transfer();
    wait_stream_done();
    for (int t = 0; t < TAPS; t++) begin
      check_model_word(tap_address(120, t), "swept tap");
      check_model_word(tap_address(121, t), "reference tap");
    end
  endtask

  // hresetn asserted again before the third hclk edge after its release, over a transfer held since the first or
  // second edge
  task automatic reset_over_held_transfer();
    int cases [3][2] = '{'{1, 1}, '{1, 2}, '{2, 2}};
    real offsets [3] = '{1.0, 9.0, 18.0};
    real release_ns;
    int id;
    int edges;
    int point;
    bit core_in_reset;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    string what;
    point = 0;
    foreach (cases[n])
      foreach (offsets[m])
        for (int write = 0; write < 2; write++) begin
          while (stream.size() - stream_head < 3 * POSITIONS)
            for (int c = 0; c < 16; c++)
              void'(append_block(c));
          what = $sformatf("%s addressed in hclk cycle %0d, hresetn fell %0.0f ns after edge %0d",
                           write ? "write" : "read", cases[n][0], offsets[m], cases[n][1]);
          old_value = model.read(config_address(122));
          new_value = config_word('h0200 + point, 3, 9, 122, 0);
          pulse_released_on_hclk(0, 1, point % 2, release_ns);
          edges = 0;
          if (cases[n][0] == 2) begin
            @(posedge hclk);
            #1.0;
            edges = 1;
          end
          id = ahb_enqueue(write, config_address(122), new_value, 2, 0, 0);
          while (edges < cases[n][1]) begin
            @(posedge hclk);
            edges++;
          end
          #(offsets[m]);
          hresetn = 0;
          ahb_reset_ns = $realtime;
          ahb_wait(id);
          if (!transfers[id].abandoned)
            fail($sformatf("%s: held transfer answered", what));
          if (transfers[id].start_ns <= release_ns + (cases[n][0] - 1) * HCLK_NS ||
              transfers[id].start_ns >= release_ns + cases[n][0] * HCLK_NS)
            fail($sformatf("bench: %s, address phase started %0.1f ns after the release", what,
                           transfers[id].start_ns - release_ns));

          #(RESET_NS);
          @(posedge hclk);
          #1.0;
          hresetn = 1;
          release_ns = $realtime;
          access_after_release(1 + point % 2, release_ns, config_address(123),
                               config_word('h0300 + point, 4, 10, 123, 0), what, core_in_reset);
          ahb_read_word(config_address(122), value);
          if (write && value === new_value)
            model.write(config_address(122), new_value);
          else if (value !== old_value)
            fail($sformatf("%s: CONFIG of carrier 122 reads %h, old %h, written %h", what, value, old_value,
                           new_value));
          point++;
        end
  endtask

  task automatic test_reset_both();
    int block;
    int id;
    real span;
    real release_ns;
    latency_check = 1;
    configure(0, 'h400, 2, 6, 0);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++)
        block = append_block(c);
    wait_accepted(block, 30);
    pulse_both_resets();
    read_after_reset(config_address(0), config_word('h400, 8, 11, 0, 0), "after both resets");
    restart_carrier_zero();

    // unnamed words from the first hclk cycle after both resets, with the core still in reset there
    for (int c = 0; c < 4; c++)
      block = append_block(c);
    wait_accepted(block, 30);
    pulse_released_on_hclk(1, 1, 1, release_ns);
    unnamed_burst(1, RELEASE_HOLD, "unnamed words after both resets");
    read_after_reset(config_address(0), config_word('h400, 8, 11, 0, 0), "after both resets and unnamed words");
    restart_carrier_zero();

    ahb_write_word(tap_address(100, 7), tap_word(5, 6));
    span = transfer_time() + 40.0;
    $display("both resets swept over %0.1f ns of a transfer", span);
    for (real offset = 0.0; offset < span; offset += 6.1)
      for (int write = 0; write < 2; write++) begin
        void'(append_block(0));
        void'(append_block(1));
        wait_cycles(20);
        if (write)
          id = ahb_enqueue(1, tap_address(100, 7), tap_word(-3, int'(offset)));
        else
          id = ahb_enqueue(0, tap_address(100, 7), 0);
        wait (transfers_started > id);
        wait_until(transfers[id].start_ns + offset);
        pulse_both_resets();
        read_after_reset(tap_address(100, 7), 32'h4000_0000, $sformatf("both resets %0.1f ns into a transfer", offset));
        restart_carrier_zero();
      end

    accesses_after_release(1, 1, 0, "both resets released");
  endtask

  // telemetry

  typedef struct {
    int carrier;
    bit adapting;
    int first_i;
    int step_i;
    int first_q;
    int step_q;
    int cut;
    int eob_at;
    bit eob_last;
    int gap;
    int outside;
  } piece_t;

  cma_overload overload;
  piece_t plan [$];

  function automatic string telemetry_text(bit [31:0] word);
    return $sformatf("short_blocks %0d full_scale %0d", word[31:16], word[15:0]);
  endfunction

  function automatic void telemetry_settled();
    full_scale_base = model.full_scale_count;
    short_base = model.short_count;
    full_scale_cycles.delete();
    short_cycles.delete();
  endfunction

  function automatic int events_before(ref longint cycles [$], input longint last);
    int count;
    count = 0;
    foreach (cycles[n])
      if (cycles[n] <= last)
        count++;
    return count;
  endfunction

  // the model counts an event when the block or its closing sample is accepted, ahead of the design, so a read is
  // compared exactly only once the stream has drained
  task automatic check_telemetry(string what, output bit [31:0] data);
    bit [31:0] want;
    wait_stream_done();
    ahb_read_word(TELEMETRY_ADDRESS, data);
    want = model.read(TELEMETRY_ADDRESS);
    if (data !== want)
      fail($sformatf("%s: TELEMETRY %s, expected %s", what, telemetry_text(data), telemetry_text(want)));
    telemetry_settled();
  endtask

  // a read in traffic holds every event seen at the ports well before it started, and none that is not yet planned
  function automatic void judge_live_read(int id, longint start, string what);
    bit [31:0] data;
    int least_full;
    int least_short;
    data = transfers[id].rdata;
    least_full = model.add_events(full_scale_base, events_before(full_scale_cycles, start - EVENT_MARGIN));
    least_short = model.add_events(short_base, events_before(short_cycles, start - EVENT_MARGIN));
    if (transfers[id].error || transfers[id].abandoned)
      fail($sformatf("%s: TELEMETRY read not OKAY", what));
    else if (int'(data[15:0]) < least_full || int'(data[15:0]) > model.full_scale_count ||
             int'(data[31:16]) < least_short || int'(data[31:16]) > model.short_count)
      fail($sformatf("%s: TELEMETRY %s, expected short_blocks %0d to %0d and full_scale %0d to %0d", what,
                     telemetry_text(data), least_short, model.short_count, least_full, model.full_scale_count));
  endfunction

  task automatic check_telemetry_live(string what, output bit [31:0] data);
    longint start;
    int id;
    start = core_cycle;
    id = ahb_enqueue(0, TELEMETRY_ADDRESS, 0);
    ahb_wait(id);
    judge_live_read(id, start, what);
    data = transfers[id].rdata;
  endtask

  // stimulus pieces: a block of saturated samples unless its sums are given, or samples outside any block

  function automatic piece_t piece(int carrier, int cut = POSITIONS, int eob_at = -1, bit eob_last = 1);
    piece_t result;
    result.carrier = carrier;
    result.adapting = 0;
    result.first_i = 2555;
    result.step_i = 0;
    result.first_q = -2560;
    result.step_q = 0;
    result.cut = cut;
    result.eob_at = eob_at;
    result.eob_last = eob_last;
    result.gap = 0;
    result.outside = 0;
    return result;
  endfunction

  function automatic piece_t shaped(int carrier, int first_i, int step_i, int first_q, int step_q,
                                    int cut = POSITIONS, int eob_at = -1);
    piece_t result;
    result = piece(carrier, cut, eob_at);
    result.first_i = first_i;
    result.step_i = step_i;
    result.first_q = first_q;
    result.step_q = step_q;
    return result;
  endfunction

  function automatic piece_t adapting(int carrier);
    piece_t result;
    result = piece(carrier);
    result.adapting = 1;
    return result;
  endfunction

  function automatic piece_t outside(int count);
    piece_t result;
    result = piece(0);
    result.outside = count;
    return result;
  endfunction

  // appends the plan and returns the index of its first block
  function automatic int append_plan();
    int first;
    int index;
    if (overload == null)
      overload = new();
    first = stager.blocks.size();
    foreach (plan[n]) begin
      if (plan[n].outside > 0) begin
        append_outside(plan[n].outside);
        continue;
      end
      if (plan[n].adapting)
        index = append_block(plan[n].carrier);
      else
        index = append_samples(overload.block(plan[n].carrier, plan[n].first_i, plan[n].step_i, plan[n].first_q,
                                              plan[n].step_q), 0, -1, plan[n].cut, plan[n].eob_at, plan[n].eob_last);
      stream[stream.size() - (plan[n].cut < POSITIONS ? plan[n].cut : POSITIONS)].gap = plan[n].gap;
    end
    plan.delete();
    return first;
  endfunction

  // carriers 60 and 61 frozen with taps of 1.0 at offsets 5 to 13; carrier 62 adapting on full-scale taps with the
  // largest radius
  task automatic configure_overload();
    for (int c = 60; c < 63; c++) begin
      configure(c, (c == 62) ? 'hFFFF : 'h400, 2, 6, c < 62);
      for (int t = 0; t < TAPS; t++)
        ahb_write_word(tap_address(c, t), (c == 62) ?
                       tap_word($urandom_range(1) ? 32767 : -32768, $urandom_range(1) ? 32767 : -32768) :
                       tap_word((t % 2 == 1 && t >= 5 && t <= 13) ? UNITY : 0, 0));
    end
  endtask

  // I and Q at, beside and beyond both full-scale values, one block a step; returns the symbols that must count
  function automatic int full_scale_plan(int n, output string what);
    int sums [10][5] = '{'{2047, 0, -2047, 0, 16}, '{2046, 0, -2048, 0, 16}, '{-2047, 0, 2046, 0, 0},
                         '{2555, 0, 0, 0, 16}, '{0, 0, 2048, 0, 16}, '{-2049, 0, 2046, 0, 16},
                         '{2040, 1, -2040, -1, 9}, '{-2048, 0, 2047, 0, 16}, '{-2560, 0, -2560, 0, 16},
                         '{2054, -1, -2030, -1, 8}};
    if (n < 10) begin
      what = $sformatf("I from %0d by %0d, Q from %0d by %0d", sums[n][0], sums[n][1], sums[n][2], sums[n][3]);
      plan.push_back(shaped(60, sums[n][0], sums[n][1], sums[n][2], sums[n][3]));
      return sums[n][4];
    end
    what = "an adapting carrier in overload";
    plan.push_back(adapting(62));
    plan.push_back(adapting(62));
    return -1;
  endfunction

  // every way a block can close, on saturated samples, so that suppressed symbols would count if they were output;
  // returns the short blocks that the step must add
  function automatic int short_plan(int n, output string what);
    int eob_positions [10] = '{1, 2, 3, 7, 14, 15, 16, 29, 44, 45};
    int sob_positions [6] = '{1, 2, 10, 23, 40, 45};
    if (n < 10) begin
      what = $sformatf("ch_eob at position %0d", eob_positions[n]);
      plan.push_back(piece(60, eob_positions[n] + 1, eob_positions[n]));
      plan.push_back(piece(61));
      return 1;
    end
    if (n < 16) begin
      what = $sformatf("ch_sob at position %0d", sob_positions[n - 10]);
      plan.push_back(piece(60, sob_positions[n - 10]));
      plan.push_back(piece(61));
      return 1;
    end
    case (n)
      16: begin
        what = "ch_eob at position 46";
        plan.push_back(piece(60));
        plan.push_back(piece(61));
        return 0;
      end
      17: begin
        what = "position 46 without ch_eob";
        plan.push_back(piece(60, POSITIONS, -1, 0));
        plan.push_back(piece(61));
        return 0;
      end
      18: begin
        what = "ch_sob where position 46 would be";
        plan.push_back(piece(60, LAST_POSITION));
        plan.push_back(piece(61));
        return 1;
      end
      19: begin
        what = "ch_sob with ch_eob at position 12";
        plan.push_back(piece(60, 12));
        plan.push_back(piece(61, 1, 0));
        plan.push_back(piece(60));
        return 2;
      end
      20: begin
        what = "ch_sob with ch_eob where position 46 would be";
        plan.push_back(piece(60, LAST_POSITION));
        plan.push_back(piece(61, 1, 0));
        plan.push_back(piece(60));
        return 2;
      end
      21: begin
        what = "ch_sob with ch_eob and no block open";
        plan.push_back(piece(60));
        plan.push_back(piece(61, 1, 0));
        plan.push_back(piece(60));
        return 1;
      end
      22: begin
        what = "two samples with ch_sob and ch_eob after an open block";
        plan.push_back(piece(60, 20));
        plan.push_back(piece(61, 1, 0));
        plan.push_back(piece(60, 1, 0));
        plan.push_back(piece(61));
        return 3;
      end
      default: begin
        what = "samples outside a block";
        plan.push_back(piece(60));
        plan.push_back(outside(6));
        plan.push_back(piece(61));
        return 0;
      end
    endcase
  endfunction

  task automatic telemetry_blocks();
    bit [31:0] data;
    string what;
    int want;
    int full_scale;
    int short_blocks;
    for (int n = 0; n < 11; n++) begin
      full_scale = model.full_scale_count;
      want = full_scale_plan(n, what);
      void'(append_plan());
      check_telemetry(what, data);
      if (want >= 0 && model.full_scale_count - full_scale != want)
        fail($sformatf("bench: %s gives %0d full-scale symbols in the model, built for %0d", what,
                       model.full_scale_count - full_scale, want));
    end
    $display("telemetry: %s after the full-scale blocks", telemetry_text(data));

    for (int n = 0; n < 24; n++) begin
      short_blocks = model.short_count;
      want = short_plan(n, what);
      void'(append_plan());
      check_telemetry(what, data);
      if (model.short_count - short_blocks != want)
        fail($sformatf("bench: %s gives %0d short blocks in the model, built for %0d", what,
                       model.short_count - short_blocks, want));
    end
    $display("telemetry: %s after the short blocks", telemetry_text(data));
  endtask

  // transfers that must leave the counts alone: wrong size or alignment (ERROR), IDLE, BUSY and unselected
  task automatic telemetry_register_rules();
    int id;
    int sizes [4] = '{0, 1, 3, 4};
    bit [31:0] data;
    for (int n = 0; n < 11; n++) begin
      if (n < 8)
        id = ahb_enqueue(n % 2 == 0, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, sizes[n / 2]);
      else
        id = ahb_enqueue(1, TELEMETRY_ADDRESS + n - 7, 32'hFFFF_FFFF);
      ahb_wait(id);
      if (!transfers[id].error)
        fail($sformatf("TELEMETRY %s at %h of size %0d not ERROR", transfers[id].write ? "write" : "read",
                       transfers[id].address, transfers[id].size));
    end
    id = ahb_enqueue(1, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, 2, 0, 1, 0, 1);
    id = ahb_enqueue(1, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, 2, 1, 1, 1, 1);
    id = ahb_enqueue(1, TELEMETRY_ADDRESS, 32'hFFFF_FFFF, 2, 1, 1, 2, 0);
    ahb_wait(id);
    check_telemetry("after ERROR, IDLE, BUSY and unselected writes", data);
  endtask

  // the output queue takes four symbols while sym_ready is low, and they count before they are taken
  task automatic telemetry_held_output();
    bit [31:0] data;
    bit [31:0] previous;
    int block;
    check_telemetry("before the held output", previous);
    output_held = 1;
    plan.push_back(piece(60));
    block = append_plan();
    held_block = block;
    wait_accepted(block, 21);
    wait_cycles(40);
    ahb_read_word(TELEMETRY_ADDRESS, data);
    if (data !== previous + 4)
      fail($sformatf("four symbols held by sym_ready: TELEMETRY %s, expected %s", telemetry_text(data),
                     telemetry_text(previous + 4)));
    output_held = 0;
    wait_stream_done();
    held_block = -1;
  endtask

  // a read in traffic, written back, leaves exactly the events that came after it. The last round also stalls the
  // output.
  task automatic telemetry_write_back();
    bit [31:0] data;
    int block;
    for (int round = 0; round < 4; round++) begin
      check_telemetry(round == 0 ? "before the write-back" : $sformatf("write-back %0d, events after the read", round),
                      data);
      if (round == 3)
        break;
      stall_mode = (round == 2);
      latency_check = (round != 2);
      plan.push_back(piece(60));
      plan.push_back(shaped(61, 2040, 1, -2040, -1, 31, 30));
      plan.push_back(adapting(62));
      plan.push_back(shaped(60, -2560, 0, 2555, 0, 20));
      plan.push_back(shaped(61, 2555, 0, 0, 0));
      block = append_plan() + 1;
      if (full_scale_base == 0 || short_base == 0)
        fail($sformatf("bench: write-back %0d starts from %s, which clears nothing", round,
                       telemetry_text(model.read(TELEMETRY_ADDRESS))));
      wait_accepted(block, 10 + 8 * round);
      check_telemetry_live($sformatf("write-back %0d, read in traffic", round + 1), data);
      ahb_write_word(TELEMETRY_ADDRESS, data);
    end
    stall_mode = 0;
    latency_check = 1;
  endtask

  // the write-back swept over the symbols of one block and the early end of the next, in hclk steps, from three
  // starting phases, so that writes land in the cycles of both kinds of event
  task automatic telemetry_write_sweep();
    bit [31:0] data;
    int block;
    for (int point = 0; point <= 48; point++) begin
      check_telemetry(point == 0 ? "before the write sweep" :
                      $sformatf("write %0d hclk cycles into a block after a gap of %0d", (point - 1) % 16,
                                (point - 1) / 16), data);
      if (point == 48)
        break;
      plan.push_back(piece(60));
      plan[0].gap = point / 16;
      plan.push_back(piece(61, 21, 20));
      block = append_plan() + 1;
      wait_accepted(block, 0);
      repeat (point % 16) @(negedge hclk);
      ahb_write_word(TELEMETRY_ADDRESS, data);
    end
  endtask

  // each field is subtracted on its own and stops at zero; a step either writes or adds events, and its value
  // follows the count that the model expects
  function automatic bit floor_step(int n, bit [31:0] count, output bit [31:0] value, output string what);
    case (n)
      0: begin
        what = "before the zero floor";
        plan.push_back(piece(60, 9, 8));
        plan.push_back(piece(61));
        return 0;
      end
      1: begin
        what = "zero written";
        value = 0;
      end
      2: begin
        what = "one short block written";
        value = {16'd1, 16'd0};
      end
      3: begin
        what = "one more than full_scale written";
        value = {16'd0, count[15:0] + 16'd1};
      end
      4: begin
        what = "16'hFFFF written to short_blocks";
        value = {16'hFFFF, 16'd0};
      end
      5: begin
        what = "events after the floor";
        plan.push_back(piece(60, 11, 10));
        plan.push_back(piece(61));
        return 0;
      end
      6: begin
        what = "short_blocks written beyond its count";
        value = {count[31:16] + 16'd4, 16'd3};
      end
      default: begin
        what = "16'hFFFF written to both";
        value = 32'hFFFF_FFFF;
      end
    endcase
    return 1;
  endfunction

  task automatic telemetry_floor();
    bit [31:0] data;
    bit [31:0] value;
    string what;
    for (int n = 0; n < 8; n++) begin
      if (floor_step(n, model.read(TELEMETRY_ADDRESS), value, what))
        ahb_write_word(TELEMETRY_ADDRESS, value);
      else
        void'(append_plan());
      check_telemetry(what, data);
      if ((n == 4 || n == 7) && model.read(TELEMETRY_ADDRESS) !== 0)
        fail($sformatf("bench: %s leaves the model at %s", what, telemetry_text(model.read(TELEMETRY_ADDRESS))));
    end
  endtask

  // full_scale to the hold value by gapless saturated blocks, alternating two carriers so that no same-carrier
  // wait slows the stream; then 208 events more, then the value read written back, then one block
  task automatic telemetry_hold();
    bit [31:0] data;
    int blocks;
    int sent;
    string names [4] = '{"before the hold value", "full_scale at the hold value", "208 events at the hold value",
                         "16'hFFFF written back"};
    for (int phase = 0; phase < 4; phase++) begin
      check_telemetry(names[phase], data);
      if ((phase == 1 || phase == 2) && model.full_scale_count != COUNT_LIMIT)
        fail($sformatf("bench: %s leaves the model at %s", names[phase],
                       telemetry_text(model.read(TELEMETRY_ADDRESS))));
      if (phase == 2)
        ahb_write_word(TELEMETRY_ADDRESS, model.read(TELEMETRY_ADDRESS));
      blocks = (phase == 0) ? (COUNT_LIMIT - int'(data[15:0])) / SYMBOLS + 2 : (phase == 1) ? 13 : 0;
      sent = 0;
      while (sent < blocks) begin
        if (stream.size() - stream_head < 2 * POSITIONS) begin
          plan.push_back(piece(60 + sent % 2));
          void'(append_plan());
          sent++;
          if (phase == 0 && sent == blocks / 2)
            check_telemetry_live("halfway to 16'hFFFF", data);
        end else begin
          @(negedge clk_core);
        end
      end
    end
    if (model.read(TELEMETRY_ADDRESS) !== 0)
      fail($sformatf("bench: the write-back at the hold value leaves the model at %s",
                     telemetry_text(model.read(TELEMETRY_ADDRESS))));
  endtask

  // a read started at once after the release is taken in the first hclk cycle; with the core still in reset it may
  // end in ERROR, and is then repeated
  task automatic telemetry_after_release(real release_ns, bit live, string what, output bit core_in_reset);
    int id;
    longint start;
    bit [31:0] want;
    for (int attempt = 0; attempt < 2; attempt++) begin
      start = core_cycle;
      id = ahb_enqueue(0, TELEMETRY_ADDRESS, 0);
      ahb_wait(id);
      if (attempt == 0) begin
        if (transfers[id].taken_ns <= release_ns || transfers[id].taken_ns > release_ns + HCLK_NS)
          fail($sformatf("bench: %s, read taken %0.1f ns after the release", what,
                         transfers[id].taken_ns - release_ns));
        core_in_reset = !transfers[id].core_running;
        $display("%s: TELEMETRY read taken in the first hclk cycle%s, %s after %0d wait cycles", what,
                 core_in_reset ? " with the core in reset" : "", transfers[id].error ? "ERROR" : "OKAY",
                 transfers[id].waits);
      end
      if (!transfers[id].error || transfers[id].abandoned || transfers[id].core_running)
        break;
    end
    want = model.read(TELEMETRY_ADDRESS);
    if (live)
      judge_live_read(id, start, what);
    else if (transfers[id].error || transfers[id].abandoned)
      fail($sformatf("%s: TELEMETRY read not OKAY", what));
    else if (transfers[id].rdata !== want)
      fail($sformatf("%s: TELEMETRY %s, expected %s", what, telemetry_text(transfers[id].rdata), telemetry_text(want)));
  endtask

  // each reset with counts to clear: hresetn alone drained (twice) and in traffic, core_rst_n alone with a read
  // taken during it and then released on hclk (twice), both together (twice), and counting after the last
  task automatic telemetry_resets();
    bit [31:0] data;
    real release_ns;
    int block;
    bit core_in_reset;
    int in_reset;
    string names [9] = '{"hresetn alone, drained", "hresetn alone, drained, again", "hresetn alone in traffic",
                         "core_rst_n alone, read during it", "core_rst_n alone in traffic",
                         "core_rst_n alone in traffic, core out of reset after the first hclk edge",
                         "both resets in traffic",
                         "both resets in traffic, core out of reset after the first hclk edge",
                         "after the resets"};
    in_reset = 0;
    for (int kind = 0; kind < 9; kind++) begin
      if (model.freeze[60] == 0)
        configure_overload();
      plan.push_back(piece(60, 27, 26));
      plan.push_back(piece(61));
      void'(append_plan());
      check_telemetry($sformatf("%s, before", names[kind]), data);
      if (model.full_scale_count == 0 || model.short_count == 0)
        fail($sformatf("bench: %s, TELEMETRY %s before the reset", names[kind],
                       telemetry_text(model.read(TELEMETRY_ADDRESS))));
      if (kind == 8)
        break;

      if (kind >= 2) begin
        plan.push_back(piece(60));
        plan.push_back(piece(61, 31, 30));
        plan.push_back(piece(60));
        block = append_plan() + 1;
        wait_accepted(block, 20);
      end
      if (kind == 3) begin
        pulse_core_reset_probed(TELEMETRY_ADDRESS);
        read_after_reset(TELEMETRY_ADDRESS, 0, names[kind]);
      end else begin
        pulse_released_on_hclk(kind >= 3, kind < 3 || kind >= 6, kind % 2, release_ns);
        telemetry_after_release(release_ns, kind == 2, names[kind], core_in_reset);
        in_reset += core_in_reset && kind >= 3;
      end
      check_telemetry($sformatf("%s, after", names[kind]), data);
    end
    if (in_reset == 0)
      fail("bench: no TELEMETRY read after a core reset was taken while the core was in reset");
  endtask

  task automatic test_telemetry();
    bit [31:0] data;
    latency_check = 1;
    check_telemetry("after the initialization", data);
    configure_overload();
    telemetry_blocks();
    telemetry_register_rules();
    telemetry_held_output();
    telemetry_write_back();
    telemetry_write_sweep();
    telemetry_floor();
    telemetry_hold();
    telemetry_resets();
  endtask

  // run

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("error_limit=%d", error_limit));
    limit_ns = (test_name == "telemetry") ? 2.0e6 * GROUPS : 4.0e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "sui": test_sui();
      "gaps": test_gaps();
      "stall": test_stall();
      "gaps_stall": begin
        test_gaps();
        wait_stream_done();
        latency_check = 0;
        test_stall();
        wait_stream_done();
        test_lead_in();
      end
      "lead_in": test_lead_in();
      "back_to_back": test_back_to_back();
      "malformed": test_malformed();
      "ahb_live": test_ahb_live();
      "kept_writes": test_kept_writes();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "telemetry": test_telemetry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_stream_done();
    wait (transfers_completed == transfers.size());

    $display("%s: %0d blocks, %0d symbols checked, %0d AHB transfers, worst latency %0d cycles", test_name,
             blocks_total, symbols_seen, transfers.size(), latency_worst);
    if (symbols_seen == 0)
      fail("no symbol checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

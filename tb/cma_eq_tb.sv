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

  // at two lanes a block that follows its own carrier starts 2G cycles late, and its symbol 0 may take 27
  localparam int FOLLOW_DELAY = (LANES == 4) ? 0 : 2 * GROUPS;
  localparam int FOLLOW_LATENCY = (LANES == 4) ? LATENCY_LIMIT : 27;
  localparam int SUSTAINED_CARRIERS = 32 * LANES;
  localparam real REQUIRED_KSPS = 128.0;
  localparam real RESET_NS = 200.0;
  localparam real HCLK_NS = 20.0;

  localparam int INIT_CYCLES = 256;

  // wait states allowed for an access after a reset: twice the 12 of a bridge round trip with the core running,
  // and after a core reset also the core's reset synchronizer and its initialization
  localparam int RUNNING_WAITS = 24;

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
  int carrier_blocks [CARRIERS];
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
    if (stager.blocks.size() > count) begin
      for (int p = 0; p < POSITIONS; p++)
        accept_cycle.push_back(-1);
      block_ordinal.push_back(-1);
      block_dispersion.push_back(0);
      block_follows.push_back(0);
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
  function automatic int append_block(int carrier, int gap_mode = 0, int gate = -1, int cut = POSITIONS,
                                      int eob_at = -1, bit eob_last = 1);
    cma_block block;
    item_t item;
    int index;
    block = source_of(carrier).block(next_number[carrier]);
    next_number[carrier]++;
    index = stager.blocks.size();
    for (int p = 0; p < cut; p++) begin
      item.gap = gap_before(gap_mode, p);
      item.gate = (p == 0) ? gate : -1;
      item.sob = (p == 0);
      item.eob = (p == eob_at) || (eob_last && p == LAST_POSITION);
      item.tag = (p == 0) ? carrier : $urandom_range(127);
      item.value_i = block.sample_i[p];
      item.value_q = block.sample_q[p];
      append_item(item);
    end
    return index;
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
    for (int c = 0; c < CARRIERS; c++)
      carrier_blocks[c] = 0;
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
    if (!item.sob)
      return;

    block = stager.blocks[item.block];
    if (stager.open && item.block == stager.blocks.size() - 1)
      fail("bench: block accepted before its samples were planned");
    block_ordinal[item.block] = carrier_blocks[block.tag];
    block_follows[item.block] = (item.block > 0) && (stager.blocks[item.block - 1].tag == block.tag);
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
    int limit;
    longint modulus;
    got_i = int'($signed(sym_i));
    got_q = int'($signed(sym_q));
    symbols_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected symbol tag %0d (%0d, %0d)", sym_tag, got_i, got_q));
      return;
    end
    want = expected.pop_front();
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
    limit = (want.k == 0 && block_follows[want.block]) ? FOLLOW_LATENCY : LATENCY_LIMIT;
    if (want.block == held_block && want.k == held_after)
      output_held = 1;
    if (want.block != held_block) begin
      if (latency > latency_worst && latency_check)
        latency_worst = latency;
      if (latency_check && latency > limit)
        fail($sformatf("carrier %0d block %0d k %0d latency %0d cycles, limit %0d", want.tag, want.block, want.k,
                       latency, limit));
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
    transfer.waits = 0;
    transfer.core_running = 0;
    transfers.push_back(transfer);
    return transfers.size() - 1;
  endfunction

  function automatic void ahb_complete(int id, bit error, bit [31:0] rdata, bit abandoned);
    transfers[id].done = 1;
    transfers[id].error = error;
    transfers[id].rdata = rdata;
    transfers[id].abandoned = abandoned;
    transfers[id].end_ns = $realtime;
    transfers[id].waits = data_cycles;
    transfers_completed++;
    if (!abandoned && !error && transfers[id].write && transfers[id].apply && transfers[id].trans[1] &&
        transfers[id].select && transfers[id].epoch == core_epoch)
      model.write(transfers[id].address, transfers[id].data);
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

  task automatic ahb_wait(int id);
    wait (transfers_completed > id);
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

  // a transfer taken while the core is in reset must get ERROR
  task automatic pulse_core_reset_probed(int address);
    int id;
    core_rst_n = 0;
    core_reset_ns = $realtime;
    core_reset_begin();
    check_reset_outputs();
    #19.5;
    id = ahb_enqueue(0, address, 0, 2, 1);
    #(RESET_NS - 20.0);
    core_reset_end();
    ahb_wait(id);
    if (!transfers[id].error)
      fail($sformatf("read of %h during core reset answered OKAY", address));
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
    stager = new();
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
    int unmapped [6] = '{'h2400, 'h2FFC, 'h300C, 'h3010, 'h3800, 'h3FFC};
    int sizes [4] = '{0, 1, 3, 4};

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

    // unmapped words read zero and take no write
    foreach (unmapped[n]) begin
      ahb_write_word(unmapped[n], 'hFFFF_FFFF);
      ahb_check(unmapped[n], 0, "unmapped word");
    end
    check_model_word(config_address(0), "CONFIG of carrier 0 after unmapped writes");
    check_model_word(state_address(0), "STATE of carrier 0 after unmapped writes");
    check_model_word(config_address(127), "CONFIG of carrier 127 after unmapped writes");
    check_model_word(ENTER_ADDRESS, "ENTER after unmapped writes");
    check_model_word(tap_address(0, 0), "tap 0 after unmapped writes");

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

    // swept over one bridge transfer
    ahb_write_word(tap_address(100, 7), tap_word(5, 6));
    span = transfer_time() + 40.0;
    $display("core reset swept over %0.1f ns of a transfer", span);
    for (real offset = 0.0; offset < span; offset += 6.1)
      for (int write = 0; write < 2; write++) begin
        void'(append_block(0));
        void'(append_block(2));
        if (write)
          id = ahb_enqueue(1, tap_address(100, 7), tap_word(-3, int'(offset)));
        else
          id = ahb_enqueue(0, tap_address(100, 7), 0);
        wait (transfers_started > id);
        wait_until(transfers[id].start_ns + offset);
        pulse_core_reset();
        read_after_reset(tap_address(100, 7), 32'h4000_0000, $sformatf("core reset %0.1f ns into a transfer", offset));
        if (!transfers[id].done)
          fail($sformatf("transfer cut by core reset at %0.1f ns not answered", offset));
        restart_carrier_zero();
      end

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
    wait_stream_done();
    for (int t = 0; t < TAPS; t++) begin
      check_model_word(tap_address(120, t), "swept tap");
      check_model_word(tap_address(121, t), "reference tap");
    end
  endtask

  task automatic test_reset_both();
    int block;
    int id;
    real span;
    latency_check = 1;
    configure(0, 'h400, 2, 6, 0);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++)
        block = append_block(c);
    wait_accepted(block, 30);
    pulse_both_resets();
    read_after_reset(config_address(0), config_word('h400, 8, 11, 0, 0), "after both resets");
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

  // run

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("error_limit=%d", error_limit));
    limit_ns = 4.0e6;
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
      "back_to_back": test_back_to_back();
      "malformed": test_malformed();
      "ahb_live": test_ahb_live();
      "kept_writes": test_kept_writes();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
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

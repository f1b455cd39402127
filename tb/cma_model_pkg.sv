package cma_model_pkg;

  localparam int CARRIERS = 128;
  localparam int TAPS = 16;
  localparam int SYMBOLS = 16;
  localparam int POSITIONS = 47;
  localparam int LAST_POSITION = 46;
  localparam int CENTRE_TAP = 7;
  localparam int UNITY = 16384;

  localparam int TAP_BASE = 'h0000;
  localparam int CONTEXT_BASE = 'h2000;
  localparam int CONTEXT_END = 'h2400;
  localparam int ENTER_ADDRESS = 'h3000;
  localparam int EXIT_ADDRESS = 'h3004;
  localparam int BLOCKS_ADDRESS = 'h3008;
  localparam int TELEMETRY_ADDRESS = 'h300C;
  localparam int GLOBAL_END = 'h3010;

  localparam int FULL_SCALE_HIGH = 2047;
  localparam int FULL_SCALE_LOW = -2048;
  localparam int COUNT_LIMIT = 'hFFFF;

  localparam bit [15:0] LFSR_SEED [4] = '{16'hACE1, 16'h1D2B, 16'h6F09, 16'hB3C5};

  `include "sui_profiles.svh"

  typedef struct {
    int tag;
    int block;
    int k;
    int value_i;
    int value_q;
  } symbol_t;

  function automatic longint symround(longint value, int bits);
    longint half;
    half = longint'(1) <<< (bits - 1);
    if (value < 0)
      return (value + half - 1) >>> bits;
    return (value + half) >>> bits;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    if (value > limit - 1)
      return limit - 1;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  function automatic bit [31:0] tap_word(int value_i, int value_q);
    bit [15:0] high;
    bit [15:0] low;
    high = 16'(value_i);
    low = 16'(value_q);
    return {high, low};
  endfunction

  function automatic int tap_address(int carrier, int tap);
    return TAP_BASE + 64 * carrier + 4 * tap;
  endfunction

  function automatic int config_address(int carrier);
    return CONTEXT_BASE + 8 * carrier;
  endfunction

  function automatic int state_address(int carrier);
    return CONTEXT_BASE + 8 * carrier + 4;
  endfunction

  function automatic bit [31:0] config_word(int radius, int acquire, int track, int bin, bit freeze);
    bit [31:0] word;
    word = 32'(radius & 'hFFFF);
    word[19:16] = 4'(acquire);
    word[23:20] = 4'(track);
    word[30:24] = 7'(bin);
    word[31] = freeze;
    return word;
  endfunction

  class cma_block;
    int tag;
    int last;
    int sample_i [POSITIONS];
    int sample_q [POSITIONS];

    function new(int tag = 0);
      this.tag = tag;
      last = LAST_POSITION;
      for (int p = 0; p < POSITIONS; p++) begin
        sample_i[p] = 0;
        sample_q[p] = 0;
      end
    endfunction
  endclass

  // splits an accepted sample stream into blocks as the stager does
  class cma_stager;
    bit open;
    int position;
    int early_closes;
    cma_block current;
    cma_block blocks [$];

    function new();
      open = 0;
      position = 0;
    endfunction

    function void close(int last);
      current.last = last;
      open = 0;
      if (last < LAST_POSITION)
        early_closes++;
    endfunction

    // early_closes gives the short blocks that this sample closes: none, one, or two for a ch_sob with ch_eob
    function void push(bit sob, bit eob, int tag, int value_i, int value_q, output int block, output int place);
      early_closes = 0;
      if (sob) begin
        if (open)
          close(position - 1);
        current = new(tag);
        blocks.push_back(current);
        open = 1;
        position = 0;
      end

      if (!open) begin
        block = -1;
        place = -1;
        return;
      end

      current.sample_i[position] = value_i;
      current.sample_q[position] = value_q;
      block = blocks.size() - 1;
      place = position;
      if (position == LAST_POSITION)
        close(LAST_POSITION);
      else if (eob)
        close(position);
      else
        position++;
    endfunction
  endclass

  class cma_model;
    int lanes;
    int groups;

    int tap_i [CARRIERS][TAPS];
    int tap_q [CARRIERS][TAPS];
    int older_i [CARRIERS][2][TAPS];
    int older_q [CARRIERS][2][TAPS];

    int radius [CARRIERS];
    int acquire_shift [CARRIERS];
    int track_shift [CARRIERS];
    int bin [CARRIERS];
    bit freeze [CARRIERS];

    int power [CARRIERS];
    int count [CARRIERS];
    bit tracking [CARRIERS];

    int enter_level;
    int exit_level;
    int blocks_level;

    bit [15:0] lfsr [4];

    longint work_i [TAPS];
    longint work_q [TAPS];
    longint error_i [SYMBOLS];
    longint error_q [SYMBOLS];
    longint dispersion [SYMBOLS];
    bit live [SYMBOLS];
    bit frozen;
    int block_radius;
    cma_block active;
    int active_index;

    longint dispersion_sum;
    int block_shift;

    int full_scale_count;
    int short_count;

    function new(int lanes = 4);
      this.lanes = lanes;
      groups = TAPS / lanes;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CARRIERS; c++) begin
        for (int t = 0; t < TAPS; t++) begin
          tap_i[c][t] = (t == CENTRE_TAP) ? UNITY : 0;
          tap_q[c][t] = 0;
          for (int h = 0; h < 2; h++) begin
            older_i[c][h][t] = tap_i[c][t];
            older_q[c][h][t] = 0;
          end
        end
        radius[c] = 'h0400;
        acquire_shift[c] = 8;
        track_shift[c] = 11;
        bin[c] = c;
        freeze[c] = 0;
        power[c] = 'hFFFF;
        count[c] = 0;
        tracking[c] = 0;
      end
      enter_level = 'h0040;
      exit_level = 'h0080;
      blocks_level = 4;
      for (int j = 0; j < 4; j++)
        lfsr[j] = LFSR_SEED[j];
      full_scale_count = 0;
      short_count = 0;
    endfunction

    function int add_events(int count, int events);
      return (count + events > COUNT_LIMIT) ? COUNT_LIMIT : count + events;
    endfunction

    function int take_events(int count, int amount);
      return (count > amount) ? count - amount : 0;
    endfunction

    function void count_short_blocks(int closes);
      short_count = add_events(short_count, closes);
    endfunction

    function void update(cma_block block, int n);
      longint sample_i;
      longint sample_q;
      longint product_i;
      longint product_q;
      longint dither_i;
      longint dither_q;
      int t;

      if (frozen || !live[n])
        return;
      for (int group = 0; group < groups; group++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          t = lanes * group + lane;
          sample_i = block.sample_i[2 * n + t];
          sample_q = block.sample_q[2 * n + t];
          product_i = error_i[n] * sample_i + error_q[n] * sample_q;
          product_q = error_q[n] * sample_i - error_i[n] * sample_q;
          dither_i = longint'(lfsr[lane]);
          lfsr[lane] = lfsr_step(lfsr[lane]);
          dither_q = longint'(lfsr[lane]);
          lfsr[lane] = lfsr_step(lfsr[lane]);
          work_i[t] = saturate(work_i[t] + ((product_i + dither_i) >>> 16), 16);
          work_q[t] = saturate(work_q[t] + ((product_q + dither_q) >>> 16), 16);
        end
      end
    endfunction

    function void advance(int c);
      longint sum;
      longint level;
      longint magnitude;

      sum = 0;
      for (int k = 0; k < SYMBOLS; k++) begin
        magnitude = dispersion[k] < 0 ? -dispersion[k] : dispersion[k];
        sum += magnitude >>> 8;
      end
      level = longint'(power[c]) - (longint'(power[c]) >>> 2) + (sum >>> 6);
      if (level > 65535)
        level = 65535;

      if (!tracking[c]) begin
        if (level < enter_level) begin
          count[c] = count[c] < 15 ? count[c] + 1 : 15;
          if (count[c] >= blocks_level) begin
            tracking[c] = 1;
            count[c] = 0;
          end
        end else begin
          count[c] = 0;
        end
      end else if (level > exit_level) begin
        tracking[c] = 0;
        count[c] = 0;
      end
      power[c] = int'(level);
    endfunction

    function void begin_block(cma_block block, int index);
      int c;
      c = block.tag;
      active = block;
      active_index = index;
      frozen = freeze[c];
      block_radius = radius[c];
      block_shift = tracking[c] ? track_shift[c] : acquire_shift[c];
      dispersion_sum = 0;
      for (int t = 0; t < TAPS; t++) begin
        older_i[c][1][t] = older_i[c][0][t];
        older_q[c][1][t] = older_q[c][0][t];
        older_i[c][0][t] = tap_i[c][t];
        older_q[c][0][t] = tap_q[c][t];
        work_i[t] = tap_i[c][t];
        work_q[t] = tap_q[c][t];
      end
    endfunction

    function void step_symbol(int k, ref symbol_t symbols [$]);
      longint accumulator_i;
      longint accumulator_q;
      longint sample_i;
      longint sample_q;
      longint value_i;
      longint value_q;
      longint modulus;
      symbol_t symbol;

      live[k] = (2 * k + 15 <= active.last);
      if (k >= 3)
        update(active, k - 3);

      accumulator_i = 0;
      accumulator_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        sample_i = active.sample_i[2 * k + t];
        sample_q = active.sample_q[2 * k + t];
        accumulator_i += work_i[t] * sample_i - work_q[t] * sample_q;
        accumulator_q += work_i[t] * sample_q + work_q[t] * sample_i;
      end
      value_i = saturate(symround(accumulator_i, 14), 12);
      value_q = saturate(symround(accumulator_q, 14), 12);
      if (live[k]) begin
        symbol.tag = active.tag;
        symbol.block = active_index;
        symbol.k = k;
        symbol.value_i = int'(value_i);
        symbol.value_q = int'(value_q);
        symbols.push_back(symbol);
        if (value_i == FULL_SCALE_HIGH || value_i == FULL_SCALE_LOW || value_q == FULL_SCALE_HIGH ||
            value_q == FULL_SCALE_LOW)
          full_scale_count = add_events(full_scale_count, 1);
      end

      modulus = value_i * value_i + value_q * value_q;
      dispersion[k] = longint'(block_radius) * 64 - modulus;
      error_i[k] = saturate(symround(value_i * dispersion[k], 6 + block_shift), 16);
      error_q[k] = saturate(symround(value_q * dispersion[k], 6 + block_shift), 16);
      if (live[k])
        dispersion_sum += dispersion[k] < 0 ? -dispersion[k] : dispersion[k];
    endfunction

    function void end_block();
      int c;
      c = active.tag;
      for (int n = SYMBOLS - 3; n < SYMBOLS; n++)
        update(active, n);
      for (int t = 0; t < TAPS; t++) begin
        tap_i[c][t] = int'(work_i[t]);
        tap_q[c][t] = int'(work_q[t]);
      end
      if (active.last == LAST_POSITION && !frozen)
        advance(c);
    endfunction

    // one block in acceptance order; appends the symbols it outputs
    function void run_block(cma_block block, int index, ref symbol_t symbols [$]);
      begin_block(block, index);
      for (int k = 0; k < SYMBOLS; k++)
        step_symbol(k, symbols);
      end_block();
    endfunction

    // from release 1.5 the words that the register map does not name answer ERROR, as a malformed transfer does
    function bit named(int address);
      return (address >= TAP_BASE && address < CONTEXT_END) || (address >= ENTER_ADDRESS && address < GLOBAL_END);
    endfunction

    function bit answers_error(int address, int size);
      return (size != 2) || (address % 4 != 0) || !named(address);
    endfunction

    // a STATE write that lands while a full, adapted block of the carrier runs is overwritten by that block's end
    // state, which the model already holds, since it runs every block at its acceptance
    function void write(int address, bit [31:0] data, bit block_running = 0);
      int c;
      int t;
      if (address < CONTEXT_BASE) begin
        c = (address >> 6) & 127;
        t = (address >> 2) & 15;
        tap_i[c][t] = int'($signed(data[31:16]));
        tap_q[c][t] = int'($signed(data[15:0]));
        for (int h = 0; h < 2; h++) begin
          older_i[c][h][t] = tap_i[c][t];
          older_q[c][h][t] = tap_q[c][t];
        end
      end else if (address < CONTEXT_END) begin
        c = (address >> 3) & 127;
        if (address & 4) begin
          if (!block_running) begin
            power[c] = int'(data[15:0]);
            count[c] = int'(data[19:16]);
            tracking[c] = data[20];
          end
        end else begin
          radius[c] = int'(data[15:0]);
          acquire_shift[c] = int'(data[19:16]);
          track_shift[c] = int'(data[23:20]);
          bin[c] = int'(data[30:24]);
          freeze[c] = data[31];
        end
      end else if (address == ENTER_ADDRESS) begin
        enter_level = int'(data[15:0]);
      end else if (address == EXIT_ADDRESS) begin
        exit_level = int'(data[15:0]);
      end else if (address == BLOCKS_ADDRESS) begin
        blocks_level = int'(data[3:0]);
      end else if (address == TELEMETRY_ADDRESS) begin
        full_scale_count = take_events(full_scale_count, int'(data[15:0]));
        short_count = take_events(short_count, int'(data[31:16]));
      end
    endfunction

    function bit [31:0] read(int address);
      int c;
      int t;
      bit [31:0] word;
      word = 0;
      if (address < CONTEXT_BASE) begin
        c = (address >> 6) & 127;
        t = (address >> 2) & 15;
        word = tap_word(tap_i[c][t], tap_q[c][t]);
      end else if (address < CONTEXT_END) begin
        c = (address >> 3) & 127;
        if (address & 4) begin
          word[15:0] = 16'(power[c]);
          word[19:16] = 4'(count[c]);
          word[20] = tracking[c];
        end else begin
          word = config_word(radius[c], acquire_shift[c], track_shift[c], bin[c], freeze[c]);
        end
      end else if (address == ENTER_ADDRESS) begin
        word[15:0] = 16'(enter_level);
      end else if (address == EXIT_ADDRESS) begin
        word[15:0] = 16'(exit_level);
      end else if (address == BLOCKS_ADDRESS) begin
        word[3:0] = 4'(blocks_level);
      end else if (address == TELEMETRY_ADDRESS) begin
        word = {16'(short_count), 16'(full_scale_count)};
      end
      return word;
    endfunction

    // a tap read that meets a live carrier may also see the value before one
    // of its last two blocks, but never one from before a completed write
    function bit tap_read_allowed(int address, bit [31:0] data);
      int c;
      int t;
      c = (address >> 6) & 127;
      t = (address >> 2) & 15;
      if (data == read(address))
        return 1;
      for (int h = 0; h < 2; h++)
        if (data == tap_word(older_i[c][h][t], older_q[c][h][t]))
          return 1;
      return 0;
    endfunction
  endclass

  // QPSK at T/2 through one SUI profile, one carrier's continuous stream
  class cma_source;
    int carrier;
    int seed;
    real amplitude;
    real delay [SUI_PATHS];
    real gain_i [SUI_PATHS];
    real gain_q [SUI_PATHS];

    function new(int carrier, int profile, real amplitude, real phase, int seed);
      real total;
      real half_symbol_us;
      real magnitude;
      real angle;

      this.carrier = carrier;
      this.seed = seed;
      this.amplitude = amplitude;
      half_symbol_us = 1.0e6 / 128.0e3 / 2.0;
      total = 0.0;
      for (int p = 0; p < SUI_PATHS; p++)
        total += $pow(10.0, SUI_POWER_DB[profile][p] / 10.0);
      for (int p = 0; p < SUI_PATHS; p++) begin
        magnitude = $sqrt($pow(10.0, SUI_POWER_DB[profile][p] / 10.0) / total);
        angle = phase + 2.1 * p * (profile + 1);
        delay[p] = SUI_DELAY_US[profile][p] / half_symbol_us;
        gain_i[p] = magnitude * $cos(angle);
        gain_q[p] = magnitude * $sin(angle);
      end
    endfunction

    function int unsigned mix(int unsigned value);
      value = value ^ (value >> 16);
      value = value * 32'h7feb352d;
      value = value ^ (value >> 15);
      value = value * 32'h846ca68b;
      value = value ^ (value >> 16);
      return value;
    endfunction

    function void symbol(longint index, output real value_i, output real value_q);
      int unsigned bits;
      bits = mix(int'(seed) * 32'h9E3779B9 ^ carrier * 32'h85EBCA6B ^ int'(index));
      value_i = bits[4] ? amplitude : -amplitude;
      value_q = bits[9] ? amplitude : -amplitude;
    endfunction

    function int quantize(real value);
      int level;
      level = int'(value);
      if (level > 511)
        level = 511;
      if (level < -512)
        level = -512;
      return level;
    endfunction

    // symbol j peaks at stream sample 2j + 7, a triangle two samples wide
    function void sample(longint m, output int value_i, output int value_q);
      real sum_i;
      real sum_q;
      real offset;
      real tau;
      real weight;
      real symbol_i;
      real symbol_q;
      longint first;

      sum_i = 0.0;
      sum_q = 0.0;
      for (int p = 0; p < SUI_PATHS; p++) begin
        offset = real'(m) - 7.0 - delay[p];
        first = longint'($floor(offset / 2.0)) - 1;
        for (longint j = first; j <= first + 3; j++) begin
          tau = offset - 2.0 * real'(j);
          weight = 1.0 - (tau < 0.0 ? -tau : tau) / 2.0;
          if (weight > 0.0) begin
            symbol(j, symbol_i, symbol_q);
            sum_i += weight * (gain_i[p] * symbol_i - gain_q[p] * symbol_q);
            sum_q += weight * (gain_i[p] * symbol_q + gain_q[p] * symbol_i);
          end
        end
      end
      value_i = quantize(sum_i);
      value_q = quantize(sum_q);
    endfunction

    // block n covers stream samples 32n to 32n + 46
    function cma_block block(int number);
      cma_block result;
      int value_i;
      int value_q;
      result = new(carrier);
      for (int p = 0; p < POSITIONS; p++) begin
        sample(longint'(32 * number + p), value_i, value_q);
        result.sample_i[p] = value_i;
        result.sample_q[p] = value_q;
      end
      return result;
    endfunction
  endclass

  // blocks for a carrier whose taps are 1.0 at offsets 5, 7, 9, 11 and 13 and zero elsewhere, so that each output
  // component is the exact sum of five odd positions. Symbol k sums positions 2j + 1 for j = k + 2 to k + 6.
  class cma_overload;

    // the five values of j = 2 to 6 give the first sum, and each later value repeats the one five places back plus
    // the step, so the sum moves by the step each symbol
    function void set_sums(cma_block block, bit quadrature, int first, int step);
      int odd [23];
      int base;
      int rest;
      base = first / 5;
      rest = first - 5 * base;
      for (int j = 0; j < 7; j++)
        odd[j] = base;
      for (int j = 0; j < (rest < 0 ? -rest : rest); j++)
        odd[2 + j] += (rest < 0) ? -1 : 1;
      for (int j = 7; j < 23; j++)
        odd[j] = odd[j - 5] + step;
      for (int j = 0; j < 23; j++)
        if (quadrature)
          block.sample_q[2 * j + 1] = odd[j];
        else
          block.sample_i[2 * j + 1] = odd[j];
    endfunction

    // even positions meet zero taps and carry noise
    function cma_block block(int carrier, int first_i, int step_i, int first_q, int step_q);
      cma_block result;
      result = new(carrier);
      for (int p = 0; p < POSITIONS; p++) begin
        result.sample_i[p] = $urandom_range(1023) - 512;
        result.sample_q[p] = $urandom_range(1023) - 512;
      end
      set_sums(result, 0, first_i, step_i);
      set_sums(result, 1, first_q, step_q);
      return result;
    endfunction
  endclass

endpackage

module stager #(
  parameter  int LANES = 4,
  localparam int G     = 16 / LANES,
  localparam int CW    = (G > 4) ? 3 : 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_busy,

  input  logic              ch_valid,
  output logic              ch_ready,
  input  logic [9:0]        ch_i,
  input  logic [9:0]        ch_q,
  input  logic [6:0]        ch_tag,
  input  logic              ch_sob,
  input  logic              ch_eob,

  input  logic [3:0]        candidate_symbol,
  input  logic [CW-1:0]     candidate_group,
  input  logic [1:0]        candidate_block,
  input  logic [3:0]        candidate_base,
  input  logic              group_zero_next,
  input  logic              kept,
  input  logic              lead_ok,
  input  logic              issue,
  input  logic              issue_first,
  input  logic [3:0]        issue_symbol,

  output logic [1:0]        write_block,
  output logic [5:0]        write_position,
  output logic [1:0]        write_block_next,
  output logic [5:0]        write_position_next,
  output logic [1:0]        short_block,
  output logic [1:0]        closed_block,
  output logic [1:0][5:0]   last_position,
  output logic              short_flag,

  output logic              block_start,
  output logic [6:0]        block_tag,
  output logic              block_parity,

  output logic [9:0]        lane_sample_i [LANES],
  output logic [9:0]        lane_sample_q [LANES]
);

  // a held sample: sob, eob, tag, i, q
  localparam int SW = 29;

  logic          in_valid;
  logic [SW-1:0] in_entry;
  logic [SW-1:0] hold [2];
  logic [1:0]    hold_count;
  logic [SW-1:0] head;
  logic          head_valid;
  logic          head_sob;
  logic          head_eob;
  logic          from_hold;
  logic          position_clk;
  logic          consume;
  logic          pop;
  logic          push;
  logic [1:0]    count_after_pop;
  logic [1:0]    hold_count_next;

  logic          block_open;
  logic          padding;
  logic [3:0]    base;
  logic          open_next;
  logic          padding_next;
  logic [3:0]    base_next;
  logic          end_early;
  logic [5:0]    end_position;
  logic [3:0]    pad_gate;
  logic          pad_opened;
  logic          pad_allowed;

  logic          write_enable;
  logic          write_zero;
  logic [5:0]    write_target;
  logic [19:0]   write_data;
  logic [3:0]    write_slot;
  logic          write_parity;

  logic [19:0]   buffer [2][16];
  logic          ready_next;
  logic [1:0]    ready_if;

  // symbol whose group 0 opens position p (p from 16 to 46)
  function automatic logic [3:0] gate_symbol(input logic [5:0] position);
    logic [5:0] offset;
    offset = position - 6'd15;
    return (position <= 6'd18) ? 4'd0 : 4'(offset[5:1] - 5'd1);
  endfunction

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_entry <= '0;
    end else begin
      in_valid <= ch_valid && ch_ready;
      in_entry <= {ch_sob, ch_eob, ch_tag, ch_i, ch_q};
    end
  end

  assign from_hold = hold_count != 2'd0;
  assign head = from_hold ? hold[0] : in_entry;
  assign head_valid = from_hold || in_valid;
  assign head_sob = head[SW-1];
  assign head_eob = head[SW-2];

  // pads follow the pacing of accepted samples, one cycle behind the issue; a block cut short
  // at position 45 can issue all its symbols before its pad of position 46
  assign pad_gate = gate_symbol(write_position);
  assign pad_opened = (candidate_block == write_block + 2'd1)
                   || ((candidate_block == write_block)
                   && ((candidate_symbol > pad_gate) || ((candidate_symbol == pad_gate) && (candidate_group != '0)))
                   && !(issue && issue_first && (issue_symbol == pad_gate)));
  assign pad_allowed = (write_position <= 6'd15) || pad_opened;

  // block position, padding and block starts
  always_comb begin
    consume = 1'b0;
    write_enable = 1'b0;
    write_zero = 1'b0;
    block_start = 1'b0;
    open_next = block_open;
    padding_next = padding;
    write_position_next = write_position;
    write_block_next = write_block;
    base_next = base;
    end_early = 1'b0;
    end_position = write_position;
    if (padding) begin
      // samples after an early eob are outside any block
      consume = head_valid && !head_sob;
      if (pad_allowed) begin
        write_enable = 1'b1;
        write_zero = 1'b1;
        write_position_next = write_position + 6'd1;
        if (write_position == 6'd46) begin
          padding_next = 1'b0;
        end
      end
    end else if (head_valid) begin
      if (head_sob && block_open) begin
        // a new block cuts this one short and waits for the padding
        open_next = 1'b0;
        padding_next = 1'b1;
        end_early = 1'b1;
        end_position = write_position - 6'd1;
      end else if (head_sob) begin
        consume = 1'b1;
        block_start = 1'b1;
        write_enable = 1'b1;
        write_position_next = 6'd1;
        write_block_next = write_block + 2'd1;
        base_next = base + 4'd7;
        open_next = !head_eob;
        padding_next = head_eob;
        end_early = head_eob;
        end_position = 6'd0;
      end else begin
        consume = 1'b1;
        if (block_open) begin
          write_enable = 1'b1;
          write_position_next = write_position + 6'd1;
          if (write_position == 6'd46) begin
            open_next = 1'b0;
          end else if (head_eob) begin
            open_next = 1'b0;
            padding_next = 1'b1;
            end_early = 1'b1;
          end
        end
      end
    end
  end

  assign write_target = block_start ? 6'd0 : write_position;
  assign write_data = write_zero ? 20'd0 : head[19:0];
  assign write_slot = base_next + 4'(write_target[5:1]);
  assign write_parity = write_target[0];

  assign block_tag = head[26:20];

  // a block is closed once no further sample of it can be accepted
  assign closed_block[0] = !(block_open && !write_block[0]);
  assign closed_block[1] = !(block_open && write_block[0]);
  assign block_parity = write_block_next[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      padding <= 1'b0;
      write_position <= 6'd47;
      write_block <= '0;
      base <= '0;
      short_block <= '0;
    end else begin
      block_open <= open_next;
      padding <= padding_next;
      write_position <= write_position_next;
      write_block <= write_block_next;
      base <= base_next;
      if (block_start) begin
        short_block[write_block_next[0]] <= head_eob;
      end else if (end_early) begin
        short_block[write_block[0]] <= 1'b1;
      end
    end
  end

  // end positions change only at a block's start or early close
  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (block_start || end_early || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_position <= '0;
    end else begin
      if (block_start) begin
        last_position[write_block_next[0]] <= 6'd0;
      end else begin
        last_position[write_block[0]] <= end_position;
      end
    end
  end

  // early closes, at most one a cycle
  // a block cut short by ch_sob pads at least one position before that sample opens its own block, so a
  // sample with ch_sob and ch_eob closes its two blocks in different cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_flag <= 1'b0;
    end else begin
      short_flag <= end_early;
    end
  end

  // hold for samples that arrive behind a cut-short block
  assign pop = from_hold && consume;
  assign push = in_valid && (from_hold || !consume);
  assign count_after_pop = hold_count - 2'(pop);
  assign hold_count_next = count_after_pop + 2'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count_next;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_hold
    logic          fill;
    logic          hold_clk;
    logic [SW-1:0] value;

    assign fill = push && (count_after_pop[0] == 1'(index));

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (fill || (pop && (index == 0)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= (fill || (index == 1)) ? in_entry : hold[1];
      end
    end

    assign hold[index] = value;
  end

  // ready for the next cycle: the sample offered then is at write_position_next, or one on if a sample
  // is accepted in this cycle; both are judged, and the acceptance picks one, so ch_valid only meets
  // the last multiplexer
  for (genvar taken = 0; taken < 2; taken++) begin : g_pace
    logic [5:0] position;
    logic [3:0] gate;
    logic       opened;
    logic       allowed;
    logic       held;

    assign position = write_position_next + 6'(taken);
    assign gate = gate_symbol(position);
    assign opened = (candidate_block == write_block_next + 2'd1)
                 || ((candidate_block == write_block_next)
                 && ((candidate_symbol > gate)
                 || ((candidate_symbol == gate) && ((candidate_group != '0) || group_zero_next))));
    assign allowed = !open_next || (position <= 6'd15) || (position >= 6'd47) || opened;
    // a block on the kept set waits 2G drain steps for its first issue, so its position 15 is held
    // until four of them are done; at two lanes the latency bound of three symbols needs this
    assign held = kept && open_next && (position == 6'd15) && !lead_ok;
    assign ready_if[taken] = !init_busy && (hold_count_next == 2'd0) && !padding_next && allowed && !held;
  end

  assign ready_next = ready_if[ch_valid && ch_ready];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_ready <= 1'b0;
    end else begin
      ch_ready <= ready_next;
    end
  end

  // sample buffer, one entry per position parity and slot; position 46 is never used
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic entry_enable;
      logic entry_clk;

      assign entry_enable = write_enable && (write_parity == 1'(parity)) && (write_slot == 4'(slot))
                         && (write_target != 6'd46);

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [19:0] value;

      always_ff @(posedge entry_clk) begin
        value <= write_data;
      end

      assign buffer[parity][slot] = value;
    end
  end

  // lane windows: the sample of the candidate group, or the one written in this cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  read_slot;
    logic        bypass;
    logic [19:0] sample;

    assign read_slot = candidate_base + candidate_symbol + 4'(candidate_group) * 4'(LANES / 2) + 4'(lane / 2);
    assign bypass = write_enable && (write_parity == 1'(lane % 2)) && (write_slot == read_slot);
    assign sample = bypass ? write_data : buffer[lane % 2][read_slot];
    assign lane_sample_i[lane] = sample[19:10];
    assign lane_sample_q[lane] = sample[9:0];
  end

endmodule

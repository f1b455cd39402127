module context_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_busy,
  input  logic [7:0]        init_address,

  input  logic              block_start,
  input  logic [6:0]        block_tag,
  input  logic              block_parity,
  input  logic [1:0]        short_block,
  input  logic [1:0]        closed_block,
  input  logic              full_scale_flag,
  input  logic              short_flag,

  input  logic              dispersion_valid,
  input  logic              dispersion_parity,
  input  logic [3:0]        dispersion_symbol,
  input  logic [15:0]       dispersion_magnitude,

  output logic [1:0][15:0]  radius,
  output logic [1:0][3:0]   shift,
  output logic [1:0]        freeze,
  output logic [1:0][6:0]   carrier,

  input  logic              access_valid,
  input  logic [11:0]       access_address,
  input  logic              access_write,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,

  output logic              tap_request,
  output logic [6:0]        tap_carrier,
  output logic [3:0]        tap_index,
  output logic              tap_write,
  output logic [31:0]       tap_write_data,
  input  logic              tap_done,
  input  logic [31:0]       tap_read_data,

  output logic              bank_request,
  output logic              bank_write,
  output logic [3:0]        bank_mask,
  output logic [7:0]        bank_address,
  output logic [31:0]       bank_write_data,
  input  logic [31:0]       bank_read_data
);

  localparam logic [31:0] STATE_BITS = 32'h001F_FFFF;

  // per-block context, by block parity
  logic [1:0]        slot_valid;
  logic [1:0][3:0]   acquire;
  logic [1:0][3:0]   track;
  logic [1:0][15:0]  power;
  logic [1:0][3:0]   count;
  logic [1:0]        tracking;
  logic [1:0]        bypass;
  logic [1:0]        end_done;

  logic [15:0]       enter_level;
  logic [15:0]       exit_level;
  logic [3:0]        blocks_level;

  logic              state_read;
  logic [6:0]        state_tag;
  logic              state_parity;
  logic [2:0]        config_delay;
  logic [2:0]        state_delay;
  logic [2:0]        config_parity;
  logic [2:0]        status_parity;

  logic [19:0]       error_sum;
  logic [19:0]       sum_final;
  logic              end_wait;
  logic [19:0]       end_sum;
  logic              end_close;
  logic [15:0]       power_next;
  logic              end_advance;
  logic [15:0]       end_power;
  logic [3:0]        count_new;
  logic              tracking_new;
  logic              end_valid;
  logic              end_parity;
  logic [6:0]        end_tag;
  logic [20:0]       end_state;
  logic              end_pending;

  logic              pending;
  logic              is_tap;
  logic              is_context;
  logic              is_global;
  logic [2:0]        bank_count;
  logic              bank_read;
  logic              bank_busy;
  logic              access_go;
  logic [31:0]       global_data;

  logic [15:0]       full_scale_count;
  logic [15:0]       short_count;
  logic              telemetry_write;
  logic [16:0]       full_scale_difference;
  logic [16:0]       short_difference;
  logic [15:0]       full_scale_left;
  logic [15:0]       short_left;
  logic [16:0]       full_scale_sum;
  logic [16:0]       short_sum;
  logic              full_scale_clk;
  logic              short_clk;
  logic              start_clk;
  logic              config_clk;
  logic              status_clk;
  logic              sum_last;
  logic              sum_clk;
  logic              end_sum_clk;
  logic              end_clk;
  logic              answer;
  logic [31:0]       answer_data;
  logic              answer_clk;
  logic              global_write;
  logic              enter_clk;
  logic              exit_clk;

  // block start: CONFIG is read in the start cycle, STATE in the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      bypass <= '0;
      state_read <= 1'b0;
    end else begin
      state_read <= block_start;
      if (block_start) begin
        slot_valid[block_parity] <= 1'b1;
        // a back-to-back block takes the end state of the full, adapted block before it while that
        // state is not yet stored in the bank
        bypass[block_parity] <= slot_valid[!block_parity] && (carrier[!block_parity] == block_tag)
                             && !short_block[!block_parity] && !freeze[!block_parity];
        bypass[!block_parity] <= 1'b0;
      end
      // once the block before has stored its end state, the bank holds it or a later STATE write
      if (state_read && end_done[!state_parity] && !end_pending) begin
        bypass[state_parity] <= 1'b0;
      end
    end
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (block_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
      state_tag <= '0;
      state_parity <= 1'b0;
    end else begin
      carrier[block_parity] <= block_tag;
      state_tag <= block_tag;
      state_parity <= block_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_delay <= '0;
      state_delay <= '0;
      config_parity <= '0;
      status_parity <= '0;
    end else begin
      config_delay <= {config_delay[1:0], block_start};
      state_delay <= {state_delay[1:0], state_read};
      config_parity <= {config_parity[1:0], block_parity};
      status_parity <= {status_parity[1:0], state_parity};
    end
  end

  // context registers: CONFIG three cycles after a block start, STATE after it or at a block's end
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_delay[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      radius <= '0;
      acquire <= '0;
      track <= '0;
      freeze <= '0;
    end else begin
      radius[config_parity[2]] <= bank_read_data[15:0];
      acquire[config_parity[2]] <= bank_read_data[19:16];
      track[config_parity[2]] <= bank_read_data[23:20];
      freeze[config_parity[2]] <= bank_read_data[31];
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (state_delay[2] || end_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      count <= '0;
      tracking <= '0;
    end else begin
      if (state_delay[2] && !bypass[status_parity[2]]) begin
        power[status_parity[2]] <= bank_read_data[15:0];
        count[status_parity[2]] <= bank_read_data[19:16];
        tracking[status_parity[2]] <= bank_read_data[20];
      end else if (state_delay[2] && end_done[!status_parity[2]]) begin
        {tracking[status_parity[2]], count[status_parity[2]], power[status_parity[2]]} <= end_state;
      end
      if (end_valid && bypass[!end_parity]) begin
        {tracking[!end_parity], count[!end_parity], power[!end_parity]} <= end_state;
      end
    end
  end

  // an end and the next start can fall in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_done <= '0;
    end else begin
      if (end_valid) begin
        end_done[end_parity] <= 1'b1;
      end
      if (block_start) begin
        end_done[block_parity] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      shift[slot] = tracking[slot] ? track[slot] : acquire[slot];
    end
  end

  // step state at the end of a full, adapted block; the block must be closed first, because a
  // late ch_sob in place of position 46 still makes it short
  context_sum u_sum (
    .error_sum (error_sum),
    .magnitude (dispersion_magnitude),
    .sum       (sum_final)
  );

  assign sum_last = dispersion_valid && (dispersion_symbol == 4'd15);

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (dispersion_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
    end else begin
      error_sum <= (dispersion_symbol == 4'd0) ? 20'(dispersion_magnitude) : sum_final;
    end
  end

  clock_gate u_end_sum_gate (
    .clk         (clk),
    .enable      (sum_last || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (end_sum_clk)
  );

  always_ff @(posedge end_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_parity <= 1'b0;
      end_sum <= '0;
    end else begin
      end_parity <= dispersion_parity;
      end_sum <= sum_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_wait <= 1'b0;
    end else begin
      if (sum_last) begin
        end_wait <= 1'b1;
      end else if (end_close) begin
        end_wait <= 1'b0;
      end
    end
  end

  assign end_close = end_wait && closed_block[end_parity];

  context_power u_power (
    .power     (power),
    .parity    (end_parity),
    .end_sum   (end_sum),
    .end_power (power_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_advance <= 1'b0;
      end_power <= '0;
    end else begin
      end_advance <= end_close && !short_block[end_parity] && !freeze[end_parity];
      end_power <= power_next;
    end
  end

  always_comb begin
    count_new = count[end_parity];
    tracking_new = tracking[end_parity];
    if (!tracking[end_parity]) begin
      if (end_power < enter_level) begin
        count_new = (count[end_parity] == 4'd15) ? 4'd15 : count[end_parity] + 4'd1;
        if (count_new >= blocks_level) begin
          tracking_new = 1'b1;
          count_new = 4'd0;
        end
      end else begin
        count_new = 4'd0;
      end
    end else if (end_power > exit_level) begin
      tracking_new = 1'b0;
      count_new = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= end_advance;
    end
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_tag <= '0;
      end_state <= '0;
    end else begin
      end_tag <= carrier[end_parity];
      end_state <= {tracking_new, count_new, end_power};
    end
  end

  // access port decode
  assign is_tap = !access_address[11];
  assign is_context = access_address[11:8] == 4'b1000;
  assign is_global = access_address[11:2] == 10'b1100_0000_00;
  assign tap_carrier = access_address[10:4];
  assign tap_index = access_address[3:0];
  assign tap_write = access_write;
  assign tap_write_data = access_write_data;

  always_comb begin
    case (access_address[1:0])
      2'd0: global_data = {16'd0, enter_level};
      2'd1: global_data = {16'd0, exit_level};
      2'd2: global_data = {28'd0, blocks_level};
      2'd3: global_data = {short_count, full_scale_count};
    endcase
  end

  // context bank: init, then block starts, end states, AHB
  assign bank_busy = block_start || state_read || end_pending;
  assign access_go = pending && is_context && !init_busy && !bank_busy && (bank_count == 3'd0);
  assign tap_request = pending && is_tap && !init_busy;

  always_comb begin
    bank_request = 1'b0;
    bank_write = 1'b0;
    bank_mask = 4'hF;
    bank_address = '0;
    bank_write_data = '0;
    if (init_busy) begin
      bank_request = 1'b1;
      bank_write = 1'b1;
      bank_address = init_address;
      bank_write_data = init_address[0] ? 32'h0000_FFFF : {1'b0, init_address[7:1], 4'd11, 4'd8, 16'h0400};
    end else if (block_start) begin
      bank_request = 1'b1;
      bank_address = {block_tag, 1'b0};
    end else if (state_read) begin
      bank_request = 1'b1;
      bank_address = {state_tag, 1'b1};
    end else if (end_pending) begin
      bank_request = 1'b1;
      bank_write = 1'b1;
      bank_address = {end_tag, 1'b1};
      bank_write_data = {11'd0, end_state};
    end else if (access_go) begin
      bank_request = 1'b1;
      bank_write = access_write;
      bank_address = {access_address[7:1], access_address[0]};
      bank_write_data = access_address[0] ? (access_write_data & STATE_BITS) : access_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (end_valid) begin
      end_pending <= 1'b1;
    end else if (!init_busy && !block_start && !state_read) begin
      end_pending <= 1'b0;
    end
  end

  // one access at a time, answered once its target holds or returns the value
  always_comb begin
    answer = 1'b0;
    answer_data = '0;
    if (pending && !access_valid && !init_busy) begin
      if (is_tap) begin
        answer = tap_done;
        answer_data = access_write ? 32'd0 : tap_read_data;
      end else if (is_context) begin
        answer = !access_go && (bank_count == 3'd1);
        if (bank_read) begin
          answer_data = access_address[0] ? (bank_read_data & STATE_BITS) : bank_read_data;
        end
      end else begin
        answer = 1'b1;
        if (is_global && !access_write) begin
          answer_data = global_data;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      bank_count <= '0;
      bank_read <= 1'b0;
      access_done <= 1'b0;
      blocks_level <= 4'd4;
    end else begin
      access_done <= answer;
      if (access_valid) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending <= 1'b0;
      end
      if (pending && !access_valid && !init_busy && is_context) begin
        if (access_go) begin
          bank_count <= access_write ? 3'd2 : 3'd3;
          bank_read <= !access_write;
        end else if (bank_count != 3'd0) begin
          bank_count <= bank_count - 3'd1;
        end
      end
      if (global_write && (access_address[1:0] == 2'd2)) begin
        blocks_level <= access_write_data[3:0];
      end
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else begin
      access_read_data <= answer_data;
    end
  end

  // global levels
  assign global_write = answer && is_global && access_write;

  clock_gate u_enter_gate (
    .clk         (clk),
    .enable      (global_write && (access_address[1:0] == 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (enter_clk)
  );

  always_ff @(posedge enter_clk or negedge rst_n) begin
    if (!rst_n) begin
      enter_level <= 16'h0040;
    end else begin
      enter_level <= access_write_data[15:0];
    end
  end

  clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (global_write && (access_address[1:0] == 2'd1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (exit_clk)
  );

  always_ff @(posedge exit_clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_level <= 16'h0080;
    end else begin
      exit_level <= access_write_data[15:0];
    end
  end

  // telemetry write, in the cycle in which the access block completes it as a global word
  assign telemetry_write = pending && !access_valid && !init_busy && is_global && access_write
                        && (access_address[1:0] == 2'd3);

  // subtract, stopping at zero, then add the event of the cycle
  assign full_scale_difference = 17'(full_scale_count) - 17'(access_write_data[15:0]);
  assign short_difference = 17'(short_count) - 17'(access_write_data[31:16]);

  always_comb begin
    full_scale_left = full_scale_count;
    short_left = short_count;
    if (telemetry_write) begin
      full_scale_left = full_scale_difference[16] ? 16'd0 : full_scale_difference[15:0];
      short_left = short_difference[16] ? 16'd0 : short_difference[15:0];
    end
  end

  assign full_scale_sum = 17'(full_scale_left) + 17'(full_scale_flag);
  assign short_sum = 17'(short_left) + 17'(short_flag);

  // telemetry counters, clocked only for an event or a write
  clock_gate u_full_scale_gate (
    .clk         (clk),
    .enable      (full_scale_flag || telemetry_write),
    .test_enable (scan_en),
    .gated_clk   (full_scale_clk)
  );

  clock_gate u_short_gate (
    .clk         (clk),
    .enable      (short_flag || telemetry_write),
    .test_enable (scan_en),
    .gated_clk   (short_clk)
  );

  always_ff @(posedge full_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_scale_count <= '0;
    end else begin
      full_scale_count <= full_scale_sum[16] ? 16'hFFFF : full_scale_sum[15:0];
    end
  end

  always_ff @(posedge short_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count <= '0;
    end else begin
      short_count <= short_sum[16] ? 16'hFFFF : short_sum[15:0];
    end
  end

endmodule

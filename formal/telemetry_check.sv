module telemetry_check (
  input logic        clk,
  input logic        rst_n,
  input logic        access_done,
  input logic        access_write,
  input logic [11:0] access_address,
  input logic [31:0] access_write_data,
  input logic        full_scale_flag,
  input logic        short_flag,
  input logic [15:0] full_scale_count,
  input logic [15:0] short_count
);

  localparam logic [11:0] TELEMETRY_WORD = 12'(16'h300C >> 2);

  function automatic logic [15:0] expected(logic [15:0] count, logic write, logic [15:0] field, logic flag);
    int value;
    value = int'(count);
    if (write) begin
      value = value - int'(field);
    end
    if (value < 0) begin
      value = 0;
    end
    value = value + int'(flag);
    if (value > 65535) begin
      value = 65535;
    end
    return 16'(value);
  endfunction

  logic        armed = 1'b0;
  logic        write_before;
  logic [31:0] data_before;
  logic        full_scale_flag_before;
  logic        short_flag_before;
  logic [15:0] full_scale_before;
  logic [15:0] short_before;
  logic        write;

  clock_toggle u_clock (
    .clk (clk)
  );

  // cycle before, cleared by any reset in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    write_before <= access_write && (access_address == TELEMETRY_WORD);
    data_before <= access_write_data;
    full_scale_flag_before <= full_scale_flag;
    short_flag_before <= short_flag;
    full_scale_before <= full_scale_count;
    short_before <= short_count;
  end

  // a write is done in the cycle before its access_done
  assign write = write_before && access_done;

  // next count
  always_ff @(posedge clk) begin
    if (armed) begin
      full_scale_next: assert (full_scale_count == expected(full_scale_before, write, data_before[15:0], full_scale_flag_before));
      short_next: assert (short_count == expected(short_before, write, data_before[31:16], short_flag_before));
    end
  end

  // core reset
  always_comb begin
    if (!rst_n) begin
      full_scale_reset: assert (full_scale_count == 16'd0);
      short_reset: assert (short_count == 16'd0);
    end
  end

  // write and event in one cycle
  always_ff @(posedge clk) begin
    if (armed && write && full_scale_flag_before) begin
      full_scale_floor_equal: cover (data_before[15:0] == full_scale_before && full_scale_before != 16'd0);
      full_scale_floor_above: cover (data_before[15:0] > full_scale_before);
      full_scale_between: cover (data_before[15:0] != 16'd0 && data_before[15:0] < full_scale_before
                                 && full_scale_before != 16'hFFFF);
      full_scale_hold_minus_zero: cover (full_scale_before == 16'hFFFF && data_before[15:0] == 16'd0);
      full_scale_hold_minus_one: cover (full_scale_before == 16'hFFFF && data_before[15:0] == 16'd1);
      full_scale_next_event: cover (full_scale_flag);
    end
    if (armed && write && short_flag_before) begin
      short_floor_equal: cover (data_before[31:16] == short_before && short_before != 16'd0);
      short_floor_above: cover (data_before[31:16] > short_before);
      short_between: cover (data_before[31:16] != 16'd0 && data_before[31:16] < short_before
                            && short_before != 16'hFFFF);
      short_hold_minus_zero: cover (short_before == 16'hFFFF && data_before[31:16] == 16'd0);
      short_hold_minus_one: cover (short_before == 16'hFFFF && data_before[31:16] == 16'd1);
      short_next_event: cover (short_flag);
    end
  end

endmodule

bind context_control telemetry_check u_telemetry_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .access_done       (access_done),
  .access_write      (access_write),
  .access_address    (access_address),
  .access_write_data (access_write_data),
  .full_scale_flag   (full_scale_flag),
  .short_flag        (short_flag),
  .full_scale_count  (full_scale_count),
  .short_count       (short_count)
);

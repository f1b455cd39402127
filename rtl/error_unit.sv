module error_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               y_valid,
  input  logic               y_parity,
  input  logic [3:0]         y_symbol,
  input  logic               y_suppressed,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,

  input  logic [1:0][15:0]   radius,
  input  logic [1:0][3:0]    shift,
  input  logic [1:0]         freeze,

  output logic               dispersion_valid,
  output logic               dispersion_parity,
  output logic [3:0]         dispersion_symbol,
  output logic [15:0]        dispersion_magnitude,

  input  logic               release_error,
  output logic               error_apply,
  output logic signed [15:0] error_i,
  output logic signed [15:0] error_q
);

  logic [23:0]        modulus;
  logic signed [24:0] dispersion;
  logic signed [24:0] dispersion_1;
  logic signed [24:0] dispersion_copy_1;
  logic               low_zero_1;
  logic signed [11:0] y_1_i;
  logic signed [11:0] y_1_q;
  logic               valid_1;
  logic               parity_1;
  logic [3:0]         symbol_1;
  logic [3:0]         shift_1;
  logic               apply_1;
  logic signed [36:0] product_i;
  logic signed [36:0] product_q;
  logic               valid_2;
  logic [3:0]         shift_2;
  logic               apply_2;
  logic [4:0]         amount;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic [1:0]         count;
  logic [2:0]         entry_apply;
  logic [15:0]        entry_i [3];
  logic [15:0]        entry_q [3];
  logic               pop;
  logic [1:0]         count_after_pop;

  // symround then sat16, built as shift first and increment after, so that no full-width add sits in
  // the stage: the bit below the cut raises the result unless the value is negative with nothing under it
  function automatic logic signed [15:0] round_step(input logic signed [36:0] value, input logic [4:0] distance);
    logic signed [36:0] quotient;
    logic [36:0]        half_mask;
    logic [36:0]        sticky_mask;
    logic               up;
    logic               in_range;
    quotient = value >>> distance;
    half_mask = 37'd1 << (distance - 5'd1);
    sticky_mask = ~({37{1'b1}} << (distance - 5'd1));
    up = (|(value & half_mask)) && (!value[36] || (|(value & sticky_mask)));
    in_range = (quotient[36:15] == '0) || (quotient[36:15] == '1);
    if (!in_range) begin
      return value[36] ? 16'sh8000 : 16'sh7FFF;
    end else if (!value[36] && (quotient[15:0] == 16'h7FFF)) begin
      return 16'sh7FFF;
    end else begin
      return quotient[15:0] + 16'(up);
    end
  endfunction

  // squares and dispersion
  assign modulus = 24'(y_i * y_i) + 24'(y_q * y_q);
  assign dispersion = 25'({radius[y_parity], 6'b000000}) - 25'(modulus);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      parity_1 <= 1'b0;
      symbol_1 <= '0;
      shift_1 <= '0;
      apply_1 <= 1'b0;
      valid_2 <= 1'b0;
      shift_2 <= '0;
      apply_2 <= 1'b0;
    end else begin
      valid_1 <= y_valid;
      parity_1 <= y_parity;
      symbol_1 <= y_symbol;
      shift_1 <= shift[y_parity];
      apply_1 <= !freeze[y_parity] && !y_suppressed;
      valid_2 <= valid_1;
      shift_2 <= shift_1;
      apply_2 <= apply_1;
    end
  end

  // the error power reads its own copy and zero flag, so that the product's fan-out is not on its path
  always_ff @(posedge clk) begin
    dispersion_1 <= dispersion;
    dispersion_copy_1 <= dispersion;
    low_zero_1 <= dispersion[7:0] == 8'd0;
    y_1_i <= y_i;
    y_1_q <= y_q;
  end

  // error power term of the step control
  assign dispersion_valid = valid_1;
  assign dispersion_parity = parity_1;
  assign dispersion_symbol = symbol_1;
  error_magnitude u_magnitude (
    .dispersion (dispersion_copy_1),
    .low_zero   (low_zero_1),
    .magnitude  (dispersion_magnitude)
  );

  // error multiply
  always_ff @(posedge clk) begin
    product_i <= 37'(y_1_i) * 37'(dispersion_1);
    product_q <= 37'(y_1_q) * 37'(dispersion_1);
  end

  // step shift with symmetric rounding and saturation
  assign amount = 5'd6 + 5'(shift_2);
  assign new_i = round_step(product_i, amount);
  assign new_q = round_step(product_q, amount);

  // three-entry queue whose head register drives the lanes
  assign pop = release_error && (count != 2'd0);
  assign count_after_pop = count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      entry_apply <= '0;
    end else begin
      count <= count_after_pop + 2'(valid_2);
      if (pop) begin
        entry_apply[0] <= entry_apply[1];
        entry_apply[1] <= entry_apply[2];
      end
      if (valid_2) begin
        entry_apply[count_after_pop] <= apply_2;
      end
    end
  end

  // error words, each entry behind a gate of its own
  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic        fill;
    logic        entry_clk;
    logic [15:0] value_i;
    logic [15:0] value_q;

    assign fill = valid_2 && (count_after_pop == 2'(index));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill || (pop && (index < 2))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (index < 2) begin : g_shift
      always_ff @(posedge entry_clk) begin
        value_i <= fill ? new_i : entry_i[index + 1];
        value_q <= fill ? new_q : entry_q[index + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        value_i <= new_i;
        value_q <= new_q;
      end
    end

    assign entry_i[index] = value_i;
    assign entry_q[index] = value_q;
  end

  assign error_apply = entry_apply[0];
  assign error_i = entry_i[0];
  assign error_q = entry_q[0];

endmodule

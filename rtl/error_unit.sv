module error_unit (
  input  logic               clk,
  input  logic               rst_n,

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
  logic signed [36:0] bias_i;
  logic signed [36:0] bias_q;
  logic signed [36:0] shifted_i;
  logic signed [36:0] shifted_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic [1:0]         count;
  logic [2:0]         entry_apply;
  logic [15:0]        entry_i [3];
  logic [15:0]        entry_q [3];
  logic               pop;
  logic [1:0]         count_after_pop;

  function automatic logic signed [15:0] saturate(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -37'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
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

  always_ff @(posedge clk) begin
    dispersion_1 <= dispersion;
    y_1_i <= y_i;
    y_1_q <= y_q;
  end

  // error power term of the step control
  assign dispersion_valid = valid_1;
  assign dispersion_parity = parity_1;
  assign dispersion_symbol = symbol_1;
  assign dispersion_magnitude = 16'((dispersion_1[24] ? -dispersion_1 : dispersion_1) >>> 8);

  // error multiply
  always_ff @(posedge clk) begin
    product_i <= 37'(y_1_i) * 37'(dispersion_1);
    product_q <= 37'(y_1_q) * 37'(dispersion_1);
  end

  // step shift with symmetric rounding and saturation
  assign amount = 5'd6 + 5'(shift_2);
  assign bias_i = (37'sd1 <<< (amount - 5'd1)) - 37'(product_i[36]);
  assign bias_q = (37'sd1 <<< (amount - 5'd1)) - 37'(product_q[36]);
  assign shifted_i = (product_i + bias_i) >>> amount;
  assign shifted_q = (product_q + bias_q) >>> amount;
  assign new_i = saturate(shifted_i);
  assign new_q = saturate(shifted_q);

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

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_i[0] <= entry_i[1];
      entry_q[0] <= entry_q[1];
      entry_i[1] <= entry_i[2];
      entry_q[1] <= entry_q[2];
    end
    if (valid_2) begin
      entry_i[count_after_pop] <= new_i;
      entry_q[count_after_pop] <= new_q;
    end
  end

  assign error_apply = entry_apply[0];
  assign error_i = entry_i[0];
  assign error_q = entry_q[0];

endmodule

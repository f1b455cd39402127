module context_power (
  input  logic [1:0][15:0] power,
  input  logic             parity,
  input  logic [19:0]      end_sum,
  output logic [15:0]      end_power
);

  logic [16:0]      row_sum;
  logic [1:0][15:0] candidate;

  assign row_sum = 17'(end_sum >> 6);

  // both slots are summed and the parity picks a finished result, which keeps its fan-out out of
  // the carry chain
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [16:0]            row_power;
    logic [16:0]            row_quarter;
    (* keep *) logic [15:0] majority;
    (* keep *) logic [16:0] save_sum;
    logic [16:0]            total;

    // power - power / 4 + end_sum / 64, the subtraction as the complement and a carry-in
    assign row_power = 17'(power[slot]);
    assign row_quarter = ~17'(power[slot] >> 2);

    // carry-save, then one carry chain
    assign save_sum = row_power ^ row_quarter ^ row_sum;
    assign majority = (row_power[15:0] & row_quarter[15:0]) | (row_power[15:0] & row_sum[15:0])
                    | (row_quarter[15:0] & row_sum[15:0]);

    prefix_adder #(
      .WIDTH (17)
    ) u_adder (
      .a        (save_sum),
      .b        ({majority, 1'b0}),
      .carry_in (1'b1),
      .sum      (total)
    );

    assign candidate[slot] = total[16] ? 16'hFFFF : total[15:0];
  end

  assign end_power = candidate[parity];

endmodule

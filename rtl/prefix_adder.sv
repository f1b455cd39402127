module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH - 1);

  // every level is kept, because synthesis would otherwise fold the tree into a carry chain as slow
  // as the clock allows and the stage would lose its margin
  (* keep *) logic [WIDTH-1:0] propagate;
  (* keep *) logic [WIDTH-2:0] group_generate [LEVELS + 1];
  (* keep *) logic [WIDTH-2:0] group_propagate [LEVELS + 1];

  // bit generate and propagate, the carry-in taken into bit 0
  assign propagate = a ^ b;
  assign group_generate[0] = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (WIDTH - 1)'(propagate[0] & carry_in);
  assign group_propagate[0] = propagate[WIDTH-2:0];

  // Kogge-Stone prefix, in which a group that reaches bit 0 is complete and only passes on
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < WIDTH - 1; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        assign group_generate[level + 1][index] = group_generate[level][index]
                                               | (group_propagate[level][index] & group_generate[level][index - SPAN]);
      end else begin : g_done
        assign group_generate[level + 1][index] = group_generate[level][index];
      end

      if (index >= 2 * SPAN) begin : g_span
        assign group_propagate[level + 1][index] = group_propagate[level][index] & group_propagate[level][index - SPAN];
      end else begin : g_passed
        assign group_propagate[level + 1][index] = group_propagate[level][index];
      end
    end
  end

  assign sum = propagate ^ {group_generate[LEVELS], carry_in};

endmodule

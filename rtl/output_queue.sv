module output_queue (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic signed [11:0] push_i,
  input  logic signed [11:0] push_q,
  input  logic [6:0]         push_tag,
  input  logic               sym_ready,
  output logic               sym_valid,
  output logic [11:0]        sym_i,
  output logic [11:0]        sym_q,
  output logic [6:0]         sym_tag,
  output logic               taken
);

  logic [30:0] entry [3];
  logic [1:0]  count;
  logic        take;
  logic        output_free;
  logic        pop;
  logic        bypass;
  logic        enqueue;
  logic [1:0]  count_after_pop;

  assign take = sym_valid && sym_ready;
  assign output_free = !sym_valid || take;
  assign pop = output_free && (count != 2'd0);
  assign bypass = output_free && (count == 2'd0) && push;
  assign enqueue = push && !bypass;
  assign count_after_pop = count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      count <= '0;
      taken <= 1'b0;
    end else begin
      if (output_free) begin
        sym_valid <= pop || bypass;
      end
      count <= count_after_pop + 2'(enqueue);
      taken <= take;
    end
  end

  // output registers, loaded from the queue or straight from the combiner
  always_ff @(posedge clk) begin
    if (pop) begin
      {sym_tag, sym_i, sym_q} <= entry[0];
    end else if (bypass) begin
      {sym_tag, sym_i, sym_q} <= {push_tag, push_i, push_q};
    end
  end

  // queue entries; each load depends on sym_ready in the same cycle, so they keep multiplexer enables
  // rather than a clock gate, whose earlier clock would take that time from the symbol budget
  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic        fill;
    logic [30:0] value;

    assign fill = enqueue && (count_after_pop == 2'(index));

    if (index < 2) begin : g_shift
      always_ff @(posedge clk) begin
        if (fill) begin
          value <= {push_tag, push_i, push_q};
        end else if (pop) begin
          value <= entry[index + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (fill) begin
          value <= {push_tag, push_i, push_q};
        end
      end
    end

    assign entry[index] = value;
  end

endmodule

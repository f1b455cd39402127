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

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
      entry[1] <= entry[2];
    end
    if (enqueue) begin
      entry[count_after_pop] <= {push_tag, push_i, push_q};
    end
  end

endmodule

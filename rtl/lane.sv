module lane #(
  parameter  int          LANES = 4,
  parameter  logic [15:0] SEED  = 16'hACE1,
  localparam int          G     = 16 / LANES,
  localparam int          H     = G / 2,
  localparam int          CW    = (G > 4) ? 3 : 2,
  localparam int          DELAY = 3 * G - 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,

  input  logic               fire,
  input  logic               fire_first,
  input  logic [CW-1:0]      candidate_group,
  input  logic [1:0]         candidate_set,

  input  logic               step,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,

  input  logic               fetch,
  input  logic [CW-1:0]      fetch_group,
  input  logic [1:0]         fetch_set,
  input  logic [1:0]         source_set,
  input  logic               write,
  input  logic               write_apply,
  input  logic               write_replace,

  input  logic [1:0]         load_word,
  input  logic [1:0]         load_set,
  input  logic [G-1:0]       arrival_replace,
  input  logic [1:0]         arrival_set,
  input  logic [H-1:0][31:0] load_data,

  input  logic [1:0]         writeback_set,
  input  logic               writeback_word,
  output logic [H-1:0][31:0] writeback_data,

  output logic signed [29:0] sum_i,
  output logic signed [29:0] sum_q
);

  logic [31:0]        taps [3][G];
  logic signed [9:0]  window_i;
  logic signed [9:0]  window_q;
  logic [19:0]        delay_line [DELAY];
  logic               delay_clk;
  logic [2:0][G-1:0]  fire_select;
  logic [2:0][G-1:0]  update_select;
  logic [2:0][G-1:0]  source_select;
  logic [31:0]        fire_word;
  logic [31:0]        current_word;
  logic [31:0]        source_word;
  logic [31:0]        new_word;
  logic [31:0]        update_word;
  logic [15:0]        dither_i;
  logic [15:0]        dither_q;
  logic               update_enable;

  // sample window
  always_ff @(posedge clk) begin
    window_i <= sample_i;
    window_q <= sample_q;
  end

  // regressor delay line, one shift per update step
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_line[0] <= {window_i, window_q};
    for (int index = 1; index < DELAY; index++) begin
      delay_line[index] <= delay_line[index - 1];
    end
  end

  // one-hot tap selects, registered a cycle ahead to keep decode out of the multiply cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_select <= '0;
      update_select <= '0;
      source_select <= '0;
    end else begin
      for (int set = 0; set < 3; set++) begin
        for (int group = 0; group < G; group++) begin
          fire_select[set][group] <= (candidate_set == 2'(set)) && (candidate_group == CW'(group));
          update_select[set][group] <= fetch && (fetch_set == 2'(set)) && (fetch_group == CW'(group));
          source_select[set][group] <= fetch && (source_set == 2'(set)) && (fetch_group == CW'(group));
        end
      end
    end
  end

  always_comb begin
    fire_word = '0;
    current_word = '0;
    source_word = '0;
    for (int set = 0; set < 3; set++) begin
      for (int group = 0; group < G; group++) begin
        fire_word = fire_word | ({32{fire_select[set][group]}} & taps[set][group]);
        current_word = current_word | ({32{update_select[set][group]}} & taps[set][group]);
        source_word = source_word | ({32{source_select[set][group]}} & taps[set][group]);
      end
    end
  end

  // filter
  lane_filter u_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .fire       (fire),
    .fire_first (fire_first),
    .tap_i      (fire_word[31:16]),
    .tap_q      (fire_word[15:0]),
    .sample_i   (window_i),
    .sample_q   (window_q),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  // update
  lfsr_dither #(
    .SEED (SEED)
  ) u_dither (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (write && write_apply),
    .dither_i (dither_i),
    .dither_q (dither_q)
  );

  lane_update u_update (
    .clk      (clk),
    .error_i  (error_i),
    .error_q  (error_q),
    .sample_i (delay_line[DELAY - 1][19:10]),
    .sample_q (delay_line[DELAY - 1][9:0]),
    .tap_word (current_word),
    .dither_i (dither_i),
    .dither_q (dither_q),
    .new_word (new_word)
  );

  // a replaced tap takes the value loaded at the next block start
  assign update_word = write_replace ? source_word : new_word;
  assign update_enable = write && (write_apply || write_replace);

  // tap sets
  for (genvar set = 0; set < 3; set++) begin : g_set
    for (genvar group = 0; group < G; group++) begin : g_tap
      logic        load_enable;
      logic        arrival_enable;
      logic        write_enable;
      logic        tap_clk;
      logic [31:0] value;

      assign load_enable = load_word[group % 2] && (load_set == 2'(set));
      assign arrival_enable = arrival_replace[group] && (arrival_set == 2'(set));
      assign write_enable = update_enable && update_select[set][group];

      clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (load_enable || arrival_enable || write_enable),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        value <= (load_enable || arrival_enable) ? load_data[group / 2] : update_word;
      end

      assign taps[set][group] = value;
    end
  end

  // write-back words
  for (genvar half = 0; half < H; half++) begin : g_writeback
    always_comb begin
      writeback_data[half] = '0;
      for (int set = 0; set < 3; set++) begin
        if (writeback_set == 2'(set)) begin
          writeback_data[half] = writeback_word ? taps[set][2 * half + 1] : taps[set][2 * half];
        end
      end
    end
  end

endmodule

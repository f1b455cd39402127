module cma_core #(
  parameter  int LANES = 4,
  localparam int G     = 16 / LANES,
  localparam int H     = G / 2,
  localparam int CW    = (G > 4) ? 3 : 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ch_valid,
  output logic             ch_ready,
  input  logic [9:0]       ch_i,
  input  logic [9:0]       ch_q,
  input  logic [6:0]       ch_tag,
  input  logic             ch_sob,
  input  logic             ch_eob,

  output logic             sym_valid,
  input  logic             sym_ready,
  output logic [11:0]      sym_i,
  output logic [11:0]      sym_q,
  output logic [6:0]       sym_tag,

  input  logic             access_valid,
  input  logic [11:0]      access_address,
  input  logic             access_write,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,

  output logic [8:0]       bank_request,
  output logic [8:0]       bank_write,
  output logic [8:0][3:0]  bank_mask,
  output logic [8:0][7:0]  bank_address,
  output logic [8:0][31:0] bank_write_data,
  input  logic [8:0][31:0] bank_read_data
);

  localparam logic [15:0] SEEDS [4] = '{16'hACE1, 16'h1D2B, 16'h6F09, 16'hB3C5};

  logic                     init_busy;
  logic [7:0]               init_address;

  logic [1:0]               write_block;
  logic [5:0]               write_position;
  logic [1:0]               write_block_next;
  logic [5:0]               write_position_next;
  logic [1:0]               short_block;
  logic [1:0]               closed_block;
  logic [1:0][5:0]          last_position;
  logic                     short_flag;
  logic                     block_start;
  logic [6:0]               block_tag;
  logic                     block_parity;
  logic [9:0]               lane_sample_i [LANES];
  logic [9:0]               lane_sample_q [LANES];

  logic [3:0]               candidate_symbol;
  logic [CW-1:0]            candidate_group;
  logic [1:0]               candidate_block;
  logic [3:0]               candidate_base;
  logic                     group_zero_next;
  logic [1:0]               candidate_set;
  logic                     lead_ok;
  logic                     issue;
  logic                     issue_first;
  logic [3:0]               issue_symbol;
  logic                     rotate;
  logic                     step;
  logic                     release_error;
  logic                     fetch;
  logic [CW-1:0]            fetch_group;
  logic [1:0]               fetch_set;
  logic                     write;
  logic                     write_apply;
  logic [CW-1:0]            write_group;
  logic [1:0]               write_set;
  logic                     write_last;
  logic                     write_parity;
  logic                     sum_valid;
  logic                     sum_parity;
  logic [3:0]               sum_symbol;
  logic                     sum_suppressed;

  logic [1:0]               active_set;
  logic [1:0]               next_set;
  logic                     kept;
  logic                     taps_ready;
  logic [1:0]               load_word;
  logic [1:0]               load_set;
  logic [LANES-1:0][G-1:0]  arrival_replace;
  logic [1:0]               arrival_set;
  logic [LANES-1:0]         write_replace;
  logic [1:0]               source_set;
  logic [1:0]               writeback_set;
  logic                     writeback_word;
  logic [7:0][31:0]         writeback_data;

  logic signed [29:0]       lane_sum_i [LANES];
  logic signed [29:0]       lane_sum_q [LANES];

  logic                     y_valid;
  logic                     y_parity;
  logic [3:0]               y_symbol;
  logic                     y_suppressed;
  logic signed [11:0]       y_i;
  logic signed [11:0]       y_q;
  logic                     full_scale_flag;

  logic [1:0][15:0]         radius;
  logic [1:0][3:0]          shift;
  logic [1:0]               freeze;
  logic [1:0][6:0]          carrier;
  logic                     dispersion_valid;
  logic                     dispersion_parity;
  logic [3:0]               dispersion_symbol;
  logic [15:0]              dispersion_magnitude;
  logic                     error_apply;
  logic signed [15:0]       error_i;
  logic signed [15:0]       error_q;

  logic                     symbol_taken;

  logic                     tap_request;
  logic [6:0]               tap_carrier;
  logic [3:0]               tap_index;
  logic                     tap_write;
  logic [31:0]              tap_write_data;
  logic                     tap_done;
  logic [31:0]              tap_read_data;

  init_sequencer u_init (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .busy    (init_busy),
    .address (init_address)
  );

  stager #(
    .LANES (LANES)
  ) u_stager (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .ch_valid            (ch_valid),
    .ch_ready            (ch_ready),
    .ch_i                (ch_i),
    .ch_q                (ch_q),
    .ch_tag              (ch_tag),
    .ch_sob              (ch_sob),
    .ch_eob              (ch_eob),
    .candidate_symbol    (candidate_symbol),
    .candidate_group     (candidate_group),
    .candidate_block     (candidate_block),
    .candidate_base      (candidate_base),
    .group_zero_next     (group_zero_next),
    .kept                (kept),
    .lead_ok             (lead_ok),
    .issue               (issue),
    .issue_first         (issue_first),
    .issue_symbol        (issue_symbol),
    .write_block         (write_block),
    .write_position      (write_position),
    .write_block_next    (write_block_next),
    .write_position_next (write_position_next),
    .short_block         (short_block),
    .closed_block        (closed_block),
    .last_position       (last_position),
    .short_flag          (short_flag),
    .block_start         (block_start),
    .block_tag           (block_tag),
    .block_parity        (block_parity),
    .lane_sample_i       (lane_sample_i),
    .lane_sample_q       (lane_sample_q)
  );

  issue_control #(
    .LANES (LANES)
  ) u_issue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init_busy           (init_busy),
    .write_block         (write_block),
    .write_position      (write_position),
    .write_block_next    (write_block_next),
    .write_position_next (write_position_next),
    .short_block         (short_block),
    .last_position       (last_position),
    .kept                (kept),
    .taps_ready          (taps_ready),
    .active_set          (active_set),
    .next_set            (next_set),
    .symbol_taken        (symbol_taken),
    .symbol_suppressed   (y_valid && y_suppressed),
    .error_apply         (error_apply),
    .candidate_symbol    (candidate_symbol),
    .candidate_group     (candidate_group),
    .candidate_block     (candidate_block),
    .candidate_base      (candidate_base),
    .group_zero_next     (group_zero_next),
    .lead_ok             (lead_ok),
    .candidate_set       (candidate_set),
    .issue               (issue),
    .issue_first         (issue_first),
    .issue_symbol        (issue_symbol),
    .rotate              (rotate),
    .step                (step),
    .release_error       (release_error),
    .fetch               (fetch),
    .fetch_group         (fetch_group),
    .fetch_set           (fetch_set),
    .write               (write),
    .write_apply         (write_apply),
    .write_group         (write_group),
    .write_set           (write_set),
    .write_last          (write_last),
    .write_parity        (write_parity),
    .sum_valid           (sum_valid),
    .sum_parity          (sum_parity),
    .sum_symbol          (sum_symbol),
    .sum_suppressed      (sum_suppressed)
  );

  tap_store_control #(
    .LANES (LANES)
  ) u_tap_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_busy       (init_busy),
    .init_address    (init_address),
    .block_start     (block_start),
    .block_tag       (block_tag),
    .block_parity    (block_parity),
    .rotate          (rotate),
    .write           (write),
    .write_group     (write_group),
    .write_set       (write_set),
    .write_last      (write_last),
    .write_parity    (write_parity),
    .tap_request     (tap_request),
    .tap_carrier     (tap_carrier),
    .tap_index       (tap_index),
    .tap_write       (tap_write),
    .tap_write_data  (tap_write_data),
    .tap_done        (tap_done),
    .tap_read_data   (tap_read_data),
    .active_set      (active_set),
    .next_set        (next_set),
    .kept            (kept),
    .taps_ready      (taps_ready),
    .load_word       (load_word),
    .load_set        (load_set),
    .arrival_replace (arrival_replace),
    .arrival_set     (arrival_set),
    .write_replace   (write_replace),
    .source_set      (source_set),
    .writeback_set   (writeback_set),
    .writeback_word  (writeback_word),
    .writeback_data  (writeback_data),
    .bank_request    (bank_request[7:0]),
    .bank_write      (bank_write[7:0]),
    .bank_mask       (bank_mask[7:0]),
    .bank_address    (bank_address[7:0]),
    .bank_write_data (bank_write_data[7:0]),
    .bank_read_data  (bank_read_data[7:0])
  );

  // lane tiles, each beside its own banks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane #(
      .LANES (LANES),
      .SEED  (SEEDS[lane])
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sample_i        (lane_sample_i[lane]),
      .sample_q        (lane_sample_q[lane]),
      .fire            (issue),
      .fire_first      (issue_first),
      .candidate_group (candidate_group),
      .candidate_set   (candidate_set),
      .step            (step),
      .error_i         (error_i),
      .error_q         (error_q),
      .fetch           (fetch),
      .fetch_group     (fetch_group),
      .fetch_set       (fetch_set),
      .source_set      (source_set),
      .write           (write),
      .write_apply     (write_apply),
      .write_replace   (write_replace[lane]),
      .load_word       (load_word),
      .load_set        (load_set),
      .arrival_replace (arrival_replace[lane]),
      .arrival_set     (arrival_set),
      .load_data       (bank_read_data[H * lane +: H]),
      .writeback_set   (writeback_set),
      .writeback_word  (writeback_word),
      .writeback_data  (writeback_data[H * lane +: H]),
      .sum_i           (lane_sum_i[lane]),
      .sum_q           (lane_sum_q[lane])
    );
  end

  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_sum_i     (lane_sum_i),
    .lane_sum_q     (lane_sum_q),
    .sum_valid      (sum_valid),
    .sum_parity     (sum_parity),
    .sum_symbol     (sum_symbol),
    .sum_suppressed (sum_suppressed),
    .y_valid        (y_valid),
    .y_parity       (y_parity),
    .y_symbol       (y_symbol),
    .y_suppressed   (y_suppressed),
    .y_i            (y_i),
    .y_q            (y_q),
    .full_scale_flag (full_scale_flag)
  );

  error_unit u_error (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .y_valid              (y_valid),
    .y_parity             (y_parity),
    .y_symbol             (y_symbol),
    .y_suppressed         (y_suppressed),
    .y_i                  (y_i),
    .y_q                  (y_q),
    .radius               (radius),
    .shift                (shift),
    .freeze               (freeze),
    .dispersion_valid     (dispersion_valid),
    .dispersion_parity    (dispersion_parity),
    .dispersion_symbol    (dispersion_symbol),
    .dispersion_magnitude (dispersion_magnitude),
    .release_error        (release_error),
    .error_apply          (error_apply),
    .error_i              (error_i),
    .error_q              (error_q)
  );

  context_control u_context (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .init_busy            (init_busy),
    .init_address         (init_address),
    .block_start          (block_start),
    .block_tag            (block_tag),
    .block_parity         (block_parity),
    .short_block          (short_block),
    .closed_block         (closed_block),
    .full_scale_flag      (full_scale_flag),
    .short_flag           (short_flag),
    .dispersion_valid     (dispersion_valid),
    .dispersion_parity    (dispersion_parity),
    .dispersion_symbol    (dispersion_symbol),
    .dispersion_magnitude (dispersion_magnitude),
    .radius               (radius),
    .shift                (shift),
    .freeze               (freeze),
    .carrier              (carrier),
    .access_valid         (access_valid),
    .access_address       (access_address),
    .access_write         (access_write),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .tap_request          (tap_request),
    .tap_carrier          (tap_carrier),
    .tap_index            (tap_index),
    .tap_write            (tap_write),
    .tap_write_data       (tap_write_data),
    .tap_done             (tap_done),
    .tap_read_data        (tap_read_data),
    .bank_request         (bank_request[8]),
    .bank_write           (bank_write[8]),
    .bank_mask            (bank_mask[8]),
    .bank_address         (bank_address[8]),
    .bank_write_data      (bank_write_data[8]),
    .bank_read_data       (bank_read_data[8])
  );

  output_queue u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (y_valid && !y_suppressed),
    .push_i    (y_i),
    .push_q    (y_q),
    .push_tag  (carrier[y_parity]),
    .sym_ready (sym_ready),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_tag   (sym_tag),
    .taken     (symbol_taken)
  );

endmodule

module tap_store_control #(
  parameter  int LANES = 4,
  localparam int G     = 16 / LANES,
  localparam int H     = G / 2,
  localparam int CW    = (G > 4) ? 3 : 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        init_busy,
  input  logic [7:0]                  init_address,

  input  logic                        block_start,
  input  logic [6:0]                  block_tag,
  input  logic                        block_parity,
  input  logic                        rotate,

  input  logic                        write,
  input  logic [CW-1:0]               write_group,
  input  logic [1:0]                  write_set,
  input  logic                        write_last,
  input  logic                        write_parity,

  input  logic                        tap_request,
  input  logic [6:0]                  tap_carrier,
  input  logic [3:0]                  tap_index,
  input  logic                        tap_write,
  input  logic [31:0]                 tap_write_data,
  output logic                        tap_done,
  output logic [31:0]                 tap_read_data,

  output logic [1:0]                  active_set,
  output logic [1:0]                  next_set,
  output logic                        kept,
  output logic                        taps_ready,

  output logic [1:0]                  load_word,
  output logic [1:0]                  load_set,
  output logic [LANES-1:0][G-1:0]     arrival_replace,
  output logic [1:0]                  arrival_set,
  output logic [LANES-1:0]            write_replace,
  output logic [1:0]                  source_set,
  output logic [1:0]                  writeback_set,
  output logic                        writeback_word,
  input  logic [7:0][31:0]            writeback_data,

  output logic [7:0]                  bank_request,
  output logic [7:0]                  bank_write,
  output logic [7:0][3:0]             bank_mask,
  output logic [7:0][7:0]             bank_address,
  output logic [7:0][31:0]            bank_write_data,
  input  logic [7:0][31:0]            bank_read_data
);

  // the centre spike, tap 7
  localparam int SPIKE_LANE  = 7 % LANES;
  localparam int SPIKE_GROUP = 7 / LANES;
  localparam int SPIKE_BANK  = H * SPIKE_LANE + SPIKE_GROUP / 2;
  localparam int SPIKE_WORD  = SPIKE_GROUP % 2;

  logic [1:0]               retire_set;
  logic [2:0]               set_valid;
  logic [2:0][6:0]          set_tag;
  logic [2:0][LANES-1:0][G-1:0] written;
  logic                     active_valid;
  logic [6:0]               active_tag;
  logic [LANES-1:0][G-1:0]  active_written;
  logic [6:0]               writeback_tag;
  logic [LANES-1:0][G-1:0]  writeback_written;

  logic                     load_second;
  logic [6:0]               load_tag;
  logic [1:0]               load_target;
  logic [2:0]               first_delay;
  logic [2:0]               second_delay;
  logic [1:0]               arrived;
  logic                     load_busy;
  logic                     kept_start;

  logic [LANES-1:0][G-1:0]  replace_pending;
  logic                     set_clk;
  logic                     replace_clk;
  logic                     read_clk;
  logic [G-1:0]             slot_passed;
  logic [G-1:0]             landed_parity;
  logic                     replace_parity;
  logic [G-1:0]             slot_now;
  logic                     last_write;

  logic                     writeback_pending;
  logic                     writeback_go;
  logic [7:0]               writeback_skip;

  logic [1:0]               lane_of_tap;
  logic [CW-1:0]            group_of_tap;
  logic [2:0]               bank_of_tap;
  logic                     access_busy;
  logic                     access_go;
  logic [2:0]               access_count;
  logic                     access_read;
  logic [2:0]               access_bank;

  // set rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 2'd0;
      next_set <= 2'd1;
      retire_set <= 2'd2;
    end else if (rotate) begin
      active_set <= next_set;
      next_set <= retire_set;
      retire_set <= active_set;
    end
  end

  // the three sets read by pointer
  always_comb begin
    active_valid = 1'b0;
    active_tag = '0;
    active_written = '0;
    writeback_tag = '0;
    writeback_written = '0;
    for (int set = 0; set < 3; set++) begin
      if (active_set == 2'(set)) begin
        active_valid = set_valid[set];
        active_tag = set_tag[set];
        active_written = written[set];
      end
      if (writeback_set == 2'(set)) begin
        writeback_tag = set_tag[set];
        writeback_written = written[set];
      end
    end
  end

  // next-set load: word 0 is read in the start cycle itself, word 1 in the next
  assign kept_start = active_valid && (active_tag == block_tag);
  assign load_busy = block_start || load_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_second <= 1'b0;
      load_tag <= '0;
      load_target <= '0;
      first_delay <= '0;
      second_delay <= '0;
      arrived <= '0;
      kept <= 1'b0;
    end else begin
      load_second <= block_start;
      first_delay <= {first_delay[1:0], block_start};
      second_delay <= {second_delay[1:0], load_second};
      if (block_start) begin
        load_tag <= block_tag;
        load_target <= next_set;
        kept <= kept_start;
        arrived <= '0;
      end else begin
        arrived <= arrived | load_word;
      end
    end
  end

  assign load_word = {second_delay[2], first_delay[2]};
  assign load_set = load_target;
  assign source_set = load_target;
  assign arrival_set = active_set;
  assign taps_ready = arrived[0] || load_word[0];

  // written flags of AHB tap writes
  assign lane_of_tap = 2'(tap_index % 4'(LANES));
  assign group_of_tap = CW'(tap_index / 4'(LANES));
  assign bank_of_tap = 3'(H * int'(lane_of_tap) + int'(group_of_tap) / 2);

  assign last_write = write && write_last;
  always_comb begin
    for (int group = 0; group < G; group++) begin
      slot_now[group] = last_write && (write_group == CW'(group)) && (write_parity == replace_parity);
    end
  end

  // replacement of taps written before a kept block's start, once the previous
  // block's last update of the tap has landed and the loaded value is there
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < G; group++) begin
        arrival_replace[lane][group] = replace_pending[lane][group] && load_word[group % 2]
                                    && (slot_passed[group] || slot_now[group]);
      end
      write_replace[lane] = last_write && (write_parity == replace_parity)
                         && replace_pending[lane][write_group] && arrived[write_group % 2];
    end
  end

  // set tags and written flags change only at a block start or an AHB tap write
  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (block_start || (access_go && tap_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_tag <= '0;
      written <= '0;
    end else begin
      if (access_go && tap_write) begin
        for (int set = 0; set < 3; set++) begin
          if (set_valid[set] && (set_tag[set] == tap_carrier)) begin
            written[set][lane_of_tap][group_of_tap] <= 1'b1;
          end
        end
      end
      if (block_start) begin
        for (int set = 0; set < 3; set++) begin
          if (next_set == 2'(set)) begin
            set_valid[set] <= 1'b1;
            set_tag[set] <= block_tag;
            written[set] <= '0;
          end
          if (kept_start && (active_set == 2'(set))) begin
            written[set] <= '0;
          end
        end
      end
    end
  end

  // pending replacements are set at a block start and only cleared after it
  clock_gate u_replace_gate (
    .clk         (clk),
    .enable      (block_start || (replace_pending != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (replace_clk)
  );

  always_ff @(posedge replace_clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_pending <= '0;
    end else begin
      if (block_start) begin
        replace_pending <= kept_start ? active_written : '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int group = 0; group < G; group++) begin
            if (arrival_replace[lane][group] || (slot_now[group] && arrived[group % 2])) begin
              replace_pending[lane][group] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_passed <= '0;
      landed_parity <= '0;
      replace_parity <= 1'b0;
    end else begin
      if (block_start) begin
        replace_parity <= !block_parity;
        if (kept_start) begin
          for (int group = 0; group < G; group++) begin
            slot_passed[group] <= (landed_parity[group] == !block_parity)
                               || (last_write && (write_group == CW'(group)) && (write_parity == !block_parity));
          end
        end
      end else begin
        slot_passed <= slot_passed | slot_now;
      end
      if (last_write) begin
        landed_parity[write_group] <= write_parity;
      end
    end
  end

  // write-back after the last update of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_set <= '0;
      writeback_word <= 1'b0;
    end else if (last_write && (write_group == CW'(G - 1))) begin
      writeback_pending <= 1'b1;
      writeback_set <= write_set;
      writeback_word <= 1'b0;
    end else if (writeback_go) begin
      writeback_word <= 1'b1;
      if (writeback_word) begin
        writeback_pending <= 1'b0;
      end
    end
  end

  assign writeback_go = writeback_pending && !load_busy && !init_busy;

  // taps written by AHB keep their written value in the bank, also those still to be replaced
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      writeback_skip[bank] = writeback_written[bank / H][2 * (bank % H) + int'(writeback_word)]
                          || replace_pending[bank / H][2 * (bank % H) + int'(writeback_word)];
    end
  end

  // AHB tap accesses take a cycle that the datapath leaves free
  assign access_go = tap_request && !access_busy && !init_busy && !load_busy && !writeback_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_count <= '0;
      access_read <= 1'b0;
      access_bank <= '0;
      tap_done <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      if (access_go) begin
        access_busy <= 1'b1;
        access_count <= tap_write ? 3'd1 : 3'd3;
        access_read <= !tap_write;
        access_bank <= bank_of_tap;
      end else if (access_busy) begin
        if (access_count != 3'd0) begin
          access_count <= access_count - 3'd1;
          tap_done <= access_count == 3'd1;
        end else begin
          access_busy <= 1'b0;
        end
      end
    end
  end

  // read data of an AHB tap read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_busy && access_read && (access_count == 3'd1)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tap_read_data <= bank_read_data[access_bank];
  end

  // bank ports
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_mask[bank] = 4'hF;
      bank_request[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = '0;
      bank_write_data[bank] = '0;
      if (init_busy) begin
        bank_request[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = init_address;
        if ((bank == SPIKE_BANK) && (init_address[0] == 1'(SPIKE_WORD))) begin
          bank_write_data[bank] = 32'h4000_0000;
        end
      end else if (block_start) begin
        bank_request[bank] = 1'b1;
        bank_address[bank] = {block_tag, 1'b0};
      end else if (load_second) begin
        bank_request[bank] = 1'b1;
        bank_address[bank] = {load_tag, 1'b1};
      end else if (writeback_go) begin
        bank_request[bank] = !writeback_skip[bank];
        bank_write[bank] = 1'b1;
        bank_address[bank] = {writeback_tag, writeback_word};
        bank_write_data[bank] = writeback_data[bank];
      end else if (access_go && (bank_of_tap == 3'(bank))) begin
        bank_request[bank] = 1'b1;
        bank_write[bank] = tap_write;
        bank_address[bank] = {tap_carrier, group_of_tap[0]};
        bank_write_data[bank] = tap_write_data;
      end
    end
  end

endmodule

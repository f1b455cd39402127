module issue_control #(
  parameter  int LANES = 4,
  localparam int G     = 16 / LANES,
  localparam int CW    = (G > 4) ? 3 : 2,
  localparam int DELAY = 3 * G - 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_busy,

  input  logic [1:0]        write_block,
  input  logic [5:0]        write_position,
  input  logic [1:0]        write_block_next,
  input  logic [5:0]        write_position_next,
  input  logic [1:0]        short_block,
  input  logic [1:0][5:0]   last_position,

  input  logic              kept,
  input  logic              taps_ready,
  input  logic [1:0]        active_set,
  input  logic [1:0]        next_set,

  input  logic              symbol_taken,
  input  logic              symbol_suppressed,
  input  logic              error_apply,

  output logic [3:0]        candidate_symbol,
  output logic [CW-1:0]     candidate_group,
  output logic [1:0]        candidate_block,
  output logic [3:0]        candidate_base,
  output logic              group_zero_next,
  output logic              lead_ok,

  output logic [1:0]        candidate_set,

  output logic              issue,
  output logic              issue_first,
  output logic [3:0]        issue_symbol,
  output logic              rotate,

  output logic              step,
  output logic              release_error,
  output logic              fetch,
  output logic [CW-1:0]     fetch_group,
  output logic [1:0]        fetch_set,
  output logic              write,
  output logic              write_apply,
  output logic [CW-1:0]     write_group,
  output logic [1:0]        write_set,
  output logic              write_last,
  output logic              write_parity,

  output logic              sum_valid,
  output logic              sum_parity,
  output logic [3:0]        sum_symbol,
  output logic              sum_suppressed
);

  // an update step: valid, group, set, symbol 15, block parity
  localparam int TW = CW + 5;

  logic [2:0]    credits;
  logic          first_group;
  logic [5:0]    newest;
  logic          present_now;
  logic          present_before;
  logic          credit_ok;
  logic          taps_ok;
  logic          issue_next;
  logic [CW-1:0] issue_group;
  logic [1:0]    issue_set;
  logic          issue_parity;
  logic          issue_last_group;
  logic          issue_last_symbol;
  logic          issue_suppressed;
  logic          candidate_suppressed;

  logic          drain;
  logic [4:0]    drained;
  logic          block_done;
  logic          drain_step;
  logic [4:0]    drained_next;
  logic          drain_next;
  logic          wait_over;

  logic [TW-1:0] tags [DELAY];
  logic [TW-1:0] tail;
  logic          tail_valid;
  logic [CW-1:0] tail_group;

  logic [2:0]    record_valid;
  logic [5:0]    record [3];

  // samples of the candidate group are in the windows by the next cycle
  assign first_group = (candidate_symbol == 4'd0) && (candidate_group == '0);
  assign newest = {1'b0, candidate_symbol, 1'b0} + 6'(LANES * int'(candidate_group) + LANES - 1);
  assign present_now = (candidate_block + 2'd1 == write_block_next)
                    || ((candidate_block == write_block_next) && (newest < write_position_next));
  assign present_before = (candidate_block + 2'd1 == write_block)
                       || ((candidate_block == write_block) && (newest < write_position));

  // same-carrier wait of 2G drain steps
  assign block_done = issue && issue_last_group && issue_last_symbol;
  // the drain stops once the last update of the block has been fetched, 3G - 2 steps on
  assign drain_step = drain && !issue && (drained != 5'(3 * G));
  assign drained_next = block_done ? 5'd0 : drained + 5'(drain_step);
  assign drain_next = block_done || (drain && !issue);
  assign wait_over = drained_next >= 5'(2 * G);

  // the issue has reached the block being written, and it issues or has drained four steps
  assign lead_ok = (candidate_block == write_block_next) && (!drain_next || (drained_next >= 5'd4));

  assign credit_ok = (candidate_group != '0) || (credits != 3'd0);
  // a kept block also waits for its load, whose arrival replaces taps written before its start
  assign taps_ok = !first_group || (taps_ready && (!kept || wait_over));
  assign issue_next = !init_busy && present_now && credit_ok && taps_ok;
  assign group_zero_next = !init_busy && (candidate_group == '0) && present_before && credit_ok && taps_ok;
  assign rotate = issue_next && first_group && !kept;
  assign candidate_set = (first_group && !kept) ? next_set : active_set;

  // a symbol reaching past the last sample of a short block is suppressed
  assign candidate_suppressed = short_block[candidate_block[0]]
                             && ({1'b0, candidate_symbol, 1'b0} + 6'd15 > last_position[candidate_block[0]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_symbol <= '0;
      candidate_group <= '0;
      candidate_block <= 2'd1;
      candidate_base <= 4'd7;
      credits <= 3'd4;
      issue <= 1'b0;
      issue_first <= 1'b0;
      issue_group <= '0;
      issue_set <= '0;
      issue_symbol <= '0;
      issue_parity <= 1'b0;
      issue_last_group <= 1'b0;
      issue_last_symbol <= 1'b0;
      issue_suppressed <= 1'b0;
      drain <= 1'b0;
      drained <= 5'(3 * G);
      step <= 1'b0;
    end else begin
      if (issue_next) begin
        if (candidate_group == CW'(G - 1)) begin
          candidate_group <= '0;
          candidate_symbol <= candidate_symbol + 4'd1;
          if (candidate_symbol == 4'd15) begin
            candidate_block <= candidate_block + 2'd1;
            candidate_base <= candidate_base + 4'd7;
          end
        end else begin
          candidate_group <= candidate_group + CW'(1);
        end
      end
      credits <= credits - 3'(issue_next && (candidate_group == '0)) + 3'(symbol_taken) + 3'(symbol_suppressed);
      issue <= issue_next;
      issue_first <= candidate_group == '0;
      issue_group <= candidate_group;
      issue_set <= candidate_set;
      issue_symbol <= candidate_symbol;
      issue_parity <= candidate_block[0];
      issue_last_group <= candidate_group == CW'(G - 1);
      issue_last_symbol <= candidate_symbol == 4'd15;
      issue_suppressed <= candidate_suppressed;
      drain <= drain_next;
      drained <= drained_next;
      step <= issue_next || (drain_next && (drained_next != 5'(3 * G)));
    end
  end

  // symbols to the combiner, three cycles after their last group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      record[0] <= '0;
      record[1] <= '0;
      record[2] <= '0;
    end else begin
      record_valid <= {record_valid[1:0], issue && issue_last_group};
      record[0] <= {issue_parity, issue_symbol, issue_suppressed};
      record[1] <= record[0];
      record[2] <= record[1];
    end
  end

  assign sum_valid = record_valid[2];
  assign {sum_parity, sum_symbol, sum_suppressed} = record[2];

  // update steps follow the issue steps through the regressor delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DELAY; index++) begin
        tags[index] <= '0;
      end
    end else if (step) begin
      tags[0] <= {issue, issue_group, issue_set, issue_last_symbol, issue_parity};
      for (int index = 1; index < DELAY; index++) begin
        tags[index] <= tags[index - 1];
      end
    end
  end

  assign tail = tags[DELAY - 1];
  assign tail_valid = tail[TW-1];
  assign tail_group = tail[TW-2 -: CW];
  assign release_error = step && tail_valid && (tail_group == CW'(G - 1));
  assign fetch = step && tail_valid;
  assign fetch_group = tail_group;
  assign fetch_set = tail[3:2];

  // the tap write follows its multiply by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_apply <= 1'b0;
      write_group <= '0;
      write_set <= '0;
      write_last <= 1'b0;
      write_parity <= 1'b0;
    end else begin
      write <= step && tail_valid;
      write_apply <= error_apply;
      write_group <= tail_group;
      write_set <= tail[3:2];
      write_last <= tail[1];
      write_parity <= tail[0];
    end
  end

endmodule

// Update token register toward the spine, and the key-table queue credits of the four pipes.
module bfc_rebuild_tokens
  import bfc_pkg::*;
  import bfc_rebuild_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  send_t                       send,
  input  logic [RULE_W-1:0]           command_rule,
  input  logic [KEY_W-1:0]            command_key,
  input  logic [RULE_W-1:0]           entry_rule,
  input  logic [KEY_W-1:0]            entry_key,
  input  logic [SPILL_IDX_W-1:0]      entry_spill,
  input  logic [SPILL_IDX_W-1:0]      spill_index,
  input  logic [1:0]                  insert_table,
  input  logic [2:0][7:0]             pending_addr,
  input  logic [2:0][PEEL_W-1:0]      pending_word,
  input  logic [7:0]                  fill_addr,
  input  logic [2:0][PEEL_W-1:0]      fill_word,

  output logic                        upd_valid,
  output logic [3:0]                  upd_op,
  output logic [RULE_W-1:0]           upd_rule,
  output logic [SPILL_IDX_W-1:0]      upd_index,
  output logic [1:0]                  upd_table,
  output logic [7:0]                  upd_addr,
  output logic [WORD_W-1:0]           upd_word,
  output logic [KEY_W-1:0]            upd_key,
  output logic                        upd_flag,
  input  logic [3:0]                  upd_credit,

  output logic                        credit_one,
  output logic                        credit_two,
  output logic                        credit_three,
  output logic                        queues_empty
);

  // TABLE WORDS FROM PEEL WORDS
  function automatic logic [WORD_W-1:0] table_word(input logic [SHADOW_W-1:0] high, input logic [SHADOW_W-1:0] low);
    return {high, low};
  endfunction

  // NEXT TOKEN
  logic [SHADOW_W-1:0]    insert_high;
  logic [SHADOW_W-1:0]    insert_low;

  always_comb begin
    case (insert_table)
      2'd1: begin
        insert_high = pending_word[1][32 +: SHADOW_W];
        insert_low = pending_word[1][0 +: SHADOW_W];
      end
      2'd2: begin
        insert_high = pending_word[2][32 +: SHADOW_W];
        insert_low = pending_word[2][0 +: SHADOW_W];
      end
      default: begin
        insert_high = pending_word[0][32 +: SHADOW_W];
        insert_low = pending_word[0][0 +: SHADOW_W];
      end
    endcase
  end

  logic                   next_valid;
  logic [3:0]             next_op;
  logic [RULE_W-1:0]      next_rule;
  logic [SPILL_IDX_W-1:0] next_index;
  logic [1:0]             next_table;
  logic [7:0]             next_addr;
  logic [WORD_W-1:0]      next_word;
  logic [KEY_W-1:0]       next_key;
  logic                   next_flag;

  always_comb begin
    next_valid = send != SEND_NONE;
    next_op = UPD_NONE;
    next_rule = '0;
    next_index = '0;
    next_table = '0;
    next_addr = '0;
    next_word = '0;
    next_key = '0;
    next_flag = 1'b0;
    case (send)
      SEND_SEED: begin
        next_op = UPD_SEED;
        next_key = command_key;
      end
      SEND_INSERT_TABLE: begin
        next_op = UPD_INSERT_TABLE;
        next_rule = command_rule;
        next_table = insert_table;
        next_addr = pending_addr[insert_table];
        next_word = table_word(insert_high, insert_low);
        next_key = command_key;
      end
      SEND_INSERT_SPILL: begin
        next_op = UPD_INSERT_SPILL;
        next_rule = command_rule;
        next_index = spill_index;
        next_key = command_key;
      end
      SEND_KEY_WRITE: begin
        next_op = UPD_KEY_WRITE;
        next_rule = entry_rule;
        next_key = entry_key;
        next_flag = 1'b1;
      end
      SEND_KEY_CLEAR: begin
        next_op = UPD_KEY_WRITE;
        next_rule = entry_rule;
      end
      SEND_DELETE_SPILL: begin
        next_op = UPD_DELETE_SPILL;
        next_rule = entry_rule;
        next_index = entry_spill;
      end
      SEND_FILL: begin
        next_op = UPD_FILL;
        next_addr = fill_addr;
        next_key = {(KEY_W - 3 * WORD_W)'(0),
                    table_word(fill_word[2][32 +: SHADOW_W], fill_word[2][0 +: SHADOW_W]),
                    table_word(fill_word[1][32 +: SHADOW_W], fill_word[1][0 +: SHADOW_W]),
                    table_word(fill_word[0][32 +: SHADOW_W], fill_word[0][0 +: SHADOW_W])};
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  // OUTPUT REGISTER
  // The register is clocked only while a token goes out or the previous one is cleared.
  logic                   output_load;
  logic                   output_clk;

  assign output_load = reset | next_valid | upd_valid;

  bfc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      upd_valid <= 1'b0;
      upd_op <= UPD_NONE;
      upd_rule <= '0;
      upd_index <= '0;
      upd_table <= '0;
      upd_addr <= '0;
      upd_word <= '0;
      upd_key <= '0;
      upd_flag <= 1'b0;
    end else begin
      upd_valid <= next_valid;
      upd_op <= next_op;
      upd_rule <= next_rule;
      upd_index <= next_index;
      upd_table <= next_table;
      upd_addr <= next_addr;
      upd_word <= next_word;
      upd_key <= next_key;
      upd_flag <= next_flag;
    end
  end

  // CREDITS
  localparam int CREDIT_W = $clog2(KQ_DEPTH + 1);

  logic [3:0]                 credit_q;
  logic [3:0][CREDIT_W-1:0]   count_q;
  logic [3:0][CREDIT_W-1:0]   next_count;
  logic                       spend;

  assign spend = send == SEND_INSERT_TABLE || send == SEND_INSERT_SPILL || send == SEND_KEY_WRITE || send == SEND_KEY_CLEAR || send == SEND_DELETE_SPILL;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= upd_credit;
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      next_count[pipe] = count_q[pipe] + CREDIT_W'(credit_q[pipe]) - CREDIT_W'(spend);
    end
  end

  // The status flags are registered for the next counts, with the token decision entering only the last select.
  logic [3:0]                 none_next;
  logic [3:0]                 few_next;
  logic [3:0]                 short_next;
  logic [3:0]                 full_next;

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      case ({credit_q[pipe], spend})
        2'b01: begin
          none_next[pipe] = count_q[pipe] <= CREDIT_W'(1);
          few_next[pipe] = count_q[pipe] <= CREDIT_W'(2);
          short_next[pipe] = count_q[pipe] <= CREDIT_W'(3);
          full_next[pipe] = 1'b0;
        end
        2'b10: begin
          none_next[pipe] = 1'b0;
          few_next[pipe] = count_q[pipe] == '0;
          short_next[pipe] = count_q[pipe] <= CREDIT_W'(1);
          full_next[pipe] = count_q[pipe] == CREDIT_W'(KQ_DEPTH - 1);
        end
        default: begin
          none_next[pipe] = count_q[pipe] == '0;
          few_next[pipe] = count_q[pipe] <= CREDIT_W'(1);
          short_next[pipe] = count_q[pipe] <= CREDIT_W'(2);
          full_next[pipe] = count_q[pipe] == CREDIT_W'(KQ_DEPTH);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= {4{CREDIT_W'(KQ_DEPTH)}};
      credit_one <= 1'b1;
      credit_two <= 1'b1;
      credit_three <= 1'b1;
      queues_empty <= 1'b1;
    end else begin
      count_q <= next_count;
      credit_one <= ~|none_next;
      credit_two <= ~|few_next;
      credit_three <= ~|short_next;
      queues_empty <= &full_next;
    end
  end

  // CHECKS
  // The checks wait for a reset held for eight cycles, because the state before it is arbitrary and the
  // reset chain itself starts with random values.
  logic [3:0] reset_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end else begin
      reset_cycles <= 4'd0;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(spend && !credit_one));
      for (int pipe = 0; pipe < 4; pipe++) begin
        assert (count_q[pipe] <= CREDIT_W'(KQ_DEPTH));
      end
      assert (credit_one == (count_q[0] != '0 && count_q[1] != '0 && count_q[2] != '0 && count_q[3] != '0));
    end
  end

endmodule

// Lookup pipe partition: exact-match classification of one packet pipeline's flow keys.
module bfc_pipe
  import bfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   key_valid,
  input  logic [KEY_W-1:0]       key_data,
  input  logic [TAG_W-1:0]       key_tag,
  output logic                   key_ready,

  output logic                   res_valid,
  output logic                   res_hit,
  output logic                   res_spill,
  output logic [RULE_W-1:0]      res_rule,
  output logic [TAG_W-1:0]       res_tag,

  input  logic                   upd_valid,
  input  logic [3:0]             upd_op,
  input  logic [RULE_W-1:0]      upd_rule,
  input  logic [SPILL_IDX_W-1:0] upd_index,
  input  logic [1:0]             upd_table,
  input  logic [7:0]             upd_addr,
  input  logic [WORD_W-1:0]      upd_word,
  input  logic [KEY_W-1:0]       upd_key,
  input  logic                   upd_flag,
  output logic                   upd_credit
);

  // RESET AND ZERO WALK
  logic                   reset_n_q;
  logic                   walk_q;
  logic [7:0]             walk_addr_q;
  logic                   walk_last;
  logic                   key_ready_q;

  // UPDATES
  logic                   epoch;
  logic [SEED_W-1:0]      active_seed;
  logic [RULE_W-1:0]      token_rule;
  logic [SPILL_IDX_W-1:0] token_index;
  logic [7:0]             token_addr;
  logic [KEY_W-1:0]       token_key;
  logic                   spill_insert;
  logic                   spill_delete;
  logic                   retire;
  logic                   queue_push;
  logic                   queue_word_valid;
  logic                   fill;
  logic                   insert_table;
  logic                   table_write;
  logic [1:0]             table_select;
  logic [7:0]             table_addr;
  logic [WORD_W-1:0]      table_word;
  logic                   table_epoch;

  // L0
  logic                   l0_valid_q;
  logic [KEY_W-1:0]       l0_key_q;
  logic [TAG_W-1:0]       l0_tag_q;

  // L1
  logic                   l1_valid_q;
  logic                   l1_epoch_q;
  logic [KEY_W-1:0]       l1_key_q;
  logic [TAG_W-1:0]       l1_tag_q;

  // L2
  logic                   l2_valid_q;
  logic                   l2_epoch_q;
  logic [KEY_W-1:0]       l2_key_q;
  logic [TAG_W-1:0]       l2_tag_q;
  logic [SLOT_W-1:0]      hash_slot [3];
  logic [CHECK_W-1:0]     hash_check;
  logic                   spill_hit;
  logic [RULE_W-1:0]      spill_rule;

  // L3
  logic                   l3_valid_q;
  logic                   l3_epoch_q;
  logic [2:0]             l3_half_q;
  logic [CHECK_W-1:0]     l3_check_q;
  logic [KEY_W-1:0]       l3_key_q;
  logic [TAG_W-1:0]       l3_tag_q;
  logic                   l3_spill_hit_q;
  logic [RULE_W-1:0]      l3_spill_rule_q;

  // L4
  logic [15:0]            slot_xor;
  logic                   check_ok;
  logic                   l4_valid_q;
  logic                   l4_read_q;
  logic [RULE_W-1:0]      l4_rule_q;
  logic [KEY_W-1:0]       l4_key_q;
  logic [TAG_W-1:0]       l4_tag_q;
  logic                   l4_spill_hit_q;
  logic [RULE_W-1:0]      l4_spill_rule_q;

  // L5
  logic                   l5_valid_q;
  logic [3:0]             l5_bank_q;        // bank that was read, one-hot
  logic [RULE_W-1:0]      l5_rule_q;
  logic [KEY_W-1:0]       l5_key_q;
  logic [TAG_W-1:0]       l5_tag_q;
  logic                   l5_spill_hit_q;

  // L6
  logic [KEYWORD_W-1:0]   key_word;
  logic                   l6_valid_q;
  logic                   l6_word_valid_q;
  logic [KEY_W-1:0]       l6_word_key_q;
  logic [RULE_W-1:0]      l6_rule_q;
  logic [KEY_W-1:0]       l6_key_q;
  logic [TAG_W-1:0]       l6_tag_q;
  logic                   l6_spill_hit_q;

  // L7
  logic                   table_hit;
  logic                   any_hit;
  logic                   res_valid_q;
  logic                   res_hit_q;
  logic                   res_spill_q;
  logic [RULE_W-1:0]      res_rule_q;
  logic [TAG_W-1:0]       res_tag_q;

  // TABLE SRAMS, [table][epoch]
  logic                   table_ce [3][2];
  logic                   table_we [3][2];
  logic [7:0]             table_sram_addr [3][2];
  logic [WORD_W-1:0]      table_wdata [3][2];
  logic [WORD_W-1:0]      table_rdata [3][2];
  logic                   table_lookup [3][2];

  // KEY-TABLE SRAMS AND QUEUE
  logic [3:0]             key_read;
  logic [3:0]             key_ce;
  logic [3:0]             key_we;
  logic [7:0]             key_addr [4];
  logic [KEYWORD_W-1:0]   key_wdata;
  logic [KEYWORD_W-1:0]   key_rdata [4];
  logic [3:0]             queue_write_bank;
  logic [7:0]             queue_write_addr;
  logic [KEY_W:0]         queue_write_word;
  logic                   force_bubble;
  logic                   credit_q;

  // RESET AND ZERO WALK
  // The port flops (key_ready, l0 valid, res_*, upd_credit) take rst_n straight from the pin, so that the ports
  // go quiet at the first edge of a reset. Every other flop uses a registered copy, which keeps the wide reset
  // tree inside the partition.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign walk_last = walk_q & (walk_addr_q == 8'hff);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      walk_q <= 1'b1;
      walk_addr_q <= '0;
    end else if (walk_q) begin
      walk_addr_q <= walk_addr_q + 1'b1;
      if (walk_last) begin
        walk_q <= 1'b0;
      end
    end
  end

  // KEY READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ready_q <= 1'b0;
    end else begin
      key_ready_q <= (~walk_q | walk_last) & ~insert_table & ~force_bubble;
    end
  end

  assign key_ready = key_ready_q;

  // UPDATE TOKENS
  bfc_pipe_update u_update (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .walk             (walk_q),
    .upd_valid        (upd_valid),
    .upd_op           (upd_op),
    .upd_rule         (upd_rule),
    .upd_index        (upd_index),
    .upd_table        (upd_table),
    .upd_addr         (upd_addr),
    .upd_word         (upd_word),
    .upd_key          (upd_key),
    .upd_flag         (upd_flag),
    .epoch            (epoch),
    .active_seed      (active_seed),
    .token_rule       (token_rule),
    .token_index      (token_index),
    .token_addr       (token_addr),
    .token_key        (token_key),
    .spill_insert     (spill_insert),
    .spill_delete     (spill_delete),
    .retire           (retire),
    .queue_push       (queue_push),
    .queue_word_valid (queue_word_valid),
    .fill             (fill),
    .insert_table     (insert_table),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_addr       (table_addr),
    .table_word       (table_word),
    .table_epoch      (table_epoch)
  );

  // L0 PORT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid_q <= 1'b0;
    end else begin
      l0_valid_q <= key_valid & key_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    l0_key_q <= key_data;
    l0_tag_q <= key_tag;
  end

  // L1, L2 HASH
  // The hash takes the seed of the epoch in force during the lookup's L0 cycle, which is the epoch that the
  // lookup carries from here on.
  bfc_hash u_hash (
    .clk   (clk),
    .key   (l0_key_q),
    .seed  (active_seed),
    .h0    (hash_slot[0]),
    .h1    (hash_slot[1]),
    .h2    (hash_slot[2]),
    .check (hash_check)
  );

  // L1, L2 SPILL MATCH
  bfc_pipe_spill u_spill (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .epoch        (epoch),
    .insert       (spill_insert),
    .delete       (spill_delete),
    .retire       (retire),
    .index        (token_index),
    .rule         (token_rule),
    .key          (token_key),
    .lookup_key   (l0_key_q),
    .lookup_valid (l1_valid_q),
    .hit          (spill_hit),
    .hit_rule     (spill_rule)
  );

  // L1, L2 PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= l0_valid_q;
      l2_valid_q <= l1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    l1_epoch_q <= epoch;
    l1_key_q <= l0_key_q;
    l1_tag_q <= l0_tag_q;
    l2_epoch_q <= l1_epoch_q;
    l2_key_q <= l1_key_q;
    l2_tag_q <= l1_tag_q;
  end

  // L3 TABLE ACCESS
  // A table is read only by lookups of its epoch, FILL writes only the inactive epoch, and the INSERT_TABLE
  // write comes in an empty L2 slot. A read and a write therefore never meet on one table, provided that FILL
  // stays 32 cycles clear of FLIP.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int e = 0; e < 2; e++) begin
        logic bubble_write;
        logic fill_write;

        table_lookup[t][e] = l2_valid_q & (l2_epoch_q == e[0]);
        bubble_write = table_write & (table_epoch == e[0]) & (table_select == 2'(t));
        fill_write = fill & (epoch != e[0]);

        table_ce[t][e] = walk_q | table_lookup[t][e] | bubble_write | fill_write;
        table_we[t][e] = walk_q | bubble_write | fill_write;

        if (walk_q) begin
          table_sram_addr[t][e] = walk_addr_q;
        end else if (bubble_write) begin
          table_sram_addr[t][e] = table_addr;
        end else if (fill_write) begin
          table_sram_addr[t][e] = token_addr;
        end else begin
          table_sram_addr[t][e] = hash_slot[t][SLOT_W-1:1];
        end

        table_wdata[t][e] = ({WORD_W{bubble_write}} & table_word)
                          | ({WORD_W{fill_write}} & token_key[WORD_W*t +: WORD_W]);
      end
    end
  end

  bfc_sram_256x32 u_tbl_t0_e0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[0][0]),
    .we      (table_we[0][0]),
    .addr    (table_sram_addr[0][0]),
    .wdata   (table_wdata[0][0]),
    .rdata   (table_rdata[0][0])
  );

  bfc_sram_256x32 u_tbl_t0_e1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[0][1]),
    .we      (table_we[0][1]),
    .addr    (table_sram_addr[0][1]),
    .wdata   (table_wdata[0][1]),
    .rdata   (table_rdata[0][1])
  );

  bfc_sram_256x32 u_tbl_t1_e0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[1][0]),
    .we      (table_we[1][0]),
    .addr    (table_sram_addr[1][0]),
    .wdata   (table_wdata[1][0]),
    .rdata   (table_rdata[1][0])
  );

  bfc_sram_256x32 u_tbl_t1_e1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[1][1]),
    .we      (table_we[1][1]),
    .addr    (table_sram_addr[1][1]),
    .wdata   (table_wdata[1][1]),
    .rdata   (table_rdata[1][1])
  );

  bfc_sram_256x32 u_tbl_t2_e0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[2][0]),
    .we      (table_we[2][0]),
    .addr    (table_sram_addr[2][0]),
    .wdata   (table_wdata[2][0]),
    .rdata   (table_rdata[2][0])
  );

  bfc_sram_256x32 u_tbl_t2_e1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[2][1]),
    .we      (table_we[2][1]),
    .addr    (table_sram_addr[2][1]),
    .wdata   (table_wdata[2][1]),
    .rdata   (table_rdata[2][1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      l3_valid_q <= 1'b0;
    end else begin
      l3_valid_q <= l2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    l3_epoch_q <= l2_epoch_q;
    l3_half_q <= {hash_slot[2][0], hash_slot[1][0], hash_slot[0][0]};
    l3_check_q <= hash_check;
    l3_key_q <= l2_key_q;
    l3_tag_q <= l2_tag_q;
    l3_spill_hit_q <= spill_hit;
    l3_spill_rule_q <= spill_rule;
  end

  // L4 SLOT SELECT, XOR, CHECK
  always_comb begin
    slot_xor = '0;
    for (int t = 0; t < 3; t++) begin
      logic [WORD_W-1:0] word;

      word = l3_epoch_q ? table_rdata[t][1] : table_rdata[t][0];
      slot_xor = slot_xor ^ (l3_half_q[t] ? word[31:16] : word[15:0]);
    end
  end

  assign check_ok = (slot_xor[15:RULE_W] == l3_check_q);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      l4_valid_q <= 1'b0;
      l4_read_q <= 1'b0;
    end else begin
      l4_valid_q <= l3_valid_q;
      l4_read_q <= l3_valid_q & check_ok;
    end
  end

  always_ff @(posedge clk) begin
    l4_rule_q <= slot_xor[RULE_W-1:0];
    l4_key_q <= l3_key_q;
    l4_tag_q <= l3_tag_q;
    l4_spill_hit_q <= l3_spill_hit_q;
    l4_spill_rule_q <= l3_spill_rule_q;
  end

  // L5 KEY-TABLE ACCESS
  bfc_pipe_key_queue u_key_queue (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_rule    (token_rule),
    .push_word    ({queue_word_valid, token_key}),
    .read         (l4_read_q),
    .read_bank    (l4_rule_q[RULE_W-1:RULE_W-2]),
    .write_bank   (queue_write_bank),
    .write_addr   (queue_write_addr),
    .write_word   (queue_write_word),
    .force_bubble (force_bubble)
  );

  assign key_wdata = {queue_write_word[KEY_W], {(KEYWORD_W-KEY_W-1){1'b0}}, queue_write_word[KEY_W-1:0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      key_read[b] = l4_read_q & (l4_rule_q[RULE_W-1:RULE_W-2] == 2'(b));
      key_ce[b] = walk_q | key_read[b] | queue_write_bank[b];
      key_we[b] = walk_q | queue_write_bank[b];
      if (key_read[b]) begin
        key_addr[b] = l4_rule_q[7:0];
      end else if (walk_q) begin
        key_addr[b] = walk_addr_q;
      end else begin
        key_addr[b] = queue_write_addr;
      end
    end
  end

  bfc_sram_256x128 u_key_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (key_ce[0]),
    .we      (key_we[0]),
    .addr    (key_addr[0]),
    .wdata   (key_wdata),
    .rdata   (key_rdata[0])
  );

  bfc_sram_256x128 u_key_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (key_ce[1]),
    .we      (key_we[1]),
    .addr    (key_addr[1]),
    .wdata   (key_wdata),
    .rdata   (key_rdata[1])
  );

  bfc_sram_256x128 u_key_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (key_ce[2]),
    .we      (key_we[2]),
    .addr    (key_addr[2]),
    .wdata   (key_wdata),
    .rdata   (key_rdata[2])
  );

  bfc_sram_256x128 u_key_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (key_ce[3]),
    .we      (key_we[3]),
    .addr    (key_addr[3]),
    .wdata   (key_wdata),
    .rdata   (key_rdata[3])
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      l5_valid_q <= 1'b0;
      l5_bank_q <= '0;
      l5_spill_hit_q <= 1'b0;
    end else begin
      l5_valid_q <= l4_valid_q;
      l5_bank_q <= key_read;
      l5_spill_hit_q <= l4_spill_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= |queue_write_bank;
    end
  end

  // A spill hit reports the spill rule, so the two rules share one register from here on.
  always_ff @(posedge clk) begin
    l5_rule_q <= l4_spill_hit_q ? l4_spill_rule_q : l4_rule_q;
    l5_key_q <= l4_key_q;
    l5_tag_q <= l4_tag_q;
  end

  assign upd_credit = credit_q;

  // L6 BANK MUX
  // Only the bank that was read is selected, so macros that were idle or written in L5 never reach the word.
  always_comb begin
    key_word = '0;
    for (int b = 0; b < 4; b++) begin
      key_word = key_word | ({KEYWORD_W{l5_bank_q[b]}} & key_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      l6_valid_q <= 1'b0;
      l6_word_valid_q <= 1'b0;
      l6_spill_hit_q <= 1'b0;
    end else begin
      l6_valid_q <= l5_valid_q;
      l6_word_valid_q <= key_word[KEYWORD_W-1];
      l6_spill_hit_q <= l5_spill_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    l6_word_key_q <= key_word[KEY_W-1:0];
    l6_rule_q <= l5_rule_q;
    l6_key_q <= l5_key_q;
    l6_tag_q <= l5_tag_q;
  end

  // L7 COMPARE AND RESULT
  assign table_hit = l6_word_valid_q & (l6_word_key_q == l6_key_q);
  assign any_hit = l6_spill_hit_q | table_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_hit_q <= 1'b0;
      res_spill_q <= 1'b0;
      res_rule_q <= '0;
      res_tag_q <= '0;
    end else begin
      res_valid_q <= l6_valid_q;
      res_hit_q <= l6_valid_q & any_hit;
      res_spill_q <= l6_valid_q & l6_spill_hit_q;
      res_rule_q <= {RULE_W{l6_valid_q & any_hit}} & l6_rule_q;
      res_tag_q <= {TAG_W{l6_valid_q}} & l6_tag_q;
    end
  end

  assign res_valid = res_valid_q;
  assign res_hit = res_hit_q;
  assign res_spill = res_spill_q;
  assign res_rule = res_rule_q;
  assign res_tag = res_tag_q;

  // SCAN
  // Chains are stitched in the flow, so the RTL leaves scan_in unread and ties scan_out low.
  assign scan_out = 2'b00;

  // CHECKS
  // The checks wait for a reset held for eight cycles, because the state before it is arbitrary and the
  // reset chain itself starts with random values.
  logic [3:0] reset_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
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

  always @(posedge clk) begin
    if (checks_armed && reset_n_q) begin
      for (int t = 0; t < 3; t++) begin
        for (int e = 0; e < 2; e++) begin
          assert (!(table_lookup[t][e] && table_we[t][e]));
        end
      end
    end
  end

endmodule

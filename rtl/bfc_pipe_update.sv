// Update token capture, epoch and seeds of one lookup pipe.
module bfc_pipe_update
  import bfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   walk,

  input  logic                   upd_valid,
  input  logic [3:0]             upd_op,
  input  logic [RULE_W-1:0]      upd_rule,
  input  logic [SPILL_IDX_W-1:0] upd_index,
  input  logic [1:0]             upd_table,
  input  logic [7:0]             upd_addr,
  input  logic [WORD_W-1:0]      upd_word,
  input  logic [KEY_W-1:0]       upd_key,
  input  logic                   upd_flag,

  output logic                   epoch,
  output logic [SEED_W-1:0]      active_seed,

  output logic [RULE_W-1:0]      token_rule,
  output logic [SPILL_IDX_W-1:0] token_index,
  output logic [7:0]             token_addr,
  output logic [KEY_W-1:0]       token_key,

  output logic                   spill_insert,
  output logic                   spill_delete,
  output logic                   retire,
  output logic                   queue_push,
  output logic                   queue_word_valid,
  output logic                   fill,
  output logic                   insert_table,

  output logic                   table_write,    // in the bubble's L2 cycle
  output logic [1:0]             table_select,
  output logic [7:0]             table_addr,
  output logic [WORD_W-1:0]      table_word,
  output logic                   table_epoch
);

  localparam int FLIP_FILL_GAP = 32;

  logic                   token_valid_q;
  logic [3:0]             token_op_q;
  logic [RULE_W-1:0]      token_rule_q;
  logic [SPILL_IDX_W-1:0] token_index_q;
  logic [1:0]             token_table_q;
  logic [7:0]             token_addr_q;
  logic [WORD_W-1:0]      token_word_q;
  logic [KEY_W-1:0]       token_key_q;
  logic                   token_flag_q;

  logic                   is_insert_table;
  logic                   is_insert_spill;
  logic                   is_key_write;
  logic                   is_delete_spill;
  logic                   is_fill;
  logic                   is_seed;
  logic                   is_flip;
  logic                   is_retire;

  logic                   epoch_q;
  logic [SEED_W-1:0]      active_seed_q;
  logic [SEED_W-1:0]      inactive_seed_q;
  logic                   active_seed_clk;
  logic                   inactive_seed_clk;

  logic [3:0]             insert_delay_q;
  logic                   table_clk;
  logic [1:0]             table_select_q;
  logic [7:0]             table_addr_q;
  logic [WORD_W-1:0]      table_word_q;
  logic                   table_epoch_q;

  logic [$clog2(FLIP_FILL_GAP)-1:0] flip_recent_q;

  // TOKEN CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= 1'b0;
    end else begin
      token_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_op_q <= upd_op;
    token_rule_q <= upd_rule;
    token_index_q <= upd_index;
    token_table_q <= upd_table;
    token_addr_q <= upd_addr;
    token_word_q <= upd_word;
    token_key_q <= upd_key;
    token_flag_q <= upd_flag;
  end

  // DECODE
  assign is_insert_table = token_valid_q & (token_op_q == UPD_INSERT_TABLE);
  assign is_insert_spill = token_valid_q & (token_op_q == UPD_INSERT_SPILL);
  assign is_key_write = token_valid_q & (token_op_q == UPD_KEY_WRITE);
  assign is_delete_spill = token_valid_q & (token_op_q == UPD_DELETE_SPILL);
  assign is_fill = token_valid_q & (token_op_q == UPD_FILL);
  assign is_seed = token_valid_q & (token_op_q == UPD_SEED);
  assign is_flip = token_valid_q & (token_op_q == UPD_FLIP);
  assign is_retire = token_valid_q & (token_op_q == UPD_RETIRE);

  assign spill_insert = is_insert_spill;
  assign spill_delete = is_delete_spill;
  assign retire = is_retire;
  assign fill = is_fill;
  assign insert_table = is_insert_table;

  assign queue_push = is_insert_table | is_insert_spill | is_key_write | is_delete_spill;
  assign queue_word_valid = is_insert_table | is_insert_spill | (is_key_write & token_flag_q);

  assign token_rule = token_rule_q;
  assign token_index = token_index_q;
  assign token_addr = token_addr_q;
  assign token_key = token_key_q;

  // EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
    end else if (is_flip) begin
      epoch_q <= ~epoch_q;
    end
  end

  assign epoch = epoch_q;

  // SEEDS
  // The seeds are held as active and inactive rather than by epoch number, and FLIP swaps them, so the hash
  // input needs no epoch mux.
  bfc_clock_gate u_active_seed_gate (
    .clk       (clk),
    .enable    (~rst_n | is_flip),
    .scan_en   (scan_en),
    .gated_clk (active_seed_clk)
  );

  bfc_clock_gate u_inactive_seed_gate (
    .clk       (clk),
    .enable    (~rst_n | is_flip | is_seed),
    .scan_en   (scan_en),
    .gated_clk (inactive_seed_clk)
  );

  always_ff @(posedge active_seed_clk) begin
    if (!rst_n) begin
      active_seed_q <= SEED_RESET0;
    end else begin
      active_seed_q <= inactive_seed_q;
    end
  end

  always_ff @(posedge inactive_seed_clk) begin
    if (!rst_n) begin
      inactive_seed_q <= SEED_RESET1;
    end else if (is_flip) begin
      inactive_seed_q <= active_seed_q;
    end else begin
      inactive_seed_q <= token_key_q;
    end
  end

  assign active_seed = active_seed_q;

  // INSERT_TABLE WRITE
  // The write waits for the empty slot that key_ready makes, which reaches L2 four cycles after the token.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_delay_q <= '0;
    end else begin
      insert_delay_q <= {insert_delay_q[2:0], is_insert_table};
    end
  end

  bfc_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (is_insert_table),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_select_q <= token_table_q;
    table_addr_q <= token_addr_q;
    table_word_q <= token_word_q;
    table_epoch_q <= epoch_q;
  end

  assign table_write = insert_delay_q[3];
  assign table_select = table_select_q;
  assign table_addr = table_addr_q;
  assign table_word = table_word_q;
  assign table_epoch = table_epoch_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_recent_q <= '0;
    end else if (is_flip) begin
      flip_recent_q <= '1;
    end else if (flip_recent_q != '0) begin
      flip_recent_q <= flip_recent_q - 1'b1;
    end
  end

  // The checks wait for a reset held for eight cycles, because the state before it is arbitrary and the
  // reset chain itself starts with random values.
  logic [3:0] reset_cycles = 4'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    if (checks_armed && rst_n) begin
      token_in_walk: assert (!(token_valid_q && walk));
      insert_table_spacing: assert (!(is_insert_table && (insert_delay_q[2:0] != 3'b000)));
      fill_after_flip: assert (!(is_fill && (flip_recent_q != '0)));
    end
  end

endmodule

// Rule pipeline of the rebuild engine: master key list access, key register, seeds and hash.
module bfc_rebuild_rule_pipe
  import bfc_pkg::*;
  import bfc_rebuild_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      epoch,
  input  logic                      seed_write,
  input  logic [KEY_W-1:0]          command_key,

  input  logic                      issue_valid,
  input  entry_kind_t               issue_kind,
  input  logic [RULE_W-1:0]         issue_rule,
  input  logic [1:0]                issue_table,

  input  logic                      zero_valid,
  input  logic [7:0]                zero_addr,
  input  logic                      write_valid,
  input  logic [RULE_W-1:0]         write_rule,
  input  master_word_t              write_word,

  output logic [3:0]                mkl_ce,
  output logic [3:0]                mkl_we,
  output logic [3:0][7:0]           mkl_addr,
  output logic [KEYWORD_W-1:0]      mkl_wdata,
  input  logic [3:0][KEYWORD_W-1:0] mkl_rdata,

  output logic                      k_valid,
  output entry_kind_t               k_kind,
  output logic                      k_present,
  output logic [KEY_W-1:0]          k_key,
  output logic                      match_valid,
  output logic [RULE_W-1:0]         match_rule,

  output logic                      r_valid,
  output logic                      r_modify,
  output peel_op_t                  r_op,
  output logic [RULE_W-1:0]         r_rule,
  output logic [1:0]                r_table,
  output logic [2:0][SLOT_W-1:0]    r_slot,

  output logic                      m_valid,
  output entry_kind_t               m_kind,
  output logic [RULE_W-1:0]         m_rule,
  output logic [1:0]                m_table,
  output logic [SHADOW_W-1:0]       m_base,
  output logic [CHECK_W-1:0]        m_check,

  output logic                      busy,
  output logic                      e_valid,
  output entry_kind_t               e_kind,
  output logic [RULE_W-1:0]         e_rule,
  output logic                      e_present,
  output logic [1:0]                e_state,
  output logic [SPILL_IDX_W-1:0]    e_spill,
  output logic [KEY_W-1:0]          e_key,
  output logic [1:0]                tokens_in_flight,
  output logic                      write_block
);

  // SEEDS
  logic [SEED_W-1:0] seed0_q;
  logic [SEED_W-1:0] seed1_q;
  logic              seed0_load;
  logic              seed1_load;
  logic              seed0_clk;
  logic              seed1_clk;

  assign seed0_load = reset | (seed_write & epoch);
  assign seed1_load = reset | (seed_write & ~epoch);

  bfc_clock_gate u_seed0_gate (
    .clk       (clk),
    .enable    (seed0_load),
    .scan_en   (scan_en),
    .gated_clk (seed0_clk)
  );

  bfc_clock_gate u_seed1_gate (
    .clk       (clk),
    .enable    (seed1_load),
    .scan_en   (scan_en),
    .gated_clk (seed1_clk)
  );

  always_ff @(posedge seed0_clk) begin
    if (reset) begin
      seed0_q <= SEED_RESET0;
    end else if (seed_write && epoch) begin
      seed0_q <= command_key;
    end
  end

  always_ff @(posedge seed1_clk) begin
    if (reset) begin
      seed1_q <= SEED_RESET1;
    end else if (seed_write && !epoch) begin
      seed1_q <= command_key;
    end
  end

  // STAGE A: MASTER LIST READ
  logic              a_valid;
  entry_kind_t       a_kind;
  logic [RULE_W-1:0] a_rule;
  logic [1:0]        a_table;
  logic              a_reads;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      a_kind <= issue_kind;
      a_rule <= issue_rule;
      a_table <= issue_table;
    end
  end

  assign a_reads = a_valid & (a_kind != ENTRY_INSERT);

  // STAGE K: MASTER WORD, KEY REGISTER
  logic [RULE_W-1:0] k_rule;
  master_word_t      k_word;
  logic              k_uses_command_key;
  logic              k_uses_inactive_seed;
  logic [1:0]        k_table;
  peel_op_t          k_op;
  logic              k_writes_back;
  logic [KEY_W-1:0]  key_q;
  logic              key_load;
  logic              key_clk;
  logic [SEED_W-1:0] seed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      k_kind <= a_kind;
      k_rule <= a_rule;
      k_table <= a_table;
    end
  end

  assign k_word = mkl_rdata[k_rule[RULE_W-1:RULE_W-2]];
  assign k_present = k_word.valid;
  assign k_key = k_word.key;

  // KEY COMPARE
  // The compare with the command register is registered, because it follows the SRAM data and the bank select.
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= k_valid & (k_kind == ENTRY_COMPARE | (k_kind == ENTRY_CHECK & k_word.state != STATE_STAGED))
                     & k_word.valid & (k_word.key == command_key);
    end
  end

  always_ff @(posedge clk) begin
    match_rule <= k_rule;
  end

  assign k_uses_command_key = k_kind == ENTRY_LOOKUP || k_kind == ENTRY_INSERT;
  assign k_uses_inactive_seed = k_kind == ENTRY_ADD || k_kind == ENTRY_PEEL || k_kind == ENTRY_SUSPECT || k_kind == ENTRY_ASSIGN;

  always_comb begin
    k_op = PEEL_NONE;
    case (k_kind)
      ENTRY_ADD: begin
        if (k_word.valid) begin
          k_op = PEEL_ADD;
        end
      end
      ENTRY_RESTORE: begin
        if (k_word.valid && k_word.state == STATE_TABLE) begin
          k_op = PEEL_ADD;
        end
      end
      ENTRY_PEEL: begin
        k_op = PEEL_TAKE;
      end
      ENTRY_SUSPECT: begin
        if (k_word.valid) begin
          k_op = PEEL_READ;
        end
      end
      ENTRY_ASSIGN: begin
        k_op = PEEL_ASSIGN;
      end
      ENTRY_LOOKUP: begin
        k_op = PEEL_READ;
      end
      ENTRY_DELETE: begin
        if (k_word.valid && k_word.state == STATE_TABLE) begin
          k_op = PEEL_REMOVE;
        end
      end
      ENTRY_INSERT: begin
        k_op = PEEL_ASSIGN;
      end
      default: begin
        k_op = PEEL_NONE;
      end
    endcase
  end

  assign k_writes_back = (k_kind == ENTRY_ASSIGN) & (k_word.state != STATE_TABLE);
  // The key register loads for every hashing entry, valid or not, so its enable does not wait for the SRAM data.
  assign key_load = k_valid & (k_kind != ENTRY_COMPARE) & (k_kind != ENTRY_CHECK) & (k_kind != ENTRY_FETCH);

  bfc_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_load),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  // The chosen seed is registered with the key, so the first hash stage starts from flops.
  always_ff @(posedge key_clk) begin
    if (key_load) begin
      key_q <= k_uses_command_key ? command_key : k_word.key;
      seed_q <= (k_uses_inactive_seed ^ epoch) ? seed1_q : seed0_q;
    end
  end

  // HASH
  logic [SLOT_W-1:0]  hash0;
  logic [SLOT_W-1:0]  hash1;
  logic [SLOT_W-1:0]  hash2;
  logic [CHECK_W-1:0] hash_check;

  bfc_hash u_hash (
    .clk   (clk),
    .key   (key_q),
    .seed  (seed_q),
    .h0    (hash0),
    .h1    (hash1),
    .h2    (hash2),
    .check (hash_check)
  );

  // STAGE H1: MASTER WORD FIELDS FOR TOKENS
  // Tokens that carry master-list data leave from here, one cycle after the SRAM data was registered.
  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= k_valid & (k_kind == ENTRY_ASSIGN || k_kind == ENTRY_DELETE);
    end
  end

  always_ff @(posedge clk) begin
    e_kind <= k_kind;
    e_rule <= k_rule;
    e_present <= k_word.valid;
    e_state <= k_word.state;
    e_spill <= k_word.spill;
  end

  assign e_key = key_q;

  // STAGES H1, H2
  logic              h1_valid;
  peel_op_t          h1_op;
  entry_kind_t       h1_kind;
  logic [RULE_W-1:0] h1_rule;
  logic [1:0]        h1_table;
  logic              h1_writes_back;
  logic              h2_valid;
  peel_op_t          h2_op;
  entry_kind_t       h2_kind;
  logic [RULE_W-1:0] h2_rule;
  logic [1:0]        h2_table;
  logic              h2_writes_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      h1_valid <= k_valid & (k_op != PEEL_NONE);
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_op <= k_op;
    h1_kind <= k_kind;
    h1_rule <= k_rule;
    h1_table <= k_table;
    h1_writes_back <= k_valid & k_writes_back;
    h2_op <= h1_op;
    h2_kind <= h1_kind;
    h2_rule <= h1_rule;
    h2_table <= h1_table;
    h2_writes_back <= h1_valid & h1_writes_back;
  end

  // STAGE R: PEEL STATE READ
  entry_kind_t       r_kind;
  logic [CHECK_W-1:0] r_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= h2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_op <= h2_op;
    r_kind <= h2_kind;
    r_rule <= h2_rule;
    r_table <= h2_table;
  end

  assign r_modify = r_valid & (r_op != PEEL_READ);
  assign r_slot[0] = hash0;
  assign r_slot[1] = hash1;
  assign r_slot[2] = hash2;
  assign r_check = hash_check;

  // STAGE M: PEEL STATE UPDATE

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_kind <= r_kind;
    m_rule <= r_rule;
    m_table <= r_table;
    m_check <= r_check;
  end

  assign m_base = {m_check, m_rule};

  // MASTER LIST PORT
  // An assign entry writes its word back in its H2 cycle, two cycles after the key register took it.
  master_word_t      back_word;
  master_word_t      port_word;

  assign back_word = {key_q, 1'b1, STATE_TABLE, SPILL_IDX_W'(0)};
  assign port_word = zero_valid ? '0 : (h2_valid && h2_writes_back) ? back_word : write_word;
  assign mkl_wdata = port_word;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mkl_ce[bank] = 1'b0;
      mkl_we[bank] = 1'b0;
      mkl_addr[bank] = a_rule[7:0];
      if (zero_valid) begin
        mkl_ce[bank] = 1'b1;
        mkl_we[bank] = 1'b1;
        mkl_addr[bank] = zero_addr;
      end else if (h2_valid && h2_writes_back) begin
        mkl_ce[bank] = h2_rule[RULE_W-1:RULE_W-2] == bank[1:0];
        mkl_we[bank] = 1'b1;
        mkl_addr[bank] = h2_rule[7:0];
      end else if (a_reads) begin
        mkl_ce[bank] = a_rule[RULE_W-1:RULE_W-2] == bank[1:0];
      end else if (write_valid) begin
        mkl_ce[bank] = write_rule[RULE_W-1:RULE_W-2] == bank[1:0];
        mkl_we[bank] = 1'b1;
        mkl_addr[bank] = write_rule[7:0];
      end
    end
  end

  // OCCUPANCY
  assign busy = a_valid | k_valid | h1_valid | h2_valid | r_valid | m_valid;
  assign tokens_in_flight = 2'(a_valid & (a_kind == ENTRY_ASSIGN)) + 2'(k_valid & (k_kind == ENTRY_ASSIGN)) + 2'(e_valid & (e_kind == ENTRY_ASSIGN));
  assign write_block = h1_valid & h1_writes_back;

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
      assert (!(a_reads && h2_valid && h2_writes_back));
      assert (!(a_reads && write_valid));
    end
  end

endmodule

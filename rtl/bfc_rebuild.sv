// Rebuild engine partition: master key list, peel state, peel stack and the update stream to the pipes.
module bfc_rebuild
  import bfc_pkg::*;
  import bfc_rebuild_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic [RULE_W-1:0]      cmd_rule,
  input  logic [KEY_W-1:0]       cmd_key,
  output logic                   rsp_valid,
  output logic [7:0]             rsp_status,
  output logic [31:0]            rsp_data,

  output logic                   upd_valid,
  output logic [3:0]             upd_op,
  output logic [RULE_W-1:0]      upd_rule,
  output logic [SPILL_IDX_W-1:0] upd_index,
  output logic [1:0]             upd_table,
  output logic [7:0]             upd_addr,
  output logic [WORD_W-1:0]      upd_word,
  output logic [KEY_W-1:0]       upd_key,
  output logic                   upd_flag,
  input  logic [3:0]             upd_credit,

  input  logic                   epoch,
  output logic                   flip_req,
  input  logic                   flip_done,

  output logic [SPILL_IDX_W-1:0] stat_spill_used,
  output logic                   stat_busy
);

  // Scan chains are stitched in the flow.
  assign scan_out = 2'b00;

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // SIGNALS
  logic                       epoch_now;
  logic [RULE_W-1:0]          command_rule;
  logic [KEY_W-1:0]           command_key;
  logic                       zero_valid;
  logic [7:0]                 zero_addr;
  logic                       seed_write;
  logic                       issue_valid;
  entry_kind_t                issue_kind;
  logic [RULE_W-1:0]          issue_rule;
  logic [1:0]                 issue_table;
  logic                       write_valid;
  master_word_t               write_word;

  logic [3:0]                 mkl_ce;
  logic [3:0]                 mkl_we;
  logic [3:0][7:0]            mkl_addr;
  logic [KEYWORD_W-1:0]       mkl_wdata;
  logic [3:0][KEYWORD_W-1:0]  mkl_rdata;

  logic                       k_valid;
  entry_kind_t                k_kind;
  logic                       k_present;
  logic [KEY_W-1:0]           k_key;
  logic                       match_valid;
  logic [RULE_W-1:0]          match_rule;
  logic                       r_valid;
  peel_op_t                   r_op;
  logic [RULE_W-1:0]          r_rule;
  logic [1:0]                 r_table;
  logic [2:0][SLOT_W-1:0]     r_slot;
  logic                       m_valid;
  entry_kind_t                m_kind;
  logic [RULE_W-1:0]          m_rule;
  logic [1:0]                 m_table;
  logic [SHADOW_W-1:0]        m_base;
  logic [CHECK_W-1:0]         m_check;
  logic                       pipe_busy;
  logic                       e_valid;
  entry_kind_t                e_kind;
  logic [RULE_W-1:0]          e_rule;
  logic                       e_present;
  logic [1:0]                 e_state;
  logic [SPILL_IDX_W-1:0]     e_spill;
  logic [KEY_W-1:0]           e_key;
  logic [1:0]                 tokens_in_flight;
  logic                       write_block;

  logic                       walk_valid;
  peel_op_t                   walk_op;
  logic [7:0]                 walk_addr;
  logic [2:0]                 peel_ce;
  logic [2:0]                 peel_we;
  logic [2:0][7:0]            peel_addr;
  logic [2:0][PEEL_W-1:0]     peel_wdata;
  logic [2:0][PEEL_W-1:0]     peel_rdata;
  logic                       r_modify;
  logic [2:0]                 pending_valid;
  logic [2:0][PEEL_W-1:0]     merged_word;
  logic [2:0][DEGREE_W-1:0]   slot_degree;
  logic [2:0][SHADOW_W-1:0]   slot_shadow;
  logic [2:0]                 own_single;
  logic                       take_valid;
  logic [2:0][1:0]            found_valid;
  logic [2:0][1:0][RULE_W-1:0] found_rule;
  logic [2:0]                 fault;
  logic [2:0][7:0]            pending_addr;
  logic [2:0][PEEL_W-1:0]     pending_word;

  logic                       candidates_enable;
  logic                       candidate_take;
  logic                       candidate_valid;
  logic [RULE_W-1:0]          candidate_rule;
  logic [1:0]                 candidate_table;
  logic                       candidates_space;
  logic                       candidates_dropped;

  logic                       stack_restart;
  logic                       stack_push;
  logic [STACK_ENTRY_W-1:0]   stack_push_entry;
  logic                       stack_flush;
  logic                       stack_pop_start;
  logic                       stack_pop_take;
  logic                       stack_pop_valid;
  logic [STACK_ENTRY_W-1:0]   stack_pop_entry;
  logic                       stack_pop_empty;
  logic                       stack_write_busy;
  logic                       stack_ce;
  logic                       stack_we;
  logic [7:0]                 stack_addr;
  logic [PEEL_W-1:0]          stack_wdata;
  logic [PEEL_W-1:0]          stack_rdata;

  send_t                      send;
  logic [1:0]                 insert_table;
  logic [7:0]                 fill_addr;
  logic                       credit_one;
  logic                       credit_two;
  logic                       credit_three;
  logic                       queues_empty;

  logic                       spill_clear;
  logic                       spill_allocate;
  logic                       spill_release;
  logic [SPILL_IDX_W-1:0]     spill_release_index;
  logic                       spill_free_valid;
  logic [SPILL_IDX_W-1:0]     spill_free_index;
  logic [SPILL_IDX_W-1:0]     spill_read_index;
  logic                       spill_read_used;
  logic [RULE_W-1:0]          spill_read_rule;

  // SEQUENCER
  bfc_rebuild_ctrl u_ctrl (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_rule            (cmd_rule),
    .cmd_key             (cmd_key),
    .rsp_valid           (rsp_valid),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .command_rule        (command_rule),
    .command_key         (command_key),
    .epoch               (epoch),
    .flip_done           (flip_done),
    .epoch_now           (epoch_now),
    .flip_req            (flip_req),
    .stat_busy           (stat_busy),
    .zero_valid          (zero_valid),
    .zero_addr           (zero_addr),
    .seed_write          (seed_write),
    .issue_valid         (issue_valid),
    .issue_kind          (issue_kind),
    .issue_rule          (issue_rule),
    .issue_table         (issue_table),
    .write_valid         (write_valid),
    .write_word          (write_word),
    .k_valid             (k_valid),
    .k_kind              (k_kind),
    .k_present           (k_present),
    .k_key               (k_key),
    .match_valid         (match_valid),
    .match_rule          (match_rule),
    .r_valid             (r_valid),
    .m_valid             (m_valid),
    .m_kind              (m_kind),
    .m_rule              (m_rule),
    .m_table             (m_table),
    .m_check             (m_check),
    .pipe_busy           (pipe_busy),
    .e_valid             (e_valid),
    .e_kind              (e_kind),
    .e_present           (e_present),
    .e_state             (e_state),
    .e_spill             (e_spill),
    .tokens_in_flight    (tokens_in_flight),
    .write_block         (write_block),
    .walk_valid          (walk_valid),
    .walk_op             (walk_op),
    .walk_addr           (walk_addr),
    .r_modify            (r_modify),
    .pending_valid       (|pending_valid),
    .slot_degree         (slot_degree),
    .slot_shadow         (slot_shadow),
    .found_valid         (found_valid),
    .fault               (fault),
    .take_valid          (take_valid),
    .candidates_enable   (candidates_enable),
    .candidate_take      (candidate_take),
    .candidate_valid     (candidate_valid),
    .candidate_rule      (candidate_rule),
    .candidate_table     (candidate_table),
    .candidates_space    (candidates_space),
    .candidates_dropped  (candidates_dropped),
    .stack_restart       (stack_restart),
    .stack_push          (stack_push),
    .stack_push_entry    (stack_push_entry),
    .stack_flush         (stack_flush),
    .stack_pop_start     (stack_pop_start),
    .stack_pop_take      (stack_pop_take),
    .stack_pop_valid     (stack_pop_valid),
    .stack_pop_entry     (stack_pop_entry),
    .stack_pop_empty     (stack_pop_empty),
    .stack_write_busy    (stack_write_busy),
    .send                (send),
    .insert_table        (insert_table),
    .fill_addr           (fill_addr),
    .credit_one          (credit_one),
    .credit_two          (credit_two),
    .credit_three        (credit_three),
    .queues_empty        (queues_empty),
    .spill_clear         (spill_clear),
    .spill_allocate      (spill_allocate),
    .spill_release       (spill_release),
    .spill_release_index (spill_release_index),
    .spill_free_valid    (spill_free_valid),
    .spill_free_index    (spill_free_index),
    .spill_read_index    (spill_read_index),
    .spill_read_used     (spill_read_used),
    .spill_read_rule     (spill_read_rule)
  );

  // RULE PIPELINE AND MASTER KEY LIST
  bfc_rebuild_rule_pipe u_rule_pipe (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .epoch           (epoch_now),
    .seed_write      (seed_write),
    .command_key     (command_key),
    .issue_valid     (issue_valid),
    .issue_kind      (issue_kind),
    .issue_rule      (issue_rule),
    .issue_table     (issue_table),
    .zero_valid      (zero_valid),
    .zero_addr       (zero_addr),
    .write_valid     (write_valid),
    .write_rule      (command_rule),
    .write_word      (write_word),
    .mkl_ce          (mkl_ce),
    .mkl_we          (mkl_we),
    .mkl_addr        (mkl_addr),
    .mkl_wdata       (mkl_wdata),
    .mkl_rdata       (mkl_rdata),
    .k_valid         (k_valid),
    .k_kind          (k_kind),
    .k_present       (k_present),
    .k_key           (k_key),
    .match_valid     (match_valid),
    .match_rule      (match_rule),
    .r_valid         (r_valid),
    .r_modify        (r_modify),
    .r_op            (r_op),
    .r_rule          (r_rule),
    .r_table         (r_table),
    .r_slot          (r_slot),
    .m_valid         (m_valid),
    .m_kind          (m_kind),
    .m_rule          (m_rule),
    .m_table         (m_table),
    .m_base          (m_base),
    .m_check         (m_check),
    .busy            (pipe_busy),
    .e_valid         (e_valid),
    .e_kind          (e_kind),
    .e_rule          (e_rule),
    .e_present       (e_present),
    .e_state         (e_state),
    .e_spill         (e_spill),
    .e_key           (e_key),
    .tokens_in_flight (tokens_in_flight),
    .write_block     (write_block)
  );

  bfc_sram_256x128 u_mkl_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mkl_ce[0]),
    .we      (mkl_we[0]),
    .addr    (mkl_addr[0]),
    .wdata   (mkl_wdata),
    .rdata   (mkl_rdata[0])
  );

  bfc_sram_256x128 u_mkl_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mkl_ce[1]),
    .we      (mkl_we[1]),
    .addr    (mkl_addr[1]),
    .wdata   (mkl_wdata),
    .rdata   (mkl_rdata[1])
  );

  bfc_sram_256x128 u_mkl_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mkl_ce[2]),
    .we      (mkl_we[2]),
    .addr    (mkl_addr[2]),
    .wdata   (mkl_wdata),
    .rdata   (mkl_rdata[2])
  );

  bfc_sram_256x128 u_mkl_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mkl_ce[3]),
    .we      (mkl_we[3]),
    .addr    (mkl_addr[3]),
    .wdata   (mkl_wdata),
    .rdata   (mkl_rdata[3])
  );

  // PEEL STATE, ONE UNIT AND ONE SRAM PER TABLE
  bfc_rebuild_peel_state u_peel_state0 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .zero_valid     (zero_valid),
    .zero_addr      (zero_addr),
    .pipe_valid     (r_valid),
    .pipe_op        (r_op),
    .pipe_slot      (r_slot[0]),
    .pipe_rule      (r_rule),
    .pipe_own       (r_table == 2'd0),
    .walk_valid     (walk_valid),
    .walk_op        (walk_op),
    .walk_addr      (walk_addr),
    .assign_base    (m_base),
    .other_shadow_a (slot_shadow[1]),
    .other_shadow_b (slot_shadow[2]),
    .take_valid     (take_valid),
    .sram_ce        (peel_ce[0]),
    .sram_we        (peel_we[0]),
    .sram_addr      (peel_addr[0]),
    .sram_wdata     (peel_wdata[0]),
    .sram_rdata     (peel_rdata[0]),
    .merged_word    (merged_word[0]),
    .slot_degree    (slot_degree[0]),
    .slot_shadow    (slot_shadow[0]),
    .own_single     (own_single[0]),
    .found_valid    (found_valid[0]),
    .found_rule     (found_rule[0]),
    .fault          (fault[0]),
    .pending_valid  (pending_valid[0]),
    .pending_addr   (pending_addr[0]),
    .pending_word   (pending_word[0])
  );

  bfc_rebuild_peel_state u_peel_state1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .zero_valid     (zero_valid),
    .zero_addr      (zero_addr),
    .pipe_valid     (r_valid),
    .pipe_op        (r_op),
    .pipe_slot      (r_slot[1]),
    .pipe_rule      (r_rule),
    .pipe_own       (r_table == 2'd1),
    .walk_valid     (walk_valid),
    .walk_op        (walk_op),
    .walk_addr      (walk_addr),
    .assign_base    (m_base),
    .other_shadow_a (slot_shadow[0]),
    .other_shadow_b (slot_shadow[2]),
    .take_valid     (take_valid),
    .sram_ce        (peel_ce[1]),
    .sram_we        (peel_we[1]),
    .sram_addr      (peel_addr[1]),
    .sram_wdata     (peel_wdata[1]),
    .sram_rdata     (peel_rdata[1]),
    .merged_word    (merged_word[1]),
    .slot_degree    (slot_degree[1]),
    .slot_shadow    (slot_shadow[1]),
    .own_single     (own_single[1]),
    .found_valid    (found_valid[1]),
    .found_rule     (found_rule[1]),
    .fault          (fault[1]),
    .pending_valid  (pending_valid[1]),
    .pending_addr   (pending_addr[1]),
    .pending_word   (pending_word[1])
  );

  bfc_rebuild_peel_state u_peel_state2 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .zero_valid     (zero_valid),
    .zero_addr      (zero_addr),
    .pipe_valid     (r_valid),
    .pipe_op        (r_op),
    .pipe_slot      (r_slot[2]),
    .pipe_rule      (r_rule),
    .pipe_own       (r_table == 2'd2),
    .walk_valid     (walk_valid),
    .walk_op        (walk_op),
    .walk_addr      (walk_addr),
    .assign_base    (m_base),
    .other_shadow_a (slot_shadow[0]),
    .other_shadow_b (slot_shadow[1]),
    .take_valid     (take_valid),
    .sram_ce        (peel_ce[2]),
    .sram_we        (peel_we[2]),
    .sram_addr      (peel_addr[2]),
    .sram_wdata     (peel_wdata[2]),
    .sram_rdata     (peel_rdata[2]),
    .merged_word    (merged_word[2]),
    .slot_degree    (slot_degree[2]),
    .slot_shadow    (slot_shadow[2]),
    .own_single     (own_single[2]),
    .found_valid    (found_valid[2]),
    .found_rule     (found_rule[2]),
    .fault          (fault[2]),
    .pending_valid  (pending_valid[2]),
    .pending_addr   (pending_addr[2]),
    .pending_word   (pending_word[2])
  );

  bfc_sram_256x64 u_peel_t0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peel_ce[0]),
    .we      (peel_we[0]),
    .addr    (peel_addr[0]),
    .wdata   (peel_wdata[0]),
    .rdata   (peel_rdata[0])
  );

  bfc_sram_256x64 u_peel_t1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peel_ce[1]),
    .we      (peel_we[1]),
    .addr    (peel_addr[1]),
    .wdata   (peel_wdata[1]),
    .rdata   (peel_rdata[1])
  );

  bfc_sram_256x64 u_peel_t2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peel_ce[2]),
    .we      (peel_we[2]),
    .addr    (peel_addr[2]),
    .wdata   (peel_wdata[2]),
    .rdata   (peel_rdata[2])
  );

  // PEELING
  assign take_valid = |own_single;

  bfc_rebuild_candidates u_candidates (
    .clk             (clk),
    .reset           (reset),
    .enable          (candidates_enable),
    .found_valid     (found_valid),
    .found_rule      (found_rule),
    .take            (candidate_take),
    .candidate_valid (candidate_valid),
    .candidate_rule  (candidate_rule),
    .candidate_table (candidate_table),
    .space           (candidates_space),
    .dropped         (candidates_dropped)
  );

  bfc_rebuild_stack u_stack_control (
    .clk        (clk),
    .reset      (reset),
    .zero_valid (zero_valid),
    .zero_addr  (zero_addr),
    .restart    (stack_restart),
    .push       (stack_push),
    .push_entry (stack_push_entry),
    .flush      (stack_flush),
    .pop_start  (stack_pop_start),
    .pop_take   (stack_pop_take),
    .pop_valid  (stack_pop_valid),
    .pop_entry  (stack_pop_entry),
    .pop_empty  (stack_pop_empty),
    .write_busy (stack_write_busy),
    .sram_ce    (stack_ce),
    .sram_we    (stack_we),
    .sram_addr  (stack_addr),
    .sram_wdata (stack_wdata),
    .sram_rdata (stack_rdata)
  );

  bfc_sram_256x64 u_stack (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stack_ce),
    .we      (stack_we),
    .addr    (stack_addr),
    .wdata   (stack_wdata),
    .rdata   (stack_rdata)
  );

  // UPDATE STREAM
  bfc_rebuild_tokens u_tokens (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .send         (send),
    .command_rule (command_rule),
    .command_key  (command_key),
    .entry_rule   (e_rule),
    .entry_key    (e_key),
    .entry_spill  (e_spill),
    .spill_index  (spill_free_index),
    .insert_table (insert_table),
    .pending_addr (pending_addr),
    .pending_word (pending_word),
    .fill_addr    (fill_addr),
    .fill_word    (merged_word),
    .upd_valid    (upd_valid),
    .upd_op       (upd_op),
    .upd_rule     (upd_rule),
    .upd_index    (upd_index),
    .upd_table    (upd_table),
    .upd_addr     (upd_addr),
    .upd_word     (upd_word),
    .upd_key      (upd_key),
    .upd_flag     (upd_flag),
    .upd_credit   (upd_credit),
    .credit_one   (credit_one),
    .credit_two   (credit_two),
    .credit_three (credit_three),
    .queues_empty (queues_empty)
  );

  // SPILL ENTRIES
  bfc_rebuild_spill u_spill (
    .clk           (clk),
    .reset         (reset),
    .clear         (spill_clear),
    .allocate      (spill_allocate),
    .allocate_rule (command_rule),
    .release_valid (spill_release),
    .release_index (spill_release_index),
    .free_valid    (spill_free_valid),
    .free_index    (spill_free_index),
    .read_index    (spill_read_index),
    .read_used     (spill_read_used),
    .read_rule     (spill_read_rule),
    .used_count    (stat_spill_used)
  );

endmodule

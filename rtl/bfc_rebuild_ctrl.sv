// Command and rebuild sequencer of the rebuild engine.
module bfc_rebuild_ctrl
  import bfc_pkg::*;
  import bfc_rebuild_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // COMMAND AND RESPONSE
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_op,
  input  logic [RULE_W-1:0]        cmd_rule,
  input  logic [KEY_W-1:0]         cmd_key,
  output logic                     rsp_valid,
  output logic [7:0]               rsp_status,
  output logic [31:0]              rsp_data,
  output logic [RULE_W-1:0]        command_rule,
  output logic [KEY_W-1:0]         command_key,

  // EPOCH CONTROLLER
  input  logic                     epoch,
  input  logic                     flip_done,
  output logic                     epoch_now,
  output logic                     flip_req,
  output logic                     stat_busy,

  // RESET WALK
  output logic                     zero_valid,
  output logic [7:0]               zero_addr,

  // RULE PIPELINE
  output logic                     seed_write,
  output logic                     issue_valid,
  output entry_kind_t              issue_kind,
  output logic [RULE_W-1:0]        issue_rule,
  output logic [1:0]               issue_table,
  output logic                     write_valid,
  output master_word_t             write_word,
  input  logic                     k_valid,
  input  entry_kind_t              k_kind,
  input  logic                     k_present,
  input  logic [KEY_W-1:0]         k_key,
  input  logic                     match_valid,
  input  logic [RULE_W-1:0]        match_rule,
  input  logic                     r_valid,
  input  logic                     m_valid,
  input  entry_kind_t              m_kind,
  input  logic [RULE_W-1:0]        m_rule,
  input  logic [1:0]               m_table,
  input  logic [CHECK_W-1:0]       m_check,
  input  logic                     pipe_busy,
  input  logic                     e_valid,
  input  entry_kind_t              e_kind,
  input  logic                     e_present,
  input  logic [1:0]               e_state,
  input  logic [SPILL_IDX_W-1:0]   e_spill,
  input  logic [1:0]               tokens_in_flight,
  input  logic                     write_block,

  // PEEL STATE
  output logic                     walk_valid,
  output peel_op_t                 walk_op,
  output logic [7:0]               walk_addr,
  input  logic                     r_modify,
  input  logic                     pending_valid,
  input  logic [2:0][DEGREE_W-1:0] slot_degree,
  input  logic [2:0][SHADOW_W-1:0] slot_shadow,
  input  logic [2:0][1:0]          found_valid,
  input  logic [2:0]               fault,
  input  logic                     take_valid,

  // CANDIDATES
  output logic                     candidates_enable,
  output logic                     candidate_take,
  input  logic                     candidate_valid,
  input  logic [RULE_W-1:0]        candidate_rule,
  input  logic [1:0]               candidate_table,
  input  logic                     candidates_space,
  input  logic                     candidates_dropped,

  // PEEL STACK
  output logic                     stack_restart,
  output logic                     stack_push,
  output logic [STACK_ENTRY_W-1:0] stack_push_entry,
  output logic                     stack_flush,
  output logic                     stack_pop_start,
  output logic                     stack_pop_take,
  input  logic                     stack_pop_valid,
  input  logic [STACK_ENTRY_W-1:0] stack_pop_entry,
  input  logic                     stack_pop_empty,
  input  logic                     stack_write_busy,

  // TOKENS
  output send_t                    send,
  output logic [1:0]               insert_table,
  output logic [7:0]               fill_addr,
  input  logic                     credit_one,
  input  logic                     credit_two,
  input  logic                     credit_three,
  input  logic                     queues_empty,

  // SPILL MAP
  output logic                     spill_clear,
  output logic                     spill_allocate,
  output logic                     spill_release,
  output logic [SPILL_IDX_W-1:0]   spill_release_index,
  input  logic                     spill_free_valid,
  input  logic [SPILL_IDX_W-1:0]   spill_free_index,
  output logic [SPILL_IDX_W-1:0]   spill_read_index,
  input  logic                     spill_read_used,
  input  logic [RULE_W-1:0]        spill_read_rule
);

  typedef enum logic [5:0] {
    ST_WALK,
    ST_IDLE,
    ST_SEED,
    ST_LOOKUP,
    ST_LOOKUP_WAIT,
    ST_LOOKUP_DECIDE,
    ST_SPILL_COMPARE,
    ST_COMPARE_WAIT,
    ST_ADD_STAGE,
    ST_INSERT_DECIDE,
    ST_INSERT_TABLE,
    ST_INSERT_WAIT,
    ST_INSERT_SEND,
    ST_INSERT_SPILL,
    ST_DELETE,
    ST_DELETE_WAIT,
    ST_SETTLE,
    ST_RB_START,
    ST_RB_CLEAR,
    ST_RB_ADD,
    ST_RB_ADD_WAIT,
    ST_RB_PEEL,
    ST_RB_FLUSH,
    ST_RB_POP,
    ST_RB_ASSIGN,
    ST_RB_ASSIGN_WAIT,
    ST_RB_FILL,
    ST_RB_FILL_WAIT,
    ST_RB_DRAIN,
    ST_RB_FLIP,
    ST_FAIL_FIND,
    ST_FAIL_FETCH,
    ST_FAIL_COMPARE,
    ST_FAIL_COMPARE_WAIT,
    ST_FAIL_CLEAR,
    ST_FAIL_RESTORE,
    ST_FAIL_WAIT,
    ST_RESPOND
  } state_t;

  localparam int CYCLES_W = 20;
  localparam int SETTLE_CYCLES = PIPE_LATENCY + 8;
  localparam int QUIET_W = 9;

  state_t                 state_q;
  state_t                 state_next;

  // COMMAND CAPTURE
  logic                   idle;
  logic                   start_q;
  logic                   reject_q;
  logic [2:0]             cmd_op_q;
  logic                   command_load;
  logic                   command_clk;
  logic                   fetch_load;

  assign idle = (state_q == ST_IDLE) & ~start_q;
  assign fetch_load = k_valid & (k_kind == ENTRY_FETCH);
  assign command_load = (cmd_valid & idle) | fetch_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      reject_q <= 1'b0;
    end else begin
      start_q <= cmd_valid & idle;
      reject_q <= cmd_valid & ~idle;
    end
  end

  bfc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // The failure search reuses the command key register to hold the key that the other rules are compared with.
  always_ff @(posedge command_clk) begin
    if (fetch_load) begin
      command_key <= k_key;
    end else if (cmd_valid && idle) begin
      cmd_op_q <= cmd_op;
      command_rule <= cmd_rule;
      command_key <= cmd_key;
    end
  end

  // EPOCH CONTROLLER INPUTS
  logic                   flip_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_now <= 1'b0;
      flip_done_q <= 1'b0;
    end else begin
      epoch_now <= epoch;
      flip_done_q <= flip_done;
    end
  end

  // PIPELINE STATUS
  logic                   busy_q;
  logic                   settled;
  logic                   can_issue;
  logic                   peel_issue;
  logic                   peel_issued_q;
  logic                   walker_free;
  logic                   write_next_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      peel_issued_q <= 1'b0;
      write_next_q <= 1'b0;
    end else begin
      busy_q <= pipe_busy;
      peel_issued_q <= peel_issue;
      write_next_q <= r_modify | (walk_valid & (walk_op == PEEL_CLEAR));
    end
  end

  // Entries that read the peel state are issued at most every other cycle, so each read is followed by a
  // free write slot.
  assign peel_issue = issue_valid & (issue_kind != ENTRY_COMPARE) & (issue_kind != ENTRY_CHECK) & (issue_kind != ENTRY_FETCH);
  assign can_issue = ~peel_issued_q & ~write_block;
  assign settled = ~pipe_busy & ~busy_q;

  // A read that modifies is always followed by a write slot, which the walker leaves free.
  assign walker_free = ~r_valid & ~(write_next_q & pending_valid);

  // REGISTERS
  logic [RULE_W:0]        index_q;
  logic [RULE_W:0]        index_next;
  logic [CYCLES_W-1:0]    cycles_q;
  logic [RULE_W:0]        rule_count_q;
  logic [RULE_W:0]        peeled_q;
  logic [QUIET_W-1:0]     quiet_q;
  logic                   walk_m_q;
  logic                   scan_result_q;
  logic                   in_use_q;
  logic [RULE_W-1:0]      lookup_value_q;
  logic                   lookup_hit_q;
  logic [2:0]             zero_slots_q;
  logic [2:0]             full_slots_q;
  logic                   duplicate_q;
  logic [RULE_W-1:0]      duplicate_rule_q;
  logic [RULE_W-1:0]      search_rule_q;
  logic                   fault_q;
  logic [1:0]             own_table_q;
  logic                   delete_valid_q;
  logic [4:0]             settle_q;
  logic                   added_q;
  logic                   taken_q;
  logic [RULE_W-1:0]      taken_rule_q;
  logic [1:0]             taken_table_q;
  logic                   suspect_q;
  logic [7:0]             status_q;
  logic [7:0]             status_next;
  logic [31:0]            data_q;
  logic [31:0]            data_next;
  logic                   peeled_all;
  logic                   entry_valid;
  logic                   credit_cover;
  logic                   quiet_reset;
  logic                   fill_now;

  assign peeled_all = peeled_q == rule_count_q;
  assign entry_valid = k_valid & k_present;

  // An assign entry is issued only when the tokens of the entries still before H1, and its own, are covered.
  always_comb begin
    case (tokens_in_flight)
      2'd0:    credit_cover = credit_one;
      2'd1:    credit_cover = credit_two;
      default: credit_cover = credit_three;
    endcase
  end

  // NEXT STATE AND CONTROLS
  always_comb begin
    state_next = state_q;
    index_next = index_q;
    status_next = status_q;
    data_next = data_q;

    zero_valid = 1'b0;
    zero_addr = index_q[7:0];
    seed_write = 1'b0;
    issue_valid = 1'b0;
    issue_kind = ENTRY_LOOKUP;
    issue_rule = command_rule;
    issue_table = own_table_q;
    write_valid = 1'b0;
    write_word = {command_key, 1'b1, STATE_STAGED, SPILL_IDX_W'(0)};
    walk_valid = 1'b0;
    walk_op = PEEL_READ;
    walk_addr = index_q[7:0];
    candidates_enable = 1'b0;
    candidate_take = 1'b0;
    stack_restart = 1'b0;
    stack_flush = 1'b0;
    stack_pop_start = 1'b0;
    stack_pop_take = 1'b0;
    spill_clear = 1'b0;
    spill_allocate = 1'b0;
    spill_read_index = index_q[SPILL_IDX_W-1:0];

    case (state_q)
      ST_WALK: begin
        zero_valid = 1'b1;
        index_next = index_q + 1'b1;
        if (index_q[7:0] == 8'hff) begin
          index_next = '0;
          state_next = ST_IDLE;
        end
      end

      ST_IDLE: begin
        if (start_q) begin
          case (cmd_op_q)
            CMD_SEED:    state_next = ST_SEED;
            CMD_ADD:     state_next = ST_LOOKUP;
            CMD_INSERT:  state_next = ST_LOOKUP;
            CMD_DELETE:  state_next = ST_DELETE;
            CMD_REBUILD: state_next = ST_RB_START;
            default: begin
              status_next = ST_ERROR;
              data_next = '0;
              state_next = ST_RESPOND;
            end
          endcase
        end
      end

      // SEED
      ST_SEED: begin
        seed_write = 1'b1;
        status_next = ST_ACK;
        data_next = '0;
        state_next = ST_RESPOND;
      end

      // DUPLICATE CHECK FOR ADD AND INSERT
      ST_LOOKUP: begin
        issue_valid = 1'b1;
        issue_kind = ENTRY_LOOKUP;
        state_next = ST_LOOKUP_WAIT;
      end

      ST_LOOKUP_WAIT: begin
        if (m_valid && m_kind == ENTRY_LOOKUP) begin
          state_next = ST_LOOKUP_DECIDE;
        end
      end

      ST_LOOKUP_DECIDE: begin
        index_next = '0;
        if (in_use_q) begin
          status_next = ST_IN_USE;
          data_next = '0;
          state_next = ST_RESPOND;
        end else begin
          issue_valid = lookup_hit_q;
          issue_kind = ENTRY_CHECK;
          issue_rule = lookup_value_q;
          state_next = ST_SPILL_COMPARE;
        end
      end

      ST_SPILL_COMPARE: begin
        if (index_q == (RULE_W + 1)'(SPILL_N)) begin
          state_next = ST_COMPARE_WAIT;
        end else begin
          issue_valid = spill_read_used;
          issue_kind = ENTRY_CHECK;
          issue_rule = spill_read_rule;
          index_next = index_q + 1'b1;
        end
      end

      ST_COMPARE_WAIT: begin
        if (settled) begin
          if (duplicate_q) begin
            status_next = ST_DUPLICATE;
            data_next = {22'd0, duplicate_rule_q};
            state_next = ST_RESPOND;
          end else if (cmd_op_q == CMD_ADD) begin
            state_next = ST_ADD_STAGE;
          end else begin
            state_next = ST_INSERT_DECIDE;
          end
        end
      end

      // ADD
      ST_ADD_STAGE: begin
        write_valid = 1'b1;
        status_next = ST_ACK;
        data_next = '0;
        state_next = ST_RESPOND;
      end

      // INSERT
      ST_INSERT_DECIDE: begin
        data_next = '0;
        if (|zero_slots_q && !(|full_slots_q)) begin
          state_next = ST_INSERT_TABLE;
        end else if (spill_free_valid) begin
          state_next = ST_INSERT_SPILL;
        end else begin
          status_next = ST_FULL;
          state_next = ST_RESPOND;
        end
      end

      ST_INSERT_TABLE: begin
        if (credit_one && can_issue) begin
          issue_valid = 1'b1;
          issue_kind = ENTRY_INSERT;
          state_next = ST_INSERT_WAIT;
        end
      end

      ST_INSERT_WAIT: begin
        if (m_valid && m_kind == ENTRY_INSERT) begin
          state_next = ST_INSERT_SEND;
        end
      end

      ST_INSERT_SEND: begin
        write_valid = 1'b1;
        write_word.state = STATE_TABLE;
        status_next = ST_ACK_TABLE;
        state_next = ST_SETTLE;
      end

      ST_INSERT_SPILL: begin
        if (credit_one) begin
          spill_allocate = 1'b1;
          write_valid = 1'b1;
          write_word.state = STATE_SPILL;
          write_word.spill = spill_free_index;
          status_next = ST_ACK_SPILL;
          state_next = ST_SETTLE;
        end
      end

      // DELETE
      ST_DELETE: begin
        if (credit_one && can_issue) begin
          issue_valid = 1'b1;
          issue_kind = ENTRY_DELETE;
          state_next = ST_DELETE_WAIT;
        end
      end

      ST_DELETE_WAIT: begin
        status_next = ST_ACK;
        data_next = '0;
        if (!pipe_busy) begin
          if (delete_valid_q) begin
            write_valid = 1'b1;
            write_word = '0;
            state_next = ST_SETTLE;
          end else begin
            state_next = ST_RESPOND;
          end
        end
      end

      // Lookups that read the old word must leave every pipe before the answer.
      ST_SETTLE: begin
        if (settle_q == 5'(SETTLE_CYCLES)) begin
          state_next = ST_RESPOND;
        end
      end

      // REBUILD: CLEAR DEGREES AND EDGES
      ST_RB_START: begin
        stack_restart = 1'b1;
        index_next = '0;
        state_next = ST_RB_CLEAR;
      end

      ST_RB_CLEAR: begin
        walk_valid = walker_free;
        walk_op = PEEL_CLEAR;
        if (walker_free) begin
          index_next = index_q + 1'b1;
          if (index_q[7:0] == 8'hff) begin
            index_next = '0;
            state_next = ST_RB_ADD;
          end
        end
      end

      // REBUILD: ADD EDGES UNDER THE NEW SEED
      ST_RB_ADD: begin
        if (can_issue) begin
          issue_valid = 1'b1;
          issue_kind = ENTRY_ADD;
          issue_rule = index_q[RULE_W-1:0];
          index_next = index_q + 1'b1;
          if (index_q[RULE_W-1:0] == '1) begin
            index_next = '0;
            state_next = ST_RB_ADD_WAIT;
          end
        end
      end

      ST_RB_ADD_WAIT: begin
        if (settled && !added_q) begin
          if (fault_q) begin
            status_next = ST_PEEL_FAIL;
            data_next = '0;
            state_next = ST_FAIL_CLEAR;
          end else begin
            state_next = ST_RB_PEEL;
          end
        end
      end

      // REBUILD: PEEL
      ST_RB_PEEL: begin
        candidates_enable = 1'b1;
        issue_kind = ENTRY_PEEL;
        issue_rule = candidate_rule;
        issue_table = candidate_table;
        if (candidate_valid && can_issue && !peeled_all) begin
          candidate_take = 1'b1;
          issue_valid = 1'b1;
        end

        walk_valid = walker_free & candidates_space & ~peeled_all;
        walk_op = PEEL_SCAN;
        if (walk_valid) begin
          index_next = {3'd0, index_q[7:0] + 1'b1};
        end

        if (settled && fault_q) begin
          status_next = ST_PEEL_FAIL;
          data_next = '0;
          index_next = '0;
          state_next = ST_FAIL_CLEAR;
        end else if (settled && peeled_all) begin
          state_next = ST_RB_FLUSH;
        end else if (settled && quiet_q[QUIET_W-1]) begin
          index_next = '0;
          state_next = ST_FAIL_FIND;
        end
      end

      // REBUILD: ASSIGN IN REVERSE PEEL ORDER
      ST_RB_FLUSH: begin
        stack_flush = 1'b1;
        state_next = ST_RB_POP;
      end

      ST_RB_POP: begin
        if (!stack_write_busy) begin
          stack_pop_start = 1'b1;
          state_next = ST_RB_ASSIGN;
        end
      end

      ST_RB_ASSIGN: begin
        issue_kind = ENTRY_ASSIGN;
        issue_rule = stack_pop_entry[STACK_ENTRY_W-1:2];
        issue_table = stack_pop_entry[1:0];
        if (stack_pop_valid && can_issue && credit_cover) begin
          issue_valid = 1'b1;
          stack_pop_take = 1'b1;
        end
        if (stack_pop_empty) begin
          state_next = ST_RB_ASSIGN_WAIT;
        end
      end

      ST_RB_ASSIGN_WAIT: begin
        index_next = '0;
        if (settled) begin
          state_next = ST_RB_FILL;
        end
      end

      // REBUILD: FILL THE INACTIVE TABLES
      ST_RB_FILL: begin
        walk_valid = walker_free;
        walk_op = PEEL_READ;
        if (walker_free) begin
          index_next = index_q + 1'b1;
          if (index_q[7:0] == 8'hff) begin
            index_next = '0;
            state_next = ST_RB_FILL_WAIT;
          end
        end
      end

      ST_RB_FILL_WAIT: begin
        if (!walk_m_q) begin
          state_next = ST_RB_DRAIN;
        end
      end

      // REBUILD: QUEUE DRAIN AND FLIP
      ST_RB_DRAIN: begin
        if (queues_empty) begin
          state_next = ST_RB_FLIP;
        end
      end

      ST_RB_FLIP: begin
        if (flip_done_q) begin
          spill_clear = 1'b1;
          status_next = ST_DONE;
          data_next = '0;
          state_next = ST_RESPOND;
        end
      end

      // FAILURE: LOOK FOR TWO UNPEELED RULES WITH ONE KEY
      // Every unpeeled rule still has edges on all three slots, so such rules are compared with every later rule.
      ST_FAIL_FIND: begin
        issue_kind = ENTRY_SUSPECT;
        issue_rule = index_q[RULE_W-1:0];
        if (suspect_q) begin
          issue_kind = ENTRY_FETCH;
          issue_rule = search_rule_q;
          if (settled) begin
            issue_valid = 1'b1;
            state_next = ST_FAIL_FETCH;
          end
        end else if (index_q[RULE_W]) begin
          if (settled) begin
            status_next = ST_PEEL_FAIL;
            data_next = '0;
            index_next = '0;
            state_next = ST_FAIL_CLEAR;
          end
        end else if (can_issue) begin
          issue_valid = 1'b1;
          index_next = index_q + 1'b1;
        end
      end

      ST_FAIL_FETCH: begin
        index_next = {1'b0, search_rule_q} + 1'b1;
        if (!pipe_busy) begin
          state_next = ST_FAIL_COMPARE;
        end
      end

      ST_FAIL_COMPARE: begin
        issue_kind = ENTRY_COMPARE;
        issue_rule = index_q[RULE_W-1:0];
        if (duplicate_q || index_q[RULE_W]) begin
          state_next = ST_FAIL_COMPARE_WAIT;
        end else begin
          issue_valid = 1'b1;
          index_next = index_q + 1'b1;
        end
      end

      ST_FAIL_COMPARE_WAIT: begin
        if (settled) begin
          if (duplicate_q) begin
            status_next = ST_DUPLICATE;
            data_next = {6'd0, duplicate_rule_q, 6'd0, search_rule_q};
            index_next = '0;
            state_next = ST_FAIL_CLEAR;
          end else begin
            index_next = {1'b0, search_rule_q} + 1'b1;
            state_next = ST_FAIL_FIND;
          end
        end
      end

      // FAILURE: REBUILD THE ACTIVE EPOCH'S DEGREES AND EDGES
      ST_FAIL_CLEAR: begin
        walk_valid = walker_free;
        walk_op = PEEL_CLEAR;
        if (walker_free) begin
          index_next = index_q + 1'b1;
          if (index_q[7:0] == 8'hff) begin
            index_next = '0;
            state_next = ST_FAIL_RESTORE;
          end
        end
      end

      ST_FAIL_RESTORE: begin
        if (can_issue) begin
          issue_valid = 1'b1;
          issue_kind = ENTRY_RESTORE;
          issue_rule = index_q[RULE_W-1:0];
          index_next = index_q + 1'b1;
          if (index_q[RULE_W-1:0] == '1) begin
            index_next = '0;
            state_next = ST_FAIL_WAIT;
          end
        end
      end

      ST_FAIL_WAIT: begin
        if (settled) begin
          state_next = ST_RESPOND;
        end
      end

      ST_RESPOND: begin
        if (!reject_q) begin
          state_next = ST_IDLE;
        end
      end

      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  // PEELED RULES TO THE STACK
  // The stack keeps the order in which takes were confirmed, which is a valid peel order.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= m_valid & (m_kind == ENTRY_PEEL) & take_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_rule_q <= m_rule;
    taken_table_q <= m_table;
  end

  assign stack_push = taken_q;
  assign stack_push_entry = {taken_rule_q, taken_table_q};

  // TOKENS
  always_comb begin
    send = SEND_NONE;
    if (fill_now) begin
      send = SEND_FILL;
    end else if (state_q == ST_SEED) begin
      send = SEND_SEED;
    end else if (state_q == ST_INSERT_SEND) begin
      send = SEND_INSERT_TABLE;
    end else if (state_q == ST_INSERT_SPILL && credit_one) begin
      send = SEND_INSERT_SPILL;
    end else if (e_valid && e_kind == ENTRY_ASSIGN && e_state == STATE_STAGED) begin
      send = SEND_KEY_WRITE;
    end else if (e_valid && e_present && e_kind == ENTRY_DELETE && e_state == STATE_SPILL) begin
      send = SEND_DELETE_SPILL;
    end else if (e_valid && e_present && e_kind == ENTRY_DELETE) begin
      send = SEND_KEY_CLEAR;
    end
  end

  assign insert_table = own_table_q;
  assign spill_release = e_valid & e_present & (e_kind == ENTRY_DELETE) & (e_state == STATE_SPILL);
  assign spill_release_index = e_spill;
  assign fill_now = walk_m_q & (state_q == ST_RB_FILL || state_q == ST_RB_FILL_WAIT);

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= ST_WALK;
      index_q <= '0;
      status_q <= '0;
      data_q <= '0;
    end else begin
      state_q <= state_next;
      index_q <= index_next;
      status_q <= status_next;
      data_q <= data_next;
    end
  end

  // WALKER READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_m_q <= 1'b0;
      scan_result_q <= 1'b0;
    end else begin
      walk_m_q <= walk_valid & (walk_op != PEEL_CLEAR);
      scan_result_q <= walk_m_q & (state_q == ST_RB_PEEL);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      fill_addr <= walk_addr;
    end
  end

  // CYCLE COUNT
  always_ff @(posedge clk) begin
    if (start_q) begin
      cycles_q <= CYCLES_W'(2);
    end else if (cycles_q != '1) begin
      cycles_q <= cycles_q + 1'b1;
    end
  end

  // RULE COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      added_q <= 1'b0;
    end else begin
      added_q <= entry_valid & (k_kind == ENTRY_ADD);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_RB_START) begin
      rule_count_q <= '0;
      peeled_q <= '0;
    end else begin
      if (added_q) begin
        rule_count_q <= rule_count_q + 1'b1;
      end
      if (stack_push) begin
        peeled_q <= peeled_q + 1'b1;
      end
    end
  end

  // PEEL PROGRESS
  // A full pass of scan reads with no degree-one slot and no update means that peeling has stalled.
  assign quiet_reset = (scan_result_q & (|found_valid)) | candidates_dropped | taken_q;

  always_ff @(posedge clk) begin
    if (state_q != ST_RB_PEEL || quiet_reset) begin
      quiet_q <= '0;
    end else if (scan_result_q && !quiet_q[QUIET_W-1]) begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_RB_START) begin
      fault_q <= 1'b0;
    end else if (|fault) begin
      fault_q <= 1'b1;
    end
  end

  // LOOKUP AND COMPARE RESULTS
  logic [SHADOW_W-1:0]    lookup_value;

  assign lookup_value = slot_shadow[0] ^ slot_shadow[1] ^ slot_shadow[2];

  always_ff @(posedge clk) begin
    if (k_valid && k_kind == ENTRY_LOOKUP) begin
      in_use_q <= k_present;
    end
    if (m_valid && m_kind == ENTRY_LOOKUP) begin
      lookup_value_q <= lookup_value[RULE_W-1:0];
      lookup_hit_q <= lookup_value[SHADOW_W-1:RULE_W] == m_check;
      for (int table_index = 0; table_index < 3; table_index++) begin
        zero_slots_q[table_index] <= slot_degree[table_index] == '0;
        full_slots_q[table_index] <= slot_degree[table_index] == DEGREE_MAX;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_INSERT_DECIDE) begin
      own_table_q <= zero_slots_q[0] ? 2'd0 : zero_slots_q[1] ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_LOOKUP || state_q == ST_RB_START || state_q == ST_FAIL_FETCH) begin
      duplicate_q <= 1'b0;
    end else if (match_valid && !duplicate_q) begin
      duplicate_q <= 1'b1;
      duplicate_rule_q <= match_rule;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_RB_START || state_q == ST_FAIL_COMPARE_WAIT) begin
      suspect_q <= 1'b0;
    end else if (m_valid && m_kind == ENTRY_SUSPECT && !suspect_q && slot_degree[0] != '0 && slot_degree[1] != '0 && slot_degree[2] != '0) begin
      suspect_q <= 1'b1;
      search_rule_q <= m_rule;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_DELETE) begin
      delete_valid_q <= 1'b0;
    end else if (k_valid && k_kind == ENTRY_DELETE) begin
      delete_valid_q <= k_present;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != ST_SETTLE || !queues_empty) begin
      settle_q <= '0;
    end else begin
      settle_q <= settle_q + 1'b1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_status <= '0;
      rsp_data <= '0;
      flip_req <= 1'b0;
      stat_busy <= 1'b1;
    end else begin
      rsp_valid <= reject_q | (state_q == ST_RESPOND);
      rsp_status <= reject_q ? ST_BUSY : (state_q == ST_RESPOND) ? status_q : 8'd0;
      rsp_data <= '0;
      if (!reject_q && state_q == ST_RESPOND) begin
        rsp_data <= (status_q == ST_DONE) ? 32'(cycles_q) + 1'b1 : data_q;
      end
      flip_req <= (state_q == ST_RB_FLIP) ? ~flip_done_q : (state_q == ST_RB_DRAIN) & queues_empty;
      stat_busy <= ~((state_q == ST_IDLE) & ~start_q);
    end
  end

endmodule

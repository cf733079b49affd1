// Key-table write queue of one lookup pipe, drained into banks that the lookup in L5 leaves idle.
module bfc_pipe_key_queue
  import bfc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [RULE_W-1:0]  push_rule,
  input  logic [KEY_W:0]     push_word,      // {valid, key}

  input  logic               read,           // the lookup in L5 reads the key table
  input  logic [1:0]         read_bank,
  output logic [3:0]         write_bank,     // one-hot, or zero when nothing is written
  output logic [7:0]         write_addr,     // zero when nothing is written
  output logic [KEY_W:0]     write_word,     // zero when nothing is written
  output logic               force_bubble
);

  localparam int ENTRY_W = KEY_W + 1 + RULE_W;
  localparam int WAIT_W = $clog2(KQ_WAIT);
  localparam int TRAVEL = 6;                   // cycles from a forced bubble's request to its L5 cycle

  logic [KQ_DEPTH-1:0] valid_q;
  logic [ENTRY_W-1:0]  entry [KQ_DEPTH];
  logic [1:0]          entry_bank [KQ_DEPTH];
  logic [KQ_DEPTH-1:1] other_q;
  logic                other_found_q;
  logic [WAIT_W-1:0]   age_q [KQ_DEPTH];       // cycles in the queue, held at KQ_WAIT - 1
  logic [TRAVEL-1:0]   bubble_q;               // forced bubbles on their way to L5, by cycles since the request

  logic [ENTRY_W-1:0]  push_entry;
  logic [ENTRY_W-1:0]  other_entry;
  logic                head_blocked;
  logic                take_head;
  logic                take_other;
  logic                removed;
  logic [KQ_DEPTH-1:0] other_upto;             // other entry at or ahead of this place
  logic [KQ_DEPTH-1:0] shift;
  logic [KQ_DEPTH:0]   valid_ext;
  logic [KQ_DEPTH-1:0] valid_after;
  logic [KQ_DEPTH-1:0] push_slot;
  logic [KQ_DEPTH-1:0] valid_next;
  logic [KQ_DEPTH-1:0] load;
  logic [1:0]          push_bank;
  logic                push_other_of_head;
  logic                push_other_of_second;
  logic [KQ_DEPTH:1]   first_free;             // first empty place, by index
  logic [KQ_DEPTH-1:2] second_candidate;       // differs from entry 1, behind it
  logic [KQ_DEPTH-1:1] after_candidate;        // differs from the head, behind the other entry
  logic [KQ_DEPTH-1:1] other_keep;
  logic [KQ_DEPTH-1:1] other_after_head;
  logic [KQ_DEPTH-1:1] other_after_other;
  logic [KQ_DEPTH-1:1] other_next;
  logic                other_found_next;

  assign push_entry = {push_word, push_rule};

  // ENTRIES
  // Entry 0 is always the oldest. A removed entry closes its gap, so the order of the valid entries is the
  // order in which they were pushed.
  for (genvar i = 0; i < KQ_DEPTH; i++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i == KQ_DEPTH - 1) begin : gen_last
      always_ff @(posedge entry_clk) begin
        entry_q <= push_entry;
      end
    end else begin : gen_inner
      // An entry loads from behind only when that entry is valid, and takes the pushed word only when it is
      // not, so the select comes straight from a flop.
      always_ff @(posedge entry_clk) begin
        if (valid_q[i+1]) begin
          entry_q <= entry[i+1];
        end else begin
          entry_q <= push_entry;
        end
      end
    end

    assign entry[i] = entry_q;
    assign entry_bank[i] = entry_q[RULE_W-1:RULE_W-2];
  end

  // WRITE SELECT
  // Only two entries can win: the head, or else the oldest entry of another bank. That one is chosen a cycle
  // early (other_q), so the L5 access only waits for the read bank compare.
  always_comb begin
    other_entry = '0;
    for (int i = 1; i < KQ_DEPTH; i++) begin
      other_entry = other_entry | ({ENTRY_W{other_q[i]}} & entry[i]);
    end
  end

  assign head_blocked = read & (read_bank == entry_bank[0]);
  assign take_head = valid_q[0] & ~head_blocked;
  assign take_other = head_blocked & other_found_q;

  assign write_addr = ({8{take_head}} & entry[0][7:0]) | ({8{take_other}} & other_entry[7:0]);
  assign write_word = ({(KEY_W+1){take_head}} & entry[0][ENTRY_W-1:RULE_W])
                    | ({(KEY_W+1){take_other}} & other_entry[ENTRY_W-1:RULE_W]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank[b] = (take_head & (entry_bank[0] == 2'(b)))
                    | (take_other & (other_entry[RULE_W-1:RULE_W-2] == 2'(b)));
    end
  end

  // NEXT STATE
  assign removed = take_head | take_other;
  assign valid_ext = {1'b0, valid_q};

  always_comb begin
    logic earlier;

    earlier = 1'b0;
    other_upto[0] = 1'b0;
    for (int i = 1; i < KQ_DEPTH; i++) begin
      earlier = earlier | other_q[i];
      other_upto[i] = earlier;
    end
  end

  always_comb begin
    for (int i = 0; i < KQ_DEPTH; i++) begin
      shift[i] = take_head | (take_other & other_upto[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < KQ_DEPTH; i++) begin
      valid_after[i] = removed ? valid_ext[i+1] : valid_ext[i];
    end
  end

  always_comb begin
    for (int i = 0; i < KQ_DEPTH; i++) begin
      if (removed) begin
        push_slot[i] = push & first_free[i+1];
      end else if (i == 0) begin
        push_slot[i] = push & ~valid_q[0];
      end else begin
        push_slot[i] = push & first_free[i];
      end
      if (i == KQ_DEPTH - 1) begin
        load[i] = push_slot[i];
      end else begin
        load[i] = push_slot[i] | (shift[i] & valid_ext[i+1]);
      end
    end
  end

  assign valid_next = valid_after | push_slot;

  // NEXT OTHER ENTRY
  // The next other entry is worked out for each of the three outcomes (nothing written, head written, other
  // written) from the queue flops alone, and the outcome only selects among them at the end. This keeps the
  // read bank compare off the long priority chain.
  assign push_bank = push_rule[RULE_W-1:RULE_W-2];
  assign push_other_of_head = push & (push_bank != entry_bank[0]);
  assign push_other_of_second = push & (push_bank != entry_bank[1]);

  always_comb begin
    for (int i = 1; i <= KQ_DEPTH; i++) begin
      first_free[i] = valid_ext[i-1] & ~valid_ext[i];
    end
  end

  // Candidates by old index, where entry j moves to place j-1 when an entry ahead of it is written
  always_comb begin
    for (int j = 2; j < KQ_DEPTH; j++) begin
      second_candidate[j] = valid_q[j] & (entry_bank[j] != entry_bank[1]);
    end
  end

  always_comb begin
    logic after_other;

    after_other = 1'b0;
    for (int j = 1; j < KQ_DEPTH; j++) begin
      after_candidate[j] = after_other & valid_q[j] & (entry_bank[j] != entry_bank[0]);
      after_other = after_other | other_q[j];
    end
  end

  always_comb begin
    logic found_second;
    logic found_after;

    found_second = 1'b0;
    found_after = 1'b0;
    for (int i = 1; i < KQ_DEPTH; i++) begin
      // Nothing written
      other_keep[i] = other_found_q ? other_q[i] : (push_other_of_head & first_free[i]);

      // Head or other written
      if (i + 1 < KQ_DEPTH) begin
        other_after_head[i] = second_candidate[i+1] & ~found_second;
        other_after_other[i] = after_candidate[i+1] & ~found_after;
        found_second = found_second | second_candidate[i+1];
        found_after = found_after | after_candidate[i+1];
      end else begin
        other_after_head[i] = 1'b0;
        other_after_other[i] = 1'b0;
      end
    end

    // Pushed word, when no older entry qualifies
    for (int i = 1; i < KQ_DEPTH; i++) begin
      other_after_head[i] = other_after_head[i] | (~found_second & push_other_of_second & first_free[i+1]);
      other_after_other[i] = other_after_other[i] | (~found_after & push_other_of_head & first_free[i+1]);
    end
  end

  always_comb begin
    if (take_head) begin
      other_next = other_after_head;
      other_found_next = |other_after_head;
    end else if (take_other) begin
      other_next = other_after_other;
      other_found_next = |other_after_other;
    end else begin
      other_next = other_keep;
      other_found_next = |other_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      other_q <= '0;
      other_found_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      other_q <= other_next;
      other_found_q <= other_found_next;
    end
  end

  // FORCED BUBBLE
  // Each word counts the cycles since it entered the queue, so the words' waits run side by side. A word that
  // has waited KQ_WAIT cycles unwritten is due. The queue keeps push order, so the due words are the oldest
  // ones, a run from entry 0. A bubble is forced while more words are due than forced bubbles are on their
  // way to L5, counting the word written in this cycle as gone; so each word causes one forced bubble at most.
  logic [KQ_DEPTH:0]   due;
  logic [2:0]          travelling;
  logic [WAIT_W-1:0]   age_next [KQ_DEPTH];

  always_comb begin
    for (int i = 0; i < KQ_DEPTH; i++) begin
      due[i] = valid_q[i] & (age_q[i] == WAIT_W'(KQ_WAIT - 1));
    end
    due[KQ_DEPTH] = 1'b0;
  end

  // Requests of the last TRAVEL - 1 cycles; the one of TRAVEL cycles ago is at L5 in this cycle.
  always_comb begin
    travelling = '0;
    for (int k = 0; k < TRAVEL - 1; k++) begin
      travelling = travelling + 3'(bubble_q[k]);
    end
  end

  assign force_bubble = removed ? due[travelling + 3'd1] : due[travelling];

  // An age moves with its word when a gap closes, and stops at KQ_WAIT - 1.
  function automatic logic [WAIT_W-1:0] older(input logic [WAIT_W-1:0] age);
    return (age == WAIT_W'(KQ_WAIT - 1)) ? age : age + 1'b1;
  endfunction

  always_comb begin
    for (int i = 0; i < KQ_DEPTH; i++) begin
      if (i < KQ_DEPTH - 1 && shift[i] && valid_ext[i+1]) begin
        age_next[i] = older(age_q[(i < KQ_DEPTH - 1) ? i + 1 : i]);
      end else if (push_slot[i]) begin
        age_next[i] = '0;
      end else begin
        age_next[i] = older(age_q[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < KQ_DEPTH; i++) begin
      age_q[i] <= age_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_q <= '0;
    end else begin
      bubble_q <= {bubble_q[TRAVEL-2:0], force_bubble};
    end
  end

  // CHECKS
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
      queue_overflow: assert (!(push && valid_after[KQ_DEPTH-1]));
      bubble_at_l5: assert (!(bubble_q[TRAVEL-1] && read));
    end
  end

endmodule

`timescale 1ns/1ps

module bfc_tb;

  import bfc_pkg::*;

  // CONSTANTS
  localparam real RING_PERIOD = 4.0;
  localparam int RESET_CYCLES = 8;             // minimum reset length in ring cycles
  localparam int WALK_CYCLES = 256;
  localparam int WALK_SLACK = 16;
  localparam int CORE_SETTLE = 5;              // edges sampling a reset low before the outputs must show it
  localparam int PIPE_RESET_EDGE = 4;          // edge sampling rst_n low from which the pipes are in reset
  localparam int RING_SETTLE = 5;
  localparam int PASS_MIN = 2;
  localparam int PASS_MAX = 8;
  localparam int RULES = 1 << RULE_W;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam logic [7:0] QUIET_SEQ = 8'he0;    // frames from this sequence number up must never be answered
  localparam logic [7:0] STATUS_SELECT = 8'd8;
  localparam longint COMMAND_LIMIT = 8000;     // core cycles
  localparam longint REBUILD_LIMIT = 80000;
  localparam longint LOST_LIMIT = 1500;        // wait for an answer that a reset may have lost
  localparam int FIXED_RULES = 128;
  localparam longint FIXED_CYCLES [7] = '{3595, 4123, 4385, 4425, 4258, 3242, 9557};  // DONE counts, recorded
  localparam longint REBUILD_MAX = 12000;      // core cycles for a rebuild of 1,024 rules
  localparam int BANK_RULES = 255;             // staged rules per bank in the bank-run rebuilds
  localparam int READ_OFFSET_FIRST = -5;       // ring cycles of the READ's last word around the engine's end
  localparam int READ_OFFSET_LAST = 5;
  localparam logic [7:0] CLEAR_COUNTERS = 8'h07;  // revision B1 only; ERROR before it
  localparam longint COUNT_MAX = 64'hffff_ffff_ffff;

  typedef enum logic [1:0] {FREE, STAGED, IN_TABLE, IN_SPILL} rule_state_t;
  typedef enum int {PIPE_IDLE, PIPE_RANDOM, PIPE_ONE_KEY, PIPE_BANKS} pipe_mode_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    logic [TAG_W-1:0] tag;
    longint cycle;
    bit optional;
    bit directed;
    logic [11:0] expected;                     // {hit, spill, rule}
  } lookup_t;

  class Frame;
    logic [31:0] words [$];
    int send_words = 0;                        // fewer than words.size() aborts the frame
    int gap = 1;                               // idle ring cycles ahead of the header
    longint start_at = 0;                      // ring cycle for the header, 0 for the next free one
    bit foreign = 1'b0;
    bit sent = 1'b0;
    longint first_cycle = 0;                   // ring cycle in which the node samples the header
    longint last_cycle = 0;
  endclass

  class Command;
    logic [7:0] op = '0;
    logic [7:0] seq = '0;
    logic [31:0] arg = '0;
    logic [KEY_W-1:0] key = '0;
    Frame frame = null;
    bit expect_error = 1'b0;
    bit busy_ok = 1'b0;
    bit reset_ok = 1'b0;
    bit may_lose = 1'b0;
    bit answered = 1'b0;
    bit lost = 1'b0;
    logic [7:0] status = '0;
    logic [31:0] data [2] = '{default: '0};
    longint sent_cycle = 0;
    longint answer_cycle = 0;
    longint answer_ring = 0;                   // ring cycle in which the answer's header was sampled
    int reset_mark = 0;
    int rules = 0;
    longint count_low = 0;
    logic [KEY_W-1:0] touched [$];
    logic [7:0] predicted = '0;
  endclass

  class Window;
    longint opened = 0;
    longint closed = 0;
    logic [11:0] outcomes [$];
  endclass

  // RUN CONTROL
  string test_name = "workload";
  string case_dir = "tests/cases";
  real clk_period = 0.9259;
  int errors = 0;
  bit trace = 1'b0;
  bit revision_b1 = 1'b0;                      // saturating counters and CLEAR_COUNTERS
  longint cycle = 0;
  longint ring_cycle = 0;

  // DUT PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [3:0] key_valid = '0;
  logic [KEY_W-1:0] key_data [4] = '{default: '0};
  logic [TAG_W-1:0] key_tag [4] = '{default: '0};
  wire [3:0] key_ready;
  wire [3:0] res_valid;
  wire [3:0] res_hit;
  wire [3:0] res_spill;
  wire [RULE_W-1:0] res_rule [4];
  wire [TAG_W-1:0] res_tag [4];
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [11:0] scan_out;

  bfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out),
    .key0_valid     (key_valid[0]),
    .key0_data      (key_data[0]),
    .key0_tag       (key_tag[0]),
    .key0_ready     (key_ready[0]),
    .key1_valid     (key_valid[1]),
    .key1_data      (key_data[1]),
    .key1_tag       (key_tag[1]),
    .key1_ready     (key_ready[1]),
    .key2_valid     (key_valid[2]),
    .key2_data      (key_data[2]),
    .key2_tag       (key_tag[2]),
    .key2_ready     (key_ready[2]),
    .key3_valid     (key_valid[3]),
    .key3_data      (key_data[3]),
    .key3_tag       (key_tag[3]),
    .key3_ready     (key_ready[3]),
    .res0_valid     (res_valid[0]),
    .res0_hit       (res_hit[0]),
    .res0_spill     (res_spill[0]),
    .res0_rule      (res_rule[0]),
    .res0_tag       (res_tag[0]),
    .res1_valid     (res_valid[1]),
    .res1_hit       (res_hit[1]),
    .res1_spill     (res_spill[1]),
    .res1_rule      (res_rule[1]),
    .res1_tag       (res_tag[1]),
    .res2_valid     (res_valid[2]),
    .res2_hit       (res_hit[2]),
    .res2_spill     (res_spill[2]),
    .res2_rule      (res_rule[2]),
    .res2_tag       (res_tag[2]),
    .res3_valid     (res_valid[3]),
    .res3_hit       (res_hit[3]),
    .res3_spill     (res_spill[3]),
    .res3_rule      (res_rule[3]),
    .res3_tag       (res_tag[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the core grid so that the two edges drift through every phase.
  initial begin
    #(1.3);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // REPORTING
  function automatic void error(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps (core cycle %0d, ring cycle %0d) %s: %s", $time, cycle, ring_cycle, test_name, text);
    end
  endfunction

  function automatic string outcome_text(logic [11:0] outcome);
    if (!outcome[11]) return "miss";
    return $sformatf("%s hit of rule %0d", outcome[10] ? "spill" : "table", outcome[9:0]);
  endfunction

  // HASH
  function automatic logic [HASH_W-1:0] hash_of(logic [KEY_W-1:0] key, logic [SEED_W-1:0] seed);
    logic [KEY_W-1:0] mixed;
    logic [KEY_W-1:0] first;
    logic [KEY_W-1:0] spread;
    logic [KEY_W-1:0] second;
    logic [HASH_W-1:0] value;
    mixed = key ^ seed;
    for (int n = 0; n < KEY_W / 4; n++) first[4*n +: 4] = SBOX[4*mixed[4*n +: 4] +: 4];
    for (int i = 0; i < KEY_W; i++) spread[i] = first[i] ^ first[(i + MIX_A) % KEY_W] ^ first[(i + MIX_B) % KEY_W];
    for (int n = 0; n < KEY_W / 4; n++) second[4*n +: 4] = SBOX[4*spread[4*n +: 4] +: 4];
    for (int j = 0; j < HASH_W; j++) value[j] = ^(second & HASH_MASK[j*KEY_W +: KEY_W]);
    return value;
  endfunction

  task automatic check_hash_vectors();
    int file;
    int fields;
    int count;
    logic [31:0] kind;
    logic [31:0] op;
    logic [31:0] rule;
    logic [KEY_W-1:0] key;
    logic [SEED_W-1:0] seed;
    logic [63:0] value;
    logic [63:0] mask;
    logic [HASH_W-1:0] got;
    count = 0;
    file = $fopen({case_dir, "/hash_vectors.txt"}, "r");
    if (file == 0) begin
      error({"cannot open ", case_dir, "/hash_vectors.txt"});
      return;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h", kind, op, rule, key, seed, value, mask);
      if (fields <= 0) break;
      if (fields != 7 || kind != 1 || op != 0) begin
        error($sformatf("hash vector %0d is not a hash vector line", count + 1));
        break;
      end
      got = hash_of(key, seed);
      if (got != value[HASH_W-1:0]) begin
        error($sformatf("hash of key %h under seed %h is %h, vector says %h", key, seed, got, value[HASH_W-1:0]));
      end
      count++;
    end
    $fclose(file);
    if (count == 0) error("no hash vectors read");
    $display("hash: %0d vectors checked", count);
  endtask

  // RULE MODEL
  rule_state_t rule_state [RULES];
  logic [KEY_W-1:0] rule_key [RULES];
  int installed [logic [KEY_W-1:0]];
  Window windows [logic [KEY_W-1:0]];
  int spill_used = 0;
  bit epoch = 1'b0;
  int table_acks = 0;                          // in-place inserts since the last core reset
  int key_tokens = 0;                          // key-table tokens, each of which may cost a forced bubble
  int core_reset_events = 0;
  bit engine_may_run = 1'b0;                   // a command lost to a ring reset may still run in the engine
  logic [KEY_W-1:0] known_keys [$];
  logic [KEY_W-1:0] recent_keys [$];
  int rebuild_rules = -1;
  longint rebuild_cycles = 0;
  logic [SEED_W-1:0] seeds [2] = '{SEED_RESET0, SEED_RESET1};
  logic [3*SLOT_W-1:0] rule_slots [RULES];     // slots under the active seed, table state only
  int degree [3][1 << SLOT_W];

  // Large arrays are cleared by loops, because Verilator emits aggregate initializers that some builds reject.
  initial begin
    foreach (rule_state[r]) begin
      rule_state[r] = FREE;
      rule_key[r] = '0;
      rule_slots[r] = '0;
    end
    foreach (degree[t, slot]) degree[t][slot] = 0;
  end

  function automatic void model_clear();
    foreach (rule_state[r]) rule_state[r] = FREE;
    foreach (degree[t, slot]) degree[t][slot] = 0;
    seeds[0] = SEED_RESET0;
    seeds[1] = SEED_RESET1;
    installed.delete();
    windows.delete();
    spill_used = 0;
    epoch = 1'b0;
    table_acks = 0;
    key_tokens = 0;
  endfunction

  function automatic int valid_rules();
    int count = 0;
    foreach (rule_state[r]) if (rule_state[r] != FREE) count++;
    return count;
  endfunction

  function automatic logic [11:0] outcome_of(logic [KEY_W-1:0] key);
    int rule;
    if (!installed.exists(key)) return 12'h000;
    rule = installed[key];
    return {1'b1, rule_state[rule] == IN_SPILL, rule[9:0]};
  endfunction

  function automatic bit same_outcome(logic [11:0] got, logic [11:0] want);
    return got[11] == want[11] && (!got[11] || got[10:0] == want[10:0]);
  endfunction

  function automatic void note_key(logic [KEY_W-1:0] key);
    known_keys.push_back(key);
    recent_keys.push_back(key);
    if (recent_keys.size() > 4) void'(recent_keys.pop_front());
  endfunction

  // A lookup that overlaps an update of its own key may return the old or the new outcome.
  function automatic void open_window(logic [KEY_W-1:0] key, logic [11:0] next_a, logic [11:0] next_b);
    Window window;
    if (windows.exists(key) && (windows[key].closed == NEVER || windows[key].closed + 2 * PIPE_LATENCY >= cycle)) begin
      window = windows[key];
    end else begin
      window = new;
      window.opened = cycle;
      window.outcomes.push_back(outcome_of(key));
      windows[key] = window;
    end
    window.closed = NEVER;
    window.outcomes.push_back(next_a);
    window.outcomes.push_back(next_b);
  endfunction

  function automatic void close_window(logic [KEY_W-1:0] key, longint closed);
    if (!windows.exists(key)) return;
    windows[key].closed = closed;
    windows[key].outcomes.push_back(outcome_of(key));
  endfunction

  function automatic bit window_allows(logic [KEY_W-1:0] key, longint accepted, logic [11:0] got);
    Window window;
    if (!windows.exists(key)) return 1'b0;
    window = windows[key];
    if (accepted > window.closed || cycle < window.opened) return 1'b0;
    foreach (window.outcomes[i]) if (same_outcome(got, window.outcomes[i])) return 1'b1;
    return 1'b0;
  endfunction

  // DEGREES AND PEELING
  function automatic logic [3*SLOT_W-1:0] slots_of(logic [KEY_W-1:0] key, logic [SEED_W-1:0] seed);
    logic [HASH_W-1:0] value;
    value = hash_of(key, seed);
    return value[3*SLOT_W-1:0];
  endfunction

  function automatic void count_edges(int rule, int step);
    for (int t = 0; t < 3; t++) degree[t][rule_slots[rule][SLOT_W*t +: SLOT_W]] += step;
  endfunction

  function automatic void place_in_table(int rule);
    rule_slots[rule] = slots_of(rule_key[rule], seeds[epoch]);
    count_edges(rule, 1);
  endfunction

  // The engine writes in place when a slot is free and no slot is full, else it spills.
  function automatic logic [7:0] insert_status(logic [KEY_W-1:0] key);
    logic [3*SLOT_W-1:0] slots;
    bit free_slot;
    bit full_slot;
    slots = slots_of(key, seeds[epoch]);
    free_slot = 1'b0;
    full_slot = 1'b0;
    for (int t = 0; t < 3; t++) begin
      if (degree[t][slots[SLOT_W*t +: SLOT_W]] == 0) free_slot = 1'b1;
      if (degree[t][slots[SLOT_W*t +: SLOT_W]] >= 63) full_slot = 1'b1;
    end
    if (free_slot && !full_slot) return ST_ACK_TABLE;
    if (spill_used < SPILL_N) return ST_ACK_SPILL;
    return ST_FULL;
  endfunction

  // Peels the valid rules under the inactive seed as the engine must: DONE, DUPLICATE or PEEL_FAIL.
  function automatic logic [7:0] rebuild_status();
    int count [3][1 << SLOT_W];
    int rules_xor [3][1 << SLOT_W];
    logic [3*SLOT_W-1:0] slots [RULES];
    int queue_table [$];
    int queue_slot [$];
    int left;
    int rule;
    int t;
    int slot;
    foreach (count[i, j]) begin
      count[i][j] = 0;
      rules_xor[i][j] = 0;
    end
    left = 0;
    foreach (rule_state[r]) begin
      if (rule_state[r] != FREE) begin
        slots[r] = slots_of(rule_key[r], seeds[~epoch]);
        for (int u = 0; u < 3; u++) begin
          count[u][slots[r][SLOT_W*u +: SLOT_W]]++;
          rules_xor[u][slots[r][SLOT_W*u +: SLOT_W]] ^= r;
        end
        left++;
      end
    end
    foreach (count[i, j]) if (count[i][j] > 63) return ST_PEEL_FAIL;
    foreach (count[i, j]) begin
      if (count[i][j] == 1) begin
        queue_table.push_back(i);
        queue_slot.push_back(j);
      end
    end
    while (queue_table.size() != 0) begin
      t = queue_table.pop_front();
      slot = queue_slot.pop_front();
      if (count[t][slot] != 1) continue;
      rule = rules_xor[t][slot];
      left--;
      for (int u = 0; u < 3; u++) begin
        count[u][slots[rule][SLOT_W*u +: SLOT_W]]--;
        rules_xor[u][slots[rule][SLOT_W*u +: SLOT_W]] ^= rule;
        if (count[u][slots[rule][SLOT_W*u +: SLOT_W]] == 1) begin
          queue_table.push_back(u);
          queue_slot.push_back(slots[rule][SLOT_W*u +: SLOT_W]);
        end
      end
    end
    if (left == 0) return ST_DONE;
    if (any_duplicate_pair()) return ST_DUPLICATE;
    return ST_PEEL_FAIL;
  endfunction

  function automatic int duplicate_of(logic [KEY_W-1:0] key);
    if (installed.exists(key)) return installed[key];
    return -1;
  endfunction

  function automatic bit duplicate_pair(int first, int second);
    return first != second && rule_state[first] != FREE && rule_state[second] != FREE
           && rule_key[first] == rule_key[second];
  endfunction

  function automatic bit any_duplicate_pair();
    int seen [logic [KEY_W-1:0]];
    foreach (rule_state[r]) begin
      if (rule_state[r] != FREE) begin
        if (seen.exists(rule_key[r])) return 1'b1;
        seen[rule_key[r]] = r;
      end
    end
    return 1'b0;
  endfunction

  // COUNTERS AND STALLS
  longint hits [4] = '{default: 0};
  longint misses [4] = '{default: 0};
  longint stalls [4] = '{default: 0};
  longint last_stall [4] = '{default: 0};
  longint stall_cycles [4][$];
  bit bubble_log_on = 1'b0;
  longint bubble_log [4][$];                   // cycles with key_ready low while bubble_log_on is set
  int reset_keys = 0;                          // keys taken at the edges of a core reset before the pipes are in it
  longint lookups_done = 0;
  int latency_worst = 0;

  // A CLEAR lands between its send and its answer, so a counter then holds the results counted since some
  // point between cleared_low and cleared_high.
  longint cleared_low [8] = '{default: 0};
  longint cleared_high [8] = '{default: 0};
  longint clear_sent [8] = '{default: 0};

  function automatic longint counter_value(int select);
    return select < 4 ? hits[select] : misses[select - 4];
  endfunction

  function automatic longint counter_limit(longint value);
    if (value < 0) return 0;
    if (revision_b1) return value > COUNT_MAX ? COUNT_MAX : value;
    return value & COUNT_MAX;
  endfunction

  // CORE SIDE STATE
  int core_low = 0;
  bit core_judged = 1'b0;
  bit core_in_reset = 1'b0;
  bit walk_busy = 1'b1;
  bit [3:0] walk_wait = '0;
  longint walk_end [4] = '{default: 0};
  longint release_cycle = 0;
  pipe_mode_t pipe_mode [4] = '{default: PIPE_IDLE};
  int idle_percent = 0;
  logic [KEY_W-1:0] one_key [4] = '{default: '0};
  logic [KEY_W-1:0] bank_key [4] = '{default: '0};  // one installed rule in each bank
  logic [15:0] bank_draw [4] = '{default: '0};
  int bank_left [4] = '{default: 0};
  int bank_run [4] = '{default: 0};
  bit bank_burst [4] = '{default: 1'b0};
  int bank_run_mask = 0;
  lookup_t pending [4][$];
  lookup_t directed [4][$];
  int directed_open = 0;
  bit presented_directed [4] = '{default: 1'b0};
  logic [11:0] presented_expected [4] = '{default: '0};
  logic [13:0] tag_count [4] = '{default: '0};

  function automatic logic [KEY_W-1:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [KEY_W-1:0] pick_key();
    int draw;
    int flip;
    logic [KEY_W-1:0] key;
    draw = $urandom_range(99);
    flip = $urandom_range(KEY_W - 1);
    if (draw < 20 && recent_keys.size() != 0) return recent_keys[$urandom_range(recent_keys.size() - 1)];
    if (draw < 85 && known_keys.size() != 0) begin
      key = known_keys[$urandom_range(known_keys.size() - 1)];
      if (draw >= 80) key[flip] = ~key[flip];
      return key;
    end
    return random_key();
  endfunction

  function automatic void core_reset_began();
    walk_busy = 1'b1;
    core_reset_events++;
    for (int p = 0; p < 4; p++) begin
      foreach (pending[p][i]) if (pending[p][i].cycle + PIPE_LATENCY > cycle) pending[p][i].optional = 1'b1;
      directed_open -= directed[p].size();
      directed[p].delete();
    end
  endfunction

  function automatic void core_reset_ended();
    release_cycle = cycle;
    walk_wait = 4'hf;
    model_clear();
    for (int p = 0; p < 4; p++) begin
      hits[p] = 0;
      misses[p] = 0;
      stalls[p] = 0;
    end
    foreach (cleared_low[s]) begin
      cleared_low[s] = 0;
      cleared_high[s] = 0;
    end
  endfunction

  function automatic void check_result(int p);
    lookup_t lookup;
    logic [11:0] got;
    logic [11:0] want;
    while (pending[p].size() != 0 && pending[p][0].optional && pending[p][0].cycle + PIPE_LATENCY < cycle) begin
      void'(pending[p].pop_front());
    end

    if (!res_valid[p]) begin
      if (res_hit[p] || res_spill[p] || res_rule[p] != 0 || res_tag[p] != 0) begin
        error($sformatf("pipe %0d: result fields hit %b spill %b rule %0d tag %h while res_valid is low",
                        p, res_hit[p], res_spill[p], res_rule[p], res_tag[p]));
      end
      if (pending[p].size() != 0 && pending[p][0].cycle + PIPE_LATENCY <= cycle) begin
        lookup = pending[p].pop_front();
        if (!lookup.optional) begin
          error($sformatf("pipe %0d: no result for the lookup accepted in cycle %0d (tag %h)", p, lookup.cycle, lookup.tag));
        end
        if (lookup.directed) directed_open--;
      end
      return;
    end

    if (core_in_reset) error($sformatf("pipe %0d: res_valid during core reset", p));
    if (res_hit[p]) hits[p]++;
    else misses[p]++;
    if (pending[p].size() == 0) begin
      error($sformatf("pipe %0d: result with tag %h and no lookup", p, res_tag[p]));
      return;
    end

    lookup = pending[p].pop_front();
    if (lookup.directed) directed_open--;
    lookups_done++;
    if (cycle - lookup.cycle > latency_worst) latency_worst = int'(cycle - lookup.cycle);
    if (cycle - lookup.cycle != PIPE_LATENCY) begin
      error($sformatf("pipe %0d: result %0d cycles after the accepting edge, not %0d", p, cycle - lookup.cycle, PIPE_LATENCY));
    end
    if (res_tag[p] != lookup.tag) begin
      error($sformatf("pipe %0d: result tag %h, lookup tag %h", p, res_tag[p], lookup.tag));
    end
    if (!res_hit[p] && (res_spill[p] || res_rule[p] != 0)) begin
      error($sformatf("pipe %0d: miss with spill %b and rule %0d", p, res_spill[p], res_rule[p]));
    end

    got = {res_hit[p], res_spill[p], res_rule[p]};
    want = outcome_of(lookup.key);
    if (!same_outcome(got, want) && !window_allows(lookup.key, lookup.cycle, got)) begin
      error($sformatf("pipe %0d: key %h gave %s, the rule set gives %s", p, lookup.key, outcome_text(got), outcome_text(want)));
    end
    if (lookup.directed && !same_outcome(got, lookup.expected)) begin
      error($sformatf("pipe %0d: key %h gave %s, the case file expects %s", p, lookup.key, outcome_text(got),
                      outcome_text(lookup.expected)));
    end
  endfunction

  function automatic void track_ready(int p);
    if (core_low >= PIPE_RESET_EDGE && key_ready[p]) begin
      error($sformatf("pipe %0d: key_ready high at edge %0d of a core reset, with the pipe in reset", p, core_low));
    end
    if (!rst_n || !core_judged) return;
    if (walk_wait[p]) begin
      if (key_ready[p]) begin
        walk_wait[p] = 1'b0;
        walk_end[p] = cycle;
        if (cycle - release_cycle < WALK_CYCLES) begin
          error($sformatf("pipe %0d: key_ready rose %0d cycles after reset, before the %0d-cycle walk", p,
                          cycle - release_cycle, WALK_CYCLES));
        end
      end else if (cycle - release_cycle > WALK_CYCLES + WALK_SLACK) begin
        walk_wait[p] = 1'b0;
        error($sformatf("pipe %0d: key_ready still low %0d cycles after reset", p, cycle - release_cycle));
      end
      if (walk_wait == 0) begin
        walk_busy = 1'b0;
        if (walk_end[1] != walk_end[0] || walk_end[2] != walk_end[0] || walk_end[3] != walk_end[0]) begin
          error($sformatf("the pipes ended the walk in cycles %0d %0d %0d %0d", walk_end[0], walk_end[1], walk_end[2],
                          walk_end[3]));
        end
      end
    end else if (!key_ready[p]) begin
      stalls[p]++;
      last_stall[p] = cycle;
      stall_cycles[p].push_back(cycle);
      if (bubble_log_on) bubble_log[p].push_back(cycle);
      if (!update_in_flight() && !engine_may_run) begin
        error($sformatf("pipe %0d: key_ready low with no INSERT, DELETE or REBUILD in progress", p));
      end
      if (trace) $display("trace: pipe %0d key_ready low in cycle %0d", p, cycle);
      if (stall_cycles[p].size() > 8) void'(stall_cycles[p].pop_front());
    end
  endfunction

  function automatic void accept(int p);
    lookup_t lookup;
    lookup.key = key_data[p];
    lookup.tag = key_tag[p];
    lookup.cycle = cycle;
    lookup.optional = !rst_n && core_low < PIPE_RESET_EDGE;
    if (!rst_n) reset_keys++;
    lookup.directed = presented_directed[p];
    lookup.expected = presented_expected[p];
    pending[p].push_back(lookup);
  endfunction

  // CORE SIDE: RESET, WALK, DRIVERS AND SCOREBOARD
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      core_low++;
      if (core_low == 1) core_reset_began();
      if (core_low >= CORE_SETTLE) core_judged = 1'b1;
    end else begin
      if (core_low != 0) core_reset_ended();
      core_low = 0;
    end
    core_in_reset = core_low >= CORE_SETTLE;

    for (int p = 0; p < 4; p++) begin
      if (core_judged) begin
        check_result(p);
        track_ready(p);
        if (key_valid[p] && key_ready[p]) accept(p);
      end

      if (!key_valid[p] || key_ready[p] || !core_judged) begin
        presented_directed[p] = 1'b0;
        if (core_judged && rst_n && directed[p].size() != 0) begin
          presented_directed[p] = 1'b1;
          presented_expected[p] = directed[p][0].expected;
          key_valid[p] <= 1'b1;
          key_data[p] <= directed[p][0].key;
          void'(directed[p].pop_front());
        end else if (core_judged && pipe_mode[p] == PIPE_RANDOM && $urandom_range(99) >= idle_percent) begin
          key_valid[p] <= 1'b1;
          key_data[p] <= pick_key();
        end else if (core_judged && pipe_mode[p] == PIPE_ONE_KEY) begin
          key_valid[p] <= 1'b1;
          key_data[p] <= one_key[p];
        end else if (core_judged && pipe_mode[p] == PIPE_BANKS) begin
          if (bank_left[p] == 0) begin
            bank_draw[p] ^= bank_draw[p] << 7;
            bank_draw[p] ^= bank_draw[p] >> 9;
            bank_draw[p] ^= bank_draw[p] << 8;
            bank_burst[p] = !bank_burst[p];
            bank_left[p] = bank_burst[p] ? 2 + int'(bank_draw[p][0]) : 8 + int'(bank_draw[p][6:4]);
            if (!bank_burst[p]) bank_run[p] = int'(bank_draw[p][9:8]) & bank_run_mask;
          end
          bank_left[p]--;
          key_valid[p] <= 1'b1;
          key_data[p] <= bank_key[bank_burst[p] ? (bank_run[p] + 1 + bank_left[p] % 3) % 4 : bank_run[p]];
        end else begin
          key_valid[p] <= 1'b0;
          key_data[p] <= random_key();
        end
        tag_count[p]++;
        key_tag[p] <= {p[1:0], tag_count[p]};
      end
    end
  end

  // RING SIDE STATE
  int ring_low = 0;
  bit ring_judged = 1'b0;
  bit ring_in_reset = 1'b0;
  longint ring_reset_from [$];
  longint ring_reset_to [$];
  Frame tx_queue [$];
  Frame tx_frame = null;
  int tx_index = 0;
  int tx_idle = 0;
  Frame forward_expected [$];
  int forwarded = 0;
  int forward_delay_worst = 0;
  logic [31:0] rx_words [$];
  longint rx_first = 0;
  logic [31:0] rx_header = '0;
  longint rx_header_core = 0;                  // core cycle in which the header left
  Command outstanding [logic [7:0]];
  logic [7:0] next_seq = '0;

  function automatic bit update_in_flight();
    foreach (outstanding[seq]) begin
      if (outstanding[seq].op inside {OP_INSERT, OP_DELETE, OP_REBUILD} && !outstanding[seq].expect_error) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ring_reset_near(longint first, longint last);
    foreach (ring_reset_from[i]) begin
      if (ring_reset_from[i] <= last + 2 && ring_reset_to[i] + 2 >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit forward_droppable(Frame frame);
    return frame.send_words < frame.words.size() || ring_reset_near(frame.first_cycle, frame.last_cycle + PASS_MAX);
  endfunction

  function automatic bit forward_matches(Frame frame, bit excused);
    if (rx_words.size() > frame.send_words) return 1'b0;
    foreach (rx_words[i]) if (rx_words[i] !== frame.words[i]) return 1'b0;
    return rx_words.size() == frame.send_words || excused;
  endfunction

  function automatic string words_text();
    string text = "";
    foreach (rx_words[i]) text = {text, $sformatf(" %h", rx_words[i])};
    return text;
  endfunction

  function automatic void take_forwarded(bit excused);
    Frame frame;
    int delay;
    while (forward_expected.size() != 0) begin
      frame = forward_expected[0];
      if (forward_matches(frame, excused)) begin
        void'(forward_expected.pop_front());
        delay = int'(rx_first - frame.first_cycle);
        forwarded++;
        if (!excused && delay > forward_delay_worst) forward_delay_worst = delay;
        if (!excused && (delay < PASS_MIN || delay > PASS_MAX)) begin
          error($sformatf("forwarded frame %h came out %0d ring cycles after it went in", rx_words[0], delay));
        end
        return;
      end
      if (!forward_droppable(frame)) break;
      void'(forward_expected.pop_front());
    end
    error({"ring_out frame matches no frame sent to another node:", words_text()});
  endfunction

  function automatic int response_length(logic [7:0] status);
    if (status == ST_DONE || status == ST_DUPLICATE) return 2;
    if (status == ST_DATA) return 3;
    return 1;
  endfunction

  function automatic bit known_status(logic [7:0] status);
    return status inside {ST_ACK, ST_ACK_TABLE, ST_ACK_SPILL, ST_DONE, ST_DATA, ST_BUSY, ST_FULL, ST_IN_USE,
                          ST_DUPLICATE, ST_PEEL_FAIL, ST_RESET, ST_ERROR};
  endfunction

  function automatic void take_response(bit excused);
    Command command;
    logic [7:0] status;
    logic [7:0] seq;
    status = rx_words[0][23:16];
    seq = rx_words[0][15:8];
    if (rx_words.size() != rx_words[0][7:0] || rx_words.size() != response_length(status) || !known_status(status)) begin
      if (!excused) error({"malformed response:", words_text()});
      return;
    end
    if (!outstanding.exists(seq)) begin
      error({"response to no command in flight:", words_text()});
      return;
    end
    command = outstanding[seq];
    if (!command.frame.sent || rx_first <= command.frame.last_cycle) begin
      error({"response before its command was sent:", words_text()});
    end
    outstanding.delete(seq);
    command.status = status;
    command.data[0] = rx_words.size() > 1 ? rx_words[1] : '0;
    command.data[1] = rx_words.size() > 2 ? rx_words[2] : '0;
    command.answer_cycle = rx_header_core;
    command.answer_ring = rx_first;
    command.answered = 1'b1;
  endfunction

  function automatic void take_frame();
    bit excused;
    excused = ring_reset_near(rx_first, rx_first + rx_words.size());
    if (rx_words[0][31:24] == HOST_ID && rx_words[0][7:0] != 8'd6) take_response(excused);
    else take_forwarded(excused);
    rx_words.delete();
  endfunction

  // RING SIDE: RESET, MONITOR AND DRIVER
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    if (!rst_ring_n) begin
      ring_low++;
      if (ring_low == 1) begin
        ring_reset_from.push_back(ring_cycle);
        ring_reset_to.push_back(NEVER);
      end
      if (ring_low >= RING_SETTLE) ring_judged = 1'b1;
    end else begin
      if (ring_low != 0) ring_reset_to[ring_reset_to.size() - 1] = ring_cycle + RING_SETTLE;
      ring_low = 0;
    end
    ring_in_reset = ring_low >= RING_SETTLE;

    if (ring_judged) begin
      if (ring_in_reset && ring_out_valid) error("ring_out_valid high during ring reset");
      if (!ring_out_valid && ring_out_data != 0) error($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      if (ring_out_valid && !ring_in_reset) begin
        if (rx_words.size() == 0) begin
          rx_first = ring_cycle;
          rx_header = ring_out_data;
          rx_header_core = cycle;
        end
        rx_words.push_back(ring_out_data);
      end else if (rx_words.size() != 0) begin
        take_frame();
      end
    end

    if (tx_frame == null && tx_queue.size() != 0 && tx_idle >= tx_queue[0].gap
        && (tx_queue[0].start_at == 0 || tx_queue[0].start_at <= ring_cycle + 1)) begin
      tx_frame = tx_queue.pop_front();
      tx_index = 0;
    end
    if (tx_frame != null) begin
      if (tx_index == 0) begin
        tx_frame.first_cycle = ring_cycle + 1;
        if (tx_frame.foreign) forward_expected.push_back(tx_frame);
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= tx_frame.words[tx_index];
      tx_index++;
      tx_idle = 0;
      if (tx_index >= tx_frame.send_words) begin
        tx_frame.last_cycle = ring_cycle + 1;
        tx_frame.sent = 1'b1;
        tx_frame = null;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
      tx_idle++;
    end
  end

  // FRAMES
  function automatic Frame foreign_frame(int length);
    Frame frame;
    logic [7:0] destination;
    frame = new;
    do destination = 8'($urandom); while (destination == NODE_ID || destination == HOST_ID);
    if (length == 6 && $urandom_range(3) == 0) destination = HOST_ID;
    frame.words.push_back({destination, 8'($urandom), 8'($urandom), 8'(length)});
    for (int i = 1; i < length; i++) frame.words.push_back($urandom);
    frame.send_words = length;
    frame.foreign = 1'b1;
    return frame;
  endfunction

  function automatic Frame foreign_run(int length);
    Frame frame;
    frame = foreign_frame(6);
    if (frame.words[0][31:24] == HOST_ID) frame.words[0][31:24] = 8'h5a;
    frame.words[0][7:0] = 8'($urandom_range(1, 6));
    while (frame.words.size() < length) frame.words.push_back($urandom);
    while (frame.words.size() > length) void'(frame.words.pop_back());
    frame.send_words = length;
    return frame;
  endfunction

  function automatic Frame spaced(Frame frame, int gap);
    frame.gap = gap;
    return frame;
  endfunction

  // Each payload word reads as a complete command header for this node, so a node that takes one as a header answers.
  function automatic Frame decoy_frame(logic [7:0] destination);
    Frame frame;
    frame = new;
    frame.words.push_back({destination, 8'h01, 8'($urandom), 8'd6});
    frame.words.push_back({NODE_ID, OP_SEED, QUIET_SEQ | 8'h11, 8'd5});
    frame.words.push_back({NODE_ID, OP_READ, QUIET_SEQ | 8'h12, 8'd4});
    frame.words.push_back({NODE_ID, OP_DELETE, QUIET_SEQ | 8'h13, 8'd3});
    frame.words.push_back({NODE_ID, OP_DELETE, QUIET_SEQ | 8'h14, 8'd2});
    frame.words.push_back({NODE_ID, OP_REBUILD, QUIET_SEQ | 8'h15, 8'd1});
    frame.send_words = 6;
    frame.foreign = 1'b1;
    return frame;
  endfunction

  function automatic logic [7:0] take_seq();
    logic [7:0] seq;
    seq = next_seq;
    next_seq = next_seq == QUIET_SEQ - 1 ? 8'd0 : next_seq + 8'd1;
    return seq;
  endfunction

  function automatic Command new_command(logic [7:0] op, logic [31:0] arg, logic [KEY_W-1:0] key);
    Command command;
    logic [31:0] payload [$];
    command = new;
    command.op = op;
    command.arg = arg;
    command.key = key;
    command.seq = take_seq();
    case (op)
      OP_SEED: payload = '{key[31:0], key[63:32], key[95:64], {8'h00, key[119:96]}};
      OP_ADD, OP_INSERT: payload = '{{22'b0, arg[9:0]}, key[31:0], key[63:32], key[95:64], {8'h00, key[119:96]}};
      OP_DELETE: payload = '{{22'b0, arg[9:0]}};
      OP_READ: payload = '{arg};
      default: payload = '{};
    endcase
    command.frame = new;
    command.frame.words.push_back({NODE_ID, op, command.seq, 8'(payload.size() + 1)});
    foreach (payload[i]) command.frame.words.push_back(payload[i]);
    command.frame.send_words = command.frame.words.size();
    if (op == OP_ADD || op == OP_INSERT) note_key(key);
    return command;
  endfunction

  // Frames that the node must drop or answer with ERROR; the words are given whole.
  function automatic Command raw_command(logic [31:0] words [$], bit answered);
    Command command;
    command = new;
    command.op = words[0][23:16];
    command.seq = answered ? take_seq() : QUIET_SEQ | 8'($urandom_range(15));
    words[0][15:8] = command.seq;
    command.expect_error = !(revision_b1 && words.size() == 1 && words[0][23:16] == CLEAR_COUNTERS && words[0][7:0] == 8'd1);
    command.frame = new;
    command.frame.words = words;
    command.frame.send_words = words.size();
    return command;
  endfunction

  // COMMANDS
  function automatic void model_begin(Command command);
    int rule;
    rule = command.arg[9:0];
    if (command.expect_error) return;
    case (command.op)
      OP_INSERT: begin
        if (rule_state[rule] == FREE && duplicate_of(command.key) < 0) begin
          command.touched.push_back(command.key);
          open_window(command.key, {2'b10, rule[9:0]}, {2'b11, rule[9:0]});
        end
      end
      OP_DELETE: begin
        if (rule_state[rule] == IN_TABLE || rule_state[rule] == IN_SPILL) begin
          command.touched.push_back(rule_key[rule]);
          open_window(rule_key[rule], 12'h000, 12'h000);
        end
      end
      OP_REBUILD: begin
        foreach (rule_state[r]) begin
          if (rule_state[r] == STAGED || rule_state[r] == IN_SPILL) begin
            command.touched.push_back(rule_key[r]);
            open_window(rule_key[r], {2'b10, 10'(r)}, {2'b10, 10'(r)});
          end
        end
      end
      default: ;
    endcase
  endfunction

  task automatic start_now(Command command);
    command.sent_cycle = cycle;
    command.reset_mark = core_reset_events;
    command.rules = valid_rules();
    if (command.op == OP_REBUILD && !command.expect_error) command.predicted = rebuild_status();
    if (command.op == OP_READ) command.count_low = counter_value(command.arg < 8 ? int'(command.arg) : 0);
    if (command.op == CLEAR_COUNTERS) foreach (clear_sent[s]) clear_sent[s] = counter_value(s);
    model_begin(command);
    if (command.seq < QUIET_SEQ) outstanding[command.seq] = command;
    tx_queue.push_back(command.frame);
  endtask

  task automatic command_wait(Command command);
    longint deadline;
    deadline = cycle + (command.op == OP_REBUILD ? REBUILD_LIMIT : command.may_lose ? LOST_LIMIT : COMMAND_LIMIT);
    while (!command.answered && cycle < deadline) @(posedge clk);
    while (!command.frame.sent) @(posedge clk);
    if (command.answered) return;
    command.lost = 1'b1;
    if (outstanding.exists(command.seq) && outstanding[command.seq] == command) outstanding.delete(command.seq);
  endtask

  function automatic void expect_status(Command command, logic [7:0] want);
    if (command.status != want) begin
      error($sformatf("command %h (seq %h, rule %0d) answered %h, expected %h", command.op, command.seq,
                      command.arg[9:0], command.status, want));
    end
  endfunction

  function automatic void check_read(Command command);
    longint value;
    longint low;
    longint high;
    logic [31:0] word;
    if (command.status != ST_DATA) begin
      expect_status(command, ST_DATA);
      return;
    end
    if (command.arg < 8) begin
      value = {command.data[1][15:0], command.data[0]};
      low = counter_limit(command.count_low - cleared_high[command.arg]);
      high = counter_limit(counter_value(int'(command.arg)) - cleared_low[command.arg]);
      if (command.data[1][31:16] != 0 || value < low || value > high) begin
        error($sformatf("READ %0d gave %0d, the bench counted %0d to %0d", command.arg, value, low, high));
      end
    end else begin
      word = {23'b0, 1'b0, epoch, 2'b0, 5'(spill_used)};
      if (engine_may_run) word[8] = command.data[0][8];
      if (command.data[0] != word || command.data[1] != 0) begin
        error($sformatf("READ status gave %h %h, expected %h (epoch %0d, %0d spill entries)", command.data[1],
                        command.data[0], word, epoch, spill_used));
      end
    end
  endfunction

  // Every staged and spill rule moves into the tables of the new epoch.
  function automatic void rebuild_done();
    foreach (rule_state[r]) begin
      if (rule_state[r] == STAGED) key_tokens++;
      if (rule_state[r] == STAGED || rule_state[r] == IN_SPILL) begin
        rule_state[r] = IN_TABLE;
        installed[rule_key[r]] = r;
      end
    end
    spill_used = 0;
    epoch = ~epoch;
    foreach (degree[t, slot]) degree[t][slot] = 0;
    foreach (rule_state[r]) if (rule_state[r] == IN_TABLE) place_in_table(r);
  endfunction

  function automatic void apply_response(Command command);
    int rule;
    int other;
    logic [KEY_W-1:0] key;
    rule = command.arg[9:0];
    key = command.key;
    case (command.op)
      OP_SEED: begin
        expect_status(command, ST_ACK);
        if (command.status == ST_ACK) seeds[~epoch] = key;
      end

      OP_ADD, OP_INSERT: begin
        other = duplicate_of(key);
        if (rule_state[rule] != FREE) begin
          expect_status(command, ST_IN_USE);
        end else if (other >= 0) begin
          expect_status(command, ST_DUPLICATE);
          if (command.data[0] != {22'b0, 10'(other)}) begin
            error($sformatf("DUPLICATE data %h, installed rule is %0d", command.data[0], other));
          end
        end else if (command.op == OP_ADD) begin
          expect_status(command, ST_ACK);
        end else begin
          expect_status(command, insert_status(key));
        end

        if (command.op == OP_ADD && command.status == ST_ACK && rule_state[rule] == FREE && other < 0) begin
          rule_state[rule] = STAGED;
          rule_key[rule] = key;
        end else if (command.op == OP_INSERT && command.status == ST_ACK_TABLE && rule_state[rule] == FREE && other < 0) begin
          rule_state[rule] = IN_TABLE;
          rule_key[rule] = key;
          installed[key] = rule;
          place_in_table(rule);
          table_acks++;
          key_tokens++;
        end else if (command.op == OP_INSERT && command.status == ST_ACK_SPILL && rule_state[rule] == FREE && other < 0
                     && spill_used < SPILL_N) begin
          rule_state[rule] = IN_SPILL;
          rule_key[rule] = key;
          installed[key] = rule;
          spill_used++;
          key_tokens++;
        end
      end

      OP_DELETE: begin
        expect_status(command, ST_ACK);
        if (command.status == ST_ACK && rule_state[rule] != FREE) begin
          key_tokens++;
          if (rule_state[rule] == IN_SPILL) spill_used--;
          if (rule_state[rule] == IN_TABLE) count_edges(rule, -1);
          if (rule_state[rule] != STAGED && installed.exists(rule_key[rule]) && installed[rule_key[rule]] == rule) begin
            installed.delete(rule_key[rule]);
          end
          rule_state[rule] = FREE;
        end
      end

      OP_REBUILD: begin
        expect_status(command, command.predicted);
        if (command.status == ST_DUPLICATE) begin
          if (!duplicate_pair(int'(command.data[0][9:0]), int'(command.data[0][25:16])) || command.data[0][15:10] != 0
              || command.data[0][31:26] != 0 || command.data[0][9:0] >= command.data[0][25:16]) begin
            error($sformatf("REBUILD answered DUPLICATE %h, which names no two rules with one key", command.data[0]));
          end
        end else if (command.status == ST_DONE) begin
          if (command.data[0] == 0) error("REBUILD answered DONE with a cycle count of 0");
          if (command.rules > rebuild_rules) begin
            rebuild_rules = command.rules;
            rebuild_cycles = command.data[0];
          end
          rebuild_done();
        end
      end

      OP_READ: check_read(command);

      CLEAR_COUNTERS: begin
        expect_status(command, revision_b1 ? ST_ACK : ST_ERROR);
        if (revision_b1 && command.status == ST_ACK) begin
          foreach (cleared_low[s]) begin
            cleared_low[s] = clear_sent[s];
            cleared_high[s] = counter_value(s);
          end
        end
      end

      default: expect_status(command, ST_ERROR);
    endcase
  endfunction

  task automatic finish_now(Command command);
    command_wait(command);
    if (trace) begin
      $display("trace: command %h rule %0d seq %h sent in cycle %0d, answered %h in cycle %0d%s", command.op,
               command.arg, command.seq, command.sent_cycle, command.status, command.answer_cycle,
               command.lost ? " (lost)" : "");
    end
    if (command.lost) begin
      if (!command.may_lose) error($sformatf("no response to command %h (seq %h)", command.op, command.seq));
      if (command.op != OP_READ) engine_may_run = 1'b1;
    end else if (command.status == ST_BUSY && (command.busy_ok || engine_may_run)) begin
    end else if (command.status == ST_RESET && command.reset_ok) begin
    end else if (command.reset_mark != core_reset_events) begin
      if (!command.reset_ok) error($sformatf("command %h crossed a core reset it was not meant to", command.op));
    end else if (command.expect_error) begin
      expect_status(command, ST_ERROR);
    end else begin
      apply_response(command);
      if (!(command.op inside {OP_READ, CLEAR_COUNTERS}) && command.status != ST_BUSY) engine_may_run = 1'b0;
    end
    foreach (command.touched[i]) begin
      if (command.lost) begin
        if (windows.exists(command.touched[i])) windows[command.touched[i]].closed = NEVER;
      end else begin
        close_window(command.touched[i], command.answer_cycle);
      end
    end
  endtask

  // COMMAND SERVER
  // Commands are started and finished by one process each, because Verilator copies a task's body into every
  // place that calls it and the bench would otherwise compile for many minutes.
  Command start_queue [$];
  Command finish_queue [$];
  int starts_asked = 0;
  int starts_done = 0;
  int finishes_asked = 0;
  int finishes_done = 0;

  initial begin
    forever begin
      wait (starts_asked != starts_done);
      start_now(start_queue.pop_front());
      starts_done++;
    end
  end

  initial begin
    forever begin
      wait (finishes_asked != finishes_done);
      finish_now(finish_queue.pop_front());
      finishes_done++;
    end
  end

  task automatic command_start(Command command);
    start_queue.push_back(command);
    starts_asked++;
    wait (starts_done == starts_asked);
  endtask

  task automatic command_finish(Command command);
    finish_queue.push_back(command);
    finishes_asked++;
    wait (finishes_done == finishes_asked);
  endtask

  task automatic exchange(input logic [7:0] op, input logic [31:0] arg, input logic [KEY_W-1:0] key,
                          output Command command_out);
    command_out = new_command(op, arg, key);
    command_start(command_out);
    command_finish(command_out);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_tx_idle();
    while (tx_queue.size() != 0 || tx_frame != null) @(posedge ring_clk);
  endtask

  task automatic wait_forwarded();
    longint deadline;
    wait_tx_idle();
    deadline = ring_cycle + 64;
    while (forward_expected.size() != 0 && ring_cycle < deadline) @(posedge ring_clk);
    while (forward_expected.size() != 0 && forward_droppable(forward_expected[0])) void'(forward_expected.pop_front());
    if (forward_expected.size() != 0) begin
      error($sformatf("%0d frames for other nodes never came out, the first %h", forward_expected.size(),
                      forward_expected[0].words[0]));
      forward_expected.delete();
    end
  endtask

  // LOOKUP CONTROL
  task automatic wait_directed();
    longint deadline;
    deadline = cycle + 20000;
    while (directed_open != 0 && cycle < deadline) @(posedge clk);
    if (directed_open != 0) error($sformatf("%0d case file lookups never completed", directed_open));
  endtask

  task automatic look_up(int p, logic [KEY_W-1:0] key, logic [11:0] expected);
    lookup_t lookup;
    lookup.key = key;
    lookup.tag = '0;
    lookup.cycle = cycle;
    lookup.optional = 1'b0;
    lookup.expected = expected;
    lookup.directed = 1'b1;
    directed[p].push_back(lookup);
    directed_open++;
  endtask

  task automatic set_traffic(pipe_mode_t mode);
    for (int p = 0; p < 4; p++) pipe_mode[p] = mode;
  endtask

  task automatic drain_lookups();
    longint deadline;
    set_traffic(PIPE_IDLE);
    deadline = cycle + 2000;
    while (cycle < deadline && (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0
                                || directed_open != 0)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_walk();
    longint deadline;
    deadline = cycle + 4 * WALK_CYCLES;
    while ((walk_busy || !rst_n) && cycle < deadline) @(posedge clk);
    if (walk_busy) error("reset walk never ended");
  endtask

  // RESETS
  // Resets change on the falling ring edge, so that the node samples a change at the next rising edge.
  task automatic hold_reset(bit core, bit ring, bit level);
    if (core) rst_n = level;
    if (ring) rst_ring_n = level;
  endtask

  task automatic at_ring_cycle(longint target);
    @(negedge ring_clk);
    while (ring_cycle + 1 < target) @(negedge ring_clk);
  endtask

  task automatic pulse_reset(bit core, bit ring, int length);
    @(negedge ring_clk);
    hold_reset(core, ring, 1'b0);
    repeat (length) @(negedge ring_clk);
    hold_reset(core, ring, 1'b1);
  endtask

  task automatic start_run();
    repeat (RESET_CYCLES) @(negedge ring_clk);
    hold_reset(1'b1, 1'b1, 1'b1);
    @(posedge ring_clk);
    wait_walk();
  endtask

  // SCENARIOS
  task automatic play_case(string name, int read_every);
    int file;
    int fields;
    int line;
    int commands;
    logic [31:0] kind;
    logic [31:0] first;
    logic [31:0] second;
    logic [KEY_W-1:0] key;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] mask;
    Command command_done;
    file = $fopen({case_dir, "/", name, ".txt"}, "r");
    if (file == 0) begin
      error({"cannot open ", case_dir, "/", name, ".txt"});
      return;
    end
    line = 0;
    commands = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h", kind, first, second, key, status, data, mask);
      if (fields <= 0) break;
      line++;
      if (fields != 7) begin
        error($sformatf("%s.txt line %0d does not hold seven fields", name, line));
        break;
      end
      if (kind == 1) begin
        wait_directed();
        exchange(first[7:0], second, key, command_done);
        if (command_done.lost || command_done.status != status[7:0] || (command_done.data[0] & mask) != (data & mask)) begin
          error($sformatf("%s.txt line %0d: command %h answered %h %h, the case file expects %h %h under %h", name, line,
                          first[7:0], command_done.status, command_done.data[0], status[7:0], data, mask));
        end
        commands++;
        if (read_every != 0 && commands % read_every == 0) exchange(OP_READ, $urandom_range(8), '0, command_done);
      end else if (kind == 2) begin
        look_up(int'(first[1:0]), key, {status[1:0], data[9:0]});
      end else begin
        error($sformatf("%s.txt line %0d has kind %0d", name, line, kind));
        break;
      end
    end
    $fclose(file);
    wait_directed();
    $display("%s: %0d case lines played", name, line);
  endtask

  // DIRECTED STEPS
  task automatic insert_rules(int first, int count, int stride);
    Command command_done;
    for (int i = 0; i < count; i++) exchange(OP_INSERT, first + i * stride, random_key(), command_done);
  endtask

  task automatic add_rules(int first, int count, int stride);
    Command command_done;
    for (int i = 0; i < count; i++) exchange(OP_ADD, first + i * stride, random_key(), command_done);
  endtask

  // Every key the run has used is looked up on every pipe and judged against the model.
  task automatic sweep();
    bit seen [logic [KEY_W-1:0]];
    foreach (known_keys[i]) begin
      if (!seen.exists(known_keys[i])) begin
        seen[known_keys[i]] = 1'b1;
        for (int p = 0; p < 4; p++) look_up(p, known_keys[i], outcome_of(known_keys[i]));
      end
    end
    wait_directed();
  endtask

  function automatic int free_rule();
    int rule;
    do rule = $urandom_range(RULES - 1); while (rule_state[rule] != FREE);
    return rule;
  endfunction

  function automatic int free_rule_in_bank(int bank);
    int rule;
    do rule = bank * 256 + $urandom_range(255); while (rule_state[rule] != FREE);
    return rule;
  endfunction

  // Keys whose table-0 slot under the seed is the same, found by search.
  function automatic void keys_on_one_slot(logic [SEED_W-1:0] seed, int count, ref logic [KEY_W-1:0] keys [$]);
    logic [KEY_W-1:0] key;
    logic [SLOT_W-1:0] slot;
    keys.delete();
    key = random_key();
    slot = slots_of(key, seed)[SLOT_W-1:0];
    keys.push_back(key);
    while (keys.size() < count) begin
      key = random_key();
      if (slots_of(key, seed)[SLOT_W-1:0] == slot) keys.push_back(key);
    end
  endfunction

  // Learns where an insert whose answer was lost went, from the spill count.
  task automatic settle_insert(Command lost);
    Command again;
    Command reading;
    int rule;
    logic [7:0] placement;
    if (lost.reset_mark != core_reset_events) return;
    placement = insert_status(lost.key);
    for (int attempt = 0; attempt < 20; attempt++) begin
      again = new_command(OP_INSERT, lost.arg, lost.key);
      command_start(again);
      command_wait(again);
      if (again.lost || again.status != ST_BUSY) break;
      wait_ring_cycles(16);
    end
    engine_may_run = 1'b0;
    if (again.lost) begin
      error("repeated INSERT got no response");
    end else if (again.status == ST_IN_USE) begin
      rule = lost.arg[9:0];
      rule_key[rule] = lost.key;
      installed[lost.key] = rule;
      key_tokens++;
      if (placement == ST_ACK_TABLE) begin
        rule_state[rule] = IN_TABLE;
        place_in_table(rule);
        table_acks++;
      end else begin
        rule_state[rule] = IN_SPILL;
        spill_used++;
      end
      exchange(OP_READ, STATUS_SELECT, '0, reading);
    end else begin
      apply_response(again);
    end
    foreach (again.touched[i]) close_window(again.touched[i], cycle);
    foreach (lost.touched[i]) close_window(lost.touched[i], cycle);
  endtask

  // RUN: WORKLOAD AND CASE FILES
  task automatic run_case(string name, int read_every);
    start_run();
    set_traffic(PIPE_RANDOM);
    play_case(name, read_every);
    if (name == "peel_fail") fill_one_slot();
    if (name == "spill") spill_duplicates();
    if (name == "peel_fail") restore_after_failure();
    if (name == "delete_repeat") zero_key();
    if (name == "duplicate") begin
      restart_core();
      play_case("staged_duplicate", 0);
    end
  endtask

  task automatic restart_core();
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    wait_walk();
  endtask

  // Rules 0 to 8 go in place, each onto one slot of one of three target keys whose slots were free. After a
  // rebuild that fails, the degrees must count every one of them again, so each target goes to the spill.
  task automatic restore_after_failure();
    logic [KEY_W-1:0] targets [3];
    logic [3*SLOT_W-1:0] wanted;
    logic [3*SLOT_W-1:0] slots;
    logic [KEY_W-1:0] key;
    Command done;
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    wait_walk();
    for (int g = 0; g < 3; g++) begin
      do begin
        targets[g] = random_key();
        wanted = slots_of(targets[g], seeds[epoch]);
      end while (degree[0][wanted[0 +: SLOT_W]] != 0 || degree[1][wanted[SLOT_W +: SLOT_W]] != 0
                 || degree[2][wanted[2*SLOT_W +: SLOT_W]] != 0);
      for (int t = 0; t < 3; t++) begin
        do begin
          key = random_key();
          slots = slots_of(key, seeds[epoch]);
        end while (slots[SLOT_W*t +: SLOT_W] != wanted[SLOT_W*t +: SLOT_W]);
        exchange(OP_INSERT, 3 * g + t, key, done);
        expect_status(done, ST_ACK_TABLE);
      end
    end
    key = random_key();
    exchange(OP_ADD, 1000, key, done);
    exchange(OP_ADD, 1001, key, done);
    exchange(OP_REBUILD, 0, '0, done);
    expect_status(done, ST_DUPLICATE);
    foreach (targets[g]) begin
      exchange(OP_INSERT, free_rule(), targets[g], done);
      expect_status(done, ST_ACK_SPILL);
    end
    sweep();
  endtask

  // The all-zero key equals the key field of a cleared key-table word, so it must miss once its rule is deleted.
  task automatic zero_key();
    Command done;
    int rule;
    rule = free_rule();
    exchange(OP_INSERT, rule, '0, done);
    expect_status(done, ST_ACK_TABLE);
    sweep();
    exchange(OP_DELETE, rule, '0, done);
    sweep();
  endtask

  // A key that the spill must take, under the model's degrees.
  function automatic logic [KEY_W-1:0] spill_key();
    logic [KEY_W-1:0] key;
    for (int tries = 0; tries < 100000; tries++) begin
      key = random_key();
      if (insert_status(key) == ST_ACK_SPILL) return key;
    end
    error("no key found that the spill must take");
    return key;
  endfunction

  // Every spill entry is compared, not only the newest one, so the key of each entry is offered again.
  task automatic refuse_spill_duplicates();
    Command done;
    int count = 0;
    foreach (rule_state[r]) begin
      if (rule_state[r] == IN_SPILL) begin
        exchange(count % 2 == 0 ? OP_ADD : OP_INSERT, free_rule(), rule_key[r], done);
        expect_status(done, ST_DUPLICATE);
        count++;
      end
    end
    if (count != SPILL_N) error($sformatf("%0d spill entries checked for duplicates, not %0d", count, SPILL_N));
  endtask

  // The spill is filled, each entry is released and taken again in turn, and duplicates are refused before and
  // after, so every entry's release and rule are exercised with later entries in use.
  task automatic spill_duplicates();
    Command done;
    int spilled [$];
    while (spill_used < SPILL_N && errors == 0) begin
      exchange(OP_INSERT, free_rule(), spill_key(), done);
      expect_status(done, ST_ACK_SPILL);
    end
    refuse_spill_duplicates();
    foreach (rule_state[r]) if (rule_state[r] == IN_SPILL) spilled.push_back(r);
    foreach (spilled[i]) begin
      exchange(OP_DELETE, spilled[i], '0, done);
      exchange(OP_INSERT, free_rule(), spill_key(), done);
      expect_status(done, ST_ACK_SPILL);
    end
    refuse_spill_duplicates();
    exchange(OP_READ, STATUS_SELECT, '0, done);
    $display("spill: every entry released and taken again, duplicates refused");
  endtask

  // Sixty-three rules on one slot peel, an insert on that slot spills, and a sixty-fourth overflows its degree.
  task automatic fill_one_slot();
    logic [KEY_W-1:0] keys [$];
    logic [SEED_W-1:0] seed;
    Command done;
    seed = seeds[~epoch];
    keys_on_one_slot(seed, 64, keys);
    for (int i = 0; i < 63; i++) exchange(OP_ADD, free_rule(), keys[i], done);
    exchange(OP_REBUILD, 0, '0, done);
    expect_status(done, ST_DONE);
    exchange(OP_INSERT, free_rule(), keys[63], done);
    expect_status(done, ST_ACK_SPILL);
    exchange(OP_SEED, 0, seed, done);
    exchange(OP_REBUILD, 0, '0, done);
    expect_status(done, ST_PEEL_FAIL);
    exchange(OP_READ, STATUS_SELECT, '0, done);
  endtask

  // RUN: RING
  // Gaps of one to four idle words let the answer start between frames, so later frames wait in the buffer.
  task automatic dr7_around(Command command_sent);
    for (int i = 0; i < 2; i++) tx_queue.push_back(spaced(foreign_frame($urandom_range(1, 6)), $urandom_range(1, 3)));
    command_start(command_sent);
    for (int i = 0; i < 12; i++) begin
      if (i == 5) tx_queue.push_back(spaced(foreign_run($urandom_range(7, 9)), 1));
      else tx_queue.push_back(spaced(foreign_frame(i % 3 == 0 ? 6 : $urandom_range(1, 6)), $urandom_range(1, 4)));
    end
    command_finish(command_sent);
    for (int i = 0; i < 2; i++) tx_queue.push_back(foreign_frame(6));
    wait_forwarded();
  endtask

  task automatic run_ring();
    Command first;
    Command second;
    Command probe;
    Command busy [6];
    Frame frame;
    int rule;
    int target;
    logic [KEY_W-1:0] key;
    start_run();
    set_traffic(PIPE_RANDOM);
    idle_percent = 10;
    insert_rules(1, 8, 37);

    // foreign frames around each kind of response
    dr7_around(new_command(OP_READ, 0, '0));
    dr7_around(new_command(OP_READ, STATUS_SELECT, '0));
    dr7_around(new_command(OP_INSERT, free_rule(), random_key()));
    dr7_around(new_command(OP_ADD, free_rule(), random_key()));
    dr7_around(new_command(OP_DELETE, 38, '0));
    dr7_around(raw_command('{{NODE_ID, 8'h07, 8'h00, 8'd1}}, 1'b1));
    dr7_around(new_command(OP_REBUILD, 0, '0));
    $display("ring: %0d frames forwarded, worst delay %0d ring cycles", forwarded, forward_delay_worst);

    // back-to-back commands, four of them behind a rebuild
    first = new_command(OP_REBUILD, 0, '0);
    command_start(first);
    for (int i = 0; i < 4; i++) begin
      busy[i] = new_command(i == 0 ? OP_DELETE : OP_READ, i == 0 ? 1 : i, '0);
      busy[i].busy_ok = 1'b1;
      command_start(busy[i]);
    end
    for (int i = 0; i < 4; i++) begin
      command_finish(busy[i]);
      expect_status(busy[i], ST_BUSY);
    end
    command_finish(first);

    // six malformed frames back to back
    for (int i = 0; i < 6; i++) begin
      busy[i] = raw_command('{{NODE_ID, 8'h07 + 8'(i), 8'h00, 8'd1}}, 1'b1);
      command_start(busy[i]);
    end
    for (int i = 0; i < 6; i++) command_finish(busy[i]);

    rule = free_rule();
    do target = free_rule(); while (target == rule);
    first = new_command(OP_INSERT, target, random_key());
    second = new_command(OP_ADD, rule, random_key());
    second.busy_ok = 1'b1;
    command_start(first);
    command_start(second);
    command_finish(second);
    expect_status(second, ST_BUSY);
    command_finish(first);
    exchange(OP_ADD, rule, random_key(), probe);

    first = new_command(OP_READ, STATUS_SELECT, '0);
    second = new_command(OP_DELETE, 1, '0);
    second.busy_ok = 1'b1;
    command_start(first);
    command_start(second);
    command_finish(second);
    expect_status(second, ST_BUSY);
    command_finish(first);

    // payload bits outside the fields are ignored
    probe = new_command(OP_INSERT, free_rule(), random_key());
    probe.frame.words[1][31:10] = 22'($urandom);
    probe.frame.words[5][31:24] = 8'($urandom);
    command_start(probe);
    command_finish(probe);
    probe = new_command(OP_DELETE, 38 + 37, '0);
    probe.frame.words[1][31:10] = 22'($urandom);
    command_start(probe);
    command_finish(probe);

    // aborted frames, and a nine-word run
    rule = free_rule();
    for (int length = 1; length < 6; length++) begin
      first = new_command(OP_ADD, rule, random_key());
      outstanding.delete(first.seq);
      first.frame.send_words = length;
      first.frame.words[0][15:8] = QUIET_SEQ | 8'(length);
      tx_queue.push_back(first.frame);
      frame = foreign_frame(6);
      frame.send_words = length;
      tx_queue.push_back(frame);
    end
    first = new_command(OP_ADD, rule, random_key());
    outstanding.delete(first.seq);
    first.frame.words[0][15:8] = QUIET_SEQ | 8'h09;
    while (first.frame.words.size() < 9) first.frame.words.push_back($urandom);
    first.frame.send_words = 9;
    tx_queue.push_back(first.frame);
    wait_forwarded();
    wait_ring_cycles(16);
    exchange(OP_ADD, rule, random_key(), probe);
    expect_status(probe, ST_ACK);

    // wrong lengths and unknown opcodes
    command_finish_raw('{{NODE_ID, OP_READ, 8'h00, 8'd3}, 32'd8, 32'd0}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_DELETE, 8'h00, 8'd6}, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_REBUILD, 8'h00, 8'd2}, 32'd0}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_ADD, 8'h00, 8'd5}, 32'd300, 32'd1, 32'd2, 32'd3}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_SEED, 8'h00, 8'd2}, 32'd1}, 1'b1);
    command_finish_raw('{{NODE_ID, 8'h00, 8'h00, 8'd1}}, 1'b1);
    command_finish_raw('{{NODE_ID, 8'h3f, 8'h00, 8'd2}, 32'd0}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_READ, 8'h00, 8'd2}, 32'd9}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_READ, 8'h00, 8'd2}, 32'hffff_fff8}, 1'b1);
    command_finish_raw('{{NODE_ID, OP_READ, 8'h00, 8'd2}, 32'd8, 32'd8}, 1'b0);
    command_finish_raw('{{NODE_ID, OP_REBUILD, 8'h00, 8'd0}}, 1'b0);
    first = raw_command('{{NODE_ID, OP_READ, 8'h00, 8'd7}, 32'd8, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0}, 1'b1);
    first.may_lose = 1'b1;
    command_start(first);
    command_finish(first);
    command_finish_raw('{{NODE_ID, OP_DELETE, 8'h00, 8'd2}, 32'd1, 32'd1, 32'd1}, 1'b0);
    wait_ring_cycles(40);
    exchange(OP_READ, STATUS_SELECT, '0, probe);

    // ring reset at each word of a six-word frame
    for (int position = 0; position < 6; position++) begin
      frame = decoy_frame(8'h21);
      tx_queue.push_back(frame);
      tx_queue.push_back(decoy_frame(8'h22));
      frame.start_at = ring_cycle + 4;
      at_ring_cycle(frame.start_at + position);
      hold_reset(1'b0, 1'b1, 1'b0);
      repeat (RESET_CYCLES) @(negedge ring_clk);
      hold_reset(1'b0, 1'b1, 1'b1);
      wait_forwarded();
      exchange(OP_INSERT, free_rule(), random_key(), probe);
    end

    for (int position = 0; position < 6; position++) begin
      target = free_rule();
      key = random_key();
      first = new_command(OP_ADD, target, key);
      first.frame.words[0][15:8] = QUIET_SEQ | 8'h1f;
      tx_queue.push_back(first.frame);
      tx_queue.push_back(decoy_frame(8'h23));
      first.frame.start_at = ring_cycle + 4;
      at_ring_cycle(first.frame.start_at + position);
      hold_reset(1'b0, 1'b1, 1'b0);
      repeat (RESET_CYCLES) @(negedge ring_clk);
      hold_reset(1'b0, 1'b1, 1'b1);
      wait_forwarded();
      wait_ring_cycles(20);
      for (int attempt = 0; attempt < 20; attempt++) begin
        probe = new_command(OP_ADD, target, key);
        command_start(probe);
        command_wait(probe);
        if (probe.lost || probe.status != ST_BUSY || position < 3) break;
        wait_ring_cycles(16);
      end
      if (probe.lost) begin
        error("ADD after a ring reset got no response");
      end else if (probe.status == ST_IN_USE && position >= 3) begin
        rule_state[target] = STAGED;
        rule_key[target] = key;
      end else begin
        apply_response(probe);
      end
    end
    exchange(OP_READ, STATUS_SELECT, '0, probe);
    exchange(OP_REBUILD, 0, '0, probe);
    sweep();
  endtask

  task automatic command_finish_raw(logic [31:0] words [$], bit answered);
    Command command_sent;
    command_sent = raw_command(words, answered);
    command_start(command_sent);
    if (answered) command_finish(command_sent);
    else wait_tx_idle();
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    Command running;
    Command probe;
    Command during;
    int target;
    start_run();
    set_traffic(PIPE_RANDOM);
    idle_percent = 0;
    add_rules(0, 48, 21);
    exchange(OP_REBUILD, 0, '0, probe);
    insert_rules(3, 8, 17);

    // core reset in the middle of a rebuild
    running = new_command(OP_REBUILD, 0, '0);
    running.reset_ok = 1'b1;
    command_start(running);
    repeat (600) @(posedge clk);
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    during = new_command(OP_READ, STATUS_SELECT, '0);
    during.busy_ok = 1'b1;
    command_start(during);
    command_finish(running);
    expect_status(running, ST_RESET);
    command_finish(during);
    expect_status(during, ST_BUSY);
    target = free_rule();
    during = new_command(OP_ADD, target, random_key());
    during.busy_ok = 1'b1;
    command_start(during);
    command_finish(during);
    if (walk_busy) expect_status(during, ST_BUSY);
    wait_walk();
    exchange(OP_READ, STATUS_SELECT, '0, probe);
    exchange(OP_ADD, target, random_key(), probe);

    // commands while the core is held in reset
    insert_rules(5, 6, 29);
    @(negedge ring_clk);
    hold_reset(1'b1, 1'b0, 1'b0);
    wait_ring_cycles(6);
    during = new_command(OP_READ, 0, '0);
    during.busy_ok = 1'b1;
    command_start(during);
    command_finish(during);
    expect_status(during, ST_BUSY);
    @(negedge ring_clk);
    hold_reset(1'b1, 1'b0, 1'b1);
    wait_walk();
    sweep();

    // core reset in mid-traffic with a command crossing
    insert_rules(7, 6, 31);
    running = new_command(OP_INSERT, free_rule(), random_key());
    running.reset_ok = 1'b1;
    running.busy_ok = 1'b1;
    command_start(running);
    while (!running.frame.sent) @(posedge ring_clk);
    wait_ring_cycles(1);
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    command_finish(running);
    wait_walk();
    insert_rules(9, 6, 33);

    // ring reset alone in the middle of a response
    running = new_command(OP_READ, STATUS_SELECT, '0);
    running.may_lose = 1'b1;
    command_start(running);
    while (!(rx_words.size() != 0 && rx_header[15:8] == running.seq) && !running.answered) @(negedge ring_clk);
    hold_reset(1'b0, 1'b1, 1'b0);
    repeat (RESET_CYCLES) @(negedge ring_clk);
    hold_reset(1'b0, 1'b1, 1'b1);
    command_finish(running);
    wait_ring_cycles(4);
    exchange(OP_READ, STATUS_SELECT, '0, probe);
    sweep();

    // ring reset alone while an insert runs in the core
    running = new_command(OP_INSERT, free_rule(), random_key());
    running.may_lose = 1'b1;
    command_start(running);
    while (!running.frame.sent) @(posedge ring_clk);
    pulse_reset(1'b0, 1'b1, RESET_CYCLES);
    command_wait(running);
    if (running.lost) settle_insert(running);
    else command_finish(running);
    wait_ring_cycles(4);
    sweep();

    // ring reset while a delete runs, then the host repeats it
    foreach (rule_state[r]) if (rule_state[r] == IN_TABLE) target = r;
    running = new_command(OP_DELETE, target, '0);
    running.may_lose = 1'b1;
    command_start(running);
    while (!running.frame.sent) @(posedge ring_clk);
    pulse_reset(1'b0, 1'b1, RESET_CYCLES);
    command_finish(running);
    retry(OP_DELETE, target, '0, probe);
    sweep();
    restart_core();
    read_at_engine_end();
  endtask

  // After a ring reset the engine still runs a REBUILD whose answer must be dropped. A READ of a counter
  // whose return meets the end of that REBUILD must still be answered DATA. The delays of a REBUILD and of a
  // READ, from the last word to the answer, give the ring cycle at which a READ's answer would meet the
  // REBUILD's, and the READ's last word is moved across it one ring cycle at a time.
  task automatic read_at_engine_end();
    Command done;
    Command running;
    Command reading;
    logic [SEED_W-1:0] seed;
    longint rebuild_delay;
    longint read_delay;
    longint meet;
    set_traffic(PIPE_RANDOM);
    add_rules(0, 40, 25);
    seed = random_key();
    for (int i = 0; i < 2; i++) begin
      exchange(OP_SEED, 0, seed, done);
      exchange(OP_REBUILD, 0, '0, done);
      expect_status(done, ST_DONE);
    end
    rebuild_delay = done.answer_ring - done.frame.last_cycle;
    exchange(OP_READ, 0, '0, done);
    read_delay = done.answer_ring - done.frame.last_cycle;

    for (int offset = READ_OFFSET_FIRST; offset <= READ_OFFSET_LAST; offset++) begin
      exchange(OP_SEED, 0, seed, done);
      running = new_command(OP_REBUILD, 0, '0);
      running.may_lose = 1'b1;
      command_start(running);
      while (!running.frame.sent) @(posedge ring_clk);
      meet = running.frame.last_cycle + rebuild_delay - read_delay;
      at_ring_cycle(running.frame.last_cycle + 12);
      hold_reset(1'b0, 1'b1, 1'b0);
      repeat (RESET_CYCLES + (offset - READ_OFFSET_FIRST) % 3) @(negedge ring_clk);
      hold_reset(1'b0, 1'b1, 1'b1);

      reading = new_command(OP_READ, offset & 7, '0);
      reading.frame.start_at = meet + offset - 1;
      command_start(reading);
      command_finish(reading);
      if (trace) $display("trace: READ %0d ring cycles from the meeting point answered %h", offset, reading.status);
      while (ring_cycle < running.frame.last_cycle + rebuild_delay + 16) @(posedge ring_clk);
      if (running.answered) begin
        error($sformatf("REBUILD answered %h after a ring reset, its answer must be dropped", running.status));
      end
      if (outstanding.exists(running.seq) && outstanding[running.seq] == running) outstanding.delete(running.seq);

      // the engine has answered DONE to no one, and the status READ below checks the epoch
      rebuild_done();
    end
    exchange(OP_READ, STATUS_SELECT, '0, done);
    sweep();
  endtask

  // A host repeats a command that the core side answers BUSY while the engine finishes an earlier one.
  task automatic retry(input logic [7:0] op, input logic [31:0] arg, input logic [KEY_W-1:0] key, output Command done);
    for (int attempt = 0; attempt < 20; attempt++) begin
      done = new_command(op, arg, key);
      done.busy_ok = 1'b1;
      command_start(done);
      command_finish(done);
      if (done.lost || done.status != ST_BUSY) break;
      wait_ring_cycles(16);
    end
    expect_status(done, op == OP_DELETE ? ST_ACK : done.status);
  endtask

  // RUN: ONE BANK
  task automatic run_one_bank();
    Command probe;
    Command deleting;
    logic [KEY_W-1:0] key;
    longint previous;
    longint forced_rebuild;
    int bank_words;
    int victim;
    start_run();
    for (int p = 1; p < 4; p++) pipe_mode[p] = PIPE_RANDOM;

    key = random_key();
    exchange(OP_INSERT, 5, key, probe);
    expect_status(probe, ST_ACK_TABLE);
    one_key[0] = key;
    pipe_mode[0] = PIPE_ONE_KEY;
    bank_words = 40;

    add_rules(16, bank_words, 5);
    add_rules(256, 8, 3);
    add_rules(512, 8, 7);
    add_rules(768, 8, 11);

    previous = stalls[0];
    exchange(OP_REBUILD, 0, '0, probe);
    forced_rebuild = stalls[0] - previous;
    $display("one_bank: %0d forced bubbles on pipe 0 during the rebuild, %0d bank-0 key words", forced_rebuild, bank_words);
    if (forced_rebuild < bank_words) error($sformatf("only %0d forced bubbles for %0d bank-0 key words", forced_rebuild, bank_words));
    sweep();

    // delete acknowledge behind a forced bubble
    victim = 16 + 5 * 7;
    recent_keys.push_back(rule_key[victim]);
    previous = stalls[0];
    deleting = new_command(OP_DELETE, victim, '0);
    command_start(deleting);
    command_finish(deleting);
    $display("one_bank: %0d forced bubbles on pipe 0 during the delete", stalls[0] - previous);
    if (stalls[0] == previous) error("delete acknowledged with no forced bubble on pipe 0");
    else if (deleting.answer_cycle < last_stall[0] + PIPE_LATENCY + 8) error("delete acknowledged before its key word could land");

    previous = stalls[0];
    exchange(OP_DELETE, 5, '0, probe);
    $display("one_bank: %0d forced bubbles on pipe 0 while its own rule was deleted", stalls[0] - previous);
    sweep();

    // every pipe on its own bank-0 rule, so that each queue and credit counter runs full
    for (int p = 0; p < 4; p++) begin
      one_key[p] = rule_key[16 + 5 * p];
      pipe_mode[p] = PIPE_ONE_KEY;
    end
    for (int i = 0; i < 24; i++) exchange(OP_ADD, free_rule_in_bank(0), random_key(), probe);
    for (int i = 0; i < 8; i++) exchange(OP_ADD, free_rule_in_bank(1 + i % 3), random_key(), probe);
    exchange(OP_REBUILD, 0, '0, probe);
    insert_rules(free_rule_in_bank(0), 1, 1);
    insert_rules(free_rule_in_bank(0), 1, 1);
    exchange(OP_DELETE, 16 + 5 * 9, '0, probe);
    exchange(OP_DELETE, 16 + 5 * 10, '0, probe);
    sweep();
    set_traffic(PIPE_RANDOM);
    repeat (200) @(posedge clk);
    fixed_rebuild();
    bank_runs();
  endtask

  // FIXED REBUILDS
  // The counts were recorded from the design, with idle pipes, then with one word in five and then every word
  // waiting for a forced bubble. Keys and rules come from no random source, so the counts hold from any start state, and a
  // changed count means that the schedule, the credit flags or a queue's order changed.
  function automatic logic [KEY_W-1:0] fixed_key(int n);
    return {24'h5eed01, 16'(n), 80'h9e37_79b9_7f4a_7c15_f39c};
  endfunction

  task automatic fixed_count(int step);
    Command probe;
    exchange(OP_REBUILD, 0, '0, probe);
    expect_status(probe, ST_DONE);
    $display("one_bank: fixed rebuild %0d took %0d cycles, %0d recorded", step, probe.data[0], FIXED_CYCLES[step]);
    if (probe.status == ST_DONE && probe.data[0] != FIXED_CYCLES[step]) begin
      error($sformatf("fixed rebuild %0d took %0d cycles, not the recorded %0d", step, probe.data[0], FIXED_CYCLES[step]));
    end
  endtask

  task automatic fixed_rebuild();
    Command probe;
    drain_lookups();
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    wait_walk();
    for (int i = 1; i <= FIXED_RULES; i++) begin
      exchange(OP_ADD, i <= FIXED_RULES * 3 / 4 ? 16 + i : 256 * (1 + i % 3) + i, fixed_key(i), probe);
    end
    fixed_count(0);

    for (int p = 0; p < 4; p++) begin
      one_key[p] = fixed_key(1);
      pipe_mode[p] = PIPE_ONE_KEY;
    end
    for (int i = 0; i < FIXED_RULES; i++) begin
      exchange(OP_ADD, i % 5 == 0 ? 130 + i : 256 * (1 + i % 3) + 130 + i / 3, fixed_key(1000 + i), probe);
    end
    fixed_count(1);

    // the same on a bank-3 rule, with every staged rule in bank 3
    for (int p = 0; p < 4; p++) one_key[p] = fixed_key(98);
    for (int i = 0; i < FIXED_RULES / 2; i++) exchange(OP_ADD, first_free_in_bank(3), fixed_key(2000 + i), probe);
    fixed_count(2);

    mixed_banks(3, 0, 3);
    mixed_banks(4, 3, 2);
    queue_states();
    sweep();
  endtask

  // Runs of 8 to 15 lookups on one bank, each followed by two or three on the other banks, leave words of
  // several banks waiting in a queue while its head is written. Every lookup hits one of four rules, one per
  // bank, so the bank that L5 reads in each cycle is known.
  task automatic mixed_banks(int step, int run_mask, int split);
    Command probe;
    longint previous;
    longint deadline;
    drain_lookups();
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    wait_walk();
    for (int bank = 0; bank < 4; bank++) begin
      bank_key[bank] = fixed_key(4000 + bank);
      exchange(OP_ADD, 256 * bank + 7, bank_key[bank], probe);
    end
    exchange(OP_REBUILD, 0, '0, probe);
    expect_status(probe, ST_DONE);

    for (int p = 0; p < 4; p++) begin
      one_key[p] = bank_key[0];
      pipe_mode[p] = PIPE_ONE_KEY;
    end
    for (int i = 0; i < 2 * FIXED_RULES; i++) begin
      exchange(OP_ADD, first_free_in_bank(i % split == 0 ? 1 + i / split % 3 : 0), fixed_key(3000 + i), probe);
    end

    // The patterns start at the first forced bubble on pipe 0, which the engine's own schedule places, so
    // that the count does not depend on how the ring and core clocks line up.
    previous = stalls[0];
    probe = new_command(OP_REBUILD, 0, '0);
    command_start(probe);
    deadline = cycle + REBUILD_LIMIT;
    while (stalls[0] == previous && cycle < deadline) @(negedge clk);
    if (stalls[0] == previous) error("no forced bubble on pipe 0 during the rebuild");
    bank_run_mask = run_mask;
    for (int p = 0; p < 4; p++) begin
      bank_draw[p] = 16'd1054 + 16'(p);
      bank_left[p] = 0;
      bank_burst[p] = 1'b0;
      pipe_mode[p] = PIPE_BANKS;
    end
    command_finish(probe);
    expect_status(probe, ST_DONE);
    $display("one_bank: fixed rebuild %0d took %0d cycles, %0d recorded", step, probe.data[0], FIXED_CYCLES[step]);
    if (probe.status == ST_DONE && probe.data[0] != FIXED_CYCLES[step]) begin
      error($sformatf("fixed rebuild %0d took %0d cycles, not the recorded %0d", step, probe.data[0], FIXED_CYCLES[step]));
    end
    sweep();
  endtask

  // QUEUE STATES
  // Bank of each staged rule of the queue-state rebuild, by key number, recorded like ASSIGN_BANKS. Along the
  // assign order the words come as one of bank 0, twelve of bank 3, six of bank 0, one of bank 1, one of
  // bank 2 and eight of bank 3.
  localparam string QUEUE_BANKS = "23030333333130333303300330333";
  localparam int QUEUE_FIRST = 11;             // key numbers of the bank-1 and bank-2 rules
  localparam int QUEUE_SECOND = 0;
  localparam int QUEUE_GAP = 20;               // cycles from the first forced bubble on pipe 0 to pipe 0's gap

  // Six bank-0 words wait in every pipe when the bank-1 word arrives, and the bank-2 word follows two cycles
  // later. Each pipe writes two heads while it looks up the bank-1 rule twice. The gaps step by two cycles from
  // pipe to pipe and the spine by one, so they start one cycle before the bank-1 word arrives in pipe 0, as it
  // arrives in pipe 1, and one and two cycles after it in pipes 2 and 3. The two rules are installed and
  // deleted first, so the active tables decode their keys to their own rules and a lookup hits once the
  // staged word has been written.
  task automatic queue_states();
    Command probe;
    logic [KEY_W-1:0] keys [2];
    int rules [2];
    int bank;
    longint previous;
    drain_lookups();
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    wait_walk();

    keys[0] = fixed_key(5100 + QUEUE_FIRST);
    keys[1] = fixed_key(5100 + QUEUE_SECOND);
    for (bank = 0; bank < 4; bank++) begin
      bank_key[bank] = fixed_key(4000 + bank);
      exchange(OP_ADD, 256 * bank + 7, bank_key[bank], probe);
    end
    foreach (rules[n]) begin
      rules[n] = first_free_in_bank(1 + n);
      exchange(OP_ADD, rules[n], keys[n], probe);
    end
    exchange(OP_REBUILD, 0, '0, probe);
    expect_status(probe, ST_DONE);
    foreach (rules[n]) exchange(OP_DELETE, rules[n], '0, probe);

    for (int n = 0; n < QUEUE_BANKS.len(); n++) begin
      bank = int'(QUEUE_BANKS[n]) - 48;
      exchange(OP_ADD, first_free_in_bank(bank), fixed_key(5100 + n), probe);
    end
    foreach (rules[n]) begin
      if (rule_state[rules[n]] != STAGED || rule_key[rules[n]] != keys[n]) error("queue-state rule not staged at its old index");
    end
    for (int p = 0; p < 4; p++) begin
      one_key[p] = bank_key[0];
      pipe_mode[p] = PIPE_ONE_KEY;
    end
    repeat (PIPE_LATENCY) @(posedge clk);

    previous = stalls[0];
    probe = new_command(OP_REBUILD, 0, '0);
    command_start(probe);
    while (stalls[0] == previous && cycle < probe.sent_cycle + REBUILD_LIMIT) @(negedge clk);
    if (stalls[0] == previous) error("no forced bubble on pipe 0 during the queue-state rebuild");

    // bank-1 word written before the gaps of pipes 2 and 3
    for (int step = 0; step < QUEUE_GAP + 12; step++) begin
      for (int p = 0; p < 4; p++) begin
        if (step == QUEUE_GAP + 2 * p || step == QUEUE_GAP + 2 * p + 1) begin
          look_up(p, keys[0], p < 2 ? 12'h000 : {2'b10, 10'(rules[0])});
        end
        if (step == QUEUE_GAP + 2 * p + 5) look_up(p, keys[1], {2'b10, 10'(rules[1])});
      end
      @(negedge clk);
    end
    command_finish(probe);
    expect_status(probe, ST_DONE);
    $display("one_bank: fixed rebuild 5 took %0d cycles, %0d recorded", probe.data[0], FIXED_CYCLES[5]);
    if (probe.status == ST_DONE && probe.data[0] != FIXED_CYCLES[5]) begin
      error($sformatf("fixed rebuild 5 took %0d cycles, not the recorded %0d", probe.data[0], FIXED_CYCLES[5]));
    end
    sweep();
  endtask

  // REBUILDS UNDER ONE-BANK STREAMS
  // Bank of each staged rule of the bank-run rebuild, by key number. The engine's assign phase sends the
  // staged rules' KEY_WRITE tokens in an order that depends only on the keys and the seed. This table was
  // recorded from that order in an RTL simulation, so that the rules of bank 0 come first, then those of
  // bank 1, 2 and 3. It must be recorded again when the hash or the peel phase changes, which the check of
  // the runs in stream_rebuild reports.
  localparam string ASSIGN_BANKS = {
    "3121102302101011000201013013010301303003021222321000332333321131",
    "0301332302022002131320313333311002120321011300312012121031132022",
    "3330313030030220221010110030333030331331103103120132201002331230",
    "3223113203332000000022223113202002131301111012103332211311313032",
    "2332321102023313010311102010002200333012011110300311303032022200",
    "0131121203033110121222212231211222031132313211303231011100302113",
    "3212300322322030233330313332313003200230311123201131223021322101",
    "2021211121310111212320032321121232230303211331001132020222320103",
    "0002312132201310311100001233331333121020003130130130132320030233",
    "3300201231222120000130122132100112023100222232213203201302200231",
    "1203231021130332113320322022010212212310313120023120100202132303",
    "1023323121100033300201220110022202300321131112021202332332000101",
    "1032313330303130122332303212210100220123222113320220321211032023",
    "2031130311111220203322232221032202111331332120020111133201310302",
    "0002132231132012320333122113013320212013200122202213333031212233",
    "100312012012002310300111300010112320120002211031202233113110"
  };
  localparam logic [SEED_W-1:0] RUN_SEEDS [2] = '{120'h5eed02_0f1e2d3c4b5a6978_8796a5b4,
                                                  120'h5eed03_c3b4a59687786950_4b3c2d1e};

  // Pipe p looks up the bank-p rule in every cycle, so each staged rule of bank p costs pipe p exactly one
  // forced bubble. With the staged rules in bank runs the pipes take their forced bubbles in turn.
  task automatic bank_runs();
    for (int pass = 0; pass < 2; pass++) begin
      drain_lookups();
      if (valid_rules() != 0) restart_core();
      stage_bank_runs(pass == 0);
      stream_rebuild(pass == 0);
    end
  endtask

  // Two empty rebuilds, a rule in place at the top of each bank, and 1,020 staged rules whose indices come
  // in bank runs along the assign order, or in random order.
  task automatic stage_bank_runs(bit in_runs);
    Command done;
    int used [4];
    int indices [$];
    int bank;
    used = '{default: 0};
    for (int i = 0; i < 2; i++) begin
      exchange(OP_SEED, 0, RUN_SEEDS[i], done);
      exchange(OP_REBUILD, 0, '0, done);
    end
    for (bank = 0; bank < 4; bank++) begin
      exchange(OP_INSERT, 256 * bank + 255, fixed_key(8000 + bank), done);
      expect_status(done, ST_ACK_TABLE);
    end
    for (int n = 0; n < 4 * BANK_RULES; n++) begin
      bank = int'(ASSIGN_BANKS[n]) - 48;
      indices.push_back(256 * bank + used[bank]);
      used[bank]++;
    end
    foreach (used[b]) begin
      if (used[b] != BANK_RULES) error($sformatf("the bank table gives %0d rules to bank %0d", used[b], b));
    end
    if (!in_runs) indices.shuffle();
    foreach (indices[n]) exchange(OP_ADD, indices[n], fixed_key(6000 + n), done);
  endtask

  task automatic stream_rebuild(bit in_runs);
    Command probe;
    int words [4];
    int late;
    string order;
    words = '{default: 0};
    foreach (rule_state[r]) if (rule_state[r] == STAGED) words[r / 256]++;
    for (int p = 0; p < 4; p++) begin
      bank_key[p] = rule_key[256 * p + 255];
      one_key[p] = bank_key[p];
      pipe_mode[p] = PIPE_ONE_KEY;
      bubble_log[p].delete();
    end
    repeat (PIPE_LATENCY) @(posedge clk);
    bubble_log_on = 1'b1;
    exchange(OP_REBUILD, 0, '0, probe);
    bubble_log_on = 1'b0;
    expect_status(probe, ST_DONE);
    order = in_runs ? "bank runs" : "random order";
    $display("one_bank: rebuild of %0d rules in %s took %0d cycles, forced bubbles %0d %0d %0d %0d", probe.rules,
             order, probe.data[0], bubble_log[0].size(), bubble_log[1].size(), bubble_log[2].size(),
             bubble_log[3].size());
    if (probe.status == ST_DONE && probe.data[0] > REBUILD_MAX) begin
      error($sformatf("rebuild of %0d rules took %0d cycles, more than %0d", probe.rules, probe.data[0], REBUILD_MAX));
    end
    if (in_runs && probe.status == ST_DONE && probe.data[0] != FIXED_CYCLES[6]) begin
      error($sformatf("rebuild in bank runs took %0d cycles, not the recorded %0d", probe.data[0], FIXED_CYCLES[6]));
    end
    for (int p = 0; p < 4; p++) begin
      if (bubble_log[p].size() != words[p]) begin
        error($sformatf("pipe %0d: %0d forced bubbles for %0d staged rules of bank %0d", p, bubble_log[p].size(),
                        words[p], p));
      end
    end

    // A pipe's queue holds at most KQ_DEPTH words when the next bank's run reaches the pipes.
    for (int p = 0; p < 3 && in_runs; p++) begin
      late = 0;
      if (bubble_log[p + 1].size() != 0) begin
        foreach (bubble_log[p][i]) if (bubble_log[p][i] > bubble_log[p + 1][0]) late++;
      end
      if (words[p] != BANK_RULES || bubble_log[p + 1].size() == 0 || late > KQ_DEPTH) begin
        error($sformatf("staged rules not in bank runs: pipe %0d took %0d forced bubbles after the first of pipe %0d",
                        p, late, p + 1));
      end
    end
    sweep();
  endtask

  function automatic int first_free_in_bank(int bank);
    for (int offset = 0; offset < 256; offset++) if (rule_state[256 * bank + offset] == FREE) return 256 * bank + offset;
    return 0;
  endfunction

  // RUN: RESETS
  task automatic first_cycle_command(bit core, bit ring);
    Command probe;
    probe = new_command(OP_READ, STATUS_SELECT, '0);
    probe.may_lose = ring;
    probe.busy_ok = 1'b1;
    @(negedge ring_clk);
    hold_reset(core, ring, 1'b0);
    repeat (RESET_CYCLES - 1) @(negedge ring_clk);
    probe.frame.start_at = ring_cycle + 2;
    command_start(probe);
    @(negedge ring_clk);
    hold_reset(core, ring, 1'b1);
    command_finish(probe);
    if (core && !probe.lost) expect_status(probe, ST_BUSY);
    wait_walk();
  endtask

  // A frame whose header follows an idle word at the fourth edge after the ring reset must be handled.
  task automatic frame_after_ring_reset(int edge_after);
    Command probe;
    wait_tx_idle();
    @(negedge ring_clk);
    hold_reset(1'b0, 1'b1, 1'b0);
    repeat (RESET_CYCLES - 1) @(negedge ring_clk);
    probe = new_command(OP_READ, STATUS_SELECT, '0);
    probe.frame.start_at = ring_cycle + 2 + edge_after;
    command_start(probe);
    @(negedge ring_clk);
    hold_reset(1'b0, 1'b1, 1'b1);
    command_finish(probe);
  endtask

  task automatic run_resets();
    Command running;
    Command probe;
    longint target;
    bit core;
    bit ring;

    // both resets from the random start, with a frame in the first ring cycle after them
    running = new_command(OP_READ, STATUS_SELECT, '0);
    running.may_lose = 1'b1;
    running.busy_ok = 1'b1;
    running.frame.start_at = RESET_CYCLES + 1;
    command_start(running);
    start_run();
    command_finish(running);
    set_traffic(PIPE_RANDOM);
    insert_rules(2, 6, 41);
    exchange(OP_READ, STATUS_SELECT, '0, probe);

    // each reset alone and together, at the minimum length in mid-traffic
    first_cycle_command(1'b1, 1'b0);
    insert_rules(3, 6, 43);
    first_cycle_command(1'b0, 1'b1);
    exchange(OP_READ, STATUS_SELECT, '0, probe);
    frame_after_ring_reset(4);
    frame_after_ring_reset(5);
    sweep();
    for (int i = 0; i < 4; i++) tx_queue.push_back(foreign_frame(6));
    first_cycle_command(1'b1, 1'b1);
    wait_forwarded();
    insert_rules(4, 4, 47);

    // a frame sent whole inside a ring reset is dropped
    @(negedge ring_clk);
    hold_reset(1'b0, 1'b1, 1'b0);
    wait_ring_cycles(3);
    running = new_command(OP_READ, STATUS_SELECT, '0);
    running.frame.words[0][15:8] = QUIET_SEQ | 8'h0e;
    tx_queue.push_back(running.frame);
    wait_tx_idle();
    wait_ring_cycles(3);
    @(negedge ring_clk);
    hold_reset(1'b0, 1'b1, 1'b1);
    wait_ring_cycles(2);

    // a reset in each ring cycle of a command crossing
    for (int offset = -6; offset <= 14; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        core = kind != 1;
        ring = kind != 0;
        running = new_command(OP_INSERT, free_rule(), random_key());
        running.may_lose = ring;
        running.reset_ok = core;
        running.busy_ok = core;
        running.frame.start_at = ring_cycle + 10;
        command_start(running);
        target = running.frame.start_at + running.frame.send_words - 1 + offset;
        at_ring_cycle(target);
        hold_reset(core, ring, 1'b0);
        repeat (RESET_CYCLES) @(negedge ring_clk);
        hold_reset(core, ring, 1'b1);
        if (core) begin
          command_finish(running);
          wait_walk();
        end else begin
          command_wait(running);
          if (running.lost) settle_insert(running);
          else command_finish(running);
        end
        exchange(OP_INSERT, free_rule(), random_key(), probe);
      end
    end
    reset_between_edges();
    exchange(OP_READ, STATUS_SELECT, '0, probe);
    sweep();
  endtask

  // Core resets that fall a quarter, a half and three quarters of a clk period after an edge, with keys
  // offered in every cycle on all pipes. A key taken at the first three edges may lose its result, and none
  // may be taken from the fourth on, where the pipes are in reset.
  task automatic reset_between_edges();
    int taken;
    for (int quarter = 1; quarter <= 3; quarter++) begin
      for (int i = 0; i < 4; i++) insert_rules(free_rule(), 1, 1);
      repeat (64) @(posedge clk);
      taken = reset_keys;
      @(posedge clk);
      #(clk_period * quarter / 4.0);
      hold_reset(1'b1, 1'b0, 1'b0);
      #(RING_PERIOD * RESET_CYCLES);
      hold_reset(1'b1, 1'b0, 1'b1);
      wait_walk();
      $display("resets: core reset %0d/4 of a clk period after an edge, %0d keys taken at its first edges",
               quarter, reset_keys - taken);
    end
  endtask

  // RUN: CLEAR COUNTERS
  // The case file runs with idle pipes, so that its counter values are exact. Then CLEAR_COUNTERS runs
  // under full traffic, and a malformed CLEAR is refused.
  task automatic run_clear();
    Command probe;
    start_run();
    play_case("b1/clear", 0);
    set_traffic(PIPE_RANDOM);
    insert_rules(200, 6, 13);
    repeat (300) @(posedge clk);
    for (int select = 0; select < 8; select++) exchange(OP_READ, select, '0, probe);
    exchange(CLEAR_COUNTERS, 0, '0, probe);
    for (int select = 0; select < 8; select++) exchange(OP_READ, select, '0, probe);
    repeat (400) @(posedge clk);
    exchange(OP_READ, 0, '0, probe);
    command_finish_raw('{{NODE_ID, CLEAR_COUNTERS, 8'h00, 8'd2}, 32'd0}, 1'b1);
    exchange(OP_READ, STATUS_SELECT, '0, probe);
    sweep();
  endtask

  // RUN: CLEAR REFUSED
  // After a ring reset during a REBUILD the engine still runs a command whose answer is lost, so the core
  // answers CLEAR_COUNTERS with BUSY, and that CLEAR must leave every counter as it was. The REBUILD fails on
  // two staged rules with one key, so the rule set stays as the bench has it whether or not it is answered.
  task automatic run_clear_busy();
    Command running;
    Command refused;
    Command probe;
    logic [KEY_W-1:0] key;
    if (!revision_b1) error("clear_busy needs +revision=B1");
    start_run();
    set_traffic(PIPE_RANDOM);
    insert_rules(40, 12, 53);
    repeat (400) @(posedge clk);
    drain_lookups();
    for (int select = 0; select < 8; select++) begin
      if (counter_value(select) == 0) error($sformatf("counter %0d is zero before the CLEAR, so a clear cannot show", select));
    end

    key = random_key();
    exchange(OP_ADD, 1000, key, probe);
    exchange(OP_ADD, 1001, key, probe);
    running = new_command(OP_REBUILD, 0, '0);
    running.may_lose = 1'b1;
    command_start(running);
    while (!running.frame.sent) @(posedge ring_clk);
    wait_ring_cycles(4);
    pulse_reset(1'b0, 1'b1, RESET_CYCLES);
    wait_ring_cycles(4);

    refused = new_command(CLEAR_COUNTERS, 0, '0);
    refused.busy_ok = 1'b1;
    command_start(refused);
    command_finish(refused);
    expect_status(refused, ST_BUSY);
    for (int select = 0; select < 8; select++) exchange(OP_READ, select, '0, probe);

    // the host repeats the REBUILD, which fails on the same pair
    command_finish(running);
    exchange(OP_REBUILD, 0, '0, probe);
    expect_status(probe, ST_DUPLICATE);
    exchange(CLEAR_COUNTERS, 0, '0, probe);
    sweep();
  endtask

  // END OF RUN
  task automatic finish_run();
    Command probe;
    sweep();
    drain_lookups();
    wait_forwarded();
    for (int select = 0; select <= 8; select++) exchange(OP_READ, select, '0, probe);
    for (int p = 0; p < 4; p++) begin
      if (stalls[p] < table_acks || stalls[p] > table_acks + key_tokens) begin
        error($sformatf("pipe %0d: key_ready low in %0d cycles after the walk, for %0d in-place inserts, last in %p", p,
                        stalls[p], table_acks, stall_cycles[p]));
      end
    end
    foreach (outstanding[seq]) error($sformatf("command with seq %h never answered", seq));
    $display("%s: %0d lookups checked, %0d frames forwarded, worst latency %0d", test_name, lookups_done, forwarded,
             latency_worst);
  endtask

  function automatic longint stall_excess();
    longint worst = 0;
    for (int p = 0; p < 4; p++) if (stalls[p] - table_acks > worst) worst = stalls[p] - table_acks;
    return worst;
  endfunction

  // MAIN
  initial begin
    longint excess;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    trace = $test$plusargs("trace");
    revision_b1 = $test$plusargs("revision=B1");
    check_hash_vectors();

    case (test_name)
      "workload": run_case("workload", 32);
      "product", "dr1", "duplicate", "delete_repeat", "peel_fail", "spill": begin
        idle_percent = 10;
        run_case(test_name, 0);
      end
      "ring": run_ring();
      "core_reset": run_core_reset();
      "one_bank": run_one_bank();
      "resets": run_resets();
      "clear": begin
        run_clear();
        run_clear_busy();
      end
      "clear_busy": run_clear_busy();
      "staged_duplicate": begin
        start_run();
        set_traffic(PIPE_RANDOM);
        play_case("staged_duplicate", 0);
      end
      "bank_runs": begin
        start_run();
        bank_runs();
      end
      "reset_between_edges": begin
        start_run();
        set_traffic(PIPE_RANDOM);
        reset_between_edges();
      end
      "read_at_engine_end": begin
        start_run();
        read_at_engine_end();
      end
      default: begin
        error({"unknown test ", test_name});
        start_run();
      end
    endcase

    excess = stall_excess();
    finish_run();
    // The throughput figure comes from the one_bank run, whose pipes stream one bank through inserts,
    // deletes and rebuilds. The workload's lookups spread over all four banks.
    if (test_name == "workload") begin
      $display("FIGURE lookup_latency %0d", latency_worst);
      $display("FIGURE rebuild_cycles %0d", rebuild_cycles);
      $display("workload: rebuild of %0d rules took %0d cycles, stall excess %0d", rebuild_rules, rebuild_cycles,
               excess);
    end
    if (test_name == "one_bank") begin
      $display("FIGURE stall_excess %0d", excess);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

  // WATCHDOG
  initial begin
    longint limit_ns;
    limit_ns = 3_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR watchdog: %s still running after %0d ns", test_name, limit_ns);
    $display("BENCH FAIL: watchdog in %s", test_name);
    $finish;
  end

endmodule

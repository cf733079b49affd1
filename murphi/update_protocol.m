-- SIZES AND TIMING
const
  PIPES: 2;                 -- pipe 0 on the first spine tap, pipe 1 on the last
  TAPS: 4;
  LAST_TAP: 3;
  RULE_A: 1;                -- rule indices of the two rules, bank index / 2
  RULE_B: 2;
  KQ_DEPTH: 2;
  KQ_WAIT: 16;
  AGE_LIMIT: KQ_WAIT + 5;    -- bubble requested at age KQ_WAIT, in L5 six edges later
  AGE_CAP: AGE_LIMIT + 1;
  ACK_WAIT: 16;             -- PIPE_LATENCY + 8
  FLIP_WAIT: 16;
  RETIRE_WAIT: 16;
  SPILL_N: 1;
  SEEDS: 2;
  FLIP_AGE_CAP: 7;
  LAST_STAGE: 7;

-- TYPES
type
  pipe_t: 0..PIPES-1;
  tap_t: 0..TAPS-1;
  epoch_t: 0..1;
  seed_t: 0..SEEDS-1;
  key_t: 0..2;              -- 0 only in an all-zero key-table word
  host_key_t: 1..2;
  rule_t: 0..3;             -- bank index / 2, address index % 2
  host_rule_t: 1..2;        -- rule A or B in the master list and the host's view
  bank_t: 0..1;
  table_t: 0..2;
  slot_t: 0..1;
  value_t: 0..3;            -- rule index, without the check
  word_t: array [slot_t] of value_t;
  tables_t: array [table_t] of word_t;
  spill_index_t: 0..SPILL_N-1;
  queue_index_t: 0..KQ_DEPTH-1;
  queue_count_t: 0..KQ_DEPTH;
  credit_t: 0..KQ_DEPTH;
  age_t: 0..AGE_CAP;
  stage_t: 0..LAST_STAGE;
  hole_index_t: 0..4;
  hole_count_t: 0..5;
  wait_t: 0..31;
  cursor_t: 0..3;
  input_t: 0..13;

  op_t: enum { INSERT_TABLE, INSERT_SPILL, KEY_WRITE, DELETE_SPILL, FILL, SEED, FLIP, RETIRE };

  token_t: record
    valid: boolean;
    op: op_t;
    rule_index: rule_t;
    entry: spill_index_t;
    table: table_t;
    word: word_t;
    fill: tables_t;
    key: key_t;
    seed: seed_t;
    flag: boolean;
  end;

  key_word_t: record
    valid: boolean;
    key: key_t;
  end;

  spill_entry_t: record
    valid: boolean;
    epoch: epoch_t;
    rule_index: rule_t;
    key: key_t;
  end;

  queue_entry_t: record
    rule_index: rule_t;
    word: key_word_t;
    age: age_t;
  end;

  hole_t: enum { NO_HOLE, FORCED_HOLE, INSERT_HOLE };
  ready_t: enum { READY, HOLD_INSERT, HOLD_FORCED };

  table_write_t: record
    valid: boolean;
    table: table_t;
    word: word_t;
  end;

  pipe_rec: record
    upd: token_t;
    epoch: epoch_t;
    flip_age: 0..FLIP_AGE_CAP;
    seed: array [epoch_t] of seed_t;
    tables: array [epoch_t] of tables_t;
    keys: array [rule_t] of key_word_t;
    spill: array [spill_index_t] of spill_entry_t;
    queue: array [queue_index_t] of queue_entry_t;
    count: queue_count_t;
    ready: ready_t;
    hole: array [hole_index_t] of hole_t;
    pending: table_write_t;
    credit: boolean;
  end;

  rule_state_t: enum { STAGED, IN_TABLE, IN_SPILL };

  master_t: record
    valid: boolean;
    key: key_t;
    state: rule_state_t;
    entry: spill_index_t;
  end;

  command_t: enum { CMD_NONE, CMD_SEED, CMD_ADD, CMD_INSERT, CMD_DELETE, CMD_REBUILD };
  phase_t: enum { IDLE, SEND, DRAIN, HOLD, FLIP_REQ };

  engine_rec: record
    master: array [host_rule_t] of master_t;
    shadow: tables_t;
    build: tables_t;
    seed: array [epoch_t] of seed_t;
    credit: array [pipe_t] of credit_t;
    credit_in: array [pipe_t] of boolean;
    flip_done: boolean;
    phase: phase_t;
    command: command_t;
    rule_index: host_rule_t;
    key: key_t;
    seed_value: seed_t;
    token_op: op_t;
    table: table_t;
    entry: spill_index_t;
    cursor: cursor_t;
    wait: wait_t;
  end;

  top_phase_t: enum { TOP_IDLE, TOP_RETIRE, TOP_TOGGLE };

  top_rec: record
    epoch: epoch_t;
    phase: top_phase_t;
    count: wait_t;
    flip_done: boolean;
    credit: array [pipe_t] of boolean;
  end;

  ghost_state_t: enum { FREE, GHOST_STAGED, INSTALLING, INSTALLED, DELETING };

  ghost_t: record
    state: ghost_state_t;
    key: key_t;
  end;

  probe_rec: record
    active: boolean;
    pipe: pipe_t;
    stage: stage_t;
    key: host_key_t;
    epoch: epoch_t;
    spill_hit: boolean;
    spill_rule: rule_t;
    value: value_t;
    hit: boolean;
    rule_index: rule_t;
    must_hit: boolean;
    expect: host_rule_t;
  end;

-- STATE
var
  pipes: array [pipe_t] of pipe_rec;
  head: token_t;
  tap: array [tap_t] of token_t;
  engine: engine_rec;
  top: top_rec;
  ghost: array [host_rule_t] of ghost_t;
  probe: probe_rec;

-- HASH
-- Seed 0 puts both keys on the same three slots, so a second insert goes to spill and a rebuild
-- under seed 0 fails. Seed 1 shares only the table-0 slot.
function hash_slot(seed: seed_t; key: key_t; table: table_t): slot_t;
begin
  if seed = 0 then
    if table = 2 then return 1; else return 0; endif;
  endif;
  if key = 1 then
    if table = 0 then return 1; else return 0; endif;
  endif;
  return 1;
end;

function rule_of(host_rule: host_rule_t): rule_t;
begin
  if host_rule = 1 then return RULE_A; else return RULE_B; endif;
end;

function bank_of(rule_index: rule_t): bank_t;
begin
  return rule_index / 2;
end;

-- TOKENS
procedure clear_token(var token: token_t);
begin
  undefine token;
  token.valid := false;
end;

function needs_credit(op: op_t): boolean;
begin
  return op = INSERT_TABLE | op = INSERT_SPILL | op = KEY_WRITE | op = DELETE_SPILL;
end;

-- ENGINE HELPERS
function degree(table: table_t; slot: slot_t): 0..2;
var
  total: 0..2;
begin
  total := 0;
  for r: host_rule_t do
    if engine.master[r].valid then
      if engine.master[r].state = IN_TABLE then
        if hash_slot(engine.seed[top.epoch], engine.master[r].key, table) = slot then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

function spill_free(entry: spill_index_t): boolean;
begin
  for r: host_rule_t do
    if engine.master[r].valid then
      if engine.master[r].state = IN_SPILL & engine.master[r].entry = entry then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Peel the valid rules under the inactive seed and assign in reverse order. Slots that no rule
-- owns keep the shadow values, as the assign pass in the engine does.
procedure solve(seed: seed_t; var result: tables_t; var success: boolean);
var
  remaining: array [host_rule_t] of boolean;
  order: array [0..1] of host_rule_t;
  owner: array [0..1] of table_t;
  depth: 0..2;
  count: 0..2;
  found: boolean;
  value: value_t;
begin
  for r: host_rule_t do
    remaining[r] := engine.master[r].valid;
  endfor;
  depth := 0;
  found := true;
  while found do
    found := false;
    for t: table_t do
      for s: slot_t do
        if !found then
          count := 0;
          for r: host_rule_t do
            if remaining[r] then
              if hash_slot(seed, engine.master[r].key, t) = s then
                count := count + 1;
              endif;
            endif;
          endfor;
          if count = 1 then
            for r: host_rule_t do
              if !found & remaining[r] then
                if hash_slot(seed, engine.master[r].key, t) = s then
                  found := true;
                  remaining[r] := false;
                  order[depth] := r;
                  owner[depth] := t;
                  depth := depth + 1;
                endif;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endfor;
  endwhile;

  success := true;
  for r: host_rule_t do
    if remaining[r] then
      success := false;
    endif;
  endfor;

  result := engine.shadow;
  if success then
    while depth > 0 do
      depth := depth - 1;
      value := rule_of(order[depth]);
      for t: table_t do
        if t != owner[depth] then
          value := value ^ result[t][hash_slot(seed, engine.master[order[depth]].key, t)];
        endif;
      endfor;
      result[owner[depth]][hash_slot(seed, engine.master[order[depth]].key, owner[depth])] := value;
    endwhile;
  endif;
end;

procedure finish_command();
begin
  engine.phase := IDLE;
  undefine engine.command;
  undefine engine.rule_index;
  undefine engine.key;
  undefine engine.seed_value;
  undefine engine.token_op;
  undefine engine.table;
  undefine engine.entry;
  undefine engine.cursor;
  undefine engine.wait;
end;

-- HOST COMMAND
procedure start_command(command: command_t; rule_index: host_rule_t; key: host_key_t);
var
  seed: seed_t;
  chosen: table_t;
  found: boolean;
  value: value_t;
  success: boolean;
begin
  engine.command := command;
  engine.rule_index := rule_index;
  engine.key := key;
  engine.cursor := 0;
  engine.phase := SEND;

  switch command
  case CMD_SEED:
    engine.seed_value := key - 1;
    engine.seed[1 - top.epoch] := key - 1;
    engine.token_op := SEED;

  case CMD_ADD:
    engine.master[rule_index].valid := true;
    engine.master[rule_index].key := key;
    engine.master[rule_index].state := STAGED;
    undefine engine.master[rule_index].entry;
    ghost[rule_index].state := GHOST_STAGED;
    ghost[rule_index].key := key;
    finish_command();

  case CMD_INSERT:
    seed := engine.seed[top.epoch];
    found := false;
    for t: table_t do
      if !found & degree(t, hash_slot(seed, key, t)) = 0 then
        found := true;
        chosen := t;
      endif;
    endfor;
    if found then
      value := rule_of(rule_index);
      for t: table_t do
        if t != chosen then
          value := value ^ engine.shadow[t][hash_slot(seed, key, t)];
        endif;
      endfor;
      engine.shadow[chosen][hash_slot(seed, key, chosen)] := value;
      engine.master[rule_index].valid := true;
      engine.master[rule_index].key := key;
      engine.master[rule_index].state := IN_TABLE;
      undefine engine.master[rule_index].entry;
      engine.token_op := INSERT_TABLE;
      engine.table := chosen;
      ghost[rule_index].state := INSTALLING;
      ghost[rule_index].key := key;
    elsif spill_free(0) then
      engine.master[rule_index].valid := true;
      engine.master[rule_index].key := key;
      engine.master[rule_index].state := IN_SPILL;
      engine.master[rule_index].entry := 0;
      engine.token_op := INSERT_SPILL;
      engine.entry := 0;
      ghost[rule_index].state := INSTALLING;
      ghost[rule_index].key := key;
    else
      finish_command();
    endif;

  case CMD_DELETE:
    if !engine.master[rule_index].valid then
      finish_command();
    else
      engine.key := engine.master[rule_index].key;
      if engine.master[rule_index].state = IN_SPILL then
        engine.token_op := DELETE_SPILL;
        engine.entry := engine.master[rule_index].entry;
      else
        engine.token_op := KEY_WRITE;
      endif;
      undefine engine.master[rule_index];
      engine.master[rule_index].valid := false;
      ghost[rule_index].state := DELETING;
    endif;

  case CMD_REBUILD:
    solve(engine.seed[1 - top.epoch], engine.build, success);
    if success then
      for r: host_rule_t do
        if ghost[r].state = GHOST_STAGED then
          ghost[r].state := INSTALLING;
        endif;
      endfor;
    else
      undefine engine.build;
      finish_command();
    endif;
  endswitch;
end;

-- Next token of the command in progress, or none when the cursor has run past the last one.
procedure next_token(var token: token_t);
var
  done: boolean;
begin
  clear_token(token);
  switch engine.command
  case CMD_SEED:
    if engine.cursor = 0 then
      token.valid := true;
      token.op := SEED;
      token.seed := engine.seed_value;
    endif;

  case CMD_INSERT:
    if engine.cursor = 0 then
      token.valid := true;
      token.op := engine.token_op;
      token.rule_index := rule_of(engine.rule_index);
      token.key := engine.key;
      if engine.token_op = INSERT_TABLE then
        token.table := engine.table;
        token.word := engine.shadow[engine.table];
      else
        token.entry := engine.entry;
      endif;
    endif;

  case CMD_DELETE:
    if engine.cursor = 0 then
      token.valid := true;
      token.op := engine.token_op;
      token.rule_index := rule_of(engine.rule_index);
      if engine.token_op = DELETE_SPILL then
        token.entry := engine.entry;
      else
        token.key := engine.key;
        token.flag := false;
      endif;
    endif;

  case CMD_REBUILD:
    done := false;
    while !done & engine.cursor < 2 do
      if engine.master[engine.cursor + 1].valid & engine.master[engine.cursor + 1].state = STAGED then
        token.valid := true;
        token.op := KEY_WRITE;
        token.rule_index := rule_of(engine.cursor + 1);
        token.key := engine.master[engine.cursor + 1].key;
        token.flag := true;
        done := true;
      else
        engine.cursor := engine.cursor + 1;
      endif;
    endwhile;
    if !done & engine.cursor = 2 then
      token.valid := true;
      token.op := FILL;
      token.fill := engine.build;
    endif;
  endswitch;
end;

-- ENGINE AND TOP
-- The step procedures work in place, so the rule calls them in an order in which every one reads
-- the values of the last edge. The few values that a later step changes are passed in.
procedure step_engine(credit_before: array [pipe_t] of credit_t; top_flip_done: boolean);
var
  token: token_t;
  full: boolean;
  send: boolean;
  flip_done_before: boolean;
begin
  flip_done_before := engine.flip_done;
  engine.flip_done := top_flip_done;

  full := true;
  for p: pipe_t do
    if credit_before[p] != KQ_DEPTH then
      full := false;
    endif;
  endfor;

  clear_token(head);

  switch engine.phase
  case SEND:
    next_token(token);
    if !token.valid then
      if engine.command = CMD_SEED then
        finish_command();
      else
        engine.phase := DRAIN;
      endif;
    else
      send := true;
      if needs_credit(token.op) then
        for p: pipe_t do
          if credit_before[p] = 0 then
            send := false;
          endif;
        endfor;
      endif;
      if send then
        head := token;
        engine.cursor := engine.cursor + 1;
        if needs_credit(token.op) then
          for p: pipe_t do
            engine.credit[p] := engine.credit[p] - 1;
          endfor;
        endif;
      endif;
    endif;

  case DRAIN:
    if full then
      if engine.command = CMD_REBUILD then
        engine.phase := FLIP_REQ;
      else
        engine.phase := HOLD;
        engine.wait := ACK_WAIT;
      endif;
    endif;

  case HOLD:
    if engine.wait = 0 then
      if engine.command = CMD_DELETE then
        ghost[engine.rule_index].state := FREE;
        undefine ghost[engine.rule_index].key;
      else
        ghost[engine.rule_index].state := INSTALLED;
      endif;
      finish_command();
    else
      engine.wait := engine.wait - 1;
    endif;

  case FLIP_REQ:
    if flip_done_before then
      engine.shadow := engine.build;
      undefine engine.build;
      for r: host_rule_t do
        if engine.master[r].valid then
          engine.master[r].state := IN_TABLE;
          undefine engine.master[r].entry;
        endif;
        if ghost[r].state = INSTALLING then
          ghost[r].state := INSTALLED;
        endif;
      endfor;
      finish_command();
    endif;
  endswitch;
end;

procedure step_top(engine_phase: phase_t; engine_flip_done: boolean);
var
  flip_done_before: boolean;
begin
  flip_done_before := top.flip_done;
  top.flip_done := false;
  switch top.phase
  case TOP_IDLE:
    if engine_phase = FLIP_REQ & !flip_done_before & !engine_flip_done then
      assert !head.valid "engine sent a token while flip_req was high";
      clear_token(head);
      head.valid := true;
      head.op := FLIP;
      top.phase := TOP_RETIRE;
      top.count := FLIP_WAIT;
    endif;

  case TOP_RETIRE:
    if top.count = 1 then
      assert !head.valid "engine sent a token while flip_req was high";
      clear_token(head);
      head.valid := true;
      head.op := RETIRE;
      top.phase := TOP_TOGGLE;
      top.count := RETIRE_WAIT;
    else
      top.count := top.count - 1;
    endif;

  case TOP_TOGGLE:
    if top.count = 1 then
      top.epoch := 1 - top.epoch;
      top.flip_done := true;
      top.phase := TOP_IDLE;
      undefine top.count;
    else
      top.count := top.count - 1;
    endif;
  endswitch;
end;

-- PIPE
procedure push_word(p: pipe_t; rule_index: rule_t; valid: boolean; key: key_t);
begin
  assert pipes[p].count < KQ_DEPTH "key-table queue overflow";
  pipes[p].queue[pipes[p].count].rule_index := rule_index;
  pipes[p].queue[pipes[p].count].word.valid := valid;
  if valid then
    pipes[p].queue[pipes[p].count].word.key := key;
  else
    pipes[p].queue[pipes[p].count].word.key := 0;
  endif;
  pipes[p].queue[pipes[p].count].age := 0;
  pipes[p].count := pipes[p].count + 1;
end;

-- read_bank 0 is no key-table read in L5, 1 + b reads bank b.
procedure step_pipe(p: pipe_t; read_bank: 0..2);
var
  written: boolean;
  chosen: queue_index_t;
  due: queue_count_t;
  forced: hole_count_t;
  covered: 0..6;
  flip_age: 0..FLIP_AGE_CAP;
  ready: ready_t;
  pending: boolean;
begin
  alias pipe: pipes[p] do
  flip_age := pipe.flip_age;
  ready := pipe.ready;
  pending := pipe.pending.valid;

  -- table write of the insert hole, in its L3 access edge
  if pipe.hole[2] = INSERT_HOLE then
    assert pipe.pending.valid "insert hole without a table write";
    pipe.tables[pipe.epoch][pipe.pending.table] := pipe.pending.word;
    undefine pipe.pending;
    pipe.pending.valid := false;
  endif;

  -- due words
  -- Ages are taken before this edge's ageing, as the RTL's age flops are, so a word is due from the
  -- edge at which its age reaches KQ_WAIT.
  due := 0;
  for i: queue_index_t do
    if i < pipe.count then
      if pipe.queue[i].age >= KQ_WAIT - 1 then
        due := due + 1;
      endif;
    endif;
  endfor;

  -- key-table queue, oldest entry whose bank L5 does not read
  written := false;
  for i: queue_index_t do
    if !written & i < pipe.count then
      if read_bank = 0 | bank_of(pipe.queue[i].rule_index) + 1 != read_bank then
        written := true;
        chosen := i;
      endif;
    endif;
  endfor;
  pipe.credit := written;
  if written then
    pipe.keys[pipe.queue[chosen].rule_index] := pipe.queue[chosen].word;
    for i: queue_index_t do
      if i >= chosen & i + 1 < pipe.count then
        pipe.queue[i] := pipe.queue[i + 1];
      endif;
    endfor;
    undefine pipe.queue[pipe.count - 1];
    pipe.count := pipe.count - 1;
  endif;

  -- ageing
  for i: queue_index_t do
    if i < pipe.count then
      if pipe.queue[i].age < AGE_CAP then
        pipe.queue[i].age := pipe.queue[i].age + 1;
      endif;
    endif;
  endfor;

  -- token captured in the last edge
  if flip_age < FLIP_AGE_CAP then
    pipe.flip_age := flip_age + 1;
  endif;

  -- The old epoch's tables are read for the last time in this edge. They stay in the SRAMs until
  -- the next FILL, but nothing reads them, so the model forgets them.
  if flip_age = 2 then
    undefine pipe.tables[1 - pipe.epoch];
  endif;
  if pipe.upd.valid then
    switch pipe.upd.op
    case INSERT_TABLE:
      push_word(p, pipe.upd.rule_index, true, pipe.upd.key);
      assert !pending "second table write before the first landed";
      pipe.pending.valid := true;
      pipe.pending.table := pipe.upd.table;
      pipe.pending.word := pipe.upd.word;

    case INSERT_SPILL:
      pipe.spill[pipe.upd.entry].valid := true;
      pipe.spill[pipe.upd.entry].epoch := pipe.epoch;
      pipe.spill[pipe.upd.entry].rule_index := pipe.upd.rule_index;
      pipe.spill[pipe.upd.entry].key := pipe.upd.key;
      push_word(p, pipe.upd.rule_index, true, pipe.upd.key);

    case KEY_WRITE:
      push_word(p, pipe.upd.rule_index, pipe.upd.flag, pipe.upd.key);

    case DELETE_SPILL:
      undefine pipe.spill[pipe.upd.entry];
      pipe.spill[pipe.upd.entry].valid := false;
      push_word(p, pipe.upd.rule_index, false, 0);

    case FILL:
      assert flip_age >= 3 "FILL writes a table that an old-epoch lookup reads in this edge or later";
      pipe.tables[1 - pipe.epoch] := pipe.upd.fill;

    case SEED:
      assert flip_age >= 3 "SEED changes the hash of an old-epoch lookup before its table read";
      pipe.seed[1 - pipe.epoch] := pipe.upd.seed;

    case FLIP:
      assert pipe.count = 0 "FLIP before every key-table word of the rebuild landed";
      pipe.epoch := 1 - pipe.epoch;
      pipe.flip_age := 0;

    case RETIRE:
      assert flip_age >= 1 "RETIRE clears an entry that an old-epoch lookup still compares";
      for i: spill_index_t do
        if pipe.spill[i].valid then
          if pipe.spill[i].epoch != pipe.epoch then
            undefine pipe.spill[i];
            pipe.spill[i].valid := false;
          endif;
        endif;
      endfor;
    endswitch;
  endif;

  -- lookup stages
  for i := 4 to 1 by -1 do
    pipe.hole[i] := pipe.hole[i - 1];
  endfor;
  switch ready
  case READY:
    pipe.hole[0] := NO_HOLE;
  case HOLD_INSERT:
    pipe.hole[0] := INSERT_HOLE;
  case HOLD_FORCED:
    pipe.hole[0] := FORCED_HOLE;
  endswitch;

  -- key ready for the next cycle
  -- Each forced hole in L0 to L4 will write one due word at L5, so a bubble is requested only for a
  -- due word that no hole covers. As in the RTL, a word written at this edge counts as a due word
  -- gone even when it is not due, so a write from another bank holds a request back for that edge.
  forced := 0;
  for i: hole_index_t do
    if pipe.hole[i] = FORCED_HOLE then
      forced := forced + 1;
    endif;
  endfor;
  covered := forced;
  if written then
    covered := covered + 1;
  endif;

  -- The RTL counts a hole that is held for both reasons as forced, which the model does not track,
  -- so the model checks that the two never meet.
  if pipe.upd.valid & pipe.upd.op = INSERT_TABLE then
    assert due <= covered "forced bubble due in the cycle of an insert hole";
    pipe.ready := HOLD_INSERT;
  elsif due > covered then
    assert forced < pipe.count "more forced bubbles than key-table words";
    pipe.ready := HOLD_FORCED;
  else
    pipe.ready := READY;
  endif;
  endalias;
end;

-- LOOKUP PROBE
procedure step_probe();
var
  value: value_t;
  rule_index: rule_t;
  table_hit: boolean;
begin
  alias pipe: pipes[probe.pipe] do
  if probe.stage <= 4 then
    if probe.must_hit then
      if ghost[probe.expect].state != INSTALLED then
        probe.must_hit := false;
        undefine probe.expect;
      endif;
    endif;
  endif;

  switch probe.stage
  case 1:
    probe.spill_hit := false;
    for i: spill_index_t do
      if pipe.spill[i].valid then
        if pipe.spill[i].epoch = probe.epoch & pipe.spill[i].key = probe.key then
          probe.spill_hit := true;
          probe.spill_rule := pipe.spill[i].rule_index;
        endif;
      endif;
    endfor;

  case 2:
    value := 0;
    for t: table_t do
      value := value ^ pipe.tables[probe.epoch][t][hash_slot(pipe.seed[probe.epoch], probe.key, t)];
    endfor;
    probe.value := value;
    undefine probe.epoch;

  case 4:
    rule_index := probe.value;
    table_hit := pipe.keys[rule_index].valid & pipe.keys[rule_index].key = probe.key;
    probe.hit := probe.spill_hit | table_hit;
    if probe.spill_hit then
      probe.rule_index := probe.spill_rule;
    else
      probe.rule_index := rule_index;
    endif;
    if probe.must_hit then
      assert probe.hit "lookup of an installed rule missed";
      assert probe.rule_index = rule_of(probe.expect) "lookup returned the wrong rule";
    endif;
    undefine probe.spill_hit;
    undefine probe.spill_rule;
    undefine probe.value;
    undefine probe.must_hit;
    undefine probe.expect;

  case LAST_STAGE:
    if probe.hit then
      assert probe.rule_index = RULE_A | probe.rule_index = RULE_B "hit on a rule index that was never used";
      alias holder: ghost[(probe.rule_index = RULE_A) ? 1 : 2] do
      assert holder.state = INSTALLING | holder.state = INSTALLED | holder.state = DELETING
             "hit on a rule that is not installed, or after its delete was acknowledged";
      assert holder.key = probe.key "hit on a rule that holds another key";
      endalias;
    endif;
  endswitch;
  endalias;

  if probe.stage = LAST_STAGE | (probe.stage = 4 & !probe.hit) then
    undefine probe;
    probe.active := false;
  else
    probe.stage := probe.stage + 1;
  endif;
end;

procedure start_probe(p: pipe_t; key: host_key_t);
begin
  probe.active := true;
  probe.pipe := p;
  probe.stage := 0;
  probe.key := key;
  probe.epoch := pipes[p].epoch;
  probe.must_hit := false;
  for r: host_rule_t do
    if ghost[r].state = INSTALLED then
      if ghost[r].key = key then
        probe.must_hit := true;
        probe.expect := r;
      endif;
    endif;
  endfor;
end;

-- HOST INPUT
-- input 0 is no command, 1..2 SEED, 3..6 ADD, 7..10 INSERT, 11..12 DELETE, 13 REBUILD.
function input_command(input: input_t): command_t;
begin
  if input = 0 then return CMD_NONE; endif;
  if input <= 2 then return CMD_SEED; endif;
  if input <= 6 then return CMD_ADD; endif;
  if input <= 10 then return CMD_INSERT; endif;
  if input <= 12 then return CMD_DELETE; endif;
  return CMD_REBUILD;
end;

function input_rule(input: input_t): host_rule_t;
begin
  if input >= 3 & input <= 10 then return (input - 3) % 4 / 2 + 1; endif;
  if input = 11 | input = 12 then return input - 10; endif;
  return 1;
end;

function input_key(input: input_t): host_key_t;
begin
  if input = 1 | input = 2 then return input; endif;
  if input >= 3 & input <= 10 then return (input - 3) % 2 + 1; endif;
  return 1;
end;

function input_allowed(input: input_t): boolean;
var
  command: command_t;
  rule_index: host_rule_t;
  key: host_key_t;
begin
  command := input_command(input);
  if command = CMD_NONE then return true; endif;
  if engine.phase != IDLE then return false; endif;
  if command = CMD_ADD | command = CMD_INSERT then
    rule_index := input_rule(input);
    key := input_key(input);
    if engine.master[rule_index].valid then return false; endif;
    for r: host_rule_t do
      if engine.master[r].valid then
        if engine.master[r].key = key then return false; endif;
      endif;
    endfor;
  endif;
  return true;
end;

-- RESET STATE
startstate "after the reset walk"
begin
  for p: pipe_t do
    clear_token(pipes[p].upd);
    pipes[p].epoch := 0;
    pipes[p].flip_age := FLIP_AGE_CAP;
    pipes[p].seed[0] := 0;
    pipes[p].seed[1] := 1;
    for t: table_t do
      for s: slot_t do
        pipes[p].tables[0][t][s] := 0;
      endfor;
    endfor;
    undefine pipes[p].tables[1];
    for r: rule_t do
      pipes[p].keys[r].valid := false;
      pipes[p].keys[r].key := 0;
    endfor;
    for i: spill_index_t do
      undefine pipes[p].spill[i];
      pipes[p].spill[i].valid := false;
    endfor;
    undefine pipes[p].queue;
    pipes[p].count := 0;
    pipes[p].ready := READY;
    for i: hole_index_t do
      pipes[p].hole[i] := NO_HOLE;
    endfor;
    undefine pipes[p].pending;
    pipes[p].pending.valid := false;
    pipes[p].credit := false;
  endfor;

  clear_token(head);
  for i: tap_t do
    clear_token(tap[i]);
  endfor;

  for r: host_rule_t do
    undefine engine.master[r];
    engine.master[r].valid := false;
    ghost[r].state := FREE;
    undefine ghost[r].key;
  endfor;
  for t: table_t do
    for s: slot_t do
      engine.shadow[t][s] := 0;
    endfor;
  endfor;
  undefine engine.build;
  engine.seed[0] := 0;
  engine.seed[1] := 1;
  for p: pipe_t do
    engine.credit[p] := KQ_DEPTH;
    engine.credit_in[p] := false;
    top.credit[p] := false;
  endfor;
  engine.flip_done := false;
  finish_command();

  top.epoch := 0;
  top.phase := TOP_IDLE;
  undefine top.count;
  top.flip_done := false;

  undefine probe;
  probe.active := false;
end;

-- CLOCK EDGE
-- Each firing is one clock edge. Lookups are followed only in the last pipe, because every token,
-- acknowledge and flip reaches it last. There, block 1 makes the other lookup in L5 read the bank of
-- the oldest queue word, which covers every outcome of a two-bank queue. The lookups of pipe 0 never
-- block its queue, so pipe 0 only adds its spine delay and its own credits.
ruleset input: input_t; follow: 0..2; block: 0..1 do
rule "clock"
  (input = 0 | engine.phase = IDLE)
  & (follow = 0 | (!probe.active & pipes[1].ready = READY))
  & (block = 0 | (pipes[1].count > 0 & pipes[1].hole[4] = NO_HOLE
                  & !(probe.active & probe.stage = 4)))
  & (input = 0 | input_allowed(input))
==>
var
  bank: array [pipe_t] of 0..2;
  credit_before: array [pipe_t] of credit_t;
  engine_phase: phase_t;
  engine_flip_done: boolean;
  top_flip_done: boolean;
begin
  engine_phase := engine.phase;
  engine_flip_done := engine.flip_done;
  top_flip_done := top.flip_done;

  -- L5 reads
  bank[0] := 0;
  bank[1] := 0;
  if block = 1 then
    bank[1] := bank_of(pipes[1].queue[0].rule_index) + 1;
  endif;
  if probe.active then
    if probe.stage = 4 then
      bank[probe.pipe] := bank_of(probe.value) + 1;
    endif;
  endif;

  -- followed lookup
  if probe.active then
    step_probe();
  elsif follow != 0 then
    start_probe(1, follow);
  endif;

  -- credit return through the top
  for p: pipe_t do
    credit_before[p] := engine.credit[p];
    if engine.credit_in[p] then
      assert engine.credit[p] < KQ_DEPTH "credit above KQ_DEPTH";
      engine.credit[p] := engine.credit[p] + 1;
    endif;
    engine.credit_in[p] := top.credit[p];
    top.credit[p] := pipes[p].credit;
  endfor;

  -- pipes
  for p: pipe_t do
    step_pipe(p, bank[p]);
  endfor;

  -- spine
  pipes[0].upd := tap[0];
  pipes[1].upd := tap[LAST_TAP];
  for i := LAST_TAP to 1 by -1 do
    tap[i] := tap[i - 1];
  endfor;
  tap[0] := head;

  -- engine and epoch controller
  step_engine(credit_before, top_flip_done);
  step_top(engine_phase, engine_flip_done);

  -- host
  if input != 0 then
    start_command(input_command(input), input_rule(input), input_key(input));
  endif;
end;
endruleset;

-- INVARIANTS
invariant "a key-table word waits too long"
  forall p: pipe_t do
    forall i: queue_index_t do
      i < pipes[p].count -> pipes[p].queue[i].age <= AGE_LIMIT
    endforall
  endforall;

invariant "credits are conserved"
  forall p: pipe_t do
    engine.credit[p]
    + (engine.credit_in[p] ? 1 : 0)
    + (top.credit[p] ? 1 : 0)
    + (pipes[p].credit ? 1 : 0)
    + pipes[p].count
    + (pipes[p].upd.valid & needs_credit(pipes[p].upd.op) ? 1 : 0)
    + (head.valid & needs_credit(head.op) ? 1 : 0)
    + (p = 0 ? (tap[0].valid & needs_credit(tap[0].op) ? 1 : 0)
             : ((tap[0].valid & needs_credit(tap[0].op) ? 1 : 0)
                + (tap[1].valid & needs_credit(tap[1].op) ? 1 : 0)
                + (tap[2].valid & needs_credit(tap[2].op) ? 1 : 0)
                + (tap[3].valid & needs_credit(tap[3].op) ? 1 : 0)))
    = KQ_DEPTH
  endforall;

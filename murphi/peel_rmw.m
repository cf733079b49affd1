-- SIZES AND TIMING
const
  DEGREE_MAX: 3;            -- 63 in the engine
  MIN_GAP: 2;               -- edges from one peel-state access to the next

-- TYPES
type
  table_t: 0..2;
  word_index_t: 0..1;
  slot_t: 0..1;
  rule_t: 1..2;
  degree_t: 0..DEGREE_MAX;
  count_t: -1..DEGREE_MAX+1;
  edge_t: 0..3;             -- XOR of rule indices
  shadow_t: 0..1;
  gap_t: 0..MIN_GAP;

  slot_rec: record
    degree: degree_t;
    edge: edge_t;
    shadow: shadow_t;
  end;

  word_t: array [slot_t] of slot_rec;

  reference_slot_t: record
    degree: count_t;
    edge: edge_t;
    shadow: shadow_t;
  end;

  reference_word_t: array [slot_t] of reference_slot_t;

  op_t: enum { ADD_EDGE, REMOVE_EDGE, ASSIGN, CLEAR_WORD, SCAN_WORD };

  access_t: record
    valid: boolean;
    op: op_t;
    rule_index: rule_t;
    owner: table_t;
    word: word_index_t;
  end;

  write_t: record
    valid: boolean;
    word: word_index_t;
    data: word_t;
  end;

-- STATE
var
  memory: array [table_t] of array [word_index_t] of word_t;
  read_data: array [table_t] of word_t;
  write: array [table_t] of write_t;
  access: access_t;
  gap: gap_t;
  report: boolean;
  reference: array [table_t] of array [word_index_t] of reference_word_t;
  out_of_range: boolean;

-- HYPERGRAPH
-- Rule 2 shares the table-0 slot of rule 1, the other slot of its table-1 word, and neither slot of
-- its table-2 word, so one pair of accesses covers every way two accesses can meet.
function rule_word(rule_index: rule_t; table: table_t): word_index_t;
begin
  if table = 2 & rule_index = 2 then return 1; endif;
  return 0;
end;

function rule_slot(rule_index: rule_t; table: table_t): slot_t;
begin
  if table = 1 & rule_index = 2 then return 1; endif;
  return 0;
end;

function check_bit(rule_index: rule_t): shadow_t;
begin
  return rule_index % 2;
end;

function access_word(table: table_t): word_index_t;
begin
  if access.op = CLEAR_WORD | access.op = SCAN_WORD then
    return access.word;
  endif;
  return rule_word(access.rule_index, table);
end;

-- REQUESTS
-- request 0 is no access, 1..2 ADD_EDGE, 3..4 REMOVE_EDGE, 5..10 ASSIGN (rule, owner table),
-- 11..12 CLEAR_WORD and 13..14 SCAN_WORD of a word in all three tables.
procedure decode(request: 1..14; var next: access_t);
begin
  undefine next;
  next.valid := true;
  if request <= 2 then
    next.op := ADD_EDGE;
    next.rule_index := request;
  elsif request <= 4 then
    next.op := REMOVE_EDGE;
    next.rule_index := request - 2;
  elsif request <= 10 then
    next.op := ASSIGN;
    next.rule_index := (request - 5) / 3 + 1;
    next.owner := (request - 5) % 3;
  elsif request <= 12 then
    next.op := CLEAR_WORD;
    next.word := request - 11;
  else
    next.op := SCAN_WORD;
    next.word := request - 13;
  endif;
end;

-- MODIFY
-- New word from the selected data. The degree wraps like the 6-bit field in the engine and raises
-- the report.
procedure modify(table: table_t; data: word_t; others: shadow_t; var result: word_t; var wrapped: boolean);
var
  slot: slot_t;
begin
  result := data;
  wrapped := false;
  if access.op != CLEAR_WORD then
    slot := rule_slot(access.rule_index, table);
  endif;
  switch access.op
  case ADD_EDGE, ASSIGN:
    if data[slot].degree = DEGREE_MAX then
      result[slot].degree := 0;
      wrapped := true;
    else
      result[slot].degree := data[slot].degree + 1;
    endif;
    result[slot].edge := data[slot].edge ^ access.rule_index;
    if access.op = ASSIGN & table = access.owner then
      result[slot].shadow := check_bit(access.rule_index) ^ others;
    endif;

  case REMOVE_EDGE:
    if data[slot].degree = 0 then
      result[slot].degree := DEGREE_MAX;
      wrapped := true;
    else
      result[slot].degree := data[slot].degree - 1;
    endif;
    result[slot].edge := data[slot].edge ^ access.rule_index;

  case CLEAR_WORD:
    for s: slot_t do
      result[s].degree := 0;
      result[s].edge := 0;
    endfor;
  endswitch;
end;

procedure update_reference(table: table_t);
var
  slot: slot_t;
  word: word_index_t;
  others: shadow_t;
begin
  others := 0;
  if access.op = ASSIGN then
    for u: table_t do
      if u != table then
        others := others ^ reference[u][rule_word(access.rule_index, u)][rule_slot(access.rule_index, u)].shadow;
      endif;
    endfor;
  endif;
  word := access_word(table);
  if access.op != CLEAR_WORD then
    slot := rule_slot(access.rule_index, table);
  endif;
  alias entry: reference[table][word] do
  switch access.op
  case ADD_EDGE, ASSIGN:
    entry[slot].degree := entry[slot].degree + 1;
    entry[slot].edge := entry[slot].edge ^ access.rule_index;
    if access.op = ASSIGN & table = access.owner then
      entry[slot].shadow := check_bit(access.rule_index) ^ others;
    endif;
    if entry[slot].degree > DEGREE_MAX then
      out_of_range := true;
    endif;

  case REMOVE_EDGE:
    entry[slot].degree := entry[slot].degree - 1;
    entry[slot].edge := entry[slot].edge ^ access.rule_index;
    if entry[slot].degree < 0 then
      out_of_range := true;
    endif;

  case CLEAR_WORD:
    for s: slot_t do
      entry[s].degree := 0;
      entry[s].edge := 0;
    endfor;
  endswitch;
  endalias;
end;

function same_as_reference(data: word_t; expected: reference_word_t): boolean;
begin
  for s: slot_t do
    if data[s].degree != expected[s].degree | data[s].edge != expected[s].edge
       | data[s].shadow != expected[s].shadow then
      return false;
    endif;
  endfor;
  return true;
end;

-- RESET STATE
startstate "after the reset walk"
begin
  for t: table_t do
    for w: word_index_t do
      for s: slot_t do
        memory[t][w][s].degree := 0;
        memory[t][w][s].edge := 0;
        memory[t][w][s].shadow := 0;
        reference[t][w][s].degree := 0;
        reference[t][w][s].edge := 0;
        reference[t][w][s].shadow := 0;
      endfor;
    endfor;
    undefine read_data[t];
    undefine write[t];
    write[t].valid := false;
  endfor;
  undefine access;
  access.valid := false;
  gap := MIN_GAP;
  report := false;
  out_of_range := false;
end;

-- CLOCK EDGE
-- The engine issues at most one access every MIN_GAP edges and none after a report, because it then
-- abandons the pass. The three peel SRAMs run in lockstep.
ruleset request: 0..14 do
rule "clock"
  request = 0 | (gap = MIN_GAP & !report)
==>
var
  selected: array [table_t] of word_t;
  result: array [table_t] of word_t;
  others: array [table_t] of shadow_t;
  wrapped: boolean;
  any_wrap: boolean;
  load: boolean;
  word: word_index_t;
  next: access_t;
  issue: boolean;
begin
  issue := request != 0;

  -- data cycle of the last read, with forwarding from the write in flight
  load := false;
  any_wrap := false;
  if access.valid then
    for t: table_t do
      word := access_word(t);
      assert !isundefined(read_data[t][0].degree) "read data used after a cycle without a read";
      if write[t].valid & write[t].word = word then
        selected[t] := write[t].data;
      else
        selected[t] := read_data[t];
      endif;
      if !out_of_range then
        assert same_as_reference(selected[t], reference[t][word]) "read misses an earlier update";
      endif;
    endfor;

    for t: table_t do
      others[t] := 0;
      if access.op = ASSIGN then
        for u: table_t do
          if u != t then
            others[t] := others[t] ^ selected[u][rule_slot(access.rule_index, u)].shadow;
          endif;
        endfor;
      endif;
    endfor;

    if access.op != SCAN_WORD then
      load := true;
      for t: table_t do
        modify(t, selected[t], others[t], result[t], wrapped);
        if wrapped then
          any_wrap := true;
        endif;
        update_reference(t);
      endfor;
    endif;
  endif;
  if any_wrap then
    report := true;
  endif;
  assert out_of_range = report "degree wrapped without a report, or a report without a wrap";

  -- port: a new read goes first and the write in flight waits one edge
  for t: table_t do
    if load then
      assert !write[t].valid | !issue "write register overwritten before its word was written";
    endif;
    if write[t].valid & !issue then
      memory[t][write[t].word] := write[t].data;
      if !load then
        undefine write[t];
        write[t].valid := false;
      endif;
    endif;
    if load then
      write[t].valid := true;
      write[t].word := access_word(t);
      write[t].data := result[t];
    endif;
  endfor;

  -- new read
  if issue then
    decode(request, next);
    access := next;
    for t: table_t do
      read_data[t] := memory[t][access_word(t)];
    endfor;
    gap := 1;
  else
    undefine access;
    access.valid := false;
    for t: table_t do
      undefine read_data[t];
    endfor;
    if gap < MIN_GAP then
      gap := gap + 1;
    endif;
  endif;
end;
endruleset;

-- INVARIANTS
invariant "a word at rest differs from the reference count"
  out_of_range
  | forall t: table_t do
      forall w: word_index_t do
        (write[t].valid & write[t].word = w)
        | forall s: slot_t do
            memory[t][w][s].degree = reference[t][w][s].degree
            & memory[t][w][s].edge = reference[t][w][s].edge
            & memory[t][w][s].shadow = reference[t][w][s].shadow
          endforall
      endforall
    endforall;

invariant "the write in flight differs from the reference count"
  out_of_range
  | forall t: table_t do
      write[t].valid -> same_as_reference(write[t].data, reference[t][write[t].word])
    endforall;

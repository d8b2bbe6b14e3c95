-- ============================================================================
-- messages.m
-- Dispatcher hazard protocol, message level
-- ============================================================================

const
  WINDOWS : 3;
  WORDS   : 2;
  DEPTH   : 2;
  STREAM  : 3;
  NOTES   : 2;
  BEATS   : 2;

  -- instruction choices per opcode
  ONE_REGION      : WINDOWS;
  TWO_REGION      : WINDOWS - 1;
  DMA_FORMS       : ONE_REGION * WORDS + TWO_REGION * (WORDS - 1);
  SOURCE_FORMS    : ONE_REGION * ONE_REGION * ONE_REGION
                  + TWO_REGION * TWO_REGION * TWO_REGION;
  SINGLE_FORMS    : ONE_REGION * ONE_REGION;
  PAIR_FORMS      : ONE_REGION * ONE_REGION + TWO_REGION * TWO_REGION;
  TRANSPOSE_FORMS : ONE_REGION + TWO_REGION * TWO_REGION;
  FILL_FORMS      : ONE_REGION + TWO_REGION + 1;
  CHOICES         : 2 + 2 * DMA_FORMS + SOURCE_FORMS + 2 * SINGLE_FORMS
                  + PAIR_FORMS + TRANSPOSE_FORMS + FILL_FORMS;

type
  window_t  : 0..WINDOWS-1;
  word_t    : 0..WORDS-1;
  size_t    : 1..2;
  index_t   : 0..1;
  count_t   : 0..2;
  seq_t     : 1..STREAM;
  version_t : 0..STREAM;
  place_t   : 0..WINDOWS+WORDS-1;
  choice_t  : 0..CHOICES-1;

  opcode_t : enum { NOP, LOAD, STORE, ADD, MATMAC, DIV,
                    COPY, TRANSPOSE, FILL, RESERVED };
  unit_t   : enum { DMA_LOAD, DMA_STORE, LANES, DIVIDER, COPY_ENGINE };
  claim_t  : enum { SOURCE_A, SOURCE_B, DESTINATION, DRAM_RANGE };
  note_t   : enum { RELEASE_SOURCES, RELEASE_DRAM, COMPLETE };

  -- The grid is one row of windows. A, B and D share one size, and a DMA
  -- range has one word per window.
  instr_t : record
    opcode : opcode_t;
    seq    : seq_t;
    size   : size_t;
    a      : window_t;
    b      : window_t;
    d      : window_t;
    dram   : word_t;
  end;

  row_t : record
    busy  : boolean;
    held  : array [claim_t] of boolean;
    instr : instr_t;
  end;

  unit_state_t : record
    busy   : boolean;
    instr  : instr_t;
    reads  : count_t;
    writes : count_t;
    beats  : count_t;
    expect : array [claim_t] of array [index_t] of version_t;
  end;

  note_queue_t : record
    count : 0..NOTES;
    entry : array [0..NOTES-1] of note_t;
  end;

  beat_t : record
    word    : word_t;
    version : version_t;
    last    : boolean;
  end;

var
  -- queue
  accepted    : 0..STREAM;
  queued      : 0..DEPTH;
  head        : instr_t;

  -- dispatcher
  head_held   : boolean;
  table       : array [unit_t] of row_t;
  notes       : array [unit_t] of note_queue_t;
  interrupts  : 0..STREAM;

  -- units and AXI
  units       : array [unit_t] of unit_state_t;
  read_active : boolean;
  read_word   : word_t;
  read_left   : count_t;
  write_beats : 0..BEATS;
  write_queue : array [0..BEATS-1] of beat_t;
  write_resp  : boolean;

  -- storage and its program-order image
  cache       : array [window_t] of version_t;
  dram        : array [word_t] of version_t;
  order_cache : array [window_t] of version_t;
  order_dram  : array [word_t] of version_t;


-- ============================================================================
-- Instruction set
-- ============================================================================

function uses(op : opcode_t; c : claim_t) : boolean;
begin
  switch c
  case SOURCE_A:
    return op = STORE | op = ADD | op = MATMAC | op = DIV
         | op = COPY | op = TRANSPOSE;
  case SOURCE_B:
    return op = ADD | op = MATMAC | op = DIV;
  case DESTINATION:
    return op = LOAD | op = ADD | op = MATMAC | op = DIV
         | op = COPY | op = TRANSPOSE | op = FILL;
  case DRAM_RANGE:
    return op = LOAD | op = STORE;
  end;
end;

function writes_claim(op : opcode_t; c : claim_t) : boolean;
begin
  return c = DESTINATION | (c = DRAM_RANGE & op = STORE);
end;

function unit_of(op : opcode_t) : unit_t;
begin
  switch op
  case LOAD:        return DMA_LOAD;
  case STORE:       return DMA_STORE;
  case ADD, MATMAC: return LANES;
  case DIV:         return DIVIDER;
  else              return COPY_ENGINE;
  end;
end;

function origin(i : instr_t; c : claim_t) : window_t;
begin
  switch c
  case SOURCE_A: return i.a;
  case SOURCE_B: return i.b;
  else           return i.d;
  end;
end;

-- source A and destination from form k
procedure pair(var i : instr_t; k : 0..CHOICES);
begin
  if k < ONE_REGION * ONE_REGION then
    i.a := k / ONE_REGION;
    i.d := k % ONE_REGION;
  else
    i.size := 2;
    i.a := (k - ONE_REGION * ONE_REGION) / TWO_REGION;
    i.d := (k - ONE_REGION * ONE_REGION) % TWO_REGION;
  end;
end;

-- Choice n in a fixed order: NOP, reserved, LOAD, STORE, ADD, MATMAC, DIV,
-- COPY, TRANSPOSE, FILL. ADD stands for ADD, SUB and MUL, MATMAC for both
-- products and FILL for FILL and IDENTITY, because each group shares a unit
-- and an access pattern. To bound the run, MATMAC and DIV take one window
-- and read B = A, and TRANSPOSE is offered only in the forms that differ
-- from COPY (in place, or two windows). FILL alone reaches past the grid,
-- because the out-of-grid path is the same for every opcode.
function pick(n : choice_t; seq : seq_t) : instr_t;
var
  i : instr_t;
  k : 0..CHOICES;
  m : 0..CHOICES;
begin
  undefine i;
  i.seq := seq;
  i.size := 1;
  k := n;

  if k = 0 then i.opcode := NOP; return i; end;
  if k = 1 then i.opcode := RESERVED; return i; end;
  k := k - 2;

  -- DMA
  if k < 2 * DMA_FORMS then
    if k < DMA_FORMS then
      i.opcode := LOAD;
    else
      i.opcode := STORE;
      k := k - DMA_FORMS;
    end;
    if k < ONE_REGION * WORDS then
      i.d := k / WORDS;
      i.dram := k % WORDS;
    else
      m := k - ONE_REGION * WORDS;
      i.size := 2;
      i.d := m / (WORDS - 1);
      i.dram := m % (WORDS - 1);
    end;
    if i.opcode = STORE then
      i.a := i.d;
      undefine i.d;
    end;
    return i;
  end;
  k := k - 2 * DMA_FORMS;

  -- add
  if k < SOURCE_FORMS then
    i.opcode := ADD;
    if k < ONE_REGION * ONE_REGION * ONE_REGION then
      i.a := k / (ONE_REGION * ONE_REGION);
      i.b := (k / ONE_REGION) % ONE_REGION;
      i.d := k % ONE_REGION;
    else
      m := k - ONE_REGION * ONE_REGION * ONE_REGION;
      i.size := 2;
      i.a := m / (TWO_REGION * TWO_REGION);
      i.b := (m / TWO_REGION) % TWO_REGION;
      i.d := m % TWO_REGION;
    end;
    return i;
  end;
  k := k - SOURCE_FORMS;

  -- multiply-accumulate
  if k < SINGLE_FORMS then
    i.opcode := MATMAC;
    pair(i, k);
    i.b := i.a;
    return i;
  end;
  k := k - SINGLE_FORMS;

  -- divide
  if k < SINGLE_FORMS then
    i.opcode := DIV;
    pair(i, k);
    i.b := i.a;
    return i;
  end;
  k := k - SINGLE_FORMS;

  -- copy
  if k < PAIR_FORMS then
    i.opcode := COPY;
    pair(i, k);
    return i;
  end;
  k := k - PAIR_FORMS;

  -- transpose, in place or two windows
  if k < TRANSPOSE_FORMS then
    i.opcode := TRANSPOSE;
    if k < ONE_REGION then
      i.a := k;
      i.d := k;
    else
      pair(i, k - ONE_REGION + ONE_REGION * ONE_REGION);
    end;
    return i;
  end;
  k := k - TRANSPOSE_FORMS;

  i.opcode := FILL;
  if k < ONE_REGION then
    i.d := k;
  else
    i.size := 2;
    i.d := k - ONE_REGION;
  end;
  return i;
end;


-- ============================================================================
-- Decode
-- ============================================================================

function overlaps(o1 : 0..WINDOWS; s1 : size_t;
                  o2 : 0..WINDOWS; s2 : size_t) : boolean;
begin
  return o1 < o2 + s2 & o2 < o1 + s1;
end;

function in_place_allowed(op : opcode_t) : boolean;
begin
  return op = ADD | op = DIV | op = COPY;
end;

function self_overlap_ok(i : instr_t; c : claim_t) : boolean;
begin
  if !overlaps(origin(i, c), i.size, i.d, i.size) then
    return true;
  end;
  return origin(i, c) = i.d & in_place_allowed(i.opcode);
end;

function legal(i : instr_t) : boolean;
begin
  if i.opcode = RESERVED then
    return false;
  end;
  for c : claim_t do
    if c != DRAM_RANGE & uses(i.opcode, c) then
      if origin(i, c) + i.size > WINDOWS then
        return false;
      end;
    end;
  end;
  if uses(i.opcode, DESTINATION) then
    for c : claim_t do
      if (c = SOURCE_A | c = SOURCE_B) & uses(i.opcode, c) then
        if !self_overlap_ok(i, c) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function dispatched(i : instr_t) : boolean;
begin
  return i.opcode != NOP & legal(i);
end;


-- ============================================================================
-- Hazard check
-- ============================================================================

function claims_clash(i : instr_t; c : claim_t; j : instr_t; e : claim_t) : boolean;
begin
  if c = DRAM_RANGE | e = DRAM_RANGE then
    return c = e & i.opcode != j.opcode
         & overlaps(i.dram, i.size, j.dram, j.size);
  end;
  return (c = DESTINATION | e = DESTINATION)
       & overlaps(origin(i, c), i.size, origin(j, e), j.size);
end;

function cache_hazard(i : instr_t; u : unit_t) : boolean;
begin
  return exists c : claim_t do exists e : claim_t do
           c != DRAM_RANGE & e != DRAM_RANGE
           & uses(i.opcode, c) & table[u].held[e]
           & claims_clash(i, c, table[u].instr, e)
         end end;
end;

function dram_hazard(i : instr_t; u : unit_t) : boolean;
begin
  return uses(i.opcode, DRAM_RANGE) & table[u].held[DRAM_RANGE]
       & claims_clash(i, DRAM_RANGE, table[u].instr, DRAM_RANGE);
end;

function holds_back(i : instr_t) : boolean;
begin
  if !dispatched(i) then
    return false;
  end;
  if table[unit_of(i.opcode)].busy then
    return true;
  end;
  return exists u : unit_t do
           table[u].busy
           & (cache_hazard(i, u)
              | dram_hazard(i, u))
         end;
end;

-- head_held follows the head and the table, so that the issue rules do not
-- each evaluate the hazard check.
procedure review_head();
begin
  if queued = 0 then
    head_held := false;
  else
    head_held := holds_back(head);
  end;
end;


-- ============================================================================
-- Ownership
-- ============================================================================

-- cache windows first, then DRAM words
function place(u : unit_t; c : claim_t; k : index_t) : place_t;
begin
  if c = DRAM_RANGE then
    return WINDOWS + units[u].instr.dram + k;
  end;
  return origin(units[u].instr, c) + k;
end;

-- The unit has yet to make access k of claim c.
function pending(u : unit_t; c : claim_t; k : index_t) : boolean;
begin
  alias s : units[u] do
    if !s.busy then
      return false;
    end;
    if !uses(s.instr.opcode, c) | k >= s.instr.size then
      return false;
    end;
    switch u
    case DMA_LOAD:
      if c = DRAM_RANGE then
        return k >= s.beats;
      end;
      return k >= s.writes;
    case DMA_STORE:
      if c = DRAM_RANGE then
        return k + write_beats >= s.reads;
      end;
      return k >= s.reads;
    else
      if c = DESTINATION then
        return k >= s.writes;
      end;
      return k >= s.reads;
    end;
  end;
end;

-- No place is owed a write by one instruction and any access by another.
function exclusive() : boolean;
var
  writers : array [place_t] of 0..5;
  users   : array [place_t] of 0..5;
  writes  : array [place_t] of boolean;
  touches : array [place_t] of boolean;
  p       : place_t;
begin
  for q : place_t do
    writers[q] := 0;
    users[q] := 0;
  end;
  for u : unit_t do
    if units[u].busy then
      for q : place_t do
        writes[q] := false;
        touches[q] := false;
      end;
      for c : claim_t do
        for k : index_t do
          if pending(u, c, k) then
            p := place(u, c, k);
            touches[p] := true;
            if writes_claim(units[u].instr.opcode, c) then
              writes[p] := true;
            end;
          end;
        end;
      end;
      for q : place_t do
        if touches[q] then users[q] := users[q] + 1; end;
        if writes[q] then writers[q] := writers[q] + 1; end;
      end;
    end;
  end;
  return forall q : place_t do writers[q] = 0 | users[q] <= 1 end;
end;


-- ============================================================================
-- Unit actions
-- ============================================================================

procedure send(u : unit_t; n : note_t);
begin
  assert notes[u].count < NOTES "note queue overflow";
  notes[u].entry[notes[u].count] := n;
  notes[u].count := notes[u].count + 1;
end;

procedure held(u : unit_t; c : claim_t);
begin
  assert table[u].busy & table[u].held[c] "access outside the claims in the table";
end;

procedure read_window(u : unit_t; c : claim_t; k : index_t);
var w : window_t;
begin
  held(u, c);
  w := origin(units[u].instr, c) + k;
  assert cache[w] = units[u].expect[c][k] "cache read returned a stale or early value";
end;

procedure write_window(u : unit_t; k : index_t);
var w : window_t;
begin
  held(u, DESTINATION);
  w := units[u].instr.d + k;
  assert cache[w] < units[u].instr.seq "cache write overtaken by a later write";
  cache[w] := units[u].instr.seq;
end;

procedure go_idle(u : unit_t);
begin
  undefine units[u];
  units[u].busy := false;
end;

function operands_ready(u : unit_t; k : index_t) : boolean;
begin
  alias s : units[u] do
    switch s.instr.opcode
    case ADD, DIV, COPY:
      return s.reads > k;
    case MATMAC:
      return s.reads = s.instr.size;
    case TRANSPOSE:
      return s.reads + k >= s.instr.size;
    else
      return true;
    end;
  end;
end;


-- ============================================================================
-- Issue
-- ============================================================================

procedure start(i : instr_t);
var u : unit_t;
begin
  u := unit_of(i.opcode);
  assert !units[u].busy "ISSUE to a busy unit";
  table[u].busy := true;
  table[u].instr := i;
  for c : claim_t do
    table[u].held[c] := uses(i.opcode, c);
  end;

  units[u].busy := true;
  units[u].instr := i;
  units[u].reads := 0;
  units[u].writes := 0;
  units[u].beats := 0;

  -- expected data in program order
  for k : index_t do
    if k < i.size then
      if uses(i.opcode, SOURCE_A) then
        units[u].expect[SOURCE_A][k] := order_cache[i.a + k];
      end;
      if uses(i.opcode, SOURCE_B) then
        units[u].expect[SOURCE_B][k] := order_cache[i.b + k];
      end;
      if i.opcode = MATMAC then
        units[u].expect[DESTINATION][k] := order_cache[i.d + k];
      end;
      if i.opcode = LOAD then
        units[u].expect[DRAM_RANGE][k] := order_dram[i.dram + k];
      end;
    end;
  end;
  for k : index_t do
    if k < i.size then
      if uses(i.opcode, DESTINATION) then
        order_cache[i.d + k] := i.seq;
      end;
      if i.opcode = STORE then
        order_dram[i.dram + k] := i.seq;
      end;
    end;
  end;

  -- AR
  if u = DMA_LOAD then
    assert !read_active "AR while a read burst is outstanding";
    read_active := true;
    read_word := i.dram;
    read_left := i.size;
  end;

  -- Pending accesses appear only here, so ownership is checked at issue.
  assert exclusive() "two instructions owe conflicting accesses to one place";
end;


-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  accepted := 0;
  queued := 0;
  undefine head;
  head_held := false;
  interrupts := 0;
  for u : unit_t do
    undefine table[u];
    table[u].busy := false;
    notes[u].count := 0;
    undefine notes[u].entry;
    go_idle(u);
  end;
  read_active := false;
  undefine read_word;
  undefine read_left;
  write_beats := 0;
  undefine write_queue;
  write_resp := false;
  for w : window_t do
    cache[w] := 0;
    order_cache[w] := 0;
  end;
  for x : word_t do
    dram[x] := 0;
    order_dram[x] := 0;
  end;
end;


-- ============================================================================
-- Host and dispatcher
-- ============================================================================

-- The dispatcher sees only the head, so an instruction is chosen when it
-- becomes the head rather than when it is written. Entries behind the head
-- are counted only.
ruleset n : choice_t do
  rule "host writes instruction"
    accepted < STREAM & queued < DEPTH & (queued = 0 | n = 0)
  ==>
  begin
    accepted := accepted + 1;
    if queued = 0 then
      head := pick(n, accepted);
    end;
    queued := queued + 1;
    review_head();
  end;

  rule "dispatcher issues head"
    queued > 0 & !head_held & (queued > 1 | n = 0)
  ==>
  var i : instr_t;
  begin
    i := head;
    queued := queued - 1;
    if queued > 0 then
      head := pick(n, i.seq + 1);
    else
      undefine head;
    end;

    -- NOP and illegal instructions complete at issue
    if dispatched(i) then
      start(i);
    else
      interrupts := interrupts + 1;
    end;
    review_head();
  end;
end;

ruleset u : unit_t do
  rule "dispatcher takes note"
    notes[u].count > 0
  ==>
  var
    n : note_t;
    j : instr_t;
  begin
    n := notes[u].entry[0];
    for k := 1 to NOTES - 1 do
      if k < notes[u].count then
        notes[u].entry[k - 1] := notes[u].entry[k];
      end;
    end;
    undefine notes[u].entry[notes[u].count - 1];
    notes[u].count := notes[u].count - 1;

    if !table[u].busy then
      error "note from a unit with no instruction";
    end;
    j := table[u].instr;

    switch n
    case RELEASE_SOURCES:
      if !table[u].held[SOURCE_A] then
        error "unexpected RELEASE_SOURCES";
      end;
      table[u].held[SOURCE_A] := false;
      table[u].held[SOURCE_B] := false;

    case RELEASE_DRAM:
      if !table[u].held[DRAM_RANGE] then
        error "unexpected RELEASE_DRAM";
      end;
      table[u].held[DRAM_RANGE] := false;

    case COMPLETE:
      if table[u].held[SOURCE_A] | table[u].held[SOURCE_B] then
        error "COMPLETE with a source still held";
      end;
      if u = DMA_LOAD & table[u].held[DRAM_RANGE] then
        error "load COMPLETE with its DRAM range still held";
      end;

      -- An earlier instruction that writes what this one reads or writes
      -- must already be complete.
      for v : unit_t do
        if v != u & table[v].busy then
          if table[v].instr.seq < j.seq then
            for c : claim_t do
              for e : claim_t do
                if uses(table[v].instr.opcode, c) & uses(j.opcode, e)
                   & writes_claim(table[v].instr.opcode, c)
                   & claims_clash(table[v].instr, c, j, e) then
                  error "conflicting instructions completed out of order";
                end;
              end;
            end;
          end;
        end;
      end;

      interrupts := interrupts + 1;
      undefine table[u];
      table[u].busy := false;
    end;
    review_head();
  end;
end;


-- ============================================================================
-- Lanes, divider and copy engine
-- ============================================================================

ruleset u : unit_t do
  rule "unit reads operands"
    (u = LANES | u = DIVIDER | u = COPY_ENGINE) & units[u].busy
    & uses(units[u].instr.opcode, SOURCE_A)
    & units[u].reads < units[u].instr.size
  ==>
  var k : index_t;
  begin
    k := units[u].reads;
    read_window(u, SOURCE_A, k);
    if uses(units[u].instr.opcode, SOURCE_B) then
      read_window(u, SOURCE_B, k);
    end;
    units[u].reads := k + 1;
    if units[u].reads = units[u].instr.size then
      send(u, RELEASE_SOURCES);
    end;
  end;

  rule "unit writes destination"
    (u = LANES | u = DIVIDER | u = COPY_ENGINE) & units[u].busy
    & units[u].writes < units[u].instr.size
    & operands_ready(u, units[u].writes)
  ==>
  var k : index_t;
  begin
    k := units[u].writes;
    if units[u].instr.opcode = MATMAC then
      read_window(u, DESTINATION, k);
    end;
    write_window(u, k);
    units[u].writes := k + 1;
    if units[u].writes = units[u].instr.size then
      send(u, COMPLETE);
      go_idle(u);
    end;
  end;
end;


-- ============================================================================
-- DMA load
-- ============================================================================

rule "memory returns R beat"
  read_active
==>
var
  x : word_t;
  k : index_t;
begin
  alias s : units[DMA_LOAD] do
    if !s.busy | s.beats >= s.instr.size then
      error "unexpected R beat";
    end;
    k := s.beats;
    x := read_word + k;
    assert x = s.instr.dram + k "R beat for the wrong word";
    held(DMA_LOAD, DRAM_RANGE);
    assert dram[x] = s.expect[DRAM_RANGE][k] "load read stale DRAM data";
    s.beats := k + 1;
    read_left := read_left - 1;
    if read_left = 0 then
      read_active := false;
      undefine read_word;
      undefine read_left;
      send(DMA_LOAD, RELEASE_DRAM);
    end;
  end;
end;

rule "load writes destination"
  units[DMA_LOAD].busy & units[DMA_LOAD].writes < units[DMA_LOAD].beats
==>
begin
  write_window(DMA_LOAD, units[DMA_LOAD].writes);
  units[DMA_LOAD].writes := units[DMA_LOAD].writes + 1;
  if units[DMA_LOAD].writes = units[DMA_LOAD].instr.size then
    send(DMA_LOAD, COMPLETE);
    go_idle(DMA_LOAD);
  end;
end;


-- ============================================================================
-- DMA store
-- ============================================================================

rule "store reads source and sends W beat"
  units[DMA_STORE].busy
  & units[DMA_STORE].reads < units[DMA_STORE].instr.size
  & write_beats < BEATS
==>
var k : index_t;
begin
  alias s : units[DMA_STORE] do
    k := s.reads;
    read_window(DMA_STORE, SOURCE_A, k);
    write_queue[write_beats].word := s.instr.dram + k;
    write_queue[write_beats].version := s.instr.seq;
    write_queue[write_beats].last := k + 1 = s.instr.size;
    write_beats := write_beats + 1;
    s.reads := k + 1;
    if s.reads = s.instr.size then
      send(DMA_STORE, RELEASE_SOURCES);
    end;
  end;
end;

rule "memory takes W beat"
  write_beats > 0
==>
var b : beat_t;
begin
  b := write_queue[0];
  for k := 1 to BEATS - 1 do
    if k < write_beats then
      write_queue[k - 1] := write_queue[k];
    end;
  end;
  undefine write_queue[write_beats - 1];
  write_beats := write_beats - 1;

  held(DMA_STORE, DRAM_RANGE);
  assert dram[b.word] < b.version "DRAM write overtaken by a later write";
  dram[b.word] := b.version;
  if b.last then
    assert !write_resp "second B for one burst";
    write_resp := true;
  end;
end;

rule "store takes B"
  write_resp
==>
begin
  alias s : units[DMA_STORE] do
    if !s.busy | s.reads < s.instr.size | write_beats > 0 then
      error "unexpected B";
    end;
  end;
  write_resp := false;
  send(DMA_STORE, COMPLETE);
  go_idle(DMA_STORE);
end;


-- ============================================================================
-- End of stream
-- ============================================================================

-- Every rule advances a finite measure, so a run that cannot drain ends in a
-- state with no enabled rule. The verifier runs with stuck-state detection,
-- and this rule keeps the drained state from counting as one.
rule "queue drained"
  accepted = STREAM & queued = 0
  & (forall u : unit_t do !table[u].busy & notes[u].count = 0 end)
==>
begin
end;

invariant "drained state is the program-order result"
  accepted = STREAM & queued = 0
  & (forall u : unit_t do !table[u].busy end)
  -> (forall w : window_t do cache[w] = order_cache[w] end)
   & (forall x : word_t do dram[x] = order_dram[x] end)
   & interrupts = STREAM;


-- ============================================================================
-- Coverage
-- ============================================================================

function dram_shared(u : unit_t; v : unit_t) : boolean;
begin
  return table[u].busy & table[v].busy
       & overlaps(table[u].instr.dram, table[u].instr.size,
                  table[v].instr.dram, table[v].instr.size);
end;

function rewrites_source(u : unit_t; v : unit_t) : boolean;
begin
  return u != v & units[u].busy & units[v].busy
       & uses(units[v].instr.opcode, DESTINATION)
       & overlaps(units[u].instr.a, units[u].instr.size,
                  units[v].instr.d, units[v].instr.size);
end;

function in_flight() : 0..5;
var n : 0..5;
begin
  n := 0;
  for u : unit_t do
    if table[u].busy then n := n + 1; end;
  end;
  return n;
end;

cover "load held back by a store on its DRAM range"
  queued > 0 & head.opcode = LOAD & !table[DMA_LOAD].busy
  & table[DMA_STORE].busy & table[DMA_STORE].held[DRAM_RANGE]
  & overlaps(head.dram, head.size,
             table[DMA_STORE].instr.dram, table[DMA_STORE].instr.size);

cover "store held back by a load on its DRAM range"
  queued > 0 & head.opcode = STORE & !table[DMA_STORE].busy
  & table[DMA_LOAD].busy & table[DMA_LOAD].held[DRAM_RANGE]
  & overlaps(head.dram, head.size,
             table[DMA_LOAD].instr.dram, table[DMA_LOAD].instr.size);

cover "store on a load's DRAM range while the load writes the cache"
  dram_shared(DMA_LOAD, DMA_STORE) & units[DMA_LOAD].busy
  & units[DMA_LOAD].beats = units[DMA_LOAD].instr.size;

cover "store source rewritten while its W beats are outstanding"
  write_beats > 0
  & exists v : unit_t do rewrites_source(DMA_STORE, v) end;

cover "operand rewritten while its reader is still writing"
  exists u : unit_t do exists v : unit_t do
    u != DMA_STORE & units[u].busy & uses(units[u].instr.opcode, SOURCE_A)
    & rewrites_source(u, v)
  end end;

cover "in-place operation on two windows"
  exists u : unit_t do
    units[u].busy & units[u].instr.size = 2
    & uses(units[u].instr.opcode, SOURCE_A)
    & uses(units[u].instr.opcode, DESTINATION)
    & units[u].instr.a = units[u].instr.d
  end;

cover "three instructions in flight"
  in_flight() = 3;

cover "NOP at the head with an earlier instruction in flight"
  queued > 0 & head.opcode = NOP & in_flight() > 0;

cover "shifted self-overlapping copy at the head"
  queued > 0 & head.opcode = COPY & head.size = 2 & head.a != head.d;

cover "region past the grid at the head"
  queued > 0 & head.opcode = FILL & head.d + head.size > WINDOWS;

cover "host held back by a full queue"
  queued = DEPTH & accepted < STREAM;


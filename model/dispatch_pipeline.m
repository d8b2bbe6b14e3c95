-- ============================================================================
-- dispatch_pipeline.m
-- Dispatcher decode, compare and issue, cycle by cycle
-- ============================================================================

const
  WINDOWS : 2;
  WORDS   : 2;
  DEPTH   : 2;
  STREAM  : 4;
  READ_LATENCY  : 2;    -- edges from a read grant to the SRAM access
  WRITE_LATENCY : 4;    -- edges from a write grant to the SRAM write

  CHOICES : 1 + 2 * WINDOWS * WORDS + WINDOWS * WINDOWS * WINDOWS
          + WINDOWS * WINDOWS + WINDOWS;

type
  window_t  : 0..WINDOWS-1;
  word_t    : 0..WORDS-1;
  seq_t     : 1..STREAM;
  version_t : 0..STREAM;
  count_t   : 0..STREAM;
  choice_t  : 0..CHOICES-1;
  grant_t   : 0..4;
  slot_t    : 1..WRITE_LATENCY-1;
  place_t   : 0..WINDOWS+WORDS-1;
  owner_t   : 0..3+WRITE_LATENCY-1;

  opcode_t : enum { NOP, LOAD, STORE, ADD, COPY, FILL };
  unit_t   : enum { DMA_LOAD, DMA_STORE, LANES, COPY_ENGINE };
  claim_t  : enum { SOURCE_A, SOURCE_B, DESTINATION, DRAM_RANGE };
  phase_t  : enum { READ_A, READ_B, WRITE_D, WAIT_R, SEND_W, WAIT_B };

  -- every region is one window
  instr_t : record
    opcode : opcode_t;
    seq    : seq_t;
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
    phase  : phase_t;
    expect : array [claim_t] of version_t;
  end;

  -- one window access in the bank pipeline
  access_t : record
    valid  : boolean;
    seq    : seq_t;
    write  : boolean;
    window : window_t;
    expect : version_t;
  end;

  pulses_t : record
    sources  : boolean;
    dram     : boolean;
    complete : boolean;
  end;

var
  -- queue and stage 1
  accepted    : count_t;
  issued      : count_t;
  queued      : 0..DEPTH;
  decoded     : boolean;
  head        : instr_t;
  issue_ready : boolean;

  -- stage 2, in-flight table and pulse registers
  table       : array [unit_t] of row_t;
  pulses      : array [unit_t] of pulses_t;
  interrupts  : count_t;

  -- units, banks and memory
  units       : array [unit_t] of unit_state_t;
  banks       : array [slot_t] of access_t;
  cache       : array [window_t] of version_t;
  dram        : array [word_t] of version_t;

  -- program-order image
  order_cache : array [window_t] of version_t;
  order_dram  : array [word_t] of version_t;

  -- last edge, for coverage
  finished    : boolean;
  issued_row  : grant_t;
  overlapped  : boolean;


-- ============================================================================
-- Instruction set
-- ============================================================================

function uses(op : opcode_t; c : claim_t) : boolean;
begin
  switch c
  case SOURCE_A:    return op = STORE | op = ADD | op = COPY;
  case SOURCE_B:    return op = ADD;
  case DESTINATION: return op = LOAD | op = ADD | op = COPY | op = FILL;
  case DRAM_RANGE:  return op = LOAD | op = STORE;
  end;
end;

function writes_claim(op : opcode_t; c : claim_t) : boolean;
begin
  return c = DESTINATION | (c = DRAM_RANGE & op = STORE);
end;

function unit_of(op : opcode_t) : unit_t;
begin
  switch op
  case LOAD:  return DMA_LOAD;
  case STORE: return DMA_STORE;
  case ADD:   return LANES;
  else        return COPY_ENGINE;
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

function unit_number(u : unit_t) : grant_t;
begin
  switch u
  case DMA_LOAD:  return 1;
  case DMA_STORE: return 2;
  case LANES:     return 3;
  else            return 4;
  end;
end;

-- Choice n in a fixed order: NOP, LOAD, STORE, ADD, COPY, FILL
function pick(n : choice_t; seq : seq_t) : instr_t;
var
  i : instr_t;
  k : 0..CHOICES;
begin
  undefine i;
  i.seq := seq;
  k := n;

  if k = 0 then
    i.opcode := NOP;
    return i;
  end;
  k := k - 1;

  if k < 2 * WINDOWS * WORDS then
    if k < WINDOWS * WORDS then
      i.opcode := LOAD;
      i.d := k / WORDS;
    else
      k := k - WINDOWS * WORDS;
      i.opcode := STORE;
      i.a := k / WORDS;
    end;
    i.dram := k % WORDS;
    return i;
  end;
  k := k - 2 * WINDOWS * WORDS;

  if k < WINDOWS * WINDOWS * WINDOWS then
    i.opcode := ADD;
    i.a := k / (WINDOWS * WINDOWS);
    i.b := (k / WINDOWS) % WINDOWS;
    i.d := k % WINDOWS;
    return i;
  end;
  k := k - WINDOWS * WINDOWS * WINDOWS;

  if k < WINDOWS * WINDOWS then
    i.opcode := COPY;
    i.a := k / WINDOWS;
    i.d := k % WINDOWS;
    return i;
  end;
  k := k - WINDOWS * WINDOWS;

  i.opcode := FILL;
  i.d := k;
  return i;
end;


-- ============================================================================
-- Stage 2 compare
-- ============================================================================

function claims_clash(i : instr_t; c : claim_t; j : instr_t; e : claim_t) : boolean;
begin
  if c = DRAM_RANGE | e = DRAM_RANGE then
    return c = e & i.opcode != j.opcode & i.dram = j.dram;
  end;
  return (c = DESTINATION | e = DESTINATION) & origin(i, c) = origin(j, e);
end;

function row_hazard(i : instr_t; u : unit_t) : boolean;
begin
  return table[u].busy
       & exists c : claim_t do exists e : claim_t do
           uses(i.opcode, c) & table[u].held[e]
           & claims_clash(i, c, table[u].instr, e)
         end end;
end;

function issue_now() : boolean;
begin
  if !decoded then
    return false;
  end;
  if head.opcode = NOP then
    return true;
  end;
  return !table[unit_of(head.opcode)].busy
       & !exists u : unit_t do row_hazard(head, u) end;
end;


-- ============================================================================
-- Unit requests
-- ============================================================================

function in_banks(u : unit_t) : boolean;
begin
  return units[u].busy
       & exists t : slot_t do
           banks[t].valid & banks[t].seq = units[u].instr.seq
         end;
end;

-- The unit asks for a bank grant this cycle. A write waits until the
-- unit's own reads have reached the SRAM.
function requesting(u : unit_t) : boolean;
begin
  if !units[u].busy then
    return false;
  end;
  switch units[u].phase
  case READ_A, READ_B:
    return true;
  case WRITE_D:
    return !in_banks(u);
  else
    return false;
  end;
end;

function claim_of(p : phase_t) : claim_t;
begin
  switch p
  case READ_A: return SOURCE_A;
  case READ_B: return SOURCE_B;
  else         return DESTINATION;
  end;
end;

-- Arbiter holds. Every window access uses all eight banks. A write waits
-- out the write of the cycle before. A read waits out the write of two
-- cycles before, which reaches the SRAM with it, and the write of the cycle
-- before on its own window, which it would overtake.
function held(u : unit_t) : boolean;
begin
  if units[u].phase = WRITE_D then
    return banks[1].valid & banks[1].write;
  end;
  return banks[2].valid & banks[2].write
       | banks[1].valid & banks[1].write
         & banks[1].window = origin(units[u].instr, claim_of(units[u].phase));
end;

function lands_now(s : slot_t) : boolean;
begin
  return banks[s].valid
       & (banks[s].write & s = WRITE_LATENCY - 1
          | !banks[s].write & s = READ_LATENCY - 1);
end;

function load_waits_for_r() : boolean;
begin
  return units[DMA_LOAD].busy & units[DMA_LOAD].phase = WAIT_R;
end;

function store_writes_dram() : boolean;
begin
  alias s : units[DMA_STORE] do
    return s.busy
         & (s.phase = SEND_W & !in_banks(DMA_STORE) | s.phase = WAIT_B);
  end;
end;

function decode_loads() : boolean;
begin
  if issue_ready then
    return queued > 1;
  end;
  return !decoded & queued > 0;
end;


-- ============================================================================
-- Ownership
-- ============================================================================

function unit_at(k : 0..3) : unit_t;
begin
  switch k
  case 0: return DMA_LOAD;
  case 1: return DMA_STORE;
  case 2: return LANES;
  else    return COPY_ENGINE;
  end;
end;

-- Owners are the four units and the bank slots. A grant that has not yet
-- reached the SRAM is still owed by the instruction that made it.
function owner_seq(x : owner_t) : 0..STREAM;
begin
  if x < 4 then
    if units[unit_at(x)].busy then
      return units[unit_at(x)].instr.seq;
    end;
    return 0;
  end;
  if banks[x - 3].valid then
    return banks[x - 3].seq;
  end;
  return 0;
end;

-- access still owed to place p: 0 none, 1 read, 2 write
-- A write in the bank pipeline owes nothing here. The arbiter's holds land
-- it before every access granted after it, which land() asserts.
function owner_owes(x : owner_t; p : place_t) : 0..2;
begin
  if x >= 4 then
    alias t : banks[x - 3] do
      if p >= WINDOWS | t.window != p | t.write then
        return 0;
      end;
      return 1;
    end;
  end;

  alias s : units[unit_at(x)] do
    if p >= WINDOWS then
      if !uses(s.instr.opcode, DRAM_RANGE) | s.instr.dram != p - WINDOWS then
        return 0;
      end;
      if s.phase = WAIT_R then
        return 1;
      end;
      if s.instr.opcode = STORE & (s.phase = READ_A | s.phase = SEND_W) then
        return 2;
      end;
      return 0;
    end;

    if uses(s.instr.opcode, DESTINATION) & s.instr.d = p then
      return 2;
    end;
    if s.phase = READ_A & uses(s.instr.opcode, SOURCE_A) & s.instr.a = p then
      return 1;
    end;
    if (s.phase = READ_A | s.phase = READ_B)
       & uses(s.instr.opcode, SOURCE_B) & s.instr.b = p then
      return 1;
    end;
    return 0;
  end;
end;

-- No place is owed a write by one instruction and any access by another.
function exclusive() : boolean;
begin
  return forall x : owner_t do forall y : owner_t do
           x >= y | owner_seq(x) = 0 | owner_seq(y) = 0
           | owner_seq(x) = owner_seq(y)
           | forall p : place_t do
               owner_owes(x, p) + owner_owes(y, p) <= 2
               & (owner_owes(x, p) = 0 | owner_owes(y, p) = 0
                  | owner_owes(x, p) = 1 & owner_owes(y, p) = 1)
             end
         end end;
end;


-- ============================================================================
-- Edge actions
-- ============================================================================

procedure go_idle(u : unit_t);
begin
  undefine units[u];
  units[u].busy := false;
end;

procedure land(x : access_t);
begin
  if x.write then
    assert cache[x.window] < x.seq "bank write overtaken by a later write";
    cache[x.window] := x.seq;
  else
    assert cache[x.window] = x.expect "bank read returned a stale or early value";
  end;
end;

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
  switch i.opcode
  case LOAD:  units[u].phase := WAIT_R;
  case FILL:  units[u].phase := WRITE_D;
  else        units[u].phase := READ_A;
  end;

  -- expected data in program order
  if uses(i.opcode, SOURCE_A) then
    units[u].expect[SOURCE_A] := order_cache[i.a];
  end;
  if uses(i.opcode, SOURCE_B) then
    units[u].expect[SOURCE_B] := order_cache[i.b];
  end;
  if i.opcode = LOAD then
    units[u].expect[DRAM_RANGE] := order_dram[i.dram];
  end;
  if uses(i.opcode, DESTINATION) then
    order_cache[i.d] := i.seq;
  end;
  if i.opcode = STORE then
    order_dram[i.dram] := i.seq;
  end;
end;


-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  finished := false;
  issued_row := 0;
  overlapped := false;
  accepted := 0;
  issued := 0;
  queued := 0;
  decoded := false;
  undefine head;
  issue_ready := false;
  interrupts := 0;
  for u : unit_t do
    undefine table[u];
    table[u].busy := false;
    pulses[u].sources := false;
    pulses[u].dram := false;
    pulses[u].complete := false;
    go_idle(u);
  end;
  for s : slot_t do
    undefine banks[s];
    banks[s].valid := false;
  end;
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
-- Clock edge
-- ============================================================================

-- A unit raises its pulses in the cycle of its grant, R beat or B. They are
-- registered at the end of that cycle and clear the table at the next edge.
-- Each edge takes the host's instr_valid, the bank grant (none or one unit,
-- because every window access uses all eight banks), one step of the AXI
-- read side and one of the write side, and the choice of instruction when
-- stage 1 registers a new head.
ruleset host : boolean; g : grant_t; r : boolean; w : boolean; n : choice_t do
  rule "clock"
    (n = 0 | decode_loads())
    & (!host | accepted < STREAM & queued < DEPTH)
    & (!r | load_waits_for_r())
    & (!w | store_writes_dram())
    & (g = 0 | exists v : unit_t do unit_number(v) = g & requesting(v) & !held(v) end)
  ==>
  var
    issuing : boolean;
    pulse   : array [unit_t] of pulses_t;
    before  : array [slot_t] of access_t;
    landed  : array [slot_t] of boolean;
    reads   : 0..WRITE_LATENCY;
    writes  : 0..WRITE_LATENCY;
    x       : access_t;
    i       : instr_t;
    u       : unit_t;
  begin
    -- stage 2 decision on this cycle's table
    issuing := issue_ready;
    for v : unit_t do
      pulse[v].sources := false;
      pulse[v].dram := false;
      pulse[v].complete := false;
    end;

    -- reads and writes due at this edge reach the SRAM
    reads := 0;
    writes := 0;
    for s : slot_t do
      landed[s] := lands_now(s);
      if landed[s] then
        land(banks[s]);
        if banks[s].write then
          writes := writes + 1;
        else
          reads := reads + 1;
        end;
      end;
    end;
    assert reads + writes <= 1 "two accesses reach the banks at one edge";
    assert !banks[WRITE_LATENCY - 1].valid | landed[WRITE_LATENCY - 1] "access left in the bank pipeline";

    before := banks;
    for s : slot_t do
      if s > 1 then
        if landed[s - 1] then
          undefine banks[s];
          banks[s].valid := false;
        else
          banks[s] := before[s - 1];
        end;
      end;
    end;
    undefine banks[1];
    banks[1].valid := false;

    -- bank grant
    if g != 0 then
      for v : unit_t do
        if unit_number(v) = g then
          u := v;
        end;
      end;
      alias s : units[u] do
        undefine x;
        x.valid := true;
        x.seq := s.instr.seq;
        x.write := s.phase = WRITE_D;
        x.window := origin(s.instr, claim_of(s.phase));
        if !x.write then
          x.expect := s.expect[claim_of(s.phase)];
        end;
        banks[1] := x;

        switch s.phase
        case READ_A:
          if uses(s.instr.opcode, SOURCE_B) then
            s.phase := READ_B;
          else
            pulse[u].sources := true;
            if s.instr.opcode = STORE then
              s.phase := SEND_W;
            else
              s.phase := WRITE_D;
            end;
          end;
        case READ_B:
          pulse[u].sources := true;
          s.phase := WRITE_D;
        else
          pulse[u].complete := true;
        end;
      end;
      if pulse[u].complete then
        go_idle(u);
      end;
    end;

    -- AXI read side: R beat
    if r then
      alias s : units[DMA_LOAD] do
        assert dram[s.instr.dram] = s.expect[DRAM_RANGE] "load read stale DRAM data";
        s.phase := WRITE_D;
        pulse[DMA_LOAD].dram := true;
      end;
    end;

    -- AXI write side: W beat written, then B
    if w then
      alias s : units[DMA_STORE] do
        if s.phase = SEND_W then
          assert dram[s.instr.dram] < s.instr.seq "DRAM write overtaken by a later write";
          dram[s.instr.dram] := s.instr.seq;
          s.phase := WAIT_B;
        else
          pulse[DMA_STORE].complete := true;
        end;
      end;
      if pulse[DMA_STORE].complete then
        go_idle(DMA_STORE);
      end;
    end;

    -- last cycle's registered pulses clear the table
    overlapped := false;
    for v : unit_t do
      alias q : pulses[v] do
        if q.sources | q.dram | q.complete then
          if !table[v].busy then
            error "pulse for a table row with no instruction";
          end;
          if issuing & head.opcode != NOP then
            if unit_of(head.opcode) = v then
              error "release and issue on one table row";
            end;
            overlapped := true;
          end;
        end;
        if q.sources then
          if !table[v].held[SOURCE_A] then
            error "unexpected source release";
          end;
          table[v].held[SOURCE_A] := false;
          table[v].held[SOURCE_B] := false;
        end;
        if q.dram then
          if !table[v].held[DRAM_RANGE] then
            error "unexpected DRAM release";
          end;
          table[v].held[DRAM_RANGE] := false;
        end;
        if q.complete then
          if table[v].held[SOURCE_A] | table[v].held[SOURCE_B] then
            error "completion with a source still held";
          end;
          if v = DMA_LOAD & table[v].held[DRAM_RANGE] then
            error "load completion with its DRAM range still held";
          end;
        end;
      end;
    end;
    for v : unit_t do
      if pulses[v].complete then
        -- An earlier instruction that writes what this one reads or writes
        -- must already be complete.
        for e : unit_t do
          if e != v & table[e].busy & !pulses[e].complete then
            if table[e].instr.seq < table[v].instr.seq then
              for c : claim_t do
                for f : claim_t do
                  if uses(table[e].instr.opcode, c)
                     & uses(table[v].instr.opcode, f)
                     & writes_claim(table[e].instr.opcode, c)
                     & claims_clash(table[e].instr, c, table[v].instr, f) then
                    error "conflicting instructions completed out of order";
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    for v : unit_t do
      if pulses[v].complete then
        interrupts := interrupts + 1;
        undefine table[v];
        table[v].busy := false;
      end;
    end;
    pulses := pulse;

    -- issue writes the row at this edge
    issued_row := 0;
    if issuing then
      i := head;
      assert i.seq = issued + 1 "issue out of program order";
      issued := issued + 1;
      queued := queued - 1;
      if i.opcode = NOP then
        interrupts := interrupts + 1;
      else
        start(i);
        issued_row := unit_number(unit_of(i.opcode));
      end;
    end;

    -- stage 1 registers the new head
    if issuing | !decoded then
      if queued > 0 then
        head := pick(n, issued + 1);
        decoded := true;
      else
        undefine head;
        decoded := false;
      end;
    end;

    -- instr_valid and instr_ready
    if host then
      accepted := accepted + 1;
      queued := queued + 1;
    end;

    -- The compare result is kept with the registers that it depends on, so
    -- that the guards need not repeat it.
    issue_ready := issue_now();
  end;
end;


-- Every edge either changes nothing or advances a finite measure, so a run
-- that cannot drain reaches a state whose every edge changes nothing. The
-- verifier flags such a state, and this rule keeps the drained state from
-- counting as one.
rule "queue drained"
  accepted = STREAM & queued = 0
  & (forall u : unit_t do !table[u].busy end)
  & (forall s : slot_t do !banks[s].valid end)
==>
begin
  finished := !finished;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership"
  exclusive();

invariant "drained state is the program-order result"
  accepted = STREAM & queued = 0
  & (forall u : unit_t do !table[u].busy end)
  & (forall s : slot_t do !banks[s].valid end)
  -> (forall w : window_t do cache[w] = order_cache[w] end)
   & (forall x : word_t do dram[x] = order_dram[x] end)
   & interrupts = STREAM;


-- ============================================================================
-- Coverage
-- ============================================================================

function in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  for u : unit_t do
    if table[u].busy then n := n + 1; end;
  end;
  return n;
end;

cover "head held back by the row written at the last edge"
  decoded & issued_row != 0
  & exists u : unit_t do unit_number(u) = issued_row & row_hazard(head, u) end;

cover "release and issue at one edge"
  overlapped;

cover "load held back by a store on its DRAM word"
  decoded & head.opcode = LOAD & !table[DMA_LOAD].busy
  & row_hazard(head, DMA_STORE);

cover "store held back by a load on its DRAM word"
  decoded & head.opcode = STORE & !table[DMA_STORE].busy
  & row_hazard(head, DMA_LOAD);

cover "in-place ADD in flight"
  units[LANES].busy & units[LANES].instr.a = units[LANES].instr.d;

cover "three instructions in flight"
  in_flight() = 3;

cover "NOP at the head with an instruction in flight"
  decoded & head.opcode = NOP & in_flight() > 0;

cover "host held back by a full queue"
  queued = DEPTH & accepted < STREAM;

cover "write held by the write of the cycle before"
  exists u : unit_t do requesting(u) & units[u].phase = WRITE_D & held(u) end;

cover "read held by a write"
  exists u : unit_t do requesting(u) & units[u].phase != WRITE_D & held(u) end;


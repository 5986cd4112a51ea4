-- Message model of the packer, record buffer, bank crossbar and read engine at reduced
-- size: 3 slots for 64, records of 4 words for 64, 3 credits for 8. Units exchange
-- messages over one-place links and take them in any order across links, so no timing
-- is assumed. The crossbar is one memory without banks, and the read engine may issue
-- the following word first at any time, in place of a bank conflict.
-- Left out: bank conflicts and cycle timing (in the cycle model), band sets, sequence
-- numbers, DROP_COUNT, rst_n and the memory window.

const
  SLOTS: 3;
  WORDS: 4;
  CREDITS: 3;
  TAGS: 5;
  EXPECT_MAX: 5;

type
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Place: 0..CREDITS-1;
  Credit: 0..CREDITS;
  Count: 0..SLOTS;
  Tag: scalarset(TAGS);
  Left: 0..WORDS;
  ExpectIndex: 0..EXPECT_MAX-1;
  ExpectCount: 0..EXPECT_MAX;
  Pending: 0..2;

  Kind: enum {
    M_OPEN, M_GRANT, M_DENY, M_DROPPED,         -- packer and buffer
    M_WRITE, M_ABORT,                           -- packer to crossbar
    M_WRITTEN_LAST, M_ABORTED, M_FREE,          -- crossbar to buffer
    M_COMMIT,                                   -- buffer to read engine
    M_READ, M_DATA,                             -- read engine and crossbar
    M_DISCARD                                   -- read engine to buffer
  };

  Packer: enum { P_IDLE, P_WAIT, P_WAIT_DROP, P_WRITE, P_NO_SLOT, P_ABORT };
  SlotState: enum { S_FREE, S_OPEN, S_HELD };
  Ghost: enum { G_FREE, G_WRITE, G_COMMIT };

  Data: record
    tag: Tag;
    word: Word;
  end;

  Message: record
    kind: Kind;
    slot: Slot;
    word: Word;
    place: Place;
    last: boolean;
    data: Data;
    discard: array[Slot] of boolean;
    tag: Tag;                                   -- ghost
  end;

  Link: record
    full: boolean;
    message: Message;
  end;

  Entry: record
    reserved: boolean;
    full: boolean;
    last: boolean;
    data: Data;
  end;

  Pick: record
    valid: boolean;
    slot: Slot;
    word: Word;
    place: Place;
  end;

  Expect: record
    tag: Tag;
    started: boolean;
    before_flush: boolean;
  end;

var
  -- CHANNELS
  packer_to_buffer: Link;
  buffer_to_packer: Link;
  packer_to_xbar: Link;
  xbar_to_buffer: Link;
  buffer_to_engine: Link;
  engine_to_xbar: Link;
  xbar_to_engine: Link;
  engine_to_buffer: Link;

  -- PACKER
  flush_used: boolean;                          -- flushes happen in this run
  rec_en: boolean;
  packer: Packer;
  packer_slot: Slot;
  packer_word: Word;
  packer_tag: Tag;                              -- ghost

  -- RECORD BUFFER
  slot_state: array[Slot] of SlotState;
  grant: Slot;                                  -- next slot to grant

  -- CROSSBAR
  memory: array[Slot] of array[Word] of Data;

  -- READ ENGINE
  commits: array[Slot] of Slot;
  committed: Count;
  cursor: Pick;
  blocked: Pick;
  queue: array[Place] of Entry;
  queue_head: Place;
  queue_count: Credit;
  flush_pending: Pending;

  -- CHECKER
  owner: array[Slot] of Tag;
  ghost: array[Slot] of Ghost;
  reads_left: array[Slot] of Left;
  expect: array[ExpectIndex] of Expect;
  expect_count: ExpectCount;
  expect_word: Word;

-- CHANNELS

function one_place(c: Link): boolean;
begin
  return !c.full;
end;

procedure send(var c: Link; m: Message);
begin
  assert !c.full "message sent into a full link";
  c.full := true;
  c.message := m;
end;

procedure drop_head(var c: Link);
begin
  c.full := false;
  undefine c.message;
end;

procedure clear_channel(var c: Link);
begin
  c.full := false;
  undefine c.message;
end;

function message(k: Kind): Message;
var m: Message;
begin
  undefine m;
  m.kind := k;
  return m;
end;

-- HELPERS

function next_slot(s: Slot): Slot;
begin
  if s = SLOTS-1 then return 0; else return s + 1; end;
end;

function prev_slot(s: Slot): Slot;
begin
  if s = 0 then return SLOTS-1; else return s - 1; end;
end;

function queue_place(i: 0..2*CREDITS): Place;
begin
  return i % CREDITS;
end;

function tag_live(t: Tag): boolean;
begin
  for s: Slot do
    if ghost[s] != G_FREE & owner[s] = t then return true; end;
  end;
  for i: ExpectIndex do
    if i < expect_count & expect[i].tag = t then return true; end;
  end;
  return false;
end;

procedure release_ghost(s: Slot);
begin
  ghost[s] := G_FREE;
  undefine owner[s];
  undefine reads_left[s];
  for w: Word do undefine memory[s][w]; end;
end;

procedure clear_pick(var p: Pick);
begin
  p.valid := false;
  undefine p.slot;
  undefine p.word;
  undefine p.place;
end;

procedure clear_entry(var e: Entry);
begin
  e.reserved := false;
  e.full := false;
  undefine e.last;
  undefine e.data;
end;

procedure mark_started(s: Slot);
var found: boolean;
begin
  found := false;
  for i: ExpectIndex do
    if i < expect_count & expect[i].tag = owner[s] then
      expect[i].started := true;
      found := true;
    end;
  end;
  assert found "read of a record that never committed";
end;

function engine_empty(): boolean;
begin
  return committed = 0 & queue_count = 0 & !cursor.valid & !blocked.valid;
end;

function channels_empty(): boolean;
begin
  return !packer_to_buffer.full & !buffer_to_packer.full & !packer_to_xbar.full
         & !xbar_to_buffer.full & !buffer_to_engine.full & !engine_to_xbar.full
         & !xbar_to_engine.full & !engine_to_buffer.full;
end;

-- START

ruleset flushes: boolean do
startstate "reset"
begin
  flush_used := flushes;
  clear_channel(packer_to_buffer);
  clear_channel(buffer_to_packer);
  clear_channel(packer_to_xbar);
  clear_channel(xbar_to_buffer);
  clear_channel(buffer_to_engine);
  clear_channel(engine_to_xbar);
  clear_channel(xbar_to_engine);
  clear_channel(engine_to_buffer);
  rec_en := false;
  packer := P_IDLE;
  undefine packer_slot;
  undefine packer_word;
  undefine packer_tag;
  for s: Slot do
    slot_state[s] := S_FREE;
    release_ghost(s);
  end;
  grant := 0;
  undefine commits;
  committed := 0;
  clear_pick(cursor);
  clear_pick(blocked);
  for i: Place do clear_entry(queue[i]); end;
  queue_head := 0;
  queue_count := 0;
  flush_pending := 0;
  undefine expect;
  expect_count := 0;
  expect_word := 0;
end;
end;

-- REGISTERS

rule "REC_EN set"
  !rec_en
==>
begin
  rec_en := true;
end;

rule "REC_EN clear"
  rec_en & (packer != P_WRITE | one_place(packer_to_xbar))
==>
var m: Message;
begin
  rec_en := false;
  switch packer
  case P_WAIT:
    packer := P_WAIT_DROP;
  case P_WRITE:
    cover "record aborted while written" true;
    m := message(M_ABORT);
    m.slot := packer_slot;
    send(packer_to_xbar, m);
    packer := P_ABORT;
    undefine packer_word;
  case P_NO_SLOT:
    packer := P_IDLE;
  else
  end;
end;

rule "flush"
  flush_used & one_place(engine_to_buffer)
==>
var m: Message; kept: ExpectCount;
begin
  cover "flush discards a record" committed > 0;
  cover "flush during a skip" blocked.valid;
  m := message(M_DISCARD);
  for i: Slot do m.discard[i] := false; end;
  for i: Slot do
    if i < committed then
      assert ghost[commits[i]] = G_COMMIT & reads_left[commits[i]] = WORDS
        "flush discards a record already read";
      m.discard[commits[i]] := true;
    end;
  end;
  if committed > 0 then send(engine_to_buffer, m); end;
  undefine commits;
  committed := 0;
  kept := 0;
  for i: ExpectIndex do
    if i < expect_count & expect[i].started then
      expect[kept] := expect[i];
      expect[kept].before_flush := true;
      kept := kept + 1;
    end;
  end;
  for i: ExpectIndex do
    if i >= kept then undefine expect[i]; end;
  end;
  if kept = 0 then expect_word := 0; end;
  expect_count := kept;
  flush_pending := 0;
  if cursor.valid then flush_pending := 1; end;
  for i: Place do
    if queue[i].reserved & queue[i].last then flush_pending := flush_pending + 1; end;
  end;
  cover "flush with a record in delivery" flush_pending > 0;
end;

-- PACKER

rule "packer opens a record"
  rec_en & packer = P_IDLE & one_place(packer_to_buffer)
==>
begin
  send(packer_to_buffer, message(M_OPEN));
  packer := P_WAIT;
end;

rule "packer writes a word"
  packer = P_WRITE & one_place(packer_to_xbar)
==>
var m: Message;
begin
  m := message(M_WRITE);
  m.slot := packer_slot;
  m.word := packer_word;
  m.tag := packer_tag;
  send(packer_to_xbar, m);
  if packer_word = WORDS-1 then
    packer := P_IDLE;
    undefine packer_slot;
    undefine packer_word;
    undefine packer_tag;
  else
    packer_word := packer_word + 1;
  end;
end;

rule "dropped record ends"
  packer = P_NO_SLOT
==>
begin
  packer := P_IDLE;
end;

rule "packer takes a buffer message"
  buffer_to_packer.full
  & (buffer_to_packer.message.kind != M_GRANT | packer != P_WAIT_DROP | one_place(packer_to_xbar))
==>
var m: Message; a: Message;
begin
  m := buffer_to_packer.message;
  drop_head(buffer_to_packer);
  switch m.kind
  case M_GRANT:
    if packer = P_WAIT then
      packer := P_WRITE;
      packer_slot := m.slot;
      packer_word := 0;
      packer_tag := m.tag;
    elsif packer = P_WAIT_DROP then
      cover "grant after REC_EN clear" true;
      a := message(M_ABORT);
      a.slot := m.slot;
      send(packer_to_xbar, a);
      packer := P_ABORT;
    else
      error "packer: unexpected grant";
    end;
  case M_DENY:
    if packer = P_WAIT then
      cover "record opens with no free slot" true;
      packer := P_NO_SLOT;
    elsif packer = P_WAIT_DROP then
      packer := P_IDLE;
    else
      error "packer: unexpected deny";
    end;
  case M_DROPPED:
    if packer = P_ABORT then
      packer := P_IDLE;
      undefine packer_slot;
      undefine packer_tag;
    else
      error "packer: unexpected dropped";
    end;
  else
    error "packer: unexpected message";
  end;
end;

-- RECORD BUFFER

ruleset t: Tag do
rule "buffer takes an open"
  packer_to_buffer.full & one_place(buffer_to_packer) & !tag_live(t)
==>
var m: Message; r: Message; s: Slot;
begin
  m := packer_to_buffer.message;
  drop_head(packer_to_buffer);
  if m.kind != M_OPEN then error "buffer: unexpected message from the packer"; end;
  s := grant;
  if slot_state[s] = S_FREE then
    assert ghost[s] = G_FREE "slot granted before its reads are done";
    slot_state[s] := S_OPEN;
    ghost[s] := G_WRITE;
    owner[s] := t;
    grant := next_slot(grant);
    r := message(M_GRANT);
    r.slot := s;
    r.tag := t;
  else
    cover "record dropped while a later slot is free"
      exists i: Slot do slot_state[i] = S_FREE endexists;
    r := message(M_DENY);
  end;
  send(buffer_to_packer, r);
end;
end;

rule "buffer takes a crossbar message"
  xbar_to_buffer.full
  & (xbar_to_buffer.message.kind != M_WRITTEN_LAST | one_place(buffer_to_engine))
  & (xbar_to_buffer.message.kind != M_ABORTED | one_place(buffer_to_packer))
==>
var m: Message; r: Message;
begin
  m := xbar_to_buffer.message;
  drop_head(xbar_to_buffer);
  switch m.kind
  case M_WRITTEN_LAST:
    if slot_state[m.slot] != S_OPEN then error "buffer: commit of a slot not open"; end;
    slot_state[m.slot] := S_HELD;
    r := message(M_COMMIT);
    r.slot := m.slot;
    send(buffer_to_engine, r);
  case M_ABORTED:
    if slot_state[m.slot] != S_OPEN then error "buffer: abort of a slot not open"; end;
    assert m.slot = prev_slot(grant) "aborted record is not the last granted";
    slot_state[m.slot] := S_FREE;
    grant := m.slot;
    release_ghost(m.slot);
    send(buffer_to_packer, message(M_DROPPED));
  case M_FREE:
    if slot_state[m.slot] != S_HELD then error "buffer: free of a slot not held"; end;
    slot_state[m.slot] := S_FREE;
  else
    error "buffer: unexpected message from the crossbar";
  end;
end;

rule "buffer takes a discard"
  engine_to_buffer.full
==>
var m: Message;
begin
  m := engine_to_buffer.message;
  drop_head(engine_to_buffer);
  if m.kind != M_DISCARD then error "buffer: unexpected message from the read engine"; end;
  for s: Slot do
    if m.discard[s] then
      if slot_state[s] != S_HELD then error "buffer: discard of a slot not held"; end;
      slot_state[s] := S_FREE;
      release_ghost(s);
    end;
  end;
end;

-- CROSSBAR

rule "crossbar writes"
  packer_to_xbar.full
  & (one_place(xbar_to_buffer)
     | (packer_to_xbar.message.kind = M_WRITE & packer_to_xbar.message.word < WORDS-1))
==>
var m: Message; r: Message;
begin
  m := packer_to_xbar.message;
  drop_head(packer_to_xbar);
  switch m.kind
  case M_WRITE:
    assert ghost[m.slot] = G_WRITE & owner[m.slot] = m.tag "slot written by a record that does not own it";
    memory[m.slot][m.word].tag := m.tag;
    memory[m.slot][m.word].word := m.word;
    if m.word = WORDS-1 then
      ghost[m.slot] := G_COMMIT;
      reads_left[m.slot] := WORDS;
      r := message(M_WRITTEN_LAST);
      r.slot := m.slot;
      send(xbar_to_buffer, r);
    end;
  case M_ABORT:
    r := message(M_ABORTED);
    r.slot := m.slot;
    send(xbar_to_buffer, r);
  else
    error "crossbar: unexpected message on the write side";
  end;
end;

rule "crossbar reads"
  engine_to_xbar.full & one_place(xbar_to_engine)
  & (!engine_to_xbar.message.last | one_place(xbar_to_buffer))
==>
var m: Message; r: Message; f: Message;
begin
  m := engine_to_xbar.message;
  drop_head(engine_to_xbar);
  if m.kind != M_READ then error "crossbar: unexpected message on the read side"; end;
  assert ghost[m.slot] = G_COMMIT & owner[m.slot] = m.tag "read of a slot not committed to the record";
  assert !isundefined(memory[m.slot][m.word].tag) "read of an unwritten word";
  assert memory[m.slot][m.word].tag = m.tag & memory[m.slot][m.word].word = m.word
    "bank returns the wrong data";
  r := message(M_DATA);
  r.place := m.place;
  r.data := memory[m.slot][m.word];
  send(xbar_to_engine, r);
  reads_left[m.slot] := reads_left[m.slot] - 1;
  if reads_left[m.slot] = 0 then
    release_ghost(m.slot);
  end;
  if m.last then
    f := message(M_FREE);
    f.slot := m.slot;
    send(xbar_to_buffer, f);
  end;
end;

-- READ ENGINE

rule "engine takes a commit"
  buffer_to_engine.full
==>
var m: Message;
begin
  m := buffer_to_engine.message;
  drop_head(buffer_to_engine);
  if m.kind != M_COMMIT then error "engine: unexpected message from the buffer"; end;
  commits[committed] := m.slot;
  committed := committed + 1;
  assert expect_count < EXPECT_MAX "scoreboard too small";
  expect[expect_count].tag := owner[m.slot];
  expect[expect_count].started := false;
  expect[expect_count].before_flush := false;
  expect_count := expect_count + 1;
end;

rule "engine takes read data"
  xbar_to_engine.full
==>
var m: Message;
begin
  m := xbar_to_engine.message;
  drop_head(xbar_to_engine);
  if m.kind != M_DATA then error "engine: unexpected message from the crossbar"; end;
  if !queue[m.place].reserved | queue[m.place].full then error "engine: data for an entry not waiting"; end;
  queue[m.place].full := true;
  queue[m.place].data := m.data;
end;

procedure take_record();
begin
  for i: Slot do
    if i + 1 < committed then commits[i] := commits[i+1]; else undefine commits[i]; end;
  end;
  committed := committed - 1;
end;

procedure advance(s: Slot; w: Word);
begin
  if w < WORDS-1 then
    cursor.valid := true;
    cursor.slot := s;
    cursor.word := w + 1;
  else
    clear_pick(cursor);
  end;
  undefine cursor.place;
end;

procedure reserve(s: Slot; w: Word; i: Place);
begin
  assert !queue[i].reserved "queue entry reserved twice";
  queue[i].reserved := true;
  queue[i].full := false;
  queue[i].last := (w = WORDS-1);
  undefine queue[i].data;
  queue_count := queue_count + 1;
end;

procedure send_read(s: Slot; w: Word; i: Place);
var m: Message;
begin
  mark_started(s);
  m := message(M_READ);
  m.slot := s;
  m.word := w;
  m.place := i;
  m.tag := owner[s];
  m.last := !((cursor.valid & cursor.slot = s) | (blocked.valid & blocked.slot = s));
  send(engine_to_xbar, m);
end;

rule "engine issues the skipped read"
  blocked.valid & one_place(engine_to_xbar)
==>
var b: Pick;
begin
  b := blocked;
  clear_pick(blocked);
  send_read(b.slot, b.word, b.place);
end;

ruleset skip: boolean do
  rule "engine issues a read"
    !blocked.valid & one_place(engine_to_xbar) & queue_count + (skip ? 2 : 1) <= CREDITS
    & (cursor.valid | committed > 0)
    & (!skip | !cursor.valid | cursor.word < WORDS-1 | committed > 0)
  ==>
  var s: Slot; w: Word; following_slot: Slot; following_word: Word; tail: Place;
  begin
    tail := queue_place(queue_head + queue_count);
    if cursor.valid then
      s := cursor.slot;
      w := cursor.word;
    else
      s := commits[0];
      w := 0;
      take_record();
    end;
    if skip then
      if w < WORDS-1 then
        following_slot := s;
        following_word := w + 1;
      else
        cover "skip ahead into the next record" true;
        following_slot := commits[0];
        following_word := 0;
        take_record();
      end;
      reserve(s, w, tail);
      reserve(following_slot, following_word, queue_place(tail + 1));
      blocked.valid := true;
      blocked.slot := s;
      blocked.word := w;
      blocked.place := tail;
      mark_started(s);
      advance(following_slot, following_word);
      send_read(following_slot, following_word, queue_place(tail + 1));
    else
      reserve(s, w, tail);
      advance(s, w);
      send_read(s, w, tail);
    end;
  end;
end;

-- PORT

rule "DMA takes a word"
    queue_count > 0 & queue[queue_head].full
  ==>
  var e: Entry;
  begin
    e := queue[queue_head];
    assert expect_count > 0 "word delivered with no record committed";
    assert e.data.tag = expect[0].tag "word of the wrong record";
    assert e.data.word = expect_word "word out of order";
    assert e.last = (expect_word = WORDS-1) "rec_last on the wrong word";
    if e.last then
      for i: ExpectIndex do
        if i < EXPECT_MAX-1 then expect[i] := expect[i+1]; end;
      end;
      undefine expect[EXPECT_MAX-1];
      expect_count := expect_count - 1;
      expect_word := 0;
      if flush_pending > 0 then flush_pending := flush_pending - 1; end;
    else
      expect_word := expect_word + 1;
    end;
    clear_entry(queue[queue_head]);
    queue_head := queue_place(queue_head + 1);
    queue_count := queue_count - 1;
  end;

-- PROPERTIES

invariant "flush pending while a record from before the flush is undelivered"
  (flush_pending > 0) = (exists i: ExpectIndex do i < expect_count & expect[i].before_flush endexists);

liveness "buffer drains"
  engine_empty() & channels_empty() & expect_count = 0 & packer = P_IDLE;

liveness "flush completes"
  flush_pending = 0;

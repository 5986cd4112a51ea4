-- Cycle model of the record buffer, bank crossbar and read engine at reduced size:
-- 3 slots for 64, records of 4 words for 64, 4 banks for 16 (word w in bank w),
-- 3 credits for 8, and 1 cycle from read issue to the bank and 1 more to the queue
-- for 3 and 2 (loop of 3 cycles for 6). A new record's header reaches the bank one
-- cycle after its slot is granted, as a read reaches it one cycle after issue.
-- Left out: the packer's word timing (any word may be written in any cycle), band
-- sets and sequence numbers, DROP_COUNT, rst_n and the AXI timing of register writes.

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
  Tag: 0..TAGS-1;
  Left: 0..WORDS;
  ExpectIndex: 0..EXPECT_MAX-1;
  ExpectCount: 0..EXPECT_MAX;
  Pending: 0..2;
  Event: enum { E_NONE, E_REC_EN, E_FLUSH };
  Ghost: enum { G_FREE, G_WRITE, G_COMMIT };

  Data: record
    tag: Tag;
    word: Word;
  end;

  Write: record
    valid: boolean;
    slot: Slot;
    word: Word;
    tag: Tag;                                 -- ghost
  end;

  Read: record
    valid: boolean;
    slot: Slot;
    word: Word;
    place: Place;
    tag: Tag;                                 -- ghost
  end;

  Entry: record
    reserved: boolean;
    full: boolean;
    last: boolean;
    data: Data;
  end;

  Expect: record
    tag: Tag;
    started: boolean;
    before_flush: boolean;
  end;

var
  -- REGISTERS AND ENVIRONMENT
  rec_en: boolean;
  pull_dma: boolean;                          -- DMA raises rec_ready only while rec_valid
  flush_used: boolean;                        -- flushes happen in this run

  -- PACKER AND WRITE PATH
  packer_open: boolean;
  packer_has_slot: boolean;
  packer_word: Word;
  announced: Write;                           -- at the bank in the next cycle
  bank_write: Write;                          -- at the bank in this cycle

  -- RECORD BUFFER
  used: array[Slot] of boolean;
  grant: Slot;                                -- next slot to grant
  head: Slot;
  committed: Count;
  memory: array[Slot] of array[Word] of Data;

  -- READ ENGINE
  cursor_active: boolean;
  cursor_slot: Slot;
  cursor_word: Word;
  blocked: Read;
  bank_read: Read;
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

-- HELPERS

function next_slot(s: Slot): Slot;
begin
  if s = SLOTS-1 then return 0; else return s + 1; end;
end;

function prev_slot(s: Slot): Slot;
begin
  if s = 0 then return SLOTS-1; else return s - 1; end;
end;

function slot_add(s: Slot; n: Count): Slot;
begin
  return (s + n) % SLOTS;
end;

function not_started(): ExpectCount;
var n: ExpectCount;
begin
  n := 0;
  for i: ExpectIndex do
    if i < expect_count & !expect[i].started then n := n + 1; end;
  end;
  return n;
end;

function queue_place(i: 0..2*CREDITS): Place;
begin
  return i % CREDITS;
end;

function port_valid(): boolean;
begin
  return queue_count > 0 & queue[queue_head].full;
end;

function design_idle(): boolean;
begin
  return !rec_en & !packer_open & !announced.valid & committed = 0 & queue_count = 0
         & !cursor_active & !blocked.valid;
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

function free_tag(): Tag;
begin
  for t: Tag do
    if !tag_live(t) then return t; end;
  end;
  error "tag space too small";
  return 0;
end;

procedure clear_read(var r: Read);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.word;
  undefine r.place;
  undefine r.tag;
end;

procedure clear_write(var w: Write);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.word;
  undefine w.tag;
end;

procedure clear_entry(var e: Entry);
begin
  e.reserved := false;
  e.full := false;
  undefine e.last;
  undefine e.data;
end;

procedure release_ghost(s: Slot);
begin
  ghost[s] := G_FREE;
  undefine owner[s];
  undefine reads_left[s];
  for w: Word do undefine memory[s][w]; end;
end;

procedure reserve(var r: Read; s: Slot; w: Word; i: Place);
begin
  r.valid := true;
  r.slot := s;
  r.word := w;
  r.place := i;
  r.tag := owner[s];
  assert !queue[i].reserved "queue entry reserved twice";
  queue[i].reserved := true;
  queue[i].full := false;
  queue[i].last := (w = WORDS-1);
  undefine queue[i].data;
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

-- PORT

procedure deliver();
var e: Entry;
begin
  e := queue[queue_head];
  assert e.reserved & e.full "port offers an empty entry";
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

-- ONE CLOCK CYCLE

procedure cycle(ready: boolean; go: boolean; ev: Event);
var
  committed_start: Count;
  head_start: Slot;
  free_credits: Credit;
  tail: Place;
  used_start: array[Slot] of boolean;
  flush_now: boolean;
  rec_en_now: boolean;
  commit_slot: Slot;
  commit_now: boolean;
  issue: Read;
  new_announced: Write;
  have: boolean;
  candidate_slot: Slot;
  candidate_word: Word;
  candidate_new: boolean;
  following_slot: Slot;
  following_word: Word;
  following_ok: boolean;
  following_new: boolean;
  conflict: boolean;
  remaining: boolean;
  s: Slot;
  t: Tag;
  kept: ExpectCount;
begin
  committed_start := committed;
  head_start := head;
  free_credits := CREDITS - queue_count;
  tail := queue_place(queue_head + queue_count);
  used_start := used;
  flush_now := (ev = E_FLUSH);
  rec_en_now := (ev = E_REC_EN) != rec_en;
  commit_now := false;
  undefine commit_slot;
  clear_read(issue);
  clear_write(new_announced);

  -- Port
  cover "all credits in use" queue_count = CREDITS;
  cover "word waits for the DMA" port_valid() & !ready;
  if port_valid() & ready then
    deliver();
  end;

  -- Bank access
  if bank_write.valid then
    assert ghost[bank_write.slot] = G_WRITE & owner[bank_write.slot] = bank_write.tag
      "slot written by a record that does not own it";
    memory[bank_write.slot][bank_write.word].tag := bank_write.tag;
    memory[bank_write.slot][bank_write.word].word := bank_write.word;
    if bank_write.word = WORDS-1 then
      commit_now := true;
      commit_slot := bank_write.slot;
    end;
  end;
  if bank_read.valid then
    assert !(bank_write.valid & bank_write.word = bank_read.word) "read meets write in a bank";
    assert ghost[bank_read.slot] = G_COMMIT & owner[bank_read.slot] = bank_read.tag
      "read of a slot not committed to the record";
    assert !isundefined(memory[bank_read.slot][bank_read.word].tag) "read of an unwritten word";
    assert memory[bank_read.slot][bank_read.word].tag = bank_read.tag
           & memory[bank_read.slot][bank_read.word].word = bank_read.word "bank returns the wrong data";
    assert queue[bank_read.place].reserved & !queue[bank_read.place].full "return to an entry not waiting";
    queue[bank_read.place].full := true;
    queue[bank_read.place].data := memory[bank_read.slot][bank_read.word];
    reads_left[bank_read.slot] := reads_left[bank_read.slot] - 1;
    if reads_left[bank_read.slot] = 0 then
      release_ghost(bank_read.slot);
    end;
  end;

  -- Read engine
  if blocked.valid then
    conflict := announced.valid & announced.word = blocked.word;
    assert !conflict "skipped read blocked again";
    cover "skipped read issued while a write is announced" announced.valid;
    issue := blocked;
    clear_read(blocked);
  else
    have := false;
    candidate_new := false;
    if cursor_active then
      have := true;
      candidate_slot := cursor_slot;
      candidate_word := cursor_word;
    elsif committed_start > 0 & !flush_now then
      have := true;
      candidate_slot := head_start;
      candidate_word := 0;
      candidate_new := true;
    end;
    if have & free_credits >= 1 then
      conflict := announced.valid & announced.word = candidate_word;
      if conflict then
        following_new := false;
        if candidate_word < WORDS-1 then
          following_ok := true;
          following_slot := candidate_slot;
          following_word := candidate_word + 1;
        else
          following_ok := committed_start > 0 & !flush_now;
          following_slot := head_start;
          following_word := 0;
          following_new := true;
        end;
        cover "skip waits for a second credit" following_ok & free_credits = 1;
        if following_ok & free_credits >= 2 then
          cover "skip ahead" true;
          cover "skip ahead into the next record" following_new;
          reserve(blocked, candidate_slot, candidate_word, tail);
          reserve(issue, following_slot, following_word, queue_place(tail + 1));
          queue_count := queue_count + 2;
          if candidate_new | following_new then
            head := next_slot(head);
            committed := committed - 1;
          end;
          if following_word < WORDS-1 then
            cursor_active := true;
            cursor_slot := following_slot;
            cursor_word := following_word + 1;
          else
            cursor_active := false;
            undefine cursor_slot;
            undefine cursor_word;
          end;
        end;
      else
        reserve(issue, candidate_slot, candidate_word, tail);
        queue_count := queue_count + 1;
        if candidate_new then
          head := next_slot(head);
          committed := committed - 1;
        end;
        if candidate_word < WORDS-1 then
          cursor_active := true;
          cursor_slot := candidate_slot;
          cursor_word := candidate_word + 1;
        else
          cursor_active := false;
          undefine cursor_slot;
          undefine cursor_word;
        end;
      end;
    end;
  end;

  -- Slot free at the last issue
  if issue.valid then
    mark_started(issue.slot);
    remaining := (cursor_active & cursor_slot = issue.slot) | (blocked.valid & blocked.slot = issue.slot);
    if !remaining then
      assert used[issue.slot] "slot freed twice";
      used[issue.slot] := false;
    end;
  end;
  if blocked.valid then
    mark_started(blocked.slot);
  end;

  -- Flush
  if flush_now then
    cover "flush discards a record" committed > 0;
    cover "flush meets a commit" commit_now;
    cover "flush during a skip" blocked.valid;
    s := head;
    for i: Count do
      if i < committed then
        assert ghost[s] = G_COMMIT & reads_left[s] = WORDS "flush discards a record already read";
        used[s] := false;
        release_ghost(s);
        s := next_slot(s);
      end;
    end;
    head := s;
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
    if cursor_active then flush_pending := 1; end;
    for i: Place do
      if queue[i].reserved & queue[i].last then flush_pending := flush_pending + 1; end;
    end;
    cover "flush with two records in delivery" flush_pending = 2;
  end;

  -- Commit of the record whose last word is at the bank
  if commit_now then
    assert slot_add(head, committed) = commit_slot "commit out of slot order";
    committed := committed + 1;
    ghost[commit_slot] := G_COMMIT;
    reads_left[commit_slot] := WORDS;
    assert expect_count < EXPECT_MAX "scoreboard too small";
    expect[expect_count].tag := owner[commit_slot];
    expect[expect_count].started := false;
    expect[expect_count].before_flush := false;
    expect_count := expect_count + 1;
  end;

  -- Packer
  if !rec_en_now then
    if announced.valid | (packer_open & packer_has_slot) then
      s := prev_slot(grant);
      assert ghost[s] = G_WRITE "dropped record does not own the last slot";
      cover "drop cancels an announced last word" announced.valid & announced.word = WORDS-1;
      cover "drop while the record writes" bank_write.valid & bank_write.slot = s;
      used[s] := false;
      grant := s;
      release_ghost(s);
      clear_write(announced);
    end;
    packer_open := false;
    undefine packer_has_slot;
    undefine packer_word;
  elsif packer_open then
    if go & packer_has_slot then
      s := prev_slot(grant);
      new_announced.valid := true;
      new_announced.slot := s;
      new_announced.word := packer_word;
      new_announced.tag := owner[s];
      if packer_word = WORDS-1 then
        packer_open := false;
        undefine packer_has_slot;
        undefine packer_word;
      else
        packer_word := packer_word + 1;
      end;
    elsif go then
      packer_open := false;
      undefine packer_has_slot;
    end;
  elsif go then
    packer_open := true;
    if !used_start[grant] then
      s := grant;
      assert ghost[s] = G_FREE "slot granted before its reads are done";
      cover "slot granted in the cycle its last read reaches the bank"
        bank_read.valid & bank_read.slot = s;
      t := free_tag();
      used[s] := true;
      grant := next_slot(grant);
      ghost[s] := G_WRITE;
      owner[s] := t;
      for w: Word do undefine memory[s][w]; end;
      new_announced.valid := true;
      new_announced.slot := s;
      new_announced.word := 0;
      new_announced.tag := t;
      packer_has_slot := true;
      packer_word := 1;
    else
      cover "record opens with no free slot" true;
      cover "record dropped while a later slot is free"
        exists i: Slot do !used_start[i] endexists;
      packer_has_slot := false;
    end;
  end;

  -- Registers move on
  rec_en := rec_en_now;
  bank_write := announced;
  announced := new_announced;
  bank_read := issue;
end;

-- START

ruleset pull: boolean; flushes: boolean do
  startstate "reset"
  begin
    rec_en := false;
    pull_dma := pull;
    flush_used := flushes;
    packer_open := false;
    undefine packer_has_slot;
    undefine packer_word;
    clear_write(announced);
    clear_write(bank_write);
    for s: Slot do
      used[s] := false;
      release_ghost(s);
    end;
    grant := 0;
    head := 0;
    committed := 0;
    cursor_active := false;
    undefine cursor_slot;
    undefine cursor_word;
    clear_read(blocked);
    clear_read(bank_read);
    for i: Place do clear_entry(queue[i]); end;
    queue_head := 0;
    queue_count := 0;
    flush_pending := 0;
    undefine expect;
    expect_count := 0;
    expect_word := 0;
  end;
end;

-- RULES

ruleset ready: boolean; go: boolean; ev: Event do
  rule "cycle"
    !(pull_dma & ready & !port_valid()) & (flush_used | ev != E_FLUSH)
  ==>
  begin
    cycle(ready, go, ev);
  end;
end;

ruleset s: Slot; w: Word do
  rule "window access"
    design_idle()
  ==>
  begin
    for i: Slot do
      assert ghost[i] = G_FREE & !used[i] "window opened over a live slot";
    end;
    assert !bank_write.valid & !bank_read.valid & !announced.valid "window meets a record access";
    assert expect_count = 0 "window opened with records undelivered";
    assert isundefined(memory[s][w].tag) "window reaches live data";
    cover "window access" true;
    cycle(false, false, E_NONE);
  end;
end;

-- PROPERTIES

invariant "commit count matches records not started"
  committed = not_started();

invariant "flush pending while a record from before the flush is undelivered"
  (flush_pending > 0) = (exists i: ExpectIndex do i < expect_count & expect[i].before_flush endexists);

liveness "buffer drains"
  committed = 0 & queue_count = 0 & !cursor_active & !blocked.valid & expect_count = 0;

liveness "flush completes"
  flush_pending = 0;

liveness "idle reachable"
  design_idle();

const
  SLOTS: 3;
  WORDS: 4;
  CREDITS: 4;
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
  Ghost: enum { G_FREE, G_WRITE, G_ENDED, G_COMMIT };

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
  write_register: Write;                      -- announced in the cycle before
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
  issue_register: Read;                       -- issued in the cycle before
  bank_read: Read;                            -- at the bank in this cycle
  queue: array[Place] of Entry;
  queue_head: Place;
  queue_count: Credit;
  flush_pending: Pending;

  -- CHECKER
  owner: array[Slot] of Tag;
  ghost: array[Slot] of Ghost;
  reader: array[Slot] of Tag;                 -- committed record with reads not yet at the bank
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

-- The idle state follows the slot table, so a record whose last word is still on its way to the bank keeps the
-- memory window closed although it is neither open nor committed.
function design_idle(): boolean;
begin
  return !rec_en & !packer_open & (forall s: Slot do !used[s] endforall) & queue_count = 0
         & !cursor_active & !blocked.valid;
end;

function tag_live(t: Tag): boolean;
begin
  for s: Slot do
    if ghost[s] != G_FREE & owner[s] = t then return true; end;
    if reads_left[s] > 0 & reader[s] = t then return true; end;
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

function reads_in_flight(s: Slot): Left;
begin
  if issue_register.valid & issue_register.slot = s then return 1; end;
  return 0;
end;

function reads_unissued(s: Slot): boolean;
var n: Left;
begin
  n := reads_in_flight(s);
  if bank_read.valid & bank_read.slot = s then n := n + 1; end;
  return reads_left[s] > n;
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

procedure release_slot(s: Slot);
begin
  ghost[s] := G_FREE;
  undefine owner[s];
  reads_left[s] := 0;
  undefine reader[s];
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
  ending: boolean;
  ending_slot: Slot;
  commit_slot: Slot;
  commit_now: boolean;
  announced: Write;
  issue: Read;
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
  clear_write(announced);

  -- Checker view of the record end
  ending := rec_en_now & packer_open & packer_has_slot & go & packer_word = WORDS-1;
  if ending then
    ending_slot := prev_slot(grant);
  else
    undefine ending_slot;
  end;

  -- Port
  cover "all credits in use" queue_count = CREDITS;
  cover "word waits for the DMA" port_valid() & !ready;
  if port_valid() & ready then
    deliver();
  end;

  -- Bank read
  if bank_read.valid then
    s := bank_read.slot;
    assert !(bank_write.valid & bank_write.word = bank_read.word) "read meets write in a bank";
    assert reads_left[s] > 0 & reader[s] = bank_read.tag "read of a slot not committed to the record";
    assert !isundefined(memory[s][bank_read.word].tag) "read of an unwritten word";
    assert memory[s][bank_read.word].tag = bank_read.tag
           & memory[s][bank_read.word].word = bank_read.word "bank returns the wrong data";
    assert queue[bank_read.place].reserved & !queue[bank_read.place].full "return to an entry not waiting";
    queue[bank_read.place].full := true;
    queue[bank_read.place].data := memory[s][bank_read.word];
    reads_left[s] := reads_left[s] - 1;
    if reads_left[s] = 0 then
      if ghost[s] = G_COMMIT then
        release_slot(s);
      else
        cover "last read reaches the bank after the slot is granted again" true;
        undefine reader[s];
        for w: Word do undefine memory[s][w]; end;
      end;
    end;
  end;

  -- Bank write
  if bank_write.valid then
    s := bank_write.slot;
    assert (ghost[s] = G_WRITE | ghost[s] = G_ENDED) & owner[s] = bank_write.tag
      "slot written by a record that does not own it";
    assert reads_left[s] = 0 "slot written before its last read";
    memory[s][bank_write.word].tag := bank_write.tag;
    memory[s][bank_write.word].word := bank_write.word;
    if bank_write.word = WORDS-1 then
      assert ghost[s] = G_ENDED "dropped record commits";
      commit_now := true;
      commit_slot := s;
    end;
  end;

  -- Packer
  -- It evaluates one instant of the open record per cycle, with REC_EN of this cycle. A word written in this
  -- cycle is announced now and passes the write register before it reaches the bank.
  if !rec_en_now then
    if packer_open & packer_has_slot then
      s := prev_slot(grant);
      assert ghost[s] != G_ENDED "complete record dropped";
      assert ghost[s] = G_WRITE "dropped record does not own the last slot";
      cover "drop cancels a write" write_register.valid;
      cover "drop as a write of the record reaches the bank" bank_write.valid & bank_write.slot = s;
      used[s] := false;
      grant := s;
      release_slot(s);
      clear_write(write_register);
    end;
    cover "record ends as REC_EN clears" write_register.valid & write_register.word = WORDS-1;
    packer_open := false;
    undefine packer_has_slot;
    undefine packer_word;
  elsif packer_open then
    if go & packer_has_slot then
      s := prev_slot(grant);
      announced.valid := true;
      announced.slot := s;
      announced.word := packer_word;
      announced.tag := owner[s];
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
      assert ghost[s] = G_FREE | (ghost[s] = G_COMMIT & reads_left[s] = reads_in_flight(s))
        "slot granted before its reads are issued";
      cover "slot granted while its last read is on the way" reads_left[s] > 0;
      t := free_tag();
      used[s] := true;
      grant := next_slot(grant);
      ghost[s] := G_WRITE;
      owner[s] := t;
      announced.valid := true;
      announced.slot := s;
      announced.word := 0;
      announced.tag := t;
      packer_has_slot := true;
      packer_word := 1;
    else
      cover "record opens with no free slot" true;
      cover "record dropped while a later slot is free"
        exists i: Slot do !used_start[i] endexists;
      packer_has_slot := false;
    end;
  end;

  -- Record end
  if ending then
    assert ghost[ending_slot] = G_WRITE "record ends in a slot it does not own";
    ghost[ending_slot] := G_ENDED;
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
        release_slot(s);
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
    reader[commit_slot] := owner[commit_slot];
    reads_left[commit_slot] := WORDS;
    assert expect_count < EXPECT_MAX "scoreboard too small";
    expect[expect_count].tag := owner[commit_slot];
    expect[expect_count].started := false;
    expect[expect_count].before_flush := false;
    expect_count := expect_count + 1;
  end;

  -- Registers move on
  rec_en := rec_en_now;
  bank_write := write_register;
  write_register := announced;
  bank_read := issue_register;
  issue_register := issue;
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
    clear_write(write_register);
    clear_write(bank_write);
    for s: Slot do
      used[s] := false;
      release_slot(s);
    end;
    grant := 0;
    head := 0;
    committed := 0;
    cursor_active := false;
    undefine cursor_slot;
    undefine cursor_word;
    clear_read(blocked);
    clear_read(issue_register);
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
      assert ghost[i] = G_FREE & !used[i] & reads_left[i] = 0 "window opened over a live slot";
    end;
    assert !write_register.valid & !bank_write.valid & !issue_register.valid & !bank_read.valid
      "window meets a record access";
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

invariant "slot in use until its reads are issued"
  forall s: Slot do reads_unissued(s) -> used[s] endforall;

invariant "complete record has its last word on the way"
  forall s: Slot do
    ghost[s] = G_ENDED ->
      (write_register.valid & write_register.slot = s & write_register.word = WORDS-1)
      | (bank_write.valid & bank_write.slot = s & bank_write.word = WORDS-1)
  endforall;

liveness "buffer drains"
  committed = 0 & queue_count = 0 & !cursor_active & !blocked.valid & expect_count = 0;

liveness "flush completes"
  flush_pending = 0;

liveness "idle reachable"
  design_idle();

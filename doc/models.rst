Protocol models
===============

The record buffer, the bank crossbar and the read engine share a protocol of slot grants, commits,
drops, flushes, reads with credits and a one-word reordering on bank conflicts. We check it with two
Murphi models, run by rumur. Both are reduced copies of
the design in which requests still collide, and both find no error with the rules of the
specification and the decisions listed below.

``make model`` builds and runs both models and fails if either reports an error, misses a cover
point or does not finish within 300 s. ``make model-mutants`` builds a set of deliberately broken
copies under ``build/models/mutants`` and fails unless every one of them is caught. Neither target
runs in CI.

Models
------

The message model (``models/messages.m``) has the packer, the record buffer, the crossbar and the
read engine as separate units that exchange messages over one-place links: record open with a grant
or a refusal, word write, abort on a ``REC_EN`` clear, last word written, commit, read, read data,
slot free and discard. The DMA takes words from the head of the output queue, and flush and
``REC_EN`` changes come at any time. Units take their messages in any order across links, so the
model assumes no timing at all. A message that a unit does not expect in its state is an error.
The crossbar is one memory without banks, and the read engine may issue the following word first at
any time, which stands in for a bank conflict.

The cycle model (``models/pipeline.m``) is the same protocol clocked cycle by cycle with the tables
the RTL holds: the slot table with its grant pointer, the read head and commit count, the read
engine's cursor, skipped word, credits and reorder queue, the write register and the issue register,
and the write and read at the bank. It has only the stalls and bypasses that the specification
states: one write and one read per cycle, writes winning, the write announced in the cycle in which
the packer evaluates it, the skip of one word on a taken bank, credits, a fixed read latency, the
slot freed at the issue of its last read, the flush, the end and drop of the open record by
``REC_EN`` and the memory window in the idle state. Each cycle the packer evaluates one instant of
the open record, and the environment chooses ``rec_ready``, whether that instant completes a word
or opens a record, and one register event. Two start-state choices select a DMA that raises
``rec_ready`` only while ``rec_valid`` is high, and whether flushes happen at all, so that a flush
cannot hide a stuck record.

Both models carry a checker beside the design state. It tags every record with a value unique among
live records and every stored word with its record and word number, keeps the owner of each slot,
and keeps the records due at the port in commit order. The cycle model's checker also keeps, for
each slot, the committed record whose reads have not all reached the bank, since the next owner can
be granted the slot while the last of those reads is still on its way.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - A write reaches only a slot owned by its record. A read reaches only a committed slot of its
       record. A slot stays in use until every read of its record has been issued, and a new owner
       writes it only after the last of those reads has reached the bank (cycle model). In the
       message model a slot is granted only after every read of its previous record is done.
   * - End and drop
     - A record whose last instant was evaluated with ``REC_EN`` at 1 is never dropped, and its
       word 63 stays on its way to the bank until it commits. A record dropped by ``REC_EN`` never
       commits (cycle model).
   * - Data
     - Every word read holds the record and word number that were written, and a word never
       written is never read.
   * - Order
     - Every word at the port is the next word of the oldest record due, ``rec_last`` marks the
       last word only, and a record once started is delivered whole.
   * - Flush
     - A flush removes exactly the committed records with no word issued, and
       ``FLUSH_PENDING`` is 1 exactly while a record from before the flush is undelivered.
   * - Bank
     - A read and a write never meet in one bank in one cycle, and a skipped word is never blocked
       again (cycle model).
   * - Window
     - In the idle state every slot is free and no read or write is in flight (cycle model).
   * - Counts
     - ``STATUS.COMMITTED`` equals the records committed and not started (cycle model).
   * - Deadlock
     - From every reachable state the buffer can drain and a flush can complete, and from every
       state of the cycle model the idle state can be reached (rumur liveness, which checks that a
       goal state stays reachable).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Cycle model
     - Message model
   * - Record slots
     - 64
     - 3
     - 3
   * - Words per record
     - 64
     - 4
     - 4
   * - Banks
     - 16
     - 4 (word *w* in bank *w*)
     - none
   * - Read credits
     - 8
     - 4
     - 3
   * - Read issue or write announcement to the SRAM edge
     - 3 cycles
     - 3 cycles
     - no timing
   * - SRAM edge to the word offered at the port
     - 2 cycles
     - 0 cycles
     - no timing
   * - Credit loop, issue to reuse
     - 6 cycles
     - 4 cycles
     - no timing

Three slots let a record be read, another wait and a third be written, so a grant can meet a slot
that is still being read. Four words in four banks make every record visit every bank, as in the
design, and the header always sits in bank 0. The cycle model keeps the design's depth from the
issue of a read, and from the packer's evaluation of a write, to the SRAM edge, because the
slot-free rule and the drop rule both depend on it. A read therefore passes the issue register and
a write the write register before the bank, and a drop can cancel the write in the write register
while the write at the bank completes. Only the return path from the SRAM is shortened. Four credits
over the four-cycle loop keep the design's property that reads can run at one word per cycle.

Left out
--------

* The packer's word timing. The models let the packer write a word in any cycle, which includes
  every pattern the band modes allow.
* Band sets, modes, timestamps, sequence numbers and ``DROP_COUNT``.
* ``rst_n`` and the AXI timing of register writes. A register event may take effect in any cycle,
  one per cycle.
* The drain rate. The models show that a backlog drains, not how fast. The ``pause`` and
  ``pull_dma`` testbench runs measure the rate.
* In the cycle model, the two cycles from the SRAM edge to the output queue.
* In the message model, bank conflicts, cycle timing and the memory window.

Results
-------

The figures are from ``make model`` and ``make model-mutants`` on the 15-core project machine with
rumur 2025.02.02, verifiers compiled with ``cc -O2 -mcx16`` and run on 2 threads, after the cycle
model took the end and drop rule described below. The message model did not change and was run
again.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Cycle model
     - 689,538
     - 7,472,226
     - 81 s
     - no error, 18 cover points hit
   * - Message model
     - 1,022,721
     - 5,489,148
     - 94 s
     - no error, 8 cover points hit

A copy of the cycle model with three credits, as in the message model, run the same way through
``models/run.sh``, found no error either and had 1,308,378 states in 148 s. The cycle model before
this change, with the write announced one cycle after the packer's evaluation and a one-cycle read
pipeline, had 729,300 states in 71 s in its own ``make model`` run.

The message model declares the record tag as a scalarset so that rumur merges states that differ
only in tag values, and its links hold one message each. A first version with neither had 20.4
million states and took 8 minutes 41 s, over the five-minute limit. The scalarset alone brought it
to 1.04 million states in 3 minutes 14 s, and one-place links to the time above.

Each model was also seen to fail. ``models/mutate.py`` makes each mutant by replacing one exact
piece of the model's text, and ``make model-mutants`` expects the error named below. In our run all
eleven were caught, in 91 s including the builds. The state count at which a safety error is found
changes from run to run with two threads, so it is not listed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reported
   * - ``pipeline_bank``
     - the read engine ignores the announced write
     - read meets write in a bank
   * - ``pipeline_free_word63``
     - slot freed at the issue of word 3
     - invariant "slot in use until its reads are issued" failed
   * - ``pipeline_skip_one_credit``
     - skip taken with one credit free
     - queue entry reserved twice
   * - ``pipeline_ready_gated``
     - no read while ``rec_ready`` is low and a word is queued
     - skipped read blocked again
   * - ``pipeline_ready_only``
     - reads only while ``rec_ready`` is high
     - liveness "buffer drains" violated
   * - ``pipeline_drop_keeps_write``
     - a drop keeps the write in the write register
     - slot written by a record that does not own it
   * - ``pipeline_drop_complete``
     - a ``REC_EN`` clear also drops a complete record whose word 3 is in the write register
     - complete record dropped
   * - ``pipeline_end_late_rec_en``
     - the packer ends a record on ``REC_EN`` of the cycle before
     - dropped record commits
   * - ``pipeline_idle_committed``
     - the idle state counts committed records instead of slots in use
     - window opened over a live slot
   * - ``messages_free_word63``
     - slot freed after the read of word 3
     - slot granted before its reads are done
   * - ``messages_reopen_before_drop``
     - the packer opens again before its drop completes
     - packer: unexpected dropped

Findings and decisions
----------------------

The specification as first written left these rules open or had them wrong. The models check the
version given here, and the RTL follows it.

* **Skip needs two credits.** With one credit free, the following word takes it and the blocked
  word has neither a credit nor a queue place in the next cycle. It then waits for the DMA and can
  meet the write stream again. A skip is therefore taken only when two credits are free. Both
  credits are taken and both queue places are reserved in the skip cycle, the blocked word first,
  and the blocked word is issued in the next cycle whatever ``rec_ready`` is. With one credit free
  and the bank taken, nothing is issued.
* **A slot is freed at the issue of its last read.** When word 62 is blocked, word 63 is issued
  first, so "free after the read of word 63" would free the slot with word 62 unread. The slot is
  freed in the cycle in which the last of its 64 reads is issued.
* **Freeing at issue rests on timing.** A slot freed in cycle *c* can be granted from *c* + 1, and
  the new header reaches the SRAM at edge *c* + 4, one edge after the old record's last read. The
  cycle model has this timing and checks that no write of the new owner reaches the bank before
  that read. The message model, which has no timing, frees the slot only after the last bank read.
  The grant-to-write latency must stay at least as long as the issue-to-read latency.
* **An early free is not seen by a grant.** Word 62 is blocked only by a write announced to bank 14,
  and the packer announces a write in the cycle in which it evaluates it. After such a write the
  open record still has to evaluate the last instant of word 63, so no record can open in the next
  cycle, and a slot freed one cycle early at the issue of word 63 is never granted early. We keep
  the rule, because the slot table then says what it holds, and the cycle model checks the table
  directly. The mutant ``pipeline_free_word63`` is caught by that check, and with the earlier
  timing it was also caught by a grant.
* **REC_EN ends or drops the open record.** A record is open from the cycle in which the packer
  evaluates its first instant until the cycle in which it evaluates its last. A record whose last
  instant was evaluated with ``REC_EN`` at 1 is complete, and its word 63, already announced, goes
  on to the bank and commits even if ``REC_EN`` is 0 in the next cycle. A record is dropped when
  the packer evaluates any other of its instants with ``REC_EN`` at 0. Its write in the write
  register is cancelled, and a write already at the bank completes into the released slot, which no
  record can own before ``REC_EN`` is set again. Without the cancel that write would land in the
  released slot after the drop. An earlier form of the rule also dropped a record whose word 63 was
  still in the write register, and the mutant ``pipeline_drop_complete`` keeps that form.
* **A record that has ended keeps the window closed.** Between the evaluation of its last instant
  and the write of its word 63 a record is neither open nor committed. The idle state therefore
  follows the slot table, which holds that record, and not the commit count.
* **The next record reuses a dropped slot.** The drop steps the grant pointer back. The release
  happens in the drop cycle, before any new record can open.
* **Slots are granted strictly in order.** A flush frees the discarded slots between the record
  being read and the open record. A new record takes the next slot in order and is dropped if that
  slot is still in use, even when a slot freed by a flush is free further on. The flush moves the
  read head past the discarded records and clears the commit count.
* **The flush wins over a record start.** In the cycle a flush takes effect, the read engine starts
  no record, neither by fetching a header nor by a skip into the next record. A record whose word 63
  is written in that cycle commits after the flush and is kept.
* **FLUSH_PENDING counts records.** At a flush it is set to the number of records with a word issued
  and ``rec_last`` not yet accepted, at most two, and each accepted ``rec_last`` counts it down.
* **Registered tables.** The read engine sees a commit from the cycle after the word-63 write, a
  freed slot can be granted from the next cycle, and a credit returned by an acceptance can be used
  from the next cycle.

The rules that the plan had already adopted hold. The head word is fetched whatever ``rec_ready``
is, reads follow the credits and not ``rec_ready``, and the write is announced as early before the
SRAM edge as a read is issued. The mutants ``pipeline_ready_only``, ``pipeline_ready_gated`` and
``pipeline_bank`` show what each of these rules prevents.

Testbench cases
---------------

Every broken copy and every finding above is covered by a case of the top-level testbench at the design's
size, except the three in the last row, which no port can show. The cases that set a cycle (a ``rec_ready``
pulse, the acceptance edge of a register write) work it out from the packer's write schedule and the read
timing in the specification, and the testbench fails when an AXI write is not accepted at the edge that the
case needs. Where the specification fixes the outcome to the cycle, the case checks it exactly.

.. list-table::
   :header-rows: 1

   * - Counterexample or broken copy
     - Run
     - Case and check
   * - ``pipeline_skip_one_credit``, skip needs two credits
     - ``pause``
     - With the backlog at full rate, ``rec_ready`` stays low until the engine holds 8 credits and rises in the
       cycle before the write to the next word's bank is announced. That word waits with 7 credits held, and the
       word after it goes round the next write with 6 held. 24 trials cover all 16 banks. Order and data at the
       port.
   * - ``pipeline_ready_gated``
     - ``pause``
     - The same case, with ``rec_ready`` low again in the cycle that issues the word that waited, in every other
       trial.
   * - ``pipeline_ready_only``
     - ``pull_dma``
     - A DMA that raises ``rec_ready`` only while ``rec_valid`` is high, at the full write rate. No record is
       dropped.
   * - ``pipeline_bank``
     - ``workload``, ``pause``
     - Reads at up to one word per cycle while the packer writes every second cycle, so reads meet the write
       stream every 32 cycles. A read that met a write would deliver a wrong word.
   * - ``pipeline_end_late_rec_en``, ``pipeline_drop_complete``, ``pipeline_drop_keeps_write``
     - ``overflow``
     - ``REC_EN`` is first 0 at each offset from 3 cycles before to 3 after the packer evaluates a record's last
       instant, on records of 189 instants so that both cycle parities occur. The record arrives whole exactly
       from offset 1 on, and ``DROP_COUNT`` counts it otherwise. From offset 2 on, the next record has opened
       and is dropped, so ``DROP_COUNT`` rises by one again.
   * - ``messages_reopen_before_drop``, the next record reuses a dropped slot
     - ``overflow``
     - ``REC_EN`` set again right after each drop. Then ``REC_EN`` cleared and set again before the dropped
       record's instants would have run out, so that the next record must open at the first instant evaluated
       with ``REC_EN`` at 1 (below).
   * - ``pipeline_idle_committed``, window after a record end
     - ``overflow``
     - ``REC_EN`` first 0 in the cycle after a record's last instant, then ``STATUS`` and a window write at
       once. ``IDLE`` is 0 and the write answers SLVERR. The earliest read after the clear shows the state of the
       seventh cycle after the last instant, later than the word 63 write, so the two cycles in which only the
       slot table keeps the window shut cannot be reached from the ports.
   * - Slots granted strictly in order
     - ``axi``
     - The port stops at word 10, a flush discards the three records behind it, and recording goes on until
       the grant pointer reaches the stopped record's slot. That record is dropped with ``SLOTS_USED`` at 61,
       then the stopped record and the later ones arrive in order.
   * - The flush wins over a record start, ``FLUSH_PENDING`` counts records
     - ``axi``
     - The engine holds the last 8 words of a record, and one ``rec_ready`` pulse returns a credit one cycle
       before, in, or one cycle after the flush cycle. The next record is kept only when its header was fetched
       before the flush. ``FLUSH_PENDING`` is read between the two ``rec_last`` words and after the second.
   * - Flush after a skip into the next record
     - ``axi``
     - Word 62 waits for the write to bank 14 and word 63 goes round the write to bank 15, so the next header
       is fetched first. A flush in the cycle of that skip discards the next record, and a flush one or two
       cycles later keeps both, with ``FLUSH_PENDING`` at 1 until the second ``rec_last``.
   * - A record whose word 63 is written in the flush cycle is kept
     - ``axi``
     - The flush takes effect from 2 cycles before to 1 cycle after the edge that writes word 63 of the record
       behind the one at the port. The record is kept exactly when the flush cycle comes before the cycle that
       begins at that edge, and ``STATUS.COMMITTED`` shows it.
   * - A slot is freed at the issue of its last read, a freed slot is granted from the next cycle
     - ``overflow``
     - With the buffer full and no write in flight, the DMA takes one word per cycle from a chosen cycle, so that
       the last read of the record in the next slot is issued in the cycle of a record's opening, and in the
       cycle before it. The record is dropped in the first trial and takes the slot in the second.
   * - ``pipeline_free_word63``, ``messages_free_word63``, conflict on word 62
     - none
     - An early free is never granted early (see the findings), and the new owner's first write reaches the
       SRAM after the old record's last read in every case, so no port can show these rules.

When this case was first run, the RTL opened record 89 at instant 16,127, the first instant after
``REC_EN`` was 1 again, while the specification's Drops section then said that every dropped record keeps its
instants, which would have put record 89 at instant 16,286. The reference model had settled the same question
the RTL's way. We settled it in the specification: a record dropped because ``REC_EN`` was cleared ends at once,
and only a record dropped for lack of a slot keeps its instants. The case checks that rule exactly, and every run
passes.
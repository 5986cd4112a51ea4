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
engine's cursor, skipped word, credits and reorder queue, the announced write and the write and read
at the bank. It has only the stalls and bypasses that the specification states: one write and one
read per cycle, writes winning, the write announced one cycle ahead, the skip of one word on a taken
bank, credits, a fixed read latency, the slot freed at the issue of its last read, the flush, the
drop on a ``REC_EN`` clear and the memory window in the idle state. Each cycle the environment
chooses ``rec_ready``, whether the packer writes or opens a record, and one register event. Two
start-state choices select a DMA that raises ``rec_ready`` only while ``rec_valid`` is high, and
whether flushes happen at all, so that a flush cannot hide a stuck record.

Both models carry a checker beside the design state. It tags every record with a value unique among
live records and every stored word with its record and word number, keeps the owner of each slot,
and keeps the records due at the port in commit order.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - A write reaches only a slot owned by its record. A read reaches only a committed slot of its
       record. A slot is granted only after every read of its previous record has reached the bank.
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
     - In the idle state every slot is free and no access is in flight (cycle model).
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
     - Models
   * - Record slots
     - 64
     - 3
   * - Words per record
     - 64
     - 4
   * - Banks
     - 16
     - 4 (word *w* in bank *w*), cycle model only
   * - Read credits
     - 8
     - 3
   * - Issue to bank, bank to output queue
     - 3 and 2 cycles
     - 1 and 1 cycles
   * - Grant to header write at the bank
     - 3 cycles
     - 1 cycle

Three slots let a record be read, another wait and a third be written, so a grant can meet a slot
that is still being read. Four words in four banks make every record visit every bank, as in the
design, and the header always sits in bank 0. Three credits over a three-cycle loop keep the design's
property that reads can run at one word per cycle. The read and grant latencies are scaled together
because the slot-free rule depends on their difference.

Left out
--------

* The packer's word timing. The models let the packer write a word in any cycle, which includes
  every pattern the band modes allow.
* Band sets, modes, timestamps, sequence numbers and ``DROP_COUNT``.
* ``rst_n`` and the AXI timing of register writes. A register event may take effect in any cycle,
  one per cycle.
* The drain rate. The models show that a backlog drains, not how fast. The ``pause`` and
  ``pull_dma`` testbench runs measure the rate.
* In the message model, bank conflicts, cycle timing and the memory window.

Results
-------

The figures are from ``make model`` and ``make model-mutants`` on the 15-core project machine with
rumur 2025.02.02, verifiers compiled with ``cc -O2 -mcx16`` and run on 2 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Cycle model
     - 729,300
     - 8,252,676
     - 71 s
     - no error, 16 cover points hit
   * - Message model
     - 1,022,721
     - 5,489,148
     - 96 s
     - no error, 8 cover points hit

The message model declares the record tag as a scalarset so that rumur merges states that differ
only in tag values, and its links hold one message each. A first version with neither had 20.4
million states and took 8 minutes 41 s, over the five-minute limit. The scalarset alone brought it
to 1.04 million states in 3 minutes 14 s, and one-place links to the time above.

Each model was also seen to fail. ``models/mutate.py`` makes each mutant by replacing one exact
piece of the model's text, and ``make model-mutants`` expects the error named below. In our run all
eight were caught, in 78 s including the builds. The state count at which a safety error is found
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
     - slot granted before its reads are done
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
     - a drop keeps the announced write
     - slot written by a record that does not own it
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
  message model, which has no timing, frees the slot only after the last bank read. The grant-to-
  write latency must stay at least as long as the issue-to-read latency.
* **A drop cancels the record's pending writes.** A ``REC_EN`` clear drops the open record and
  cancels its writes that have not reached the bank. A write at the bank in the drop cycle completes.
  A record whose word 63 has been written has committed and is kept. Without the cancel the writes
  land in a released slot, and a word 63 among them commits a dropped record.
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
is, reads follow the credits and not ``rec_ready``, and the write is announced one cycle ahead. The
mutants ``pipeline_ready_only``, ``pipeline_ready_gated`` and ``pipeline_bank`` show what each of
these rules prevents.

Testbench cases
---------------

Each counterexample gives a directed case for the top-level testbench:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - Skip at the credit limit
     - full-rate recording, ``rec_ready`` held low until seven, then six, credits are held, with the
       next word's bank announced
     - order and completeness at the port
   * - Conflict on word 62
     - buffer full, DMA draining, a conflict on word 62 of the oldest record while the packer waits
       for a slot
     - that record and the next arrive whole and in order
   * - Drop at the last word
     - ``REC_EN`` cleared at each offset from three cycles before to three after the word-63 write
     - the record arrives whole or not at all, and ``DROP_COUNT`` counts it exactly when it does not
   * - Flush with a stalled record
     - DMA stopped mid-record, flush, recording until the grant pointer reaches that record's slot
     - a drop while ``SLOTS_USED`` is below 64, then the stalled record and the later ones in order
   * - Flush at a record start
     - flush in the cycle the read engine would fetch a header, and in the cycle of a word-63 write
     - discarded and kept records as stated above
   * - Flush after a skip
     - flush just after a skip at word 63 fetched the next header
     - both records arrive whole and ``FLUSH_PENDING`` stays 1 until the second ``rec_last``
   * - Pull DMA
     - a DMA that raises ``rec_ready`` only while ``rec_valid`` is high, at the full write rate
     - no stall, the buffer drains

Design review
=============

The plan was reviewed by reading before any design work and once more on the plan as it then stood, and the
floorplan change of run R07 was reviewed before it was kept. Every finding below was worked as a concrete
case. The table keeps the failing case, its severity, what the design does about it and the test or run that
covers it. Test names are the runs of the top-level testbench.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A DMA that waits for ``rec_valid`` before it raises ``rec_ready`` never gets a word when reads are issued
       only while ``rec_ready`` is high. All 64 slots fill after 8,064 cycles and every later record is dropped.
     - serious
     - The head word is always fetched and offered, and reads are issued whenever a committed word waits and one
       of 8 credits is free.
     - ``pull_dma``, ``read_latency``; message model
   * - DR2
     - With four 4-bit bands a bank is written every 2 cycles. An in-order reader meets the write on bank *b* + 1
       every time and reads at the write rate, so a 1,260-cycle pause leaves 10 records that never drain.
     - serious
     - When the next word's bank is taken by the announced write, the following word is issued first and the
       queue restores the order.
     - ``pause``; pipeline model
   * - DR3
     - Three 4-bit bands give 24-bit instants. Bands 0 and 1 of instant 2 land in word *k* and band 2 in word
       *k* + 1, written 3 cycles later, so band latencies differ.
     - serious
     - No instant straddles a word. Each word holds floor(64/B) whole instants, zero-padded.
     - ``band_latency`` with three and four bands
   * - DR4
     - A band's gate followed its own register while the packer switched at boundaries. Disabling band 3
       mid-record froze it under a header saying enabled, and enabling it just before a boundary recorded stale
       filter and mixer state.
     - serious
     - The packer drives ``band_enable``. A band is admitted only at a boundary at which its instant is valid,
       at least *D* cycles after ``band_enable`` rises, and the gate closes only after the last record that holds
       it. The gate is open during reset.
     - ``band_enable`` at offsets around a boundary, every code checked
   * - DR5
     - With no band enabled, instants of 0 bits never fill a word, the record never closes and the modes, latched
       only at boundaries, never change again.
     - serious
     - With no band eligible no record is open and the modes are sampled every cycle.
     - ``no_band``, both write orders
   * - DR6
     - Band modes and record enable had a copy in each clock domain. After ``cfg_rst_n`` alone reads returned 0
       while headers still carried the old modes, and a read-modify-write stopped recording.
     - serious
     - Every register is in the ``clk`` domain behind the bridge. ``cfg_rst_n`` resets only the AXI slave and
       the bridge. Accesses during ``rst_n`` answer SLVERR.
     - ``resets``: each reset alone, then read back against the headers
   * - DR7
     - ``cfg_rst_n`` falling just before a ``cfg_clk`` edge clears request and data flops inside the core's
       capture window, so the core takes a half-cleared write. The mirror case loses an acknowledge and hangs a
       read.
     - serious
     - Both resets are synchronized on assertion and release in their own domain, so a transfer is applied
       whole or not at all. A waiting access ends with SLVERR when the core reset asserts.
     - ``resets``: each reset in every cycle of a transfer between the clocks
   * - DR8
     - Clearing record enable with 40 records committed opened the memory window, so a march test overwrote
       records still being served and met the packer's last writes on the one write port.
     - serious
     - The window opens only in the idle state. A write of ``REC_EN`` waits for earlier window accesses.
     - ``axi``: window while recording, draining and after flush; message model
   * - DR9
     - Every net to a DIN, A_BM or DOUT pin must run inside its strip's pin channel. At 70 um the spine end
       needed about 220 nets against 220 to 235 usable tracks.
     - serious
     - Pin channels of about 110 um, one set of input and capture registers per facing pair, and the write bus
       and the read return entering each channel half from opposite ends.
     - global route of the top with no overflow in the memory channels
   * - DR10
     - The SRAM needs 1.03 to 1.11 ns of hold on DIN and A_BM at the slow corner, so an SRAM clock offset of
       about 1.0 ns left 0.1 ns.
     - serious
     - The SRAM clock branch is early by at least 0.9 ns at slow and 0.35 ns at fast, and no more than the read
       path allows. The project's skew script checks both bounds at every corner.
     - skew script on the routed top

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 36 20

   * - No.
     - Case
     - Resolution
     - Covered by
   * - DM1
     - The header position was not stated.
     - The header is word 0, written when the record opens.
     - every run decodes headers
   * - DM2
     - Five clocked read stages give 5 or 6 cycles from the pin, and the exact count was open.
     - Exactly 5 cycles from issue to offer, and reads do not wait for ``rec_ready``.
     - ``read_latency``
   * - DM3
     - Ready pulses that meet a write issue nothing, so a latency test during recording measures conflicts.
     - The latency run stops recording first.
     - ``read_latency``
   * - DM4
     - The arbiter must know a write one cycle before it is sent.
     - The write side announces each write one cycle ahead.
     - pipeline model
   * - DM5
     - A record open when recording is disabled, or cut by ``rst_n``, needed a rule.
     - It is dropped and still takes its sequence number.
     - ``overflow``, ``resets``
   * - DM6
     - The 8-bit sequence number hides a loss of 256 records.
     - A saturating 16-bit ``DROP_COUNT`` is readable.
     - ``overflow``
   * - DM7
     - The timestamp's zero was not defined.
     - Instant *n* has timestamp *n*, counted from the first cycle out of reset.
     - every run checks header bits [47:0]
   * - DM8
     - The ``clk`` side of the bridge needs the ``cfg_clk`` phase.
     - A ``cfg_clk`` toggle register sampled in ``clk`` gives it.
     - ``axi``, ``resets``
   * - DM9
     - AXI write and read meeting on one register, bank word or the single channel port, and ``WSTRB``, had no
       stated outcome.
     - One transaction at a time. The interface description states the order of a read and the writes around
       it, and the strobe rules.
     - ``axi``
   * - DM10
     - Reset minimum lengths were not given in cycles.
     - 48 ``clk`` cycles for ``rst_n`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``.
     - ``resets`` at the minimum lengths
   * - DM11
     - The ``cfg_clk`` domain holds only a few hundred flops, so the chain count was open.
     - Chain counts are set at the trial synthesis, with the ``cfg_clk`` domain in a chain of its own.
     - scan shift simulation
   * - DM12
     - Partition budgets must come from the nearest copy for minimum delays and from the farthest for maximum.
     - The partition budgets are derived that way in the partition notes.
     - partition timing
   * - DM13
     - VDD stripes of the SRAM lie only in the band next to its pins and VDDARRAY in the rest.
     - Metal5 straps in both bands, mirrored for MX strips.
     - grid and IR drop at the top
   * - DM14
     - The MEN hold was misstated (0.38 ns at slow), and ADDR hold at fast is 0.34 ns.
     - The SRAM clock offset bounds use the Liberty values.
     - skew script
   * - DM15
     - Tie cells for about 140 BIST pins per SRAM add about 300 cells at a fanout of 8.
     - Accepted as part of the top's cell count.
     - trial synthesis
   * - DM16
     - Cluster, corridor and field need about 3.38 mm of a core near 3.5 mm.
     - Halos and the east region are fixed at the first floorplan.
     - top floorplan check
   * - DM17
     - The parent's divider alignment of ``cfg_clk`` to ``clk`` must be stated.
     - It is in the integration notes.
     - integration notes
   * - DM18
     - The partition's via stacks leave Metal5 pads over about 23% of the tracks above it.
     - Accepted; the capacity is still ample.
     - global route of the top

Not taken
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - No.
     - Case
     - Reason
   * - DN1
     - The snapshot output budget, computed from the clock pin with the top registers late behind a 1.0 ns SRAM
       offset, failed by up to 0.24 ns.
     - Port budgets count from the mean clock arrival of the top's registers, so the tree's latency cancels. One
       balanced group of top registers with the SRAM branch early is kept, with port registers within 300 ps of
       the mean.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 36 20

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - DS1
     - A DMA that raises ``rec_ready`` only while ``rec_valid`` is high stalls when the word after the accepted
       one is blocked by a write and the next one is in flight. Even when not hung, one fetch per accepted word
       gives at most 1.8 Gb/s against 4.55 Gb/s written.
     - serious
     - Reads are issued whenever a committed word waits and a credit is free, whatever ``rec_ready`` is.
     - ``pull_dma`` at the full rate with ``rec_ready`` following ``rec_valid``
   * - DS2
     - Flush was undefined for the record being read. Clearing the read engine drops ``rec_valid`` mid-record
       and misaligns every later DMA burst.
     - serious
     - Flush discards only records of which no word has been issued. A started record is delivered through
       ``rec_last`` and ``STATUS.FLUSH_PENDING`` shows it.
     - ``axi``: flush during delivery
   * - DS3
     - One ``A_BM`` register per 32-bit half writes all four bytes of a window write, so a byte write
       overwrites its neighbours and ``WSTRB`` = 0000 still changes the word.
     - serious
     - Eight byte-mask registers per bank pair, set from ``WSTRB`` in the addressed half and all ones for
       record writes.
     - ``axi``: byte writes to the window
   * - DS4
     - A band re-enabled after a pause starts with about 17 outputs that still mix old filter taps, while a
       reference model that freezes with the gate reproduces them.
     - serious
     - The channel marks an instant valid only once all its taps are new, so the channel depth is
       *D* = 2\ *K* + 12 cycles, and the NCO runs on the free clock so the model does not depend on the gate.
       ``rst_n`` lasts at least 48 cycles, more than *D* at every allowed *K*.
     - ``band_enable`` and ``modes``: first record after a re-enable

Review of the field buses and the partition edges
-------------------------------------------------

The designed trees of the crossbar's buses into the bank channels and the new partition edge rules were
reviewed by reading, against the requirements and the specification, with quick timing queries on the first
build of run R07. Nothing in the partition edge rules was found to fail: the band holds only the 112 pin stubs,
the abstract's 1,593 Metal5 pads match the partition's GDS, both orientations put every pin on a top track, and a
pin window leaves no room for a second wire.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 36 20

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - DF1
     - Entering every channel half at its outer end also sent the 48 row and select nets, whose drivers stand in
       the spine, to the west end of the field and back: ``bank_write_odd[5]`` ran 2.88 mm for 0.61 mm of
       distance, and the east pairs' address registers missed setup by up to 0.954 ns at the clock tree report.
     - serious
     - Write data and byte masks keep the outer-end entry. Rows and selects are fed from one buffer per level in
       the spine, and one buffer per group of at most eight loads of each pair.
     - run R07, second build: setup -0.793 ns at the clock tree report, east pairs' addresses met at global route
   * - DF2
     - Fence claims pulled every select tree's root into the west pair's fence, 395 um from its driver in one
       case, because the root's only load is the west buffer.
     - minor
     - The field trees' buffers join no fence after the placement stage has put them.
     - run R07, second build
   * - DF3
     - Each select tree stopped at one buffer per pair and left about 11 loads to repair, which built two levels
       of ``sg13g2_buf_1`` costing 0.83 ns.
     - minor
     - The tree ends with one buffer per group of at most eight loads at the group's centroid.
     - run R07, second build

Clock gating
------------

The clock gates of release 1.3 change the clock structure, so the gating plan was reviewed by reading before
it was built, against the requirements and the plan of the gates. The review worked the failing cases of
gating through the RTL cycle by cycle and compared the gated bank unit with the ungated one over 200,000
random cycles with random core resets in Icarus. Its three findings changed the plan before the build, and
the first release build then found two more faults of the plan (rows DV2 and DV3).

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DG1
     - The gate copies were planned as sinks of the register tree, so the gated registers would trail the
       unit's free registers by one gate delay, about 0.29 ns at slow. Tap matching works on the tap's mean, so
       the packer's tap would end about 0.25 ns after the bank units' free registers and the path from
       ``record_open`` to ``even_address`` (+0.141 ns in run R21) would fail by about 0.1 ns. The record port
       registers would sit 0.23 ns before the register mean.
     - serious
     - The gates of each unit hang from a tap of their own beside the unit's register tap, driven from the same
       net. The gated registers are matched by delay like any other tap, so the free registers stay at the
       group's mean.
     - runs R23 and R25: tap latencies of the clock tree step, setup and port skew at sign-off
   * - DG2
     - The kit's only scan clock gate is a size-1 cell, and the bank registers stand at the SRAM's 11.2 um bit
       pitch. A copy with eight registers spreads over at least 78 um and gives a clock slew of about 0.16 ns
       at typical, over the sign-off limit of 0.15 ns.
     - serious
     - Each gate was copied until a copy drove at most six registers. That held in the bank channels but not in
       the read engine (row DV3), and each gate now drives a tree of its own with ``sg13g2_buf_2`` leaves.
     - run R25: sign-off clocks check
   * - DG3
     - The data-in gate's enable ``write_even | write_odd`` branches off the bank selects in the middle of the
       strip, the end of the top's worst path, and must reach copies along the whole 784 um channel. Its
       gating check would be about 0.1 ns worse than that path. Each enable would also drive nine or more gate
       copies.
     - minor
     - The enable is a register per bank unit in the crossbar, loaded a cycle ahead from the packer's write
       announcement and the memory window request. It is a superset of the writes, and a record write cancelled
       by ``REC_EN`` loads data-in without writing the SRAM.
     - ``make gate-proof`` (proof on free inputs, and the failing run without the window term); all bench runs
   * - DG4
     - Cases worked without a fault: an enable missing a record write, a window write or read, a read passed
       over for a write and issued a cycle later, a write and a read in one bank unit in one cycle, a dropped
       record and a cancelled write, and a flush.
     - none
     - A queue entry's gate is the entry's old load condition. The capture register was planned behind a gate
       that opened for the read and the edge after it (see row DV2).
     - ``workload``, ``pause``, ``pull_dma``, ``read_latency``, ``overflow`` and ``axi`` (flush and memory window)
       runs on RTL and both netlists
   * - DG5
     - Cases worked: ``rst_n`` alone in mid-traffic, ``cfg_rst_n`` alone, both, and the first access after each.
       A gated capture register would keep a stale word behind a closed gate after a reset, and the return
       tree is a plain OR.
     - serious
     - The review's fix, a reset on the gated capture register, did not hold in simulation (row DV2), and the
       capture register is on the free clock again. Data-in and the queue entries are never read before they
       are written again, since the write enables and ``entry_full`` are reset.
     - ``resets`` runs on RTL and both netlists; four-state simulation
   * - DG6
     - Cases worked without a fault: scan shift with ``scan_en`` and ``test_mode`` at 1, the capture cycle, and
       hold on chain hops from free to gated registers.
     - none
     - ``scan_en`` is the test enable of every gate, so every register shifts. Hold is repaired with the test
       controls free.
     - ``make scan-top`` through every chain; sign-off shift-mode hold
   * - DG7
     - Cases worked without a fault: a band turned on or off, records opening and closing, and the
       ``cfg_clk`` crossing. No top gate depends on ``band_enable``, the partition RTL is unchanged, and window
       requests pass the free-clock window registers before any gated register.
     - none
     - No change needed.
     - ``band_enable`` and ``modes`` runs; sign-off crossings check

Found in verification
---------------------

These faults were not found by the reviews. The proof for a surviving mutant found DV1 after the RTL was frozen,
and the sign-off command's gate-level simulation and clock check of run R24 found DV2 and DV3. They are kept here
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 36 20

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - DV1
     - A band is cleared inside a record and set again with effect in the cycle that evaluates the next record's
       first instant. ``band_enable`` fell for that one cycle, the channel restarted its validity count, and the
       band still joined the record with about 2\ *K* + 11 instants that the channel marks invalid. With the
       band alone the same happened one cycle later.
     - serious
     - ``band_enable`` stays high for one cycle after the last instant of a record that holds the band, and a
       band is eligible only when its ``band_enable`` is high in the evaluation cycle and the one before.
     - ``band_enable``: the band cleared and set again at offsets of -4 to +4 cycles from the boundary, with two
       other bands and alone; ``make packer-proof``
   * - DV2
     - With a random power-up state and ``rst_n`` low from time zero, the gated capture register of run R24 saw
       neither a reset edge nor a clock edge, since its gate stays closed in reset. It kept a random word, and
       the first record's header came back ORed with it in the sign-off's gate-level simulation at seed 3.
     - serious
     - The capture register loads zero in every cycle without a read on the free clock, as in release 1.2.
     - sign-off ``gatesim`` at every seed (run R25); the top bench at seeds 1 to 6 with random power-up state
   * - DV3
     - The gate copies with six registers each gave the read engine's queue entries a clock slew of up to
       243 ps at typical, 798 clock pins over the limit of 150 ps (run R24).
     - serious
     - Each gate drives a tree of its own from the tree builder.
     - sign-off ``clocks`` (run R25)

Sandhill-RPK specification
==========================

Sandhill-RPK is the record packer of the GNSS RF recorder chip. Four identical band channels each take two
10-bit real IF samples per clock cycle, mix them to baseband, decimate by two and requantize the complex result
to 2 or 4 bits per rail. At the top, the packer interleaves the enabled bands into 64-bit record words, and the
records are buffered in sixteen single-port 256x64 SRAM banks until the storage DMA drains them through a
valid/ready port. Configuration is over AXI4-Lite. A neighbour's 81-bit snapshot bus passes through the block in
exactly two cycles.

The block is built in IHP SG13G2 at 140 MHz. The channel is hardened once as the partition ``rpk_channel`` and
placed four times in the top level ``rpk_top``. Ports and registers are tabulated in the interface description;
this document gives the behaviour and every number that verification needs.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``rpk_top``
     - packer, bank crossbar, 16 banks, register block, snapshot stations
   * - Partition
     - ``rpk_channel``
     - one band, instances ``u_channel0`` to ``u_channel3``
   * - Core clock
     - ``clk``
     - 7.1428 ns (140 MHz) in ``func``
   * - Register clock
     - ``cfg_clk``
     - 14.2857 ns (70 MHz) in ``func``, rising edges on every other ``clk`` rising edge
   * - Shift clock
     - ``clk`` and ``cfg_clk``
     - 40 ns (25 MHz) in ``shift``, in phase
   * - Modes
     - ``func``, ``shift``
     - ``func`` holds ``scan_en`` = 0 and ``test_mode`` = 0, ``shift`` holds both at 1
   * - Resets
     - ``rst_n``, ``cfg_rst_n``
     - active low, asynchronous at the pins, synchronized in their own domain

``cfg_clk`` is divided from ``clk`` outside the block, so the two clocks are synchronous and every path between
them is timed as an ordinary path. There is no synchronizer between them. The integration notes give the
alignment that the parent's divider must hold.

All configuration and status registers are in the ``clk`` domain. The ``cfg_clk`` domain holds only the AXI4-Lite
slave and its side of the register bridge, so each setting exists once.

Registers that hold their value in most cycles are clocked through clock gates, each an ``sg13g2_slgcp_1``
behind ``rpk_clock_gate`` with ``scan_en`` as its test enable. A gated register loads at exactly the edges at
which it would load without its gate, so no gate changes what is seen at a port.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_channel``\ *i*\ ``/u_gate_datapath``
     - the channel datapath
     - ``band_enable``, or the core reset
   * - ``u_channel``\ *i*\ ``/u_agc/u_gate_histogram``
     - the AGC histogram
     - a valid instant at the AGC's input or output, or the core reset
   * - ``u_bank``\ *p*\ ``/u_gate_write``
     - data-in and the byte masks of bank unit *p*
     - the crossbar's write-soon register of unit *p*
   * - ``u_read_engine/g_entry[``\ *k*\ ``].u_gate``
     - output-queue entry *k*
     - a word arriving for entry *k*

Cycle numbering
~~~~~~~~~~~~~~~

Verification counts time in ``clk`` cycles. Cycle *n* is the clock period that begins at rising edge *n*, and a
register "loaded at edge *n*" holds its new value during cycle *n*. Edge 0 is the second rising ``clk`` edge at
which the core reset synchronizer samples ``rst_n`` high, so cycle 0 is the first cycle in which the core is out of
reset. A ``cfg_clk`` edge always coincides with a ``clk`` edge and is named by that number.

Resets
~~~~~~

Each reset enters a two-flop synchronizer in its own domain. The synchronizer samples the pin on both assertion
and release, so the logic behind it enters and leaves reset only at a clock edge of its domain, and a transfer
between the domains is applied whole or not at all. In ``shift`` and whenever ``test_mode`` is 1 the synchronizer
is bypassed and the pin drives the reset directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - While asserted
     - Minimum length
   * - ``rst_n``
     - channels, packer, record buffer, read engine, timestamp, every register
     - ``rec_valid`` is low and ``rec_ready`` is ignored. ADC samples are ignored. Every AXI access completes
       with SLVERR and no effect, and an access already waiting on the core ends with SLVERR.
     - 48 ``clk`` cycles
   * - ``cfg_rst_n``
     - AXI4-Lite slave and register bridge
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.
       Recording and the record port go on unchanged.
     - 4 ``cfg_clk`` cycles

The 48 cycles of ``rst_n`` cover the synchronizer (2 cycles), the core reset reaching the ``cfg_clk`` side of the
bridge (2 cycles) and the channel depth *D* at the largest allowed ``HB_COEFFS`` (34 cycles), with margin. A record
cut by ``rst_n`` is never completed. After ``rst_n`` alone the registers hold their reset values. An access offered in the first
cycle after either reset ends is accepted within two ``cfg_clk`` periods and answered normally. After ``cfg_rst_n`` alone every
register keeps its value and the next access sees it.

Channel datapath
----------------

Each channel ``rpk_channel`` processes one band. All arithmetic is two's complement. ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity. ``sat_N`` clamps to the N-bit signed range, and ``sat511``
clamps to [-511, 511].

Input
~~~~~

``adc_data[9:0]`` is sample *x0(n)* and ``adc_data[19:10]`` is sample *x1(n)*, both signed 10-bit. *x0* is the
earlier of the two. The pair presented in cycle *n* is sampled at edge *n* + 1.

NCO
~~~

A 32-bit phase accumulator runs on the free clock from reset, whether the band is enabled or not, so that the
carrier phase of a band stays continuous across pauses:

* *p*\ (0) = 0 at the channel's reset, and *p*\ (*n* + 1) = *p*\ (*n*) + 2 *F*\ (*n*) mod 2\ :sup:`32`, where
  *F*\ (*n*) is the value of the ``NCO_FCW`` register during cycle *n*.
* The phases of the pair of cycle *n* are *φ0* = *p*\ (*n*) and *φ1* = *p*\ (*n*) + *F*\ (*n*).
* The table index is *k* = *φ*\ [31:22]. With *q* = *k*\ [9:8] and *i* = *k*\ [7:0], the sine is ``+T[i]``,
  ``+T[255-i]``, ``-T[i]``, ``-T[255-i]`` for *q* = 0, 1, 2, 3. The cosine is the sine at *k* + 256 mod 1024.
* The quarter-wave table is ``T[i] = floor(255 sin(pi (i + 0.5) / 512) + 0.5)`` for *i* = 0 to 255, so the
  sine and cosine are signed 9-bit values in [-255, 255].

``NCO_FCW`` resets to 0, so *p* stays 0 until software writes a frequency.

Mixer
~~~~~

For each sample *x* with phase *φ*: ``mI = (x * cos(φ)) >>> 6`` and ``mQ = (-(x * sin(φ))) >>> 6``. Both are
12-bit signed values. The four products per cycle use four 10 x 9-bit multipliers.

Half-band decimator
~~~~~~~~~~~~~~~~~~~

One decimator per rail takes the two mixer outputs of each cycle and gives one output per cycle. With
*K* = ``HB_COEFFS`` distinct outer coefficients *c1* to *cK* and the centre coefficient *C* = 8192, the output of
instant *n* is

``acc(n) = C m0(n+1-K) + sum over j = 1..K of c_j (m1(n-K+j) + m1(n-K+1-j))``

``hb(n) = sat_12(acc(n) >>> 14)``

where *m0* and *m1* are the mixer outputs of *x0* and *x1* on that rail. The filter is 4\ *K* - 1 taps long and
instant *n* uses the pairs of cycles *n* - 2\ *K* + 1 to *n*. Instant *n* is named after the cycle of its newest
pair. The coefficients, from a Kaiser-windowed ideal half-band (beta 5) scaled by 2\ :sup:`14` and rounded, are:

.. list-table::
   :header-rows: 1

   * - *K*
     - *c1* to *cK*
   * - 7
     - 5156, -1567, 778, -412, 208, -92, 30
   * - 8
     - 5170, -1606, 835, -476, 270, -143, 67, -24
   * - 9
     - 5179, -1633, 875, -525, 320, -190, 105, -52, 20
   * - 10
     - 5186, -1653, 905, -562, 361, -229, 140, -80, 41, -17
   * - 11
     - 5191, -1667, 928, -591, 393, -262, 171, -108, 63, -34, 15

``HB_COEFFS`` is 7. The first synthesis used 9 and gave 18,293 cells per channel against the planned 16,000;
7 gave 16,074, the nearest of the allowed values 7 to 11 (partition notes, trial synthesis). The parameter
changes the area and the channel depth *D*, never the throughput or the pipeline latency.

Gain and requantizer
~~~~~~~~~~~~~~~~~~~~

The gain stage gives ``g = sat511((hb * G) >>> 6)`` for each rail, where *G* is the 10-bit unsigned gain
(1 to 1023, 64 is unity). Both codes are produced every cycle, and the packer picks one per band:

* 4-bit code: ``clamp(g >>> 5, -8, 7)``, two's complement.
* 2-bit code: bit 1 is the sign (``g < 0``) and bit 0 is the magnitude (``|g| >= 32 k2``), where *k2* is the AGC
  threshold index.

AGC
~~~

The AGC counts valid instants of its band in windows of 4,096 and keeps a 16-bin histogram of both rails:
bin ``|g| >> 5`` (0 to 15) of every *gI* and *gQ*, 8,192 values per window. At the end of each window, with the
register values in force in cycle *n* + 12, where *n* is the window's last instant:

* ``above`` is the number of values in bins ``AGC_LEVEL`` to 15.
* If the loop is enabled, *G* steps by ``s = max(1, G >> 4)``: ``G - s`` if ``above > AGC_HIGH``, else ``G + s``
  if ``above < AGC_LOW``, clamped to [1, 1023].
* *k2* becomes the smallest *k* in 1 to 15 for which the count of bins *k* to 15 is at most ``AGC_T2_COUNT``,
  or 15 when there is none. *k2* is updated whether or not the gain loop is enabled.

The valid instants of a band are numbered 0, 1, 2 and so on from the first valid instant after ``band_enable``
rises, and instant *m* belongs to window *m* div 4096. The new *G* and *k2* apply from instant 16 of the
following window, so instants 0 to 15 of each window still use the values from before the update. When
``band_enable`` falls, the histogram, the instant count and any update not yet applied are cleared, while *G*
and *k2* keep their values. Software can write *G* and *k2* only while the band is disabled. A write with
``reg_write`` high in cycle *c* has no effect when ``band_enable`` is high in cycle *c* + 1, which at the top is
cycle *a* + 2 for a write accepted at edge *a*.

Validity and the channel depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath behind the band-enable clock gate freezes when the gate closes, so after it opens again the filter
still holds old samples. The channel therefore marks each output with ``band_valid``. If ``band_enable`` is high
at the partition pin in cycle *R* and every later cycle, the gate passes edge *R* + 1 and the first pair sampled
is that of cycle *R*. Instant *n* is valid when all its pairs are new, that is when *n* >= *R* + 2\ *K* - 1, and
when ``band_enable`` has stayed high until the instant reached the output register. The gate is also held open
while the channel is in reset.

The channel's pipeline latency is *L*\ :sub:`ch` = 12 for every allowed *K*: the codes and ``band_valid`` of
instant *n* are on the partition outputs in cycle *n* + 12. The top's band-align register adds one cycle, so the
packer sees instant *n* in cycle *n* + 13.

The channel depth *D* is the number of cycles from the rise of ``band_enable`` at the partition pin to the first
valid instant at the packer: *D* = 2\ *K* + 12, which is 26 at *K* = 7 and 34 at the largest allowed *K* = 11. A band is admitted
at the first record boundary at which it is eligible, so at least *D* cycles after its ``band_enable`` rises.

Channel registers
~~~~~~~~~~~~~~~~~

The channel registers are reached through the narrow synchronous register port in the ``clk`` domain, which
stays on the free clock. A write with ``reg_write`` high in cycle *c* takes effect from cycle *c* + 2. A read
with ``reg_read`` high in cycle *c* puts the value that the register holds in cycle *c* + 1 on ``reg_rdata`` from
cycle *c* + 2 until the next read. Through AXI that is the value of cycle *a* + 2 for a read accepted at edge *a*.
The register map is in the interface description.

Packing and records
-------------------

Instants
~~~~~~~~

Every cycle carries one instant of every band. The packer takes the codes of instant *n* of all four bands in
cycle *n* + 13, in the same cycle for every band, so every band has exactly the same latency from the ADC port to
the bank write.

Record format
~~~~~~~~~~~~~

A record is 64 words of 64 bits: a header (word 0) and 63 data words. The header is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - timestamp of the record's first instant
   * - [55:48]
     - band modes: bit 48 + 2\ *b* is 1 when band *b* is in the record, bit 49 + 2\ *b* is 1 when it is 4-bit
       (both 0 for a band that is not in the record)
   * - [63:56]
     - record sequence number

The timestamp of instant *n* is *n* mod 2\ :sup:`48`. The sequence number counts every record opened since
reset, dropped ones included, modulo 256, so the first record after reset has sequence number 0.

Let *S* be the set of bands in the record and *w_b* (2 or 4) the code width of band *b*. An instant takes
``B = sum over b in S of 2 w_b`` bits, from 4 to 32. Each data word holds ``N = floor(64 / B)`` whole instants
and never splits one. Instant *j* of a word (*j* = 0 to *N* - 1, oldest first) occupies bits ``[j B + B - 1 : j B]``.
Within an instant the bands follow in increasing band number, and each band gives its I code and then its Q code,
each *w_b* bits, from the least significant end. The bits above ``N B`` are 0. A record holds 63\ *N* instants;
with all four bands in 4-bit mode, *N* = 2 and a record covers 126 instants.

Opening and closing
~~~~~~~~~~~~~~~~~~~

The packer evaluates instant *n* in cycle *n* + 13, with the register values of that cycle. Instant *n* is a
record boundary when no record is open or when the open record ended with instant *n* - 1. At a boundary:

* The eligible set is every band whose enable bit in ``BAND_MODES`` is 1, whose instant *n* is valid, and whose
  ``band_enable`` is also high in cycles *n* + 12 and *n* + 13.
* If ``REC_EN`` is 1 and the eligible set is not empty, a record opens with first instant *n*. Its band set and
  code widths are latched from the eligible set and ``BAND_MODES`` and do not change until it ends.
* Otherwise no record opens, and instant *n* + 1 is again a boundary. So while no band is enabled or valid, the
  modes are sampled every cycle and nothing waits for a word to fill.

Records follow each other without a gap while the eligible set stays non-empty. A band that becomes valid or is
enabled mid-record joins at the next boundary. A band whose enable bit is cleared mid-record stays in the record
until it ends.

``band_enable[b]``, which the packer drives to channel *b*, is high in cycle *c* + 1 when the enable bit of band
*b* is 1 in cycle *c*, or when an instant of a record that holds band *b* is evaluated in cycle *c* or *c* + 1. A
record dropped because ``REC_EN`` was cleared counts until the cycle of its drop, and one dropped for lack of a
slot until its last instant. So ``band_enable`` rises in cycle *a* + 2 after a write accepted at edge *a* sets
the bit, and stays high for one cycle after the last instant of the last record that holds the band.

The last condition of the eligible set matters only when ``band_enable`` has just fallen. The valid flag that
the packer sees trails ``band_enable`` by two cycles, so the instants evaluated in the first cycle with
``band_enable`` low and in the cycle after it are still valid, while the later ones are not. Such a band is not
eligible in those two cycles, and it waits until its instants are valid again, *D* cycles after ``band_enable``
rises.

Band cleared and set again at a boundary
''''''''''''''''''''''''''''''''''''''''

A band's enable bit is cleared while a record that holds it is open, so the band stays in that record. Let the
packer evaluate the record's last instant in cycle *B* - 1, so that cycle *B* evaluates the next boundary, and
let a write set the bit again with effect in cycle *B* + *k* (accepted at edge *B* + *k* - 1), while ``REC_EN``
stays set. With other bands in the record, whose bits stay set, a record opens in cycle *B* whatever *k* is.
With the band alone, a record opens in cycle *B* only if the band is eligible there.

* For *k* <= 0 the bit is set again by cycle *B*, and ``band_enable`` never falls, because the ending record
  holds it high in cycle *B*. The band joins the next record.
* For *k* > 0 the band is not eligible in cycle *B*. ``band_enable`` is low in cycles *B* + 1 to *B* + *k*, and
  the band is valid again from cycle *B* + *k* + *D* + 1. With other bands it joins the first record that opens
  then or later. A record takes at least 63 cycles, so that is the record after the next one. Alone, it opens
  its own record in that cycle.

The table gives the record that the band joins at *K* = 7 (*D* = 26).

.. list-table::
   :header-rows: 1

   * - *k*
     - Other bands in the record
     - Band alone in the record
   * - -4
     - the next record, which opens in cycle *B*
     - the next record, which opens in cycle *B*
   * - -3
     - the next record, which opens in cycle *B*
     - the next record, which opens in cycle *B*
   * - -2
     - the next record, which opens in cycle *B*
     - the next record, which opens in cycle *B*
   * - -1
     - the next record, which opens in cycle *B*
     - the next record, which opens in cycle *B*
   * - 0
     - the next record, which opens in cycle *B*
     - the next record, which opens in cycle *B*
   * - +1
     - the record after the next, the first to open in cycle *B* + 28 or later
     - its own record, which opens in cycle *B* + 28
   * - +2
     - the record after the next, the first to open in cycle *B* + 29 or later
     - its own record, which opens in cycle *B* + 29
   * - +3
     - the record after the next, the first to open in cycle *B* + 30 or later
     - its own record, which opens in cycle *B* + 30
   * - +4
     - the record after the next, the first to open in cycle *B* + 31 or later
     - its own record, which opens in cycle *B* + 31

No instant that the channel marks invalid is packed in any of these cases. With the band alone and *k* = +1 or
+2, the band's instants in cycles *B* + 1 and *B* + 2 are still valid, but ``band_enable`` is low in cycle
*B* + 1, so the band is not eligible there. The testbench's ``band_enable`` run prints the record that the band
joins at each offset, in both columns, and fails on any other.

Drops
~~~~~

A record is dropped whole, never in part:

* when the next slot of the record buffer is not free as it opens, and
* when ``REC_EN`` is cleared while it is open, or when ``rst_n`` cuts it.

A record is open from the cycle in which the packer evaluates its first instant until the cycle in which it
evaluates its last. A record whose last instant was evaluated with ``REC_EN`` at 1 is complete and commits even
if ``REC_EN`` is 0 in the next cycle. A record is dropped when the packer evaluates any other of its instants
with ``REC_EN`` at 0.

A dropped record still takes its sequence number. A record dropped for lack of a slot also takes its instants,
so the next record follows it as if it had been written. A record dropped because ``REC_EN`` was cleared ends in
the cycle of the drop, so the first instant evaluated with ``REC_EN`` at 1 again is a boundary. A record dropped
for lack of a slot also ends at the first of its instants evaluated with ``REC_EN`` at 0, and is not counted
again. The saturating 16-bit ``DROP_COUNT`` counts dropped records of the first two kinds.

Record buffer and bank crossbar
-------------------------------

The buffer has 64 slots of 64 words. Word *w* of slot *s* is buffer word ``64 s + w``, which lives in bank
``w mod 16`` at row ``4 s + w div 16``. Slots are used in order, 0 to 63 and round again.

* A record takes the next slot when it opens, if one is free, and writes its header at once.
* Data words are written as they fill. The bank write of a word happens at the SRAM clock edge *n* + 16, where
  *n* is the newest instant in the word. The header is written at edge *n*\ :sub:`0` + 16. This is the ADC-to-bank
  write latency, 16 cycles, the same for every band.
* A record commits when its word 63 is written. Only committed records are read, in the order in which they
  committed. The read engine may issue the first read of a record in the cycle that begins at the edge that
  writes its word 63.
* A slot is free again in the cycle after the last of its 64 reads has been issued. That is usually word 63, but
  it is word 62 when word 63 went first round a blocked bank. The first write of a new owner reaches the SRAM
  three cycles after the slot is granted, which is never before the old owner's last read, since that also takes
  three cycles from issue to the SRAM.
* A record takes the next slot in order. If that slot is still in use, the record is dropped, even when a slot
  further on is free after a flush.
* A dropped record's slot is released when it is dropped, and the next record takes the same slot. The write
  that the record announced in the cycle before the drop is cancelled. A write already in the bank input register
  lands in the released slot, which is harmless because no record owns the slot until ``REC_EN`` is set again.

Bank crossbar
~~~~~~~~~~~~~

The crossbar gives one write and one read per cycle. Consecutive writes go to consecutive buffer words, so to
consecutive banks, and so do consecutive reads apart from the reordering below. The write side announces each
write one cycle before it is sent to the bank, so the read engine knows which bank is taken and conflicts are
settled when a read is issued. Writes always win.

Each facing pair of banks (2\ *P*, 2\ *P* + 1) shares one bank unit ``rpk_bank``. It holds an address, enable and
write-enable register per SRAM, one data-in register and eight byte-mask registers for the pair (only one write
per cycle), and one read-data capture register after a 2:1 select of the two outputs (only one read per cycle).
The byte masks are all ones for record writes and follow ``WSTRB`` for memory-window writes. ``A_DLY`` is tied
to 1 and the BIST inputs are tied off. Data-in and the byte masks load only in a cycle in which the crossbar may
write the pair: the crossbar loads a write-soon register per unit one cycle ahead, from the packer's write
announcement and from the memory-window request. A record write that ``REC_EN`` cancels still loads data-in,
while the SRAM's write enable stays low.

Read engine
~~~~~~~~~~~

* The read engine issues reads whenever a committed word waits and one of its 8 credits is free, whatever
  ``rec_ready`` is. A credit is held from the issue of a read until the word is accepted at the port.
* A read issued in cycle *c* passes the issue register (edge *c* + 1), the bank input register (*c* + 2), the
  SRAM (*c* + 3) and the capture register (*c* + 4), and reaches the output queue at edge *c* + 5. The word is
  offered in cycle *c* + 5 if no older word is waiting. Every bank has this latency.
* When the bank of the next word is taken by the announced write, the following word is issued first and the
  blocked one in the next cycle, which is never blocked again because consecutive writes use consecutive banks.
  This skip takes two credits and two places in the queue at once, so it is made only when at least two credits
  are free. With one credit free and the next bank taken, no read is issued in that cycle. The queue restores the
  order.
* The word at the head of the queue is always offered, so ``rec_valid`` never waits for ``rec_ready``. A word is
  accepted in a cycle with ``rec_valid`` and ``rec_ready`` both high. ``rec_data`` and ``rec_last`` hold while
  ``rec_valid`` is high and the word has not been accepted. ``rec_last`` marks word 63 of a record.

With 8 credits and a 6-cycle loop from issue to the return of the credit, reads run at one word per cycle when no
bank is taken, so a backlog drains at close to the full rate while the packer writes every second cycle.

Flush and the memory window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CMD.FLUSH`` discards, in the cycle the write takes effect, exactly the records counted in
``STATUS.COMMITTED`` at the start of that cycle, that is every committed record none of whose words has been
issued, and frees their slots. In that cycle the read engine starts no new record. A record of which some word
has been issued is delivered whole, through ``rec_last``. There can be two such records, when the next record's
header was issued ahead of the current record's last word. ``STATUS.FLUSH_PENDING`` is 1 from the flush until
the last of them has been delivered, and 0 at once if there is none. The open record is not touched by a flush,
and a record whose word 63 is written at the edge that ends the flush cycle commits after the flush and is
kept. One written at the edge that begins the flush cycle is already committed and is discarded.

The memory window, the lower 32 KiB of the AXI space, reaches the banks only in the idle state: ``REC_EN`` is 0,
no slot is in use (so no record is open, being written, committed or being read) and the read engine holds no
word.
``STATUS.IDLE`` shows that state one cycle late, and a window access accepted at edge *a* is served when
``IDLE`` as read at that edge would be 1. Otherwise it completes with SLVERR and no effect. Window
accesses use the crossbar's write and read sides, which nothing else uses in the idle state.

Register bridge
---------------

The AXI4-Lite slave serves one transaction at a time, in the ``cfg_clk`` domain, and passes it to the register
block in the ``clk`` domain. The ``clk`` side learns the ``cfg_clk`` phase from a register that toggles on every
``cfg_clk`` edge, and takes each request exactly once, in the first ``clk`` cycle of a ``cfg_clk`` period.

A write is accepted at the ``cfg_clk`` edge *a* at which the later of its address and data handshakes completes.

.. list-table::
   :header-rows: 1

   * - Target
     - Write takes effect from
     - Write response (``s_axi_bvalid`` rises)
     - Read response (``s_axi_rvalid`` rises)
   * - top register
     - cycle *a* + 1
     - edge *a* + 2
     - edge *a* + 2
   * - channel register
     - cycle *a* + 3
     - edge *a* + 2
     - edge *a* + 4
   * - memory window
     - bank write by edge *a* + 6
     - edge *a* + 6 at the latest
     - edge *a* + 10 at the latest

A read is accepted at the edge of its address handshake, and these numbers hold with *a* as that edge. Because
the slave serves one transaction at a time and answers a top-register or window write only after it has taken
effect, a write of ``REC_EN`` waits for every window access before it. A channel-register write is answered one
cycle before its effect.

Snapshot bus
------------

``snap_in`` is registered by the south station ``u_snapshot_south`` in the corridor and again by the north
station ``u_snapshot_north``, which drives ``snap_out``. A value presented in cycle *n* appears on ``snap_out``
in cycle *n* + 2, exactly. The stations have no reset and no enable.

Test
----

Full scan is inserted by the flow: two chains per partition, brought to top ports, chains of at most about 1,250
flops at the top, and the ``cfg_clk`` domain in a chain of its own. The ports are ``scan_in[11:0]`` and
``scan_out[11:0]``: chains 0 to 7 are the partitions' (``u_channel``\ *i* chain *j* is chain 2\ *i* + *j*),
chains 8 to 10 are the top ``clk`` chains and chain 11 is the ``cfg_clk`` chain. No chain ends on a
synchronizer's first stage. Every clock gate takes ``scan_en`` as its test enable, and ``test_mode`` bypasses
both reset synchronizers. In ``shift`` both clocks run at 25 MHz in phase and both resets are held inactive.
Memory test runs over AXI4-Lite through the memory window.

Utilization
-----------

Utilization is a floorplan sizing figure. The partition's core is sized so that its cells fill 58% of it, and
the top's core so that its standard cells, SRAMs and partition outlines fill 52% of it. The figure is measured on
the placed database of each level, after scan replacement, port buffers and the repair at placement and before
the clock tree, because that is the netlist for which both floorplans were sized. Fill cells never count. A
level meets its target when the placed figure is within 2 points of it. The figure on the final database, with
the clock tree, hold buffers and antenna diodes added, is reported beside it and is not held to the target.

Verification
------------

The top-level testbench is self-checking and written from this document. Its model decodes every delivered
record and checks the header and every code against the channel arithmetic above, applied to the stimulus that
the bench drove. Its runs, each under a few seconds, are:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - four bands in 4-bit mode, sustained, DMA always ready; 15 AGC windows per band at every ``AGC_LEVEL``,
       with ``AGC_STATUS``, ``AGC_GAIN`` and ``K2`` of all channels read after each; prints
       ``FIGURE sample_gbps``
   * - ``modes``
     - mixed 2/4-bit bands and mode changes at record boundaries
   * - ``band_enable``
     - band enable and disable at offsets around a boundary; a band cleared inside a record and set again at
       offsets of -4 to +4 cycles from the next boundary, with two other bands and alone
   * - ``no_band``
     - no band enabled, modes 0x00 then 0x55, and ``REC_EN`` set before and after the modes
   * - ``overflow``
     - DMA stopped until the buffer fills; whole-record drops, sequence numbers and ``DROP_COUNT``
   * - ``pull_dma``
     - a DMA that raises ``rec_ready`` only while ``rec_valid`` is high, at the full write rate
   * - ``pause``
     - a 1,260-cycle DMA pause at the full rate; the buffer is back to one record or less within 1,500 cycles
   * - ``read_latency``
     - one-cycle ``rec_ready`` pulses at every bank position with recording stopped; prints
       ``FIGURE read_latency``, the largest count of cycles from an accepting pulse to the next ``rec_valid``.
       Then a single record written into the empty buffer and delivered to a port that stays ready; prints
       ``FIGURE fetch_latency``, the largest fetch latency over the 16 banks
   * - ``band_latency``
     - identical stimulus on three and on four bands; prints ``FIGURE band_latency_spread``
   * - ``snapshot``
     - random snapshot traffic; prints ``FIGURE snapshot_latency``
   * - ``axi``
     - registers, ordering of accesses that meet, flush and memory window while recording, draining and idle
   * - ``resets``
     - each reset alone and both together, in mid-traffic, at the minimum lengths, in every cycle of a transfer
       between the clocks, with an access in the first cycle after each reset ends, and the core reset landing
       at each of 17 offsets around an AGC window end; then one full-scale AGC window (``AGC_LEVEL`` 0) with
       high limits of 8192 and 16383, with the loop off, and at the reset limits

The band latency is the cycle of the bank write that holds a band's instant, known from the record that carries
it and the 16-cycle write latency, less the cycle of the ADC pair. The spread is the largest difference between
bands.

A ready pulse finds the next word already fetched, so the read latency does not show the read pipeline. The
fetch latency does. It is the number of cycles from the first cycle in which a word may be read to the first
cycle in which that word is offered at the record port, with the output queue empty and ``rec_ready`` high. A
word may be read from the latest of these cycles:

* the cycle that begins at the edge that writes word 63 of its record,
* the cycle after the one in which the word before it in the buffer may be read, because reads are issued one
  per cycle and in order when no write meets them,
* the cycle after the acceptance of the word eight places before it, which returns the credit it needs,
* the first cycle, not before the others, in which no write is announced to its bank.

By the read pipeline above, the fetch latency is exactly 5 cycles for every bank, against a limit of 7. The
testbench measures it on words 0 to 63 of one record, four words for each bank, after which no record is
written, and fails on any count other than 5.

The partition has a bench of its own (``rpk_channel_tb``), which drives its pins without the top. Its run
``gain_ceiling`` loads gains 964, 963, 1000 and 1023 with the band disabled and sets ``AGC_LOW`` and
``AGC_HIGH`` to 16383, so that every window steps the gain up. ``AGC_GAIN`` must keep the loaded gain until the
first window ends and read 1023 once the update applies: from 963 the step lands on 1023, and from the others the
sum passes 1023 and is clamped. The sign-off command runs this bench in the partition's coverage and mutant
checks.
